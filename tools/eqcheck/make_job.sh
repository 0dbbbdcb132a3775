#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# make_job.sh : eqcheck job for a synthesized or placed netlist
# ----------------------------------------------------------------------------
set -euo pipefail

synth_dir=$1
platform_dir=$(realpath "$2")
vt_list=$3
work_dir=$4
netlist=${5:-}

# Inputs one folder below the working folder, on real paths
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
cp -r "$synth_dir/stages" "$work_dir/in/stages"

# Slow-corner cells of every flavour, then the macros
libraries=()
for vt in $vt_list; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libraries+=("$(ls "$platform_dir"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
libraries+=("$platform_dir/lib/NLDM/fakeram_256x64.lib" "$platform_dir/lib/NLDM/fakeram7_64x28.lib")
liberty_list=$(printf "'%s', " "${libraries[@]}")

if [ -z "$netlist" ]; then
    cp "$synth_dir/voqtx.v" "$work_dir/in/voqtx.v"
    cp "$synth_dir/reference/voqtx_ref.v" "$synth_dir/reference/voqtx_ref.v.boxes" \
       "$synth_dir/reference/voqtx_ref.found" "$work_dir/in/"
else
    # A layout netlist drives scan_out from the stitched chains, where the RTL
    # ties it low: the port goes from a copy of the netlist and from a
    # reference written anew.
    python3 - "$netlist" "$work_dir/in/voqtx.v" <<'STRIP'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module voqtx \((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("error: the netlist has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^ output (\[\d+:\d+\] )?scan_out;$", r" wire \1scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("error: the netlist declares no output scan_out")
open(sys.argv[2], "w").write(text)
STRIP

    library_options=()
    for library in "${libraries[@]}"; do
        library_options+=(--lib "$library")
    done
    parameters=()
    if [ -n "${NUM_VOQ:-}" ]; then
        parameters=(-G "NUM_VOQ=$NUM_VOQ")
    fi
    read -r -a rtl_files <<< "${RTL_FILES:?the reference needs RTL_FILES}"
    "${SYNTH_TOOL:-gatesyn}" ref --top voqtx --unit-per-file --no-translate-off "${parameters[@]}" \
        "${library_options[@]}" --remove-port scan_out \
        --findings "$work_dir/in/voqtx_ref.found" -o "$work_dir/in/voqtx_ref.v" "${rtl_files[@]}" \
        > "$work_dir/reference.log" 2>&1 || { cat "$work_dir/reference.log"; exit 1; }
fi

# An x in the reference lets either value pass
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work_dir/in/voqtx_ref.found"; then
    golden_x=dont_care
fi

# Both clocks are checked at once, so glitches and crossings are left to the
# crossing check of sign-off; scan shift is held off as in the netlist's use.
cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['in/voqtx_ref.v', 'in/voqtx_ref.v.boxes']
  - ['in/voqtx.v', 'in/voqtx_ref.v.boxes']
verilog_design1_top: 'voqtx'
verilog_design2_top: 'voqtx'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'host_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "$work_dir/job.yaml"
