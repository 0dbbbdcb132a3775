# ----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clocks on the register tree, repair
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage 5_3_place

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

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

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
# spread core_clk over 163 to 369 ps. The gate is a sink of the register
# tree. Each of its macros gets a clock buffer at its pin, as above, because
# the gate alone drove two macro pins with a slew of 750 ps; the SRAM is then
# clocked one gate delay later than with a buffer on a leaf net.
foreach entry $macros_alone {
    lassign $entry inst net
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set buffer_net [odb::dbNet_create $block sram_clock_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    [$inst findITerm clk] connect $buffer_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "[$inst getName] clocked from its gate's net [$net getName]"
    incr index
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
