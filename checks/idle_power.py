#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py : idle against full-load standard-cell power
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
SCOPE = ["power_dump", "bench", "dut"]

# The bench measures four full slots of 2072 core cycles, from the second
# slot in idle and from the third under full load.
WINDOW_EDGES = 4 * 2072
RUNS = {
    "idle":     {"plusargs": ["+test=idle"], "strobe": 2},
    "workload": {"plusargs": ["+test=workload"], "strobe": 3},
}

statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
var_line = re.compile(r"^\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)(\s+\[[^\]]+\])?\s+\$end$")
power_row = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
annotation_row = re.compile(r"^(\w+)\s+(\d+)$")
dump_start = re.compile(r"^DUMP window_start_ns ([0-9.]+)$")
dump_end = re.compile(r"^DUMP window_end_ns ([0-9.]+) edges (\d+)$")
figure_window = re.compile(r"^FIGURE window_(start|end)_ns ([0-9.]+)$")


class CheckError(Exception):
    pass


def run_command(command, log_path, timeout):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("%s ran past %d s, see %s" % (command[0], timeout, log_path))
        except OSError as error:
            raise CheckError("%s did not start: %s" % (command[0], error))
    if status != 0:
        raise CheckError("%s exited with %d, see %s" % (command[0], status, log_path))
    with open(log_path) as log:
        return log.read().splitlines()


# ---------------------------------------------------------------- simulation

def simulate(arguments, run, period_ns):
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as files:
        for path in arguments.models + [arguments.netlist] + arguments.bench:
            if not os.path.isfile(path):
                raise CheckError("no source %s" % path)
            files.write(os.path.abspath(path) + "\n")

    dump = os.path.join(arguments.out, run + "_nets.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    settings = RUNS[run]
    command = shlex.split(arguments.simulator) + ["power_dump", "-f", file_list] + settings["plusargs"] + [
        "+period_ns=%g" % period_ns, "+dump_file=%s" % dump,
        "+window_strobe=%d" % settings["strobe"], "+window_edges=%d" % WINDOW_EDGES]
    log_path = os.path.join(arguments.out, run + "_simulation.log")
    lines = run_command(command, log_path, arguments.timeout)

    # The run must pass its own scoreboard, and the dump must cover the
    # window that the bench measures, within two core cycles.
    errors = [line for line in lines if line.startswith("DUMP ERROR")]
    if errors:
        raise CheckError("%s run: %s" % (run, errors[0]))
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError("%s run did not pass the bench, see %s" % (run, log_path))
    window = {}
    for line in lines:
        for key, pattern in (("dump_start", dump_start), ("dump_end", dump_end)):
            match = pattern.match(line)
            if match:
                window[key] = float(match.group(1))
        match = figure_window.match(line)
        if match:
            window["bench_" + match.group(1)] = float(match.group(2))
    for key in ("dump_start", "dump_end", "bench_start", "bench_end"):
        if key not in window:
            raise CheckError("%s run printed no %s time, see %s" % (run, key.replace("_", " "), log_path))
    for edge in ("start", "end"):
        if abs(window["dump_" + edge] - window["bench_" + edge]) > 2 * period_ns:
            raise CheckError("%s dump window %s at %.1f ns, the bench's at %.1f ns"
                             % (run, edge, window["dump_" + edge], window["bench_" + edge]))
    return dump, window


# ---------------------------------------------------------------- activity

def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError("no netlist %s" % path)
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.find(");") + 2:]
    instances = []
    for match in statement.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for pin, expression in connection.findall(ports):
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins.append(("%s[%d]" % (pin, len(bits) - 1 - index), bit))
            elif expression:
                pins.append((pin, expression))
        instances.append((name.lstrip("\\"), pins))
    if not instances:
        raise CheckError("no instances found in %s" % path)
    return instances


# The copy declares every cell pin under its instance, on the code of its net.
def pin_dump(net_dump, pin_dump_path, instances):
    if not os.path.isfile(net_dump) or os.path.getsize(net_dump) == 0:
        raise CheckError("no activity in %s" % net_dump)
    header = []
    codes = {}
    with open(net_dump, "rb") as dump:
        for raw in dump:
            line = raw.decode().strip()
            header.append(line)
            match = var_line.match(line)
            if match and match.group(1) == "1" and match.group(4) is None:
                codes[match.group(3)] = match.group(2)
            if line.startswith("$enddefinitions"):
                break
        else:
            raise CheckError("%s has no end of definitions" % net_dump)
        body_start = dump.tell()

    timescale = [line for line in header if line.startswith("$timescale")]
    variables = [line for line in header if line.startswith("$var")]
    if not timescale or not variables:
        raise CheckError("%s lacks a time scale or variables" % net_dump)

    # The window closes with $dumpoff, which sets every variable to X; the
    # copy stops at the time stamp before it.
    size = os.path.getsize(net_dump)
    with open(net_dump, "rb") as dump:
        dump.seek(max(body_start, size - 64 * 1024 * 1024))
        tail_start = dump.tell()
        tail = dump.read()
    cut = tail.rfind(b"\n$dumpoff")
    if cut < 0:
        raise CheckError("%s has no closed window" % net_dump)
    body_end = tail_start + cut + 1

    pins = 0
    with open(pin_dump_path, "w") as out:
        out.write(timescale[0] + "\n")
        for name in SCOPE:
            out.write("$scope module %s $end\n" % name)
        for line in variables:
            out.write(line + "\n")
        for name, connections in instances:
            declared = [(pin, codes[net]) for pin, net in connections if net in codes]
            if not declared:
                continue
            out.write("$scope module %s $end\n" % name)
            for pin, code in declared:
                out.write("$var wire 1 %s %s $end\n" % (code, pin))
            out.write("$upscope $end\n")
            pins += len(declared)
        for name in SCOPE:
            out.write("$upscope $end\n")
        out.write("$enddefinitions $end\n")
    with open(net_dump, "rb") as dump, open(pin_dump_path, "ab") as out:
        dump.seek(body_start)
        while dump.tell() < body_end:
            out.write(dump.read(min(16 * 1024 * 1024, body_end - dump.tell())))
    return pins


