#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# uplink_off_mutants.py : hand-written mutants of the uplink-off register
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

PARSER = "rtl/voqtx_parser.sv"
TABLE = "rtl/voqtx_match_table.sv"
QUALIFY = "field_written[u] = read_written & ~uplink_off[u];"
GATE = ".enable    (uplink_off_write | reset),"
LOAD = "uplink_off <= head_data[3:0];"

MUTANTS = [
    ("qualify_dropped_uplink_0", TABLE, QUALIFY,
     "field_written[u] = read_written & ~(uplink_off[u] & (u != 0));"),
    ("qualify_dropped_uplink_3", TABLE, QUALIFY,
     "field_written[u] = read_written & ~(uplink_off[u] & (u != 3));"),
    ("qualify_dropped_all", TABLE,
     "read_entry[7*u+6] = macro_data[7*u+6] & field_written[u];",
     "read_entry[7*u+6] = macro_data[7*u+6] & read_written;"),
    ("qualify_on_peer_bit", TABLE,
     "read_entry[7*u+6] = macro_data[7*u+6] & field_written[u];",
     "read_entry[7*u+5] = macro_data[7*u+5] & field_written[u];"),
    ("bit_pairs_swapped", TABLE, QUALIFY,
     "field_written[u] = read_written & ~uplink_off[u ^ 1];"),
    ("bit_order_reversed", TABLE, QUALIFY,
     "field_written[u] = read_written & ~uplink_off[3 - u];"),
    ("reset_value_1", PARSER, "uplink_off <= '0;", "uplink_off <= 4'b0001;"),
    ("kept_through_core_reset", PARSER, GATE, ".enable    (uplink_off_write),"),
    ("register_7", PARSER, "REGISTER_UPLINK_OFF      = 4'd3;", "REGISTER_UPLINK_OFF      = 4'd7;"),
    ("register_low_bits_only", PARSER, "(head_data[51:48] == REGISTER_UPLINK_OFF)",
     "(head_data[49:48] == REGISTER_UPLINK_OFF[1:0])"),
    ("write_ignored", PARSER, GATE, ".enable    (reset),"),
    ("bits_above_3_used", PARSER, LOAD, "uplink_off <= head_data[3:0] | head_data[7:4];"),
]

# The simulator's clock gate cell, as the kit's function
CELLS = """`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_q;
  always_latch
    if (!CLK)
      open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""


def passed(log):
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    if any("BENCH FAIL" in line for line in lines):
        return False
    return any(line == "BENCH PASS" for line in lines) and lines[-1] == "BENCH PASS"


# The core clock's period from the design description, as sign-off runs the bench
def core_period_ns():
    with open("design.json") as handle:
        clocks = json.load(handle)["clocks"]
    return [clock["period_ns"] for clock in clocks if clock["port"] == "core_clk"][0]


# First failing run, or None when every run passes
def run_bench(simulator, top, files, runs, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    for number, plusargs in enumerate(runs):
        command = simulator.split() + [top] + files + plusargs.split() + ["+period_ns=%g" % core_period_ns()]
        log_file = folder / ("run%d.log" % number)
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
            log = result.stdout + result.stderr
            ok = result.returncode == 0 and passed(log)
        except subprocess.TimeoutExpired as hang:
            log = (hang.stdout or b"").decode(errors="replace") + "\nhung after %d s\n" % timeout
            ok = False
        log_file.write_text(" ".join(command) + "\n" + log)
        if not ok:
            lines = [line.strip() for line in log.splitlines() if line.strip()] or ["no output"]
            reason = next((line for line in lines if "BENCH FAIL" in line), lines[-1])
            return plusargs, reason
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulator command, ending where the top module follows")
    parser.add_argument("--out", default="build/uplink_off_mutants")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--mutant", nargs=3, action="append", default=[], metavar=("FILE", "TEXT", "MUTATED"),
                        help="a further mutant")
    parser.add_argument("--given-only", action="store_true", help="only the mutants given with --mutant")
    args = parser.parse_args()

    design = json.load(open("design.json"))
    top = design["bench"]["top"]
    runs = [entry for entry in design["bench"]["plusargs"] if "uplink" in entry]
    if not runs:
        print("FAIL uplink_off_mutants: design.json has no uplink run")
        return 1
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    (out / "cells.sv").write_text(CELLS)
    macro_models = sorted(str(path) for path in pathlib.Path("models").glob("*.sv"))
    sources = design["files"] + design["bench"]["files"]

    mutants = [] if args.given_only else list(MUTANTS)
    for number, (file, text, mutated) in enumerate(args.mutant):
        mutants.append(("given_%d" % number, file, text, mutated))

    # Unmutated
    failure = run_bench(args.simulator, top, [str(out / "cells.sv")] + macro_models + sources, runs,
                        out / "original", args.timeout)
    if failure:
        print("FAIL uplink_off_mutants: the unmutated design fails %s: %s" % failure)
        return 1

    # Mutants
    survivors = 0
    for name, file, text, mutated in mutants:
        original = pathlib.Path(file).read_text()
        if original.count(text) != 1:
            print("%-26s NOT RUN: %r stands %d times in %s" % (name, text, original.count(text), file))
            survivors += 1
            continue
        folder = out / name
        folder.mkdir()
        copy = folder / pathlib.Path(file).name
        copy.write_text(original.replace(text, mutated))
        files = [str(out / "cells.sv")] + macro_models + [str(copy) if path == file else path for path in sources]
        failure = run_bench(args.simulator, top, files, runs, folder, args.timeout)
        if failure:
            print("%-26s caught by %s: %s" % (name, failure[0], failure[1]))
        else:
            print("%-26s SURVIVED" % name)
            survivors += 1

    if survivors:
        print("FAIL uplink_off_mutants: %d of %d mutants not caught" % (survivors, len(mutants)))
        return 1
    print("PASS uplink_off_mutants: %d of %d mutants caught" % (len(mutants), len(mutants)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
