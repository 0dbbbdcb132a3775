# ----------------------------------------------------------------------------
# finish.tcl : fill, final timing and hand-off files
# ----------------------------------------------------------------------------

source flow/stage.tcl
set clock_tree_built 1
open_stage 8_detail_route

filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 9_final
write_def $flow_dir/voqtx_final.def
write_verilog $flow_dir/voqtx_final.v
write_sdc $flow_dir/voqtx_final.sdc

# Timing reads the extracted SPEF back, once for each corner, since the
# extraction alone leaves the timer's parasitics as they were.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/voqtx_final.spef
foreach corner [dict keys $corner_suffix] {
    read_spef -corner $corner $flow_dir/voqtx_final.spef
}
report_stage 9_final
