# ----------------------------------------------------------------------------
# scan_reorder.tcl : scan chains reordered along the built clock tree
# ----------------------------------------------------------------------------

# Sourced by the clock tree stage once the tree stands. Chains stitched by
# place alone crossed clock leaves at three links in four, and each crossing
# met hold only through delay cells. Each chain now walks the tree depth
# first, leaf by leaf, and from later to earlier clock arrival, so that a
# shift link crosses between leaves only where a leaf ends.

set block [ord::get_db_block]

proc reorder_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# ---------------------------------------------------------------- present chains

# The next link from a net: a scan input, the start of the scan-out path, or
# either one behind buffers, which are returned with it.
proc reorder_follow {net tail depth} {
    set through {}
    if {[lsearch -exact [$net getBTerms] [lindex $tail 1]] >= 0} {
        return [list end {}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list $inst {}]
        }
        if {$inst eq [lindex $tail 0]} {
            return [list end {}]
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend through $inst
        }
    }
    if {$depth < 8} {
        foreach inst $through {
            set found [reorder_follow [reorder_output_net $inst] $tail [expr {$depth + 1}]]
            if {[lindex $found 0] ne ""} {
                return [list [lindex $found 0] [concat [list $inst] [lindex $found 1]]]
            }
        }
    }
    return [list "" {}]
}

# The scan-out path, traced back from the port over nets that serve it alone:
# its first cell after the last flop, none if the port's net is the flop's
# output or is shared with logic, the port, and the inverters on the path. A
# register-output inverter that also drives logic is not part of it.
proc reorder_tail {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set net [$bterm getNet]
    set first ""
    set inverters 0
    while {1} {
        set sinks [llength [$net getBTerms]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$sinks > 1} {
            return [list $first $bterm $inverters]
        }
        if {$driver eq ""} {
            error "$port_name: [$net getName] has no driver"
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return [list $first $bterm $inverters]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            error "$port_name: [$driver getName] stands on the scan-out path"
        }
        if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
            incr inverters
        }
        set first $driver
        set net [[$driver findITerm A] getNet]
    }
}

# Each chain is traced from its scan input through any port buffer, flop by
# flop, to the buffer that drives its scan output.
set chain_count [expr [join [dict values $scan_chains] +]]
set head_nets   {}
set link_cells  {}
set tails       {}
set chain_flops [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tail [reorder_tail "$scan_out_port\[$chain\]"]
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set head ""
    set flops {}
    while {1} {
        lassign [reorder_follow $net $tail 0] next cells
        if {$next eq ""} {
            error "chain $chain breaks after [llength $flops] flops at [$net getName]"
        }
        if {$head eq ""} {
            set head $net
            if {[llength $cells]} {
                set head [reorder_output_net [lindex $cells end]]
            }
            set cells {}
        }
        lappend link_cells {*}$cells
        if {$next eq "end"} {
            break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "chain $chain: [$next getName] has no QN net"
        }
    }
    lappend head_nets $head
    lappend tails $tail
    dict set chain_flops $chain $flops
}

# ---------------------------------------------------------------- flop arrivals

estimate_parasitics -placement

set arrival [dict create]
set chain_clock [dict create]
set first 0
dict for {clock count} $scan_chains {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        dict set chain_clock $chain $clock
        foreach inst [dict get $chain_flops $chain] {
            dict set arrival $inst [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
        }
    }
    incr first $count
}

# ---------------------------------------------------------------- tree walk

# Children of a clock net are its direct flops, as one leaf, and the subtrees
# behind buffers, inverters and clock gates. Later subtrees come first.
proc reorder_walk {net flop_set} {
    global arrival
    set leaf {}
    set subtrees {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $flop_set $inst]} {
            lappend leaf $inst
        } elseif {[string match ICG* [$master getName]] || (![$master isSequential] && ![$master isBlock])} {
            set out [reorder_output_net $inst]
            if {$out ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set order [reorder_walk $out $flop_set]
                if {[llength $order]} {
                    set total 0.0
                    foreach flop $order {
                        set total [expr {$total + [dict get $arrival $flop]}]
                    }
                    lappend subtrees [list [expr {$total / [llength $order]}] $order]
                }
            }
        }
    }
    if {[llength $leaf]} {
        set total 0.0
        foreach flop $leaf {
            set total [expr {$total + [dict get $arrival $flop]}]
        }
        lappend subtrees [list [expr {$total / [llength $leaf]}] [reorder_leaf $leaf]]
    }
    set order {}
    foreach subtree [lsort -real -decreasing -index 0 $subtrees] {
        lappend order {*}[lindex $subtree 1]
    }
    return $order
}

