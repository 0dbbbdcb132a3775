#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_excerpt.py : short excerpt of a sign-off run for the records
# ----------------------------------------------------------------------------
"""Writes the verdict lines, project checks, drop, power, clock, slack and
goal items of one sign-off run, and the last lines of its --release run.

    signoff_excerpt.py TITLE MAKE_LOG SIGNOFF_DIR [RELEASE_LOG] > runs/rNN_signoff.txt
"""

import json
import os
import re
import sys


def section(title):
    print()
    print("== " + title)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    title, make_log, signoff_dir = sys.argv[1:4]
    release_log = sys.argv[4] if len(sys.argv) == 5 else None

    with open(make_log) as handle:
        lines = handle.read().splitlines()
    with open(os.path.join(signoff_dir, "report.json")) as handle:
        report = json.load(handle)
    checks = report["checks"]

    print(title)

    section("verdict lines")
    verdict = [index for index, line in enumerate(lines) if line.startswith("SIGNOFF ")]
    if not verdict:
        sys.exit("signoff_excerpt: no verdict line in %s" % make_log)
    start = max(index for index, line in enumerate(lines[:verdict[0]]) if line.startswith("signoff "))
    for line in lines[start + 1:verdict[0] + 1]:
        if re.match(r"(PASS|FAIL|N/A|OPEN) |\s+note: |\s+fail |figures: |SIGNOFF ", line):
            print(line)

    section("project checks (make checks)")
    project = [line for line in lines[verdict[0]:] if re.match(r"(PASS|FAIL) [a-z_]+", line)]
    seen = []
    for line in project:
        if line not in seen:
            seen.append(line)
    if not seen:
        print("none run with this sign-off")
    for line in seen:
        print(line)

    for rail in ("VDD", "VSS"):
        section("ir, %s (ir/%s.log)" % (rail, rail))
        with open(os.path.join(signoff_dir, "ir", rail + ".log")) as handle:
            for line in handle:
                if re.match(r"(Worstcase voltage|Average IR drop|Worstcase IR drop|Percentage drop)", line):
                    print(line.rstrip())

    section("power, ir and clocks items (report.json)")
    for name in ("power", "ir", "clocks"):
        for item in checks[name]["items"]:
            print("%s %s: %s" % (name, item["name"], item.get("text", "")))
    figures = checks["power"]["figures"]
    parts = []
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key in figures:
            parts.append("%s %.2f" % (key.replace("_power_mw", "").replace("power_mw", "total"),
                                      figures[key]["value"]))
    print("power figures: " + ", ".join(parts) + " mW")

    section("slack, worst per mode and corner (report.json)")
    for item in checks["slack"]["items"]:
        if re.match(r"(setup|hold)/", item["name"]):
            print("%s: %s" % (item["name"], item.get("text", "")))

    section("goals (report.json)")
    for item in checks["goals"]["items"]:
        print("%s: %s" % (item["name"], item.get("text", "")))

    if release_log:
        section("release run on the same checkout and build, last lines")
        with open(release_log) as handle:
            tail = [line.rstrip() for line in handle if re.match(r"(PASS|FAIL)  (goals|record)|SIGNOFF ", line)]
        if not any(line.startswith("SIGNOFF ") for line in tail):
            sys.exit("signoff_excerpt: no verdict line in %s" % release_log)
        for line in tail:
            print(line)


if __name__ == "__main__":
    main()
