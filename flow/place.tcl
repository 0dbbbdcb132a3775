# ----------------------------------------------------------------------------
# place.tcl : detailed placement with design and timing repair
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage 5_2_scan_stitch

# ---------------------------------------------------------------- ports

# Every port but the clocks meets a buffer of its own; the scan ports are
# stitched by now, so they get one too.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
buffer_open_ports $port_buffer

# ---------------------------------------------------------------- repair

repair_design -max_utilization $max_utilization
pull_bank_drivers
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
pull_bank_drivers
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 5_3_place
save_stage 5_3_place
write_verilog $flow_dir/5_3_place.v

# ---------------------------------------------------------------- route estimate

# A trial global route, not saved, tells whether the placement can be routed.
# Its congestion report lists each overfull gcell edge and exists only if
# there is one.
set congestion $report_dir/5_3_place_congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
set overfull 0
if {[file exists $congestion]} {
    set overfull [llength [regexp -all -inline {violation type} [exec cat $congestion]]]
}
set report [open $report_dir/5_3_place.rpt a]
puts $report "route estimate   $overfull overfull gcell edges"
close $report
puts "route estimate: $overfull overfull gcell edges"
