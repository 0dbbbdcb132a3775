# ----------------------------------------------------------------------------
# report_mode.tcl : a stage's figures under one mode's constraints
# ----------------------------------------------------------------------------

source flow/stage.tcl

set stage    [setting_from_env REPORT_STAGE 5_3_place]
set mode     [setting_from_env REPORT_MODE func]
set sdc_file constraints/voqtx_$mode.sdc

# Stages are numbered in flow order: 6 has the tree, 7 the global routes,
# and 9 the extracted parasitics.
set step [string index $stage 0]
if {$step >= 6} {
    set clock_tree_built 1
}
open_stage $stage

if {$step >= 9} {
    foreach corner [dict keys $corner_suffix] {
        read_spef -corner $corner $flow_dir/voqtx_final.spef
    }
} elseif {$step >= 7} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_stage ${stage}_$mode
