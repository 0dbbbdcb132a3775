# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of voqtx at the slow corner
# ----------------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set synth_dir    $::env(SYNTH_DIR)
set rtl_files    $::env(RTL_FILES)
set flow_sdc     $::env(FLOW_SDC)
set vt_list      $::env(SYNTH_VT)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Vt named sets the flops and the time unit; the macros, in ns and
# pF, come last.
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_list {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

set vt_tags {LVT L RVT R SLVT SL}
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef -library $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
read_lef -library $platform_dir/lef/fakeram_256x64.lef
read_lef -library $platform_dir/lef/fakeram7_64x28.lef
flow_source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The platform's bars, plus every flop without a scan twin, so that the
# layout can swap each DFFHQN for an SDFH of the same drive. Clock gates stay
# free because the RTL instantiates them; none is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHLx* DLLx*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
    set_dont_use $::env(SYNTH_DONT_USE)
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names and the source's polarity, and constant or equal
# ones stay, so that the sign-off comparison with the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n host_rst_n}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set parameters {}
if {[info exists ::env(NUM_VOQ)] && $::env(NUM_VOQ) ne ""} {
    set parameters [list -parameter NUM_VOQ=$::env(NUM_VOQ)]
}
read_rtl -top voqtx -unit_per_file -no_translate_off {*}$parameters {*}$rtl_files
link_design voqtx

# Clock gates stay as instantiated, also those that a constant enables
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $flow_sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $synth_dir/stages

write_netlist $synth_dir/voqtx.v
write_register_record $synth_dir/reports/registers.tsv
write_reference -findings $synth_dir/reference/voqtx_ref.found $synth_dir/reference/voqtx_ref.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                   > $synth_dir/reports/results.txt
report_estimate -path_count 4    > $synth_dir/reports/estimate.txt
report_cell_usage                > $synth_dir/reports/cell_usage.txt
report_checks -path_count 20     > $synth_dir/reports/checks.txt
report_check_types -violators    > $synth_dir/reports/check_types.txt
report_memories                  > $synth_dir/reports/memories.txt
report_self_check                > $synth_dir/reports/self_check.txt

# Figures that size the outline: each DFFHQN counted also as the SDFH of the
# same drive that the layout puts in its place.
set instances  0
set flops      0
set macros     0
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set vt_count   [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    incr instances
    if {[string match fakeram* $master]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag
    dict incr vt_count $tag
    if {[regexp {^DFFHQNx([0-9])_} $master -> drive]} {
        incr flops
        set area [get_property [get_lib_cells */SDFHx${drive}_ASAP7_75t_$tag] area]
    } elseif {[string match DFF* $master]} {
        incr flops
    }
    set scan_area [expr {$scan_area + $area}]
}
set cells [expr {$instances - $macros}]

set summary [open $synth_dir/reports/summary.txt w]
puts $summary [format "%-26s %d"   instances               $instances]
puts $summary [format "%-26s %d"   macros                  $macros]
puts $summary [format "%-26s %d"   flops                   $flops]
puts $summary [format "%-26s %.1f" cell_area_um2           $cell_area]
puts $summary [format "%-26s %.1f" scan_cell_area_um2      $scan_area]
puts $summary [format "%-26s %.1f" macro_area_um2          $macro_area]
puts $summary [format "%-26s %.1f" ideal_worst_slack_ps    [worst_slack -max]]
puts $summary [format "%-26s %.1f" ideal_total_negative_ps [total_negative_slack -max]]
foreach tag {L R SL} {
    set count [dict get $vt_count $tag]
    puts $summary [format "%-26s %d (%.1f%% of cells)" vt_$tag $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $summary
