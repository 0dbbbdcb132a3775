#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xprop.py : four-state run, no unknown control output after reset
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

summary_line = re.compile(r"^XPROP core samples (\d+) host samples (\d+) unknown (\d+) "
                          r"before reset (\d+) strobe at core edge (\d+)$")
unknown_line = re.compile(r"^XPROP unknown (\S+) at ([0-9.]+) ns, sample (\d+)$")

# A few hundred core cycles after the reset, and the host side in proportion
MIN_CORE_SAMPLES = 300
MIN_HOST_SAMPLES = 200


class CheckError(Exception):
    pass


def simulate(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as files:
        for path in arguments.sources + [arguments.netlist, arguments.bench]:
            if not os.path.isfile(path):
                raise CheckError("no source %s" % path)
            files.write(os.path.abspath(path) + "\n")
    command = shlex.split(arguments.simulator) + ["xprop_tb", "-f", file_list]

    log_path = os.path.join(arguments.out, "simulation.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("simulation ran past %d s, see %s" % (arguments.timeout, log_path))
        except OSError as error:
            raise CheckError("simulator did not start: %s" % error)
    if status != 0:
        raise CheckError("simulation exited with %d, see %s" % (status, log_path))
    with open(log_path) as log:
        return log.read().splitlines(), log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="four-state command; the top module follows it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("sources", nargs="+", help="cell and SRAM models")
    arguments = parser.parse_args()

    try:
        lines, log_path = simulate(arguments)
        summary = None
        unknown = []
        for line in lines:
            if not line.startswith("XPROP"):
                continue
            match = summary_line.match(line)
            if match:
                summary = [int(value) for value in match.groups()]
                continue
            match = unknown_line.match(line)
            if match:
                unknown.append("%s at %s ns" % (match.group(1), match.group(2)))
                continue
            if line != "XPROP DONE":
                raise CheckError("unparsed line: %s" % line)
        if summary is None or "XPROP DONE" not in lines:
            raise CheckError("simulation ended without its summary, see %s" % log_path)
        core_samples, host_samples, unknown_count, unknown_before, strobe_edge = summary
        print("core samples %d, host samples %d, strobe at core edge %d, unknown before reset %d"
              % (core_samples, host_samples, strobe_edge, unknown_before))
        if core_samples < MIN_CORE_SAMPLES or host_samples < MIN_HOST_SAMPLES:
            raise CheckError("too few samples after reset (%d core, %d host)" % (core_samples, host_samples))
        if unknown_before == 0:
            raise CheckError("no control output was unknown before reset, so the run did not start from X")
    except CheckError as error:
        print("FAIL xprop: %s" % error)
        return 1

    if unknown_count > 0:
        print("FAIL xprop: %d unknown control output samples after reset, first %s"
              % (unknown_count, unknown[0] if unknown else "not printed"))
        return 1
    print("PASS xprop: 6 control outputs known in %d core and %d host samples after reset"
          % (core_samples, host_samples))
    return 0


if __name__ == "__main__":
    sys.exit(main())
