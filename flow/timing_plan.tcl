# ----------------------------------------------------------------------------
# timing_plan.tcl : every failing setup endpoint of a stage at the slow corner
# ----------------------------------------------------------------------------
# Reads a stage under the functional constraints (the grade's clock, OCV
# derates, uncertainty, scan flops and clock gates in), and writes one line a
# failing endpoint: its worst slack, start and end, their clocks, the logic
# levels, the pin-to-pin wire span of the path and what its ends are (SRAM,
# clock gate enable, port, register). flow/timing_classes.py groups them.
#
#   TIMING_STAGE  stage to read (5_3_place: placement estimate; 9_final:
#                 the stage's SPEF)
#   TIMING_SPEF   SPEF to read for a routed stage (default: the flow's)
#   TIMING_OUT    output file
#   TIMING_LIMIT  most endpoints to list (default 200000)
#   TIMING_BELOW  list endpoints whose slack is below this many ps (default
#                 0: the failing ones; a placed stage may list those within
#                 the margin that the clock tree and routing take)

source flow/stage.tcl

set stage  [setting_from_env TIMING_STAGE 5_3_place]
set out    [setting_from_env TIMING_OUT $report_dir/${stage}_failing.tsv]
set limit  [setting_from_env TIMING_LIMIT 200000]
set below  [setting_from_env TIMING_BELOW 0]
set sdc_file constraints/voqtx_func.sdc

set step [string index $stage 0]
if {$step >= 6} {
    set clock_tree_built 1
}
open_stage $stage
if {$step >= 9} {
    set spef [setting_from_env TIMING_SPEF $flow_dir/voqtx_final.spef]
    foreach corner [dict keys $corner_suffix] {
        read_spef -corner $corner $spef
    }
} elseif {$step >= 7} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# What a pin's instance is: sram, gate (clock gate), port, or reg
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set master [$master getName]
    if {[string match fakeram* $master]} {
        return sram
    }
    if {[string match ICG* $master]} {
        return gate
    }
    return reg
}

proc pin_xy {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && $db_pin ne ""} {
        set xy [$db_pin getAvgXY]
        if {[lindex $xy 0]} {
            return [lrange $xy 1 2]
        }
    }
    set db_port [sta::sta_to_db_port $pin]
    if {$db_port ne "NULL" && $db_port ne ""} {
        set box [$db_port getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

set dbu [$block getDbUnitsPerMicron]
set corner [lindex [dict keys $corner_suffix] 0]
set ends [find_timing_paths -path_delay max -corner $corner -group_path_count $limit \
              -endpoint_path_count 1 -slack_max $below -sort_by_slack]

set file [open $out w]
puts $file "# stage $stage, corner $corner, constraints $sdc_file, slack below $below ps"
puts $file [join {slack_ps endpoint end_kind end_clock startpoint start_kind start_clock levels span_um} "\t"]
set count 0
foreach end $ends {
    # Times come in the libraries' unit, ps for this kit
    set slack [get_property $end slack]
    set points [get_property $end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set levels 0
    set span 0.0
    set last {}
    foreach point $points {
        set pin [get_property $point pin]
        set xy [pin_xy $pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr levels
        }
        # A net arc runs from an output (or input port) to an input
        if {[llength $last] && [llength $xy]
                && ([get_property $pin direction] eq "input" || [get_property $pin is_port])} {
            set span [expr {$span + abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
        }
        set last $xy
    }
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    puts $file [join [list [format %.1f $slack] [get_full_name $end_pin] [pin_kind $end_pin] \
                          [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
                          [get_full_name $start_pin] [pin_kind $start_pin] \
                          [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
                          [expr {[pin_kind $start_pin] eq "port" ? $levels : $levels - 1}] [format %.1f [expr {$span / $dbu}]]] "\t"]
    incr count
}
close $file
puts "timing_plan: $count setup endpoints below $below ps at $corner written to $out"
report_worst_slack -max -digits 1
report_tns -digits 1
