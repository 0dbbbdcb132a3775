# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage 4_scan_swap

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage 5_1_global_place
save_stage 5_1_global_place
