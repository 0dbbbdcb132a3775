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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_slew $clock_leaf_slew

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

# Each SRAM gate takes its clock from the trunk net whose arrival puts the
# macro's clock pin nearest its target at the slow corner. Trunk nets are
# those of core_clk ahead of every gate; a far net costs 0.25 ps a micron.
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

proc sram_target {name} {
    foreach {pattern target} $::sram_clock_arrival {
        if {[string match $pattern $name]} {
            return $target
        }
    }
    error "$name has no clock arrival target"
}

# A gate of a bank pair aims at the mean of its two macros.
foreach pass {1 2} {
    estimate_parasitics -placement
    set wanted [dict create]
    foreach entry $sram_gates {
        lassign $entry gate inst
        set macro_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        set gate_arrival  [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
        dict lappend wanted $gate [expr {$gate_arrival - ($macro_arrival - [sram_target [$inst getName]])}]
    }
    set moves {}
    dict for {gate wants} $wanted {
        set want [expr {[tcl::mathop::+ {*}$wants] / [llength $wants]}]
        lassign [$gate getLocation] gate_x gate_y
        set best ""
        set best_cost 1e18
        foreach candidate $trunk {
            lassign $candidate net driver
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
            set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
            set cost [expr {abs($arrival + 0.25 * $distance - $want) + 0.25 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
            }
        }
        puts [format "pass %d %-34s clock wanted at %.0f ps: %s" $pass [$gate getName] $want [$best getName]]
        lappend moves $gate $best
    }
    foreach {gate net} $moves {
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] ne $net} {
            $clock_pin disconnect
            $clock_pin connect $net
        }
    }
}
estimate_parasitics -placement
foreach entry $sram_gates {
    lassign $entry gate inst
    puts [format "%-34s clock arrival %.1f ps (target %.0f)" [$inst getName] \
              [get_property [get_pins [$inst getName]/clk] arrival_max_rise] [sram_target [$inst getName]]]
}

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
