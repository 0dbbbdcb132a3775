# ----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clocks on the register tree, repair
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/scan_common.tcl
open_stage 5_4_spares

set block [ord::get_db_block]

# ---------------------------------------------------------------- macro clocks

# The SRAM clock pins leave the clock nets during tree building: left on, the
# macros got a tree of their own and were clocked about 200 ps ahead of the
# registers around them. Each remembers the register and clock gate pins that
# shared its clock net; an SRAM alone on a gated net goes back to it.
set macro_clocks {}
set macros_alone {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [$master isSequential] && ![$master isBlock]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 0} {
        puts "[$inst getName] leaves [$net getName], which clocks no register, until the tree is built"
        lappend macros_alone [list $inst $net]
        $clock_pin disconnect
        continue
    }
    lappend macro_clocks [list $inst $sinks]
    $clock_pin disconnect
}

# The spare root gates leave the clock nets during tree building as well, and
# their trees are built after the registers' tree. Built in one go, the
# spare trunks moved the registers' tree from 890 to 1,430 buffers between
# two spare plans of the same placement.
set spare_roots {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_root_[0-9]+_(.*)_gate$} [$inst getName] - clock]} {
        $inst setDoNotTouch 0
        [$inst findITerm CLK] disconnect
        $inst setDoNotTouch 1
        lappend spare_roots [list $inst $clock]
    }
}

# ---------------------------------------------------------------- trees

# The leaves aim at the slew that the clock limit leaves room for, not at the
# libraries' own pace, which gave leaves of nine registers on average.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_slew $clock_leaf_slew \
    -max_skew $clock_max_skew -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_span \
    -no_timing

# Each root gate first takes the nearest leaf of its clock, and the spare
# trunks are built behind the root gates alone. The clock tree stage moves
# the root gates to their trunk nets below.
proc hang_on {inst net} {
    $inst setDoNotTouch 0
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
    $inst setDoNotTouch 1
}

set spare_trunks {}
foreach entry $spare_roots {
    lassign $entry inst clock
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    set best_distance 1e18
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_leaf_*_$clock [$buffer getName]]} {
            continue
        }
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $buffer
        }
    }
    hang_on $inst [[$best findITerm Y] getNet]
    lappend spare_trunks [[[$inst findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $spare_trunks -buf_list $clock_buffers -max_slew $clock_leaf_slew \
    -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_span -no_timing

# Each SRAM gets a clock buffer at its clock pin, fed from the leaf net of the
# nearest register or clock gate that shared its clock, so that it is clocked
# with the logic around it; the buffer keeps the macro's wire off that leaf.
set index 0
foreach entry $macro_clocks {
    lassign $entry inst sinks
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e18
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $sink
        }
    }
    set leaf_net [$nearest getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set buffer_net [odb::dbNet_create $block sram_clock_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $buffer_net
    [$inst findITerm clk] connect $buffer_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "[$inst getName] clocked from [$leaf_net getName], [expr {$best / 1000.0}] um away"
    incr index
}

# ---------------------------------------------------------------- gated macro clocks

# An SRAM behind its own clock gate also leaves its net during tree building:
# left on, the tree builder balanced the registers against the macros and
# spread core_clk over 163 to 369 ps. Each such SRAM then gets a clock buffer
# at its pin, fed by the gate, because a gate drives both macros of a bank
# pair, 96 um apart. The gate is sized up from the RTL's ICGx1, whose edge
# reached the far buffer with a slew of 173 ps.
set sram_gates {}
foreach entry $macros_alone {
    lassign $entry inst net
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]: [$net getName] has no clock gate"
    }
    if {[lsearch -exact -index 0 $sram_gates $gate] < 0} {
        regsub {^ICGx[0-9]+(p[0-9]+)?(DC)?_} [[$gate getMaster] getName] ${sram_clock_gate}_ master_name
        $gate swapMaster [[ord::get_db] findMaster $master_name]
    }
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set buffer_net [odb::dbNet_create $block sram_clock_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    [$inst findITerm clk] connect $buffer_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend sram_gates [list $gate $inst]
    puts "[$inst getName] clocked by [$gate getName] through sram_clock_buffer_$index"
    incr index
}
detailed_placement

# ---------------------------------------------------------------- scan order

source flow/scan_reorder.tcl

# ---------------------------------------------------------------- SRAM clock arrival

# Each SRAM gate takes its clock from the trunk net whose arrival puts its
# macros' clock pins nearest the middle of their window at the slow corner.
# Trunk nets are those of core_clk ahead of every gate; a far net costs
# 0.25 ps a micron.
proc trunk_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]
                || [string match ICG* [$master getName]]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found [list [$out getNet] $out]
                lappend found {*}[trunk_nets [$out getNet]]
            }
        }
    }
    return $found
}
set trunk [trunk_nets [[$block findBTerm core_clk] getNet]]

