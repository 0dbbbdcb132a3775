#!/usr/bin/env python3
"""Group the failing setup endpoints that flow/timing_plan.tcl lists.

Each endpoint falls in a class by what its path reaches: SRAM read data
(start at an SRAM), SRAM pins (end at an SRAM), clock gate enables (end at
a clock gate), ports, or register to register; then by the units at its
ends and the register it ends on, with bit and instance indices folded.
Prints, for each class, the endpoint count, worst slack, and the logic
levels and pin-to-pin wire span of its worst path. Given a second list
(--after, of another layout), it adds the worst slack there of the same
endpoints, or ">=N" where that list has none of them below its N ps.
Exits 1 on a line that it cannot read, and 2 on an empty or headless file.
"""
import re
import sys
from collections import defaultdict


def unit(name, kind):
    """The top-level unit of a pin, or the port's name."""
    if kind == "port":
        return "port " + re.sub(r"\[\d+\]", "[*]", name)
    head = name.split("/")[0]
    return head.split(".")[0] if "." in head else "top"


def register(name, kind):
    """The endpoint with indices folded: u_x.g_y[*].count[*]$_DFF_P_/D -> u_x.g_y[*].count."""
    if kind == "port":
        return re.sub(r"\[\d+\]", "[*]", name)
    head, _, pin = name.rpartition("/")
    head = re.sub(r"\$_.*$", "", head)
    head = re.sub(r"\[\d+\]", "[*]", head)
    head = re.sub(r"(\[\*\])+$", "", head)
    return head + ("/" + pin if kind in ("sram", "gate") else "")


def same(name):
    """A register pin without the cell type that synthesis appends ($_DFF_P_,
    $_DFFE_PP_), so that endpoints match across netlists."""
    return re.sub(r"\$_[A-Z0-9_]+_(?=/)", "", name)


def path_class(row):
    if row["start_kind"] == "sram":
        return "SRAM read data"
    if row["end_kind"] == "sram":
        return "SRAM address and write"
    if row["end_kind"] == "gate":
        return "clock gate enable"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "port"
    return "register to register"


def read(path):
    """Rows of a list, and its header line."""
    rows = []
    header = None
    head_line = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                head_line = line
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                print("FAIL line %d: %d fields, %d expected" % (number, len(fields), len(header)))
                sys.exit(1)
            row = dict(zip(header, fields))
            try:
                row["slack_ps"] = float(row["slack_ps"])
                row["levels"] = int(row["levels"])
                row["span_um"] = float(row["span_um"])
            except ValueError:
                print("FAIL line %d: not a number" % number)
                sys.exit(1)
            rows.append(row)
    if header is None:
        print("FAIL no header in %s" % path)
        sys.exit(2)
    return rows, head_line


def main():
    arguments = sys.argv[1:]
    after = None
    if len(arguments) == 3 and arguments[1] == "--after":
        after_rows, after_head = read(arguments[2])
        below = re.search(r"slack below (-?[0-9.]+) ps", after_head)
        if not below:
            print("FAIL %s does not say below which slack it lists" % arguments[2])
            sys.exit(2)
        after = ({same(row["endpoint"]): row["slack_ps"] for row in after_rows}, float(below.group(1)))
        arguments = arguments[:1]
    if len(arguments) != 1:
        sys.exit("usage: timing_classes.py LIST.tsv [--after OTHER.tsv]")
    rows, head_line = read(arguments[0])
    print(head_line.lstrip("# "))
    if after:
        print("after: %s" % after_head.lstrip("# "))
    print("endpoints listed: %d" % len(rows))
    if not rows:
        return
    print("worst slack: %.1f ps, failing: %d, total negative slack: %.1f ns"
          % (min(r["slack_ps"] for r in rows), sum(1 for r in rows if r["slack_ps"] < 0),
             sum(min(r["slack_ps"], 0.0) for r in rows) / 1000.0))

    groups = defaultdict(list)
    for row in rows:
        key = (path_class(row), unit(row["startpoint"], row["start_kind"]), unit(row["endpoint"], row["end_kind"]))
        groups[key].append(row)

    def after_slack(members):
        listed = [after[0][same(r["endpoint"])] for r in members if same(r["endpoint"]) in after[0]]
        return "%9.1f" % min(listed) if listed else "%9s" % (">=%g" % after[1])

    def table(title, groups, width):
        print()
        print(title)
        print("%-*s %9s %9s %s%7s %8s %s" % (width, "class", "endpoints", "worst ps", "after ps " if after else "",
                                            "levels", "span um", "worst endpoint"))
        for key, members in sorted(groups.items(), key=lambda item: min(r["slack_ps"] for r in item[1])):
            worst = min(members, key=lambda r: r["slack_ps"])
            print("%-*s %9d %9.1f %s%7d %8.1f %s" % (width, " | ".join(key), len(members), worst["slack_ps"],
                                                    after_slack(members) + " " if after else "",
                                                    worst["levels"], worst["span_um"], worst["endpoint"]))

    table("by path class, start unit and end unit", groups, 70)

    registers = defaultdict(list)
    for row in rows:
        registers[(path_class(row), register(row["endpoint"], row["end_kind"]))].append(row)
    table("by path class and endpoint register (indices folded)", registers, 70)

    starts = defaultdict(list)
    for row in rows:
        starts[(register(row["startpoint"], row["start_kind"]),)].append(row)
    table("by start register (indices folded)", starts, 70)


if __name__ == "__main__":
    main()
