# ----------------------------------------------------------------------------
# spares.tcl : spare cell islands near the control registers
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/scan_common.tcl
open_stage 5_3_place

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------- control registers

proc unit_of {name} {
    foreach unit $::spare_units {
        if {[string match "$unit.*" $name] || [string match "$unit\\\[*" $name]} {
            return $unit
        }
    }
    return ""
}

set places_file $report_dir/spare_places.txt
set places [open $places_file w]
set core [$block getCoreArea]
puts $places [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
                  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $places [format "blocked %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu - $macro_halo_x}] \
                          [expr {[$box yMin] / $dbu - $macro_halo_y}] [expr {[$box xMax] / $dbu + $macro_halo_x}] \
                          [expr {[$box yMax] / $dbu + $macro_halo_y}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $places [format "blocked %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}

set control_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [unit_of $name] eq ""} {
        continue
    }
    set clock [flop_clock $name]
    if {$clock eq ""} {
        error "$name has no single clock"
    }
    set box [$inst getBBox]
    puts $places [format "register %s %.3f %.3f %s" [string map {" " _} $name] \
                      [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}] $clock]
    lappend control_flops $inst
}
close $places
puts "spares: [llength $control_flops] control registers"

# ---------------------------------------------------------------- islands

set islands_file $report_dir/spare_islands.txt
puts [exec python3 flow/spare_islands.py $places_file $islands_file --reach $spare_island_reach \
          --per-kit $spare_per_kit --max-kits $spare_max_kits]

# ---------------------------------------------------------------- scan heads

# Spare flops enter their clock's chains at the heads, one chain after the
# other; the clock tree stage restitches every chain along the tree.
proc chain_head {chain} {
    set net [[[ord::get_db_block] findBTerm "$::scan_in_port\[$chain\]"] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[$iterm getInst] findITerm Y]
            }
        }
        if {$next eq "" || [$next getNet] eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    error "scan chain $chain: no first flop found from its scan input"
}

set chains_of [dict create]
set first 0
dict for {clock count} $scan_chains {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        dict lappend chains_of $clock $chain
    }
    incr first $count
}
set next_chain [dict create]
dict for {clock chains} $chains_of {
    dict set next_chain $clock 0
}

proc splice_at_head {flop clock} {
    set chains [dict get $::chains_of $clock]
    set index  [dict get $::next_chain $clock]
    dict set ::next_chain $clock [expr {($index + 1) % [llength $chains]}]
    set head  [chain_head [lindex $chains $index]]
    set net   [$head getNet]
    set out   [odb::dbNet_create [ord::get_db_block] "[$flop getName]_QN"]
    $head disconnect
    [$flop findITerm SI] connect $net
    [$flop findITerm QN] connect $out
    $head connect $out
}

set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne "NULL"} {
        lappend clock_gates $inst
    }
}

proc nearest_inst {insts x y} {
    set best ""
    set best_distance 1e18
    foreach inst $insts {
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    return $best
}

# ---------------------------------------------------------------- reset nets

# The spare gates open in reset, from the inverted output of their clock's
# reset synchronizer, so that the spare flops load their tied 0 there and stay
# still after it. A tied enable would shut them too, but the timer then takes
# them as unclocked, and the scan links after them as unconstrained, in every
# mode.
set reset_nets [dict create]
foreach {clock pattern} $spare_reset_sources {
    set found ""
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set found $inst
        }
    }
    if {$found eq "" || [[$found findITerm QN] getNet] eq "NULL"} {
        error "no reset synchronizer $pattern for the spare gates of $clock"
    }
    dict set reset_nets $clock [[$found findITerm QN] getNet]
}

# ---------------------------------------------------------------- kits

proc add_spare {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            $iterm connect $net
        }
    }
}

set spare_count 0
set spare_names {}

# ---------------------------------------------------------------- root gates