proc sram_aim {name} {
    foreach {pattern target} $::sram_clock_arrival {
        if {[string match $pattern $name]} {
            foreach {window_pattern early late} $::sram_clock_window {
                if {[string match $window_pattern $name]} {
                    return [expr {$target + ($early + $late) / 2.0}]
                }
            }
        }
    }
    error "$name has no clock arrival target and window"
}

# Arrivals come from global routes and the extraction rules. The placement
# estimate of release 1.2 read the stores' clocks 13 to 48 ps late against
# the routed layout, and one macro left its window; from global routes the
# difference was 14 ps at most.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc routed_estimate {} {
    global_route
    estimate_parasitics -global_routing
}

# A gate's macros lie outside their window by the cost below, plus a tenth
# of their mean distance from the middle. The candidates nearest the wanted
# arrival are each tried on the routed estimate, and the best one stays.
proc sram_cost {gate {shift 0.0}} {
    set outside 0.0
    set offsets {}
    foreach entry $::sram_gates {
        lassign $entry entry_gate inst
        if {$entry_gate ne $gate} {
            continue
        }
        set name [$inst getName]
        set arrival [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $shift}]
        set aim [sram_aim $name]
        set half [expr {[sram_window_width $name] / 2.0 - $::sram_clock_guard}]
        set outside [expr {max($outside, abs($arrival - $aim) - $half)}]
        lappend offsets [expr {abs($arrival - $aim)}]
    }
    return [expr {max($outside, 0.0) + 0.1 * [tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

proc sram_window_width {name} {
    foreach {pattern early late} $::sram_clock_window {
        if {[string match $pattern $name]} {
            return [expr {$late - $early}]
        }
    }
    error "$name has no clock window"
}

# ---------------------------------------------------------------- spare trunk

# A spare trunk is built on its own, so its flops' clock arrival follows from
# the net that its root gate takes, and a patch that uses a spare would pay
# any difference from the registers around it in setup or hold.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / max([llength $pins], 1)}]
}

proc place_at {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Register clock pins behind a net, through buffers and clock gates
proc sinks_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend found [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {![$master isBlock]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks_behind [$out getNet]]
                }
            }
        }
    }
    return $found
}

routed_estimate
set register_pins [dict create]
foreach {clock pattern} $spare_reset_sources {
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
                || [string match spare_* [$inst getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        if {$clocks ne "" && [get_property $clocks name] eq $clock} {
            lappend pins [$inst getName]/CLK
        }
    }
    dict set register_pins $clock $pins
}
# Each root gate moves, with its enable OR and ties, beside the driver of the
# trunk net of its clock that brings its spare flops nearest the other
# registers' mean arrival, so that the wire to the quarter runs behind the
# gate and stays still in idle; delay cells after the gate then make up
# what is still early. Left at the middle of its islands, its free-running
# clock wire raised the idle ratio from 12.7% to 14.0%.
set trunks [dict create core_clk $trunk]
foreach entry $spare_roots {
    lassign $entry inst clock
    if {![dict exists $trunks $clock]} {
        dict set trunks $clock [trunk_nets [[$block findBTerm $clock] getNet]]
    }
}
proc move_root {prefix x y} {
    set block [ord::get_db_block]
    set offset 0
    foreach suffix {gate enable tielo tiehi} {
        set inst [$block findInst ${prefix}_$suffix]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
    }
}
foreach entry $spare_roots {
    lassign $entry inst clock
    set others [mean_arrival [dict get $register_pins $clock]]
    set spare_pins [sinks_behind [[$inst findITerm GCLK] getNet]]
    dict lappend register_pins $clock {*}$spare_pins
    set behind [expr {[mean_arrival $spare_pins] - [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    set want [expr {$others - $behind}]
    set ranked {}
    foreach candidate [dict get $trunks $clock] {
        lassign $candidate net driver
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        lappend ranked [list [expr {abs($arrival - $want)}] $net $driver]
    }
    regsub {_gate$} [$inst getName] {} prefix
    set best ""
    set best_cost 1e18
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_clock_tries - 1}]] {
        lassign $entry - net driver
        hang_on $inst $net
        move_root $prefix {*}[[$driver getInst] getLocation]
        routed_estimate
        set cost [expr {abs([mean_arrival $spare_pins] - $others)}]
        puts [format "%s from %s: spare flops %.1f ps from the others' mean" [$inst getName] [$net getName] $cost]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net $driver]
        }
    }
    lassign $best net driver
    hang_on $inst $net
    move_root $prefix {*}[[$driver getInst] getLocation]
    routed_estimate

    lassign [$inst getLocation] gate_x gate_y
    for {set count 0} {$count <= $spare_trunk_buffers} {incr count} {
        set spares [mean_arrival $spare_pins]
        puts [format "%s: %d spare flops at %.1f ps, other registers at %.1f ps" [$inst getName] \
                  [llength $spare_pins] $spares $others]
        if {$count == $spare_trunk_buffers || $spares >= $others - $spare_trunk_step / 2.0} {
            break
        }
        $inst setDoNotTouch 0
        insert_buffer -net [[$inst findITerm GCLK] getNet] -buffer_cell $spare_trunk_buffer \
            -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] \
            -buffer_name ${prefix}_delay -net_name ${prefix}_delayed
        $inst setDoNotTouch 1
        [[$inst findITerm GCLK] getNet] setSigType CLOCK
        routed_estimate
    }
}

