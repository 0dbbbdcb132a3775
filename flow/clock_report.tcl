# ----------------------------------------------------------------------------
# clock_report.tcl : tree nets, register skew and spare flop arrival
# ----------------------------------------------------------------------------
# On the final layout with its SPEF, at SS: the count of tree nets, the
# clock arrival of core_clk's registers without and with the spare flops,
# and each spare flop's arrival beside the mean of the control registers
# within the reach of its island, which a patch would hand to it.

source flow/stage.tcl

set output [setting_from_env CLOCK_REPORT $report_dir/clock_report.txt]
set clock_tree_built 1
open_stage 9_final
foreach corner [dict keys $corner_suffix] {
    read_spef -corner $corner $flow_dir/voqtx_final.spef
}

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set corner [lindex [dict keys $corner_suffix] 0]

# Tree nets
set tree_nets 0
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
        incr tree_nets
    }
}

proc clock_of {inst} {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} {
        return ""
    }
    set clocks [get_property $pin clocks]
    return [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : ""}]
}

proc arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# core_clk registers, spares apart
set registers {}
set spares {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] || [clock_of $inst] ne "core_clk"} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } else {
        lappend registers $inst
    }
}
set register_arrivals [lsort -real [lmap inst $registers {arrival $inst}]]
set spare_arrivals [lsort -real [lmap inst $spares {arrival $inst}]]
set all_arrivals [lsort -real [concat $register_arrivals $spare_arrivals]]

set file [open $output w]
puts $file "stage 9_final, corner $corner, SPEF $flow_dir/voqtx_final.spef"
puts $file [format "tree nets (clknet_*)          %d" $tree_nets]
puts $file [format "core_clk registers            %d, arrival %.1f to %.1f ps, skew %.1f ps" [llength $registers] \
                [lindex $register_arrivals 0] [lindex $register_arrivals end] \
                [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}]]
puts $file [format "with the spare flops          %d, arrival %.1f to %.1f ps, skew %.1f ps" [llength $all_arrivals] \
                [lindex $all_arrivals 0] [lindex $all_arrivals end] \
                [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}]]

# Each spare flop beside the control registers within the reach of its island
set reach_registers {}
foreach inst $registers {
    foreach unit $spare_units {
        if {[string match "$unit.*" [$inst getName]]} {
            set box [$inst getBBox]
            lappend reach_registers [list $inst [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
            break
        }
    }
}
puts $file "spare flop                 arrival  registers within $spare_reach um: count, mean, min, max (ps), difference from the mean"
set differences {}
foreach spare [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    set box [$spare getBBox]
    set x [expr {[$box xCenter] / $dbu}]
    set y [expr {[$box yCenter] / $dbu}]
    set near {}
    foreach entry $reach_registers {
        lassign $entry inst rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $spare_reach} {
            lappend near [arrival $inst]
        }
    }
    set own [arrival $spare]
    if {[llength $near]} {
        set mean [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
        lappend differences [expr {$own - $mean}]
        puts $file [format "%-26s %7.1f  %5d %7.1f %7.1f %7.1f  %+6.1f" [$spare getName] $own [llength $near] $mean \
                        [tcl::mathfunc::min {*}$near] [tcl::mathfunc::max {*}$near] [expr {$own - $mean}]]
    } else {
        puts $file [format "%-26s %7.1f  no control register within reach" [$spare getName] $own]
    }
}
set differences [lsort -real $differences]
puts $file [format "spare flops against their registers' mean: %+.1f to %+.1f ps over %d flops" \
                [lindex $differences 0] [lindex $differences end] [llength $differences]]
close $file
puts "clock_report: written to $output"