# Flops of one leaf go nearest neighbour first, from the one farthest west.
proc reorder_leaf {flops} {
    set left [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    set order [list [lindex $left 0]]
    set left [lrange $left 1 end]
    while {[llength $left]} {
        lassign [[lindex $order end] getLocation] x y
        set best 0
        set best_distance 1e18
        set index 0
        foreach inst $left {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lappend order [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return $order
}

# ---------------------------------------------------------------- spare flops

# The spare flops of an island follow the nearest other flop of their clock.
# Walked along their own trunk, they formed one run from island to island,
# whose links crossed the die on M5 to M7, and a patch that used one of them
# changed those masks.
proc place_spares {order} {
    set kept {}
    set groups [dict create]
    foreach inst $order {
        if {[string match spare_* [$inst getName]]} {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        } else {
            lappend kept $inst
        }
    }
    set after [dict create]
    foreach key [lsort [dict keys $groups]] {
        set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $key]]
        lassign [[lindex $members 0] getLocation] x y
        set best 0
        set best_distance 1e18
        set index 0
        foreach inst $kept {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        dict lappend after $best {*}$members
    }
    set placed {}
    set index 0
    foreach inst $kept {
        lappend placed $inst
        if {[dict exists $after $index]} {
            lappend placed {*}[dict get $after $index]
        }
        incr index
    }
    return $placed
}

# ---------------------------------------------------------------- new chains

set new_chains [dict create]
set first 0
dict for {clock count} $scan_chains {
    set flop_set [dict create]
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        foreach inst [dict get $chain_flops $chain] {
            dict set flop_set $inst 1
        }
    }
    set root [[$block findBTerm $clock] getNet]
    set order [reorder_walk $root $flop_set]
    if {[llength $order] != [dict size $flop_set]} {
        error "$clock: the tree reaches [llength $order] of [dict size $flop_set] chained flops"
    }
    set order [place_spares $order]

    # Equal shares of the walk, given to the scan ports from west to east in
    # the order of the shares' mean x.
    set total [llength $order]
    set shares {}
    for {set share 0} {$share < $count} {incr share} {
        set members [lrange $order [expr {$share * $total / $count}] [expr {($share + 1) * $total / $count - 1}]]
        set x 0.0
        foreach inst $members {
            set x [expr {$x + [lindex [$inst getLocation] 0]}]
        }
        lappend shares [list [expr {$x / [llength $members]}] $members]
    }
    set ports {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set bpin [lindex [[$block findBTerm "$scan_in_port\[$chain\]"] getBPins] 0]
        lappend ports [list $chain [[$bpin getBBox] xCenter]]
    }
    set ports [lsort -real -index 1 $ports]
    set shares [lsort -real -index 0 $shares]
    for {set index 0} {$index < $count} {incr index} {
        set members [lindex [lindex $shares $index] 1]

        # A chain must not end on the first stage of a synchronizer.
        set end [expr {[llength $members] - 1}]
        while {$end > 0 && [sync_first_stage [[lindex $members $end] getName]]} {
            incr end -1
        }
        if {$end < [llength $members] - 1} {
            set moved [lrange $members $end+1 end]
            set members [concat [lrange $members 0 $end-1] $moved [list [lindex $members $end]]]
        }
        dict set new_chains [lindex [lindex $ports $index] 0] $members
    }
    incr first $count
}

# ---------------------------------------------------------------- stitching

# Spare flops are dont_touch, which the odb refuses to rewire: the flag is
# lifted while their scan inputs are restitched.
set crossings_before 0
set crossings_after 0
set untouched {}
dict for {chain flops} $chain_flops {
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set previous [[[lindex $flops $index-1] findITerm CLK] getNet]
        if {$previous ne [[[lindex $flops $index] findITerm CLK] getNet]} {
            incr crossings_before
        }
    }
    foreach inst $flops {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend untouched $inst
        }
        [$inst findITerm SI] disconnect
    }
    lassign [lindex $tails $chain] first bterm inverters
    if {$first ne ""} {
        [$first findITerm A] disconnect
    } else {
        $bterm disconnect
    }
}

set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# chain clock length scan_out_inverted, then position instance inverted"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [dict get $new_chains $chain]
    set length [llength $order]
    puts $chain_file "chain $chain [dict get $chain_clock $chain] $length [expr {$length % 2}]"
    set previous_net [lindex $head_nets $chain]
    set position 0
    foreach inst $order {
        if {$position > 0 && [[$inst findITerm CLK] getNet] ne [[[lindex $order $position-1] findITerm CLK] getNet]} {
            incr crossings_after
        }
        [$inst findITerm SI] connect $previous_net
        puts $chain_file "  $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
        set previous_net [[$inst findITerm QN] getNet]
        incr position
    }
    # The scan-out path starts at the last flop; a buffer stands there if the
    # port hung on the old last flop's output.
    lassign [lindex $tails $chain] first bterm inverters
    if {$first eq ""} {
        set first [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
        set port_net [odb::dbNet_create $block "[$bterm getName]_chain"]
        $bterm connect $port_net
        [$first findITerm Y] connect $port_net
    }

    # The chain list counts no inverter after the last flop, so a path that
    # kept an odd number of them gets one more. Its output net takes another
    # name than the cell, since a Verilog netlist holds both in one scope.
    if {$inverters % 2} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_inverter] scan_out_inverter_$chain]
        set inverter_net [odb::dbNet_create $block scan_out_inverted_$chain]
        [$inverter findITerm A] connect $previous_net
        [$inverter findITerm Y] connect $inverter_net
        lassign [[lindex $order end] getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        set previous_net $inverter_net
    }
    [$first findITerm A] connect $previous_net
    if {[string match scan_out_buffer* [$first getName]]} {
        lassign [[lindex $order end] getLocation] x y
        $first setLocation $x $y
        $first setPlacementStatus PLACED
    }
}
close $chain_file
foreach inst $untouched {
    $inst setDoNotTouch 1
}

# Buffers of the old links are left without loads, and go.
set removed 0
set again 1
while {$again} {
    set again 0
    set kept {}
    foreach inst $link_cells {
        set out [reorder_output_net $inst]
        if {$out ne "NULL" && [llength [$out getITerms]] + [llength [$out getBTerms]] > 1} {
            lappend kept $inst
            continue
        }
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr removed
        set again 1
    }
    set link_cells $kept
}
puts "scan reorder: leaf crossings on shift links $crossings_before before, $crossings_after after; $removed link buffers removed"