# A tap buffer beside the trunk net's driver carries the gate's clock, so
# that the trunk sees one pin and not the wire to the macros: hung on the
# trunk itself, that wire slowed the registers behind the same driver and
# moved their skew from one layout to the next.
# Two rounds at least: the second takes each gate again with the others in
# place, since gates that share a trunk net load it for each other. A gate
# that a later choice pushed outside its window is taken again in a further
# round, up to sram_clock_rounds (at 900 MHz, two stores' gates chose one
# trunk net in turn and the first then lay 26 ps late). From the second
# round on, each gate also tries the net that it has.
# A gate counts with the delay cells that its choice planned, which go in
# after the rounds.
proc sram_outside {} {
    set outside {}
    foreach entry $::sram_gates {
        lassign $entry gate inst
        set name [$inst getName]
        set planned 0
        if {[dict exists $::delay_cells $gate]} {
            set planned [dict get $::delay_cells $gate]
        }
        set offset [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $planned * $::sram_delay_step
                          - [sram_aim $name]}]
        if {abs($offset) > [sram_window_width $name] / 2.0 - $::sram_clock_guard} {
            lappend outside $gate
        }
    }
    return [lsort -unique $outside]
}

routed_estimate
set gates [lsort -unique [lmap entry $sram_gates {lindex $entry 0}]]
set taps [dict create]
set delay_cells [dict create]
set round_gates $gates
for {set round 1} {$round <= $sram_clock_rounds + 1} {incr round} {
    if {$round > 2} {
        routed_estimate
        set round_gates [sram_outside]
        if {![llength $round_gates]} {
            break
        }
        if {$round > $sram_clock_rounds} {
            puts "warning: after $sram_clock_rounds rounds [join [lmap gate $round_gates {$gate getName}]] lie outside their windows' guard"
            break
        }
    }
    foreach gate $round_gates {
        if {![dict exists $taps $gate]} {
            set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_buffer] \
                         sram_clock_tap_[dict size $taps]]
            set tap_net [odb::dbNet_create $block [$tap getName]_out]
            $tap_net setSigType CLOCK
            [$tap findITerm Y] connect $tap_net
            set reference [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $sram_tap_delay}]
            set clock_pin [$gate findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $tap_net
            dict set taps $gate $tap
        } else {
            set tap [dict get $taps $gate]
            set reference [get_property [get_pins [$tap getName]/A] arrival_max_rise]
        }
        set offsets {}
        foreach entry $sram_gates {
            lassign $entry entry_gate inst
            if {$entry_gate eq $gate} {
                set name [$inst getName]
                lappend offsets [expr {[get_property [get_pins $name/clk] arrival_max_rise] - [sram_aim $name]}]
            }
        }
        set want [expr {$reference - [tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        lassign [$gate getLocation] gate_x gate_y
        set ranked {}
        foreach candidate $trunk {
            lassign $candidate net driver
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
            set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
            set cost [expr {abs($arrival + 0.25 * $distance - $want) + 0.25 * $distance}]
            if {$distance > $sram_tap_reach} {
                set cost [expr {$cost + 1000.0}]
            }
            lappend ranked [list $cost $net $driver]
        }
        set near [lmap entry $ranked {expr {[lindex $entry 0] < 1000.0 ? $entry : [continue]}}]
        if {[llength $near]} {
            set ranked $near
        }
        set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_clock_tries - 1}]]
        set held [[$tap findITerm A] getNet]
        if {$held ne "NULL" && $held ni [lmap entry $ranked {lindex $entry 1}]} {
            foreach candidate $trunk {
                if {[lindex $candidate 0] eq $held} {
                    lappend ranked [list 0.0 $held [lindex $candidate 1]]
                }
            }
        }

        set tap_input [$tap findITerm A]
        set best ""
        set best_cost 1e18
        foreach entry $ranked {
            lassign $entry - net driver
            if {[$tap_input getNet] ne "NULL"} {
                $tap_input disconnect
            }
            $tap_input connect $net
            place_at $tap [$driver getInst]
            routed_estimate
            for {set delays 0} {$delays <= $sram_delay_cells} {incr delays} {
                set cost [sram_cost $gate [expr {$delays * $sram_delay_step}]]
                puts [format "round %d %-34s from %s with %d delay cells: cost %.1f" $round [$gate getName] \
                          [$net getName] $delays $cost]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $net $driver]
                    dict set delay_cells $gate $delays
                }
            }
        }
        lassign $best net driver
        $tap_input disconnect
        $tap_input connect $net
        place_at $tap [$driver getInst]
        puts [format "round %d %-34s takes its clock from %s through %s" $round [$gate getName] [$net getName] \
                  [$tap getName]]
    }
}

