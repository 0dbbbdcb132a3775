#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# make_patch_job.sh : eqcheck job for a patched layout netlist
# ----------------------------------------------------------------------------
set -euo pipefail

golden=$1
platform_dir=$(realpath "$2")
vt_list=$3
work_dir=$4
candidate=$5
register_map=${6:-}

rm -rf "$work_dir"
mkdir -p "$work_dir/in"

# Slow-corner cells of every flavour, then the macros
libraries=()
for vt in $vt_list; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libraries+=("$(ls "$platform_dir"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
libraries+=("$platform_dir/lib/NLDM/fakeram_256x64.lib" "$platform_dir/lib/NLDM/fakeram7_64x28.lib")
liberty_list=$(printf "'%s', " "${libraries[@]}")

# The layout drives scan_out from its chains and the synthesized netlist ties
# it low, so the port becomes a plain wire in copies of both.
strip_scan_out() {
    python3 - "$1" "$2" <<'STRIP'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module voqtx *\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("error: the netlist has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^ *output (\[\d+:\d+\] )?scan_out;$", r" wire \1scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("error: the netlist declares no output scan_out")
open(sys.argv[2], "w").write(text)
STRIP
}
strip_scan_out "$golden" "$work_dir/in/golden.v"
strip_scan_out "$candidate" "$work_dir/in/patched.v"

# Registers pair by name. A spare flip-flop that holds a register of the new
# RTL takes that register's name in the candidate's copy, from the patch's
# map; every name must be found exactly once.
if [ -n "$register_map" ]; then
    python3 - "$register_map" "$work_dir/in/patched.v" <<'RENAME'
import re
import sys

pairs = []
for line in open(sys.argv[1]):
    words = line.split("#")[0].split()
    if not words:
        continue
    if len(words) != 2:
        sys.exit(f"error: {sys.argv[1]}: not a pair: {line.strip()}")
    pairs.append(words)
if not pairs:
    sys.exit(f"error: {sys.argv[1]} pairs no register")
text = open(sys.argv[2]).read()
for spare, register in pairs:
    pattern = r"(\n\s*SDFH\w*\s+)" + re.escape(spare) + r"(\s*\()"
    text, count = re.subn(pattern, lambda m: m.group(1) + "\\" + register + " " + m.group(2), text)
    if count != 1:
        sys.exit(f"error: spare flip-flop {spare} found {count} times in the candidate")
    print(f"paired {spare} with {register}")
open(sys.argv[2], "w").write(text)
RENAME
fi

# Both netlists are gates of the library, so nothing is read as word cells.
# The run starts from both resets, and a patch's island gates may stand for
# the one gate of a register of the RTL. Scan shift is held off as in
# the design's use; both clocks are checked at once, so glitches and
# crossings are left to sign-off's crossing check.
cat > "$work_dir/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/patched.v']
verilog_design1_top: 'voqtx'
verilog_design2_top: 'voqtx'
liberty_files: [${liberty_list%, }]
mode: replace
registers: free
reset: {core_rst_n: 0, host_rst_n: 0}
reset_cycles: 6
golden_x: free
cloned_gates: allow
coarse_cells: false
clock: ['core_clk', 'host_clk']
control_rule: off
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "$work_dir/job.yaml"