# ---------------------------------------------------------------- power

def analyse(arguments, run, dump):
    report = os.path.join(arguments.out, run + "_power.rpt")
    annotation = os.path.join(arguments.out, run + "_annotation.rpt")
    for path in (report, annotation):
        if os.path.exists(path):
            os.remove(path)
    os.environ.update({
        "POWER_DEF": arguments.layout, "POWER_SPEF": arguments.spef, "POWER_VCD": dump,
        "POWER_SCOPE": "/".join(SCOPE), "POWER_REPORT": report, "POWER_ANNOTATION": annotation})
    command = shlex.split(arguments.analyser) + [arguments.script]
    log_path = os.path.join(arguments.out, run + "_power.log")
    run_command(command, log_path, arguments.timeout)

    counts = {}
    if not os.path.isfile(annotation):
        raise CheckError("no annotation report for %s, see %s" % (run, log_path))
    with open(annotation) as lines:
        for line in lines:
            match = annotation_row.match(line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise CheckError("annotation report for %s not understood, see %s" % (run, annotation))
    annotated = sum(count for kind, count in counts.items() if kind != "unannotated")
    total = annotated + counts["unannotated"]
    share = 100.0 * annotated / total if total else 0.0
    if share < MIN_ANNOTATED_PCT:
        raise CheckError("%s activity reaches %.1f%% of the pins, below %.0f%%" % (run, share, MIN_ANNOTATED_PCT))

    groups = {}
    if not os.path.isfile(report):
        raise CheckError("no power report for %s, see %s" % (run, log_path))
    with open(report) as lines:
        for line in lines:
            match = power_row.match(line.strip())
            if match:
                groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [group for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
               if group not in groups]
    if missing:
        raise CheckError("power report for %s lacks %s" % (run, ", ".join(missing)))
    cells = {group: groups[group][3] * 1e3 for group in ("Sequential", "Combinational", "Clock")}
    cells["leakage"] = sum(groups[group][2] for group in ("Sequential", "Combinational", "Clock")) * 1e3
    cells["total"] = (groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]) * 1e3
    cells["annotated"] = share
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True, help="final DEF")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulator", required=True, help="command; the top module follows it")
    parser.add_argument("--analyser", required=True, help="command that runs the power script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, then the dump wrapper")
    parser.add_argument("--idle-vcd", help="take this pin dump as idle activity instead of a run")
    parser.add_argument("--workload-vcd", help="take this pin dump as full-load activity instead of a run")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    results = {}
    try:
        for path in (arguments.layout, arguments.spef, arguments.script, arguments.design):
            if not os.path.isfile(path):
                raise CheckError("no file %s" % path)
        with open(arguments.design) as design:
            clocks = json.load(design)["clocks"]
        period_ns = [clock["period_ns"] for clock in clocks if clock["port"] == "core_clk"][0]
        os.makedirs(arguments.out, exist_ok=True)

        instances = None
        for run, given in (("idle", arguments.idle_vcd), ("workload", arguments.workload_vcd)):
            if given:
                dump = given
                if not os.path.isfile(dump):
                    raise CheckError("no activity file %s" % dump)
                print("%-8s activity taken from %s" % (run, dump))
            else:
                net_dump, window = simulate(arguments, run, period_ns)
                if instances is None:
                    instances = read_netlist(arguments.netlist)
                dump = os.path.join(arguments.out, run + ".vcd")
                pins = pin_dump(net_dump, dump, instances)
                os.remove(net_dump)
                print("%-8s window %.1f to %.1f ns, %d cell pins named" %
                      (run, window["dump_start"], window["dump_end"], pins))
            results[run] = analyse(arguments, run, dump)
            cells = results[run]
            print("%-8s %.3f mW: sequential %.3f, combinational %.3f, clock %.3f, leakage %.3f; "
                  "%.1f%% of pins annotated" % (run, cells["total"], cells["Sequential"],
                                                cells["Combinational"], cells["Clock"],
                                                cells["leakage"], cells["annotated"]))
        if results["workload"]["total"] <= 0:
            raise CheckError("full-load power is %.3f mW" % results["workload"]["total"])
    except CheckError as error:
        print("FAIL idle_power: %s" % error)
        return 1

    ratio = 100.0 * results["idle"]["total"] / results["workload"]["total"]
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print("%s idle_power: %.1f%% of full load (idle %.3f mW, full load %.3f mW, limit %.0f%%)"
          % (verdict, ratio, results["idle"]["total"], results["workload"]["total"], LIMIT_PCT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
