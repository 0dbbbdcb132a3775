# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing
# ----------------------------------------------------------------------------

source flow/stage.tcl
set clock_tree_built 1
open_stage 7_global_route
set_thread_count $route_threads

detailed_route -output_drc $report_dir/8_detail_route_drc.rpt -verbose 1
run_hook detail_route

save_stage 8_detail_route
