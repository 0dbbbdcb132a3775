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

# ---------------------------------------------------------------- trees

# The leaves aim at the slew that the clock limit leaves room for, not at the
# libraries' own pace, which gave leaves of nine registers on average.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_slew $clock_leaf_slew \
    -max_skew $clock_max_skew -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_span \
    -no_timing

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
proc sram_cost {gate} {
    set outside 0.0
    set offsets {}
    foreach entry $::sram_gates {
        lassign $entry entry_gate inst
        if {$entry_gate ne $gate} {
            continue
        }
        set name [$inst getName]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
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

# A tap buffer beside the trunk net's driver carries the gate's clock, so
# that the trunk sees one pin and not the wire to the macros: hung on the
# trunk itself, that wire slowed the registers behind the same driver and
# moved their skew from one layout to the next.
proc place_at {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

routed_estimate
set gates [lsort -unique [lmap entry $sram_gates {lindex $entry 0}]]
set tap_index 0
foreach gate $gates {
    set wants {}
    foreach entry $sram_gates {
        lassign $entry entry_gate inst
        if {$entry_gate eq $gate} {
            set macro_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
            set gate_arrival  [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
            lappend wants [expr {$gate_arrival - ($macro_arrival - [sram_aim [$inst getName]])}]
        }
    }
    set want [expr {[tcl::mathop::+ {*}$wants] / [llength $wants] - $sram_tap_delay}]
    lassign [$gate getLocation] gate_x gate_y
    set ranked {}
    foreach candidate $trunk {
        lassign $candidate net driver
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        lappend ranked [list [expr {abs($arrival + 0.25 * $distance - $want) + 0.25 * $distance}] $net $driver]
    }

    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_buffer] sram_clock_tap_$tap_index]
    set tap_net [odb::dbNet_create $block sram_clock_tap_$tap_index]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap_net
    set tap_input [$tap findITerm A]
    incr tap_index

    set best ""
    set best_cost 1e18
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_clock_tries - 1}]] {
        lassign $entry - net driver
        if {[$tap_input getNet] ne "NULL"} {
            $tap_input disconnect
        }
        $tap_input connect $net
        place_at $tap [$driver getInst]
        routed_estimate
        set cost [sram_cost $gate]
        puts [format "%-34s from %s: cost %.1f" [$gate getName] [$net getName] $cost]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net $driver]
        }
    }
    lassign $best net driver
    $tap_input disconnect
    $tap_input connect $net
    place_at $tap [$driver getInst]
    puts [format "%-34s takes its clock from %s through %s" [$gate getName] [$net getName] [$tap getName]]
}
routed_estimate
foreach entry $sram_gates {
    lassign $entry gate inst
    puts [format "%-34s clock arrival %.1f ps (aim %.0f)" [$inst getName] \
              [get_property [get_pins [$inst getName]/clk] arrival_max_rise] [sram_aim [$inst getName]]]
}

# Repair goes on with the estimates of the other stages.
set_estimate_model openroad

detailed_placement
repair_clock_nets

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
