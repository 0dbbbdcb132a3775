#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# make_job.sh : eqcheck job for the synthesized netlist against the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

synth_dir=$1
platform_dir=$(realpath "$2")
vt_list=$3
work_dir=$4

# Inputs one folder below the working folder, on real paths
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
cp "$synth_dir/voqtx.v" "$work_dir/in/voqtx.v"
cp "$synth_dir/reference/voqtx_ref.v" "$synth_dir/reference/voqtx_ref.v.boxes" "$work_dir/in/"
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

# An x in the reference lets either value pass
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$synth_dir/reference/voqtx_ref.found"; then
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
