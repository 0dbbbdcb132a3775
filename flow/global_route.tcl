# ----------------------------------------------------------------------------
# global_route.tcl : global routing and repair on routed estimates
# ----------------------------------------------------------------------------

source flow/stage.tcl
set clock_tree_built 1
open_stage 6_cts

foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $report_dir/7_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 7_global_route_before_repair

global_route -start_incremental
repair_design -max_utilization $max_utilization
pull_bank_drivers
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
pull_bank_drivers
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 7_global_route
save_stage 7_global_route