# The island gates hang on root gates that open only in reset, so the spare
# trunk stays still in idle and under load. Every spare gate's enable is an
# OR of the reset and a tie of its own: a patch moves the tie input alone,
# and the reset net, which crosses the die on M5 to M7, keeps its wire.
proc add_enable {name reset_net low_net x y} {
    set enable [add_spare $name $::spare_gate_enable $x $y]
    set enable_net [odb::dbNet_create [ord::get_db_block] ${name}_ENA]
    [$enable findITerm A] connect $reset_net
    [$enable findITerm B] connect $low_net
    [$enable findITerm Y] connect $enable_net
    lappend ::spare_names $name
    return $enable_net
}

# The clocks that an island's spare flops take: each clock that serves a
# quarter of its registers
proc island_clocks {served clock_counts} {
    set clocks {}
    foreach pair [split $clock_counts ,] {
        lassign [split $pair :] clock count
        if {$count * 4 >= $served} {
            lappend clocks $clock
        }
    }
    return $clocks
}

# A root gate for each quarter of the die and clock, at the middle of the
# island gates that it feeds, so that a patch that opens one sets a quarter
# of the spare trunk going.
set core_box [$block getCoreArea]
proc quarter_of {x y} {
    set box [[ord::get_db_block] getCoreArea]
    return [expr {($x >= [$box xCenter]) + 2 * ($y >= [$box yCenter])}]
}
set root_places [dict create]
set island_file [open $islands_file r]
foreach line [split [read $island_file] "\n"] {
    if {[lindex $line 0] ne "island"} {
        continue
    }
    lassign $line - index x_um y_um served clock_counts kits
    set x [expr {$x_um * $dbu}]
    set y [expr {$y_um * $dbu}]
    foreach clock [island_clocks $served $clock_counts] {
        dict lappend root_places [list [quarter_of $x $y] $clock] [list $x $y]
    }
}
close $island_file

set root_nets [dict create]
foreach key [lsort [dict keys $root_places]] {
    lassign $key quarter clock
    set places [dict get $root_places $key]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    set prefix spare_root_${quarter}_$clock
    set reset_net [dict get $reset_nets $clock]

    set tie_low  [add_spare ${prefix}_tielo $spare_tie_low $x $y]
    set tie_high [add_spare ${prefix}_tiehi $spare_tie_high $x $y]
    set low_net  [odb::dbNet_create $block ${prefix}_low]
    [$tie_low findITerm L] connect $low_net
    [$tie_high findITerm H] connect [odb::dbNet_create $block ${prefix}_high]
    lappend spare_names [$tie_low getName] [$tie_high getName]

    set gate [add_spare ${prefix}_gate $spare_root_gate $x $y]
    set gated_net [odb::dbNet_create $block ${prefix}_GCLK]
    $gated_net setSigType CLOCK
    [$gate findITerm ENA] connect [add_enable ${prefix}_enable $reset_net $low_net $x $y]
    [$gate findITerm SE] connect [[[nearest_inst $clock_gates $x $y] findITerm SE] getNet]
    [$gate findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$gate findITerm GCLK] connect $gated_net
    lappend spare_names [$gate getName]
    dict set root_nets $key $gated_net
    puts [format "spares: root gate %s at %.1f %.1f um for %d islands" [$gate getName] [expr {$x / $dbu}] \
              [expr {$y / $dbu}] [llength $places]]
}