# Delay cells ahead of a tap make up the rest, where the nearest trunk net
# is early: trunk nets lie 25 to 50 ps apart. Each drives the tap alone;
# after the tap, driving the wire to the gate, three of them added 60 ps.
# They go in one at a time while the gate's macros are early by more than
# half the last cell's delay.
proc sram_offset {gate} {
    set offsets {}
    foreach entry $::sram_gates {
        lassign $entry entry_gate inst
        if {$entry_gate eq $gate} {
            set name [$inst getName]
            lappend offsets [expr {[get_property [get_pins $name/clk] arrival_max_rise] - [sram_aim $name]}]
        }
    }
    return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# The clock net repair buffers the long wire from a tap to its gate. At 900
# MHz every gate took the root net, whose driver stands 250 um from the
# gates, and the buffer that the repair put on that wire after the check
# made one store 24 ps late. The repair now comes before the delay cells and
# the check, which then see its buffers.
detailed_placement
repair_clock_nets

routed_estimate
foreach gate $gates {
    set tap [dict get $taps $gate]
    lassign [$tap getLocation] tap_x tap_y
    set step $sram_delay_step
    set count 0
    set offset [sram_offset $gate]
    while {$count < $sram_delay_cells && $offset < -$step / 2.0} {
        insert_buffer -load_pins [get_pins [$tap getName]/A] -buffer_cell $spare_trunk_buffer \
            -location [list [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}]] \
            -buffer_name [$tap getName]_delay -net_name [$tap getName]_delayed
        [[$tap findITerm A] getNet] setSigType CLOCK
        routed_estimate
        set previous $offset
        set offset [sram_offset $gate]
        set step [expr {$offset - $previous}]
        incr count
    }
    puts [format "%-34s %d delay cells ahead of %s, %.1f ps from the aim" [$gate getName] $count [$tap getName] $offset]
}

# A macro outside its window stops the stage; one inside the window but
# within the guard of its edge is reported.
routed_estimate
foreach entry $sram_gates {
    lassign $entry gate inst
    set name [$inst getName]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set offset [expr {$arrival - [sram_aim $name]}]
    set half [expr {[sram_window_width $name] / 2.0}]
    puts [format "%-34s clock arrival %.1f ps (aim %.0f, %+.1f)" $name $arrival [sram_aim $name] $offset]
    if {abs($offset) > $half} {
        error "$name is clocked outside its window"
    } elseif {abs($offset) > $half - $sram_clock_guard} {
        puts "warning: $name lies within the guard of its window's edge"
    }
}

dict for {clock pins} $register_pins {
    set arrivals [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    puts [format "%s registers: clock arrival %.1f to %.1f ps at SS, skew %.1f ps" $clock \
              [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Repair goes on with the estimates of the other stages.
set_estimate_model openroad

detailed_placement

# ---------------------------------------------------------------- repair

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
pull_bank_drivers
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage 6_cts
save_stage 6_cts