set island_file [open $islands_file r]
foreach line [split [read $island_file] "\n"] {
    if {[lindex $line 0] ne "island"} {
        continue
    }
    lassign $line - index x_um y_um served clock_counts kits
    set x [expr {$x_um * $dbu}]
    set y [expr {$y_um * $dbu}]
    set prefix [format "spare_%02d" $index]

    # Spare flops share the island's clocks in proportion to the registers
    # served, each clock that serves a quarter of them with one at least.
    # Host flops at islands that serve a tenth drew the host tree out to them
    # and doubled it (62 to 113 buffers).
    set flops [expr {$kits * $spare_flops_per_kit}]
    set flop_clocks {}
    set shares {}
    foreach pair [split $clock_counts ,] {
        lassign [split $pair :] clock count
        if {$count * 4 >= $served} {
            lappend shares [list $clock [expr {max(1, round(double($flops) * $count / $served))}]]
        }
    }
    set shares [lsort -integer -decreasing -index 1 $shares]
    set given [tcl::mathop::+ {*}[lmap share $shares {lindex $share 1}]]
    lset shares 0 1 [expr {[lindex $shares 0 1] + $flops - $given}]
    foreach share $shares {
        lassign $share clock count
        lappend flop_clocks {*}[lrepeat $count $clock]
    }

    set scan_enable [[[nearest_inst $control_flops $x $y] findITerm SE] getNet]
    set test_mode   [[[nearest_inst $clock_gates $x $y] findITerm SE] getNet]
    set offset 0
    set gated [dict create]
    for {set kit 0} {$kit < $kits} {incr kit} {
        set row_y [expr {$y + ($kit - $kits / 2.0) * 4 * $row_height * $dbu}]
        set tie_low  [add_spare ${prefix}_${kit}_tielo $spare_tie_low $x $row_y]
        set tie_high [add_spare ${prefix}_${kit}_tiehi $spare_tie_high $x $row_y]
        set low_net  [odb::dbNet_create $block ${prefix}_${kit}_low]
        [$tie_low findITerm L] connect $low_net
        [$tie_high findITerm H] connect [odb::dbNet_create $block ${prefix}_${kit}_high]
        lappend spare_names [$tie_low getName] [$tie_high getName]
        set cell 0
        foreach {master_name count} $spare_kit {
            for {set copy 0} {$copy < $count} {incr copy} {
                regsub {_ASAP7.*} $master_name {} kind
                set inst [add_spare ${prefix}_${kit}_[string tolower $kind]_$copy $master_name \
                              [expr {$x + ($cell % 6 - 3) * 0.6 * $dbu}] \
                              [expr {$row_y + ($cell / 6) * $row_height * $dbu}]]
                tie_inputs $inst $low_net
                lappend spare_names [$inst getName]
                incr cell
            }
        }
        for {set copy 0} {$copy < $spare_flops_per_kit} {incr copy} {
            set clock [lindex $flop_clocks $offset]
            incr offset
            if {![dict exists $gated $clock]} {
                set gate_y [expr {$row_y - 2 * $row_height * $dbu}]
                set gate [add_spare ${prefix}_${kit}_gate_$clock $spare_clock_gate $x $gate_y]
                set gated_net [odb::dbNet_create $block ${prefix}_${kit}_gate_${clock}_GCLK]
                $gated_net setSigType CLOCK
                [$gate findITerm ENA] connect [add_enable ${prefix}_${kit}_gate_${clock}_enable \
                                                   [dict get $reset_nets $clock] $low_net $x $gate_y]
                [$gate findITerm SE] connect $test_mode
                [$gate findITerm CLK] connect [dict get $root_nets [list [quarter_of $x $y] $clock]]
                [$gate findITerm GCLK] connect $gated_net
                dict set gated $clock $gated_net
                lappend spare_names [$gate getName]
            }
            set flop [add_spare ${prefix}_${kit}_flop_$copy $spare_flop \
                          [expr {$x + ($copy - 1) * 1.4 * $dbu}] [expr {$row_y - $row_height * $dbu}]]
            [$flop findITerm D] connect $low_net
            [$flop findITerm CLK] connect [dict get $gated $clock]
            [$flop findITerm SE] connect $scan_enable
            splice_at_head $flop $clock
            lappend spare_names [$flop getName]
        }
    }
}
close $island_file

# ---------------------------------------------------------------- keep

# Repair would size or remove cells that drive nothing; dont_touch keeps the
# spares as placed and tied, flops included.
foreach name $spare_names {
    set_dont_touch [get_cells $name]
}
puts "spares: [llength $spare_names] cells placed"

detailed_placement
check_placement

# ---------------------------------------------------------------- report

set counts [dict create]
foreach name $spare_names {
    dict incr counts [[[$block findInst $name] getMaster] getName]
}
set report [open $report_dir/spares.txt w]
puts $report "spare cells      [llength $spare_names]"
dict for {master count} [lsort -stride 2 -index 0 $counts] {
    puts $report [format "  %-24s %5d" $master $count]
}
close $report

estimate_parasitics -placement
report_stage 5_4_spares
save_stage 5_4_spares
