# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/scan_common.tcl

set stage [setting_from_env CHECK_STAGE 5_3_place]
open_stage $stage

# A test case may change settings or the loaded design before the checks.
set case_file [setting_from_env CHECK_CASE ""]
if {$case_file ne ""} {
    puts "case: $case_file"
    source $case_file
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {ok item detail} {
    if {$ok} {
        puts [format "pass  %-28s %s" $item $detail]
    } else {
        puts [format "FAIL  %-28s %s" $item $detail]
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / $::dbu}]
}

# ---------------------------------------------------------------- plan

# Floorplan and scan targets of the specification
set planned_utilization 0.54
set planned_fill        0.57
set planned_aspect      1.5
set planned_channel     12.0
set planned_halo        1.0
set planned_chains      {core_clk 14 host_clk 2}
set top_signal_layer    M7

# Outline frozen at RTL freeze (run r06), as lower-left and upper-right corners
set frozen_die          {0.000 0.000 240.570 160.380}
set frozen_core         {1.620 1.080 238.950 159.300}

# ---------------------------------------------------------------- utilization

result [expr {abs($core_utilization - $planned_utilization) < 1e-6}] utilization_setting \
    "settings $core_utilization, plan $planned_utilization"

# The scan netlist's area is read from the synthesized netlist itself.
set master_area [dict create]
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        dict set master_area [$master getName] \
            [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set netlist_area 0.0
set netlist [open $netlist_file r]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\(} $line -> master]
            && [dict exists $master_area $master]} {
        set twin [scan_twin_name $master]
        if {$twin ne ""} {
            set master $twin
        }
        set netlist_area [expr {$netlist_area + [dict get $master_area $master]}]
    }
}
close $netlist

set core      [$block getCoreArea]
set die       [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
# The outline is frozen, so a later netlist may fill more of it, up to the
# fill that the specification allows for the layout's repair and spares.
set start_utilization [expr {$netlist_area / $core_area}]
result [expr {$start_utilization <= $planned_fill}] utilization_start \
    [format "netlist %.1f um2 over core %.1f um2 is %.2f%%, at most %.0f%%" \
         $netlist_area $core_area [expr {100 * $start_utilization}] [expr {100 * $planned_fill}]]

# ---------------------------------------------------------------- outline

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect     [expr {$die_width / $die_height}]
result [expr {abs($aspect - $planned_aspect) < 0.005}] outline_aspect \
    [format "die %.3f x %.3f um, %.4f to 1" $die_width $die_height $aspect]

set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set die_box  [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set outline_error 0.0
foreach value [concat $core_box $die_box] frozen [concat $frozen_core $frozen_die] {
    set outline_error [expr {max($outline_error, abs($value - $frozen))}]
}
result [expr {$outline_error < 0.0005}] outline_frozen \
    [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
         [microns [$core dx]] [microns [$core dy]]]

# ---------------------------------------------------------------- macros

proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set core_top    [microns [$core yMax]]
set core_bottom [microns [$core yMin]]
set die_middle  [expr {$die_width / 2.0}]
foreach store {u_relay_store u_voq_store} edge {north south} {
    foreach half {lo hi} {
        set bank0 [find_macros *${store}*b0_${half}*]
        set bank1 [find_macros *${store}*b1_${half}*]
        if {[llength $bank0] != 1 || [llength $bank1] != 1} {
            result 0 macro_$store "bank pair $half not found"
            continue
        }
        set name "${store}_$half"
        set orient0 [$bank0 getOrient]
        set orient1 [$bank1 getOrient]
        result [expr {$orient0 eq "MY" && $orient1 eq "R0"}] orientation_$name \
            "bank 0 $orient0, bank 1 $orient1"

        lassign [macro_box $bank0] x0 y0 x1 y1
        lassign [macro_box $bank1] u0 v0 u1 v1
        set channel [expr {$u0 - $x1}]
        result [expr {abs($channel - $planned_channel) < 0.5}] channel_$name \
            [format "%.3f um between the banks" $channel]

        if {$edge eq "north"} {
            set edge_gap [expr {$core_top - max($y1, $v1)}]
        } else {
            set edge_gap [expr {min($y0, $v0) - $core_bottom}]
        }
        result [expr {$edge_gap >= 0 && $edge_gap < 0.5 && $x0 > $die_middle}] place_$name \
            [format "%.3f um from the %s core edge, west side at %.1f um" $edge_gap $edge $x0]
    }
}

set match [find_macros *match_table*]
set relay [find_macros *u_relay_store*]
if {[llength $match] == 1 && [llength $relay] > 0} {
    lassign [macro_box $match] x0 y0 x1 y1
    set relay_west 1e9
    foreach bank $relay {
        set relay_west [expr {min($relay_west, [lindex [macro_box $bank] 0])}]
    }
    result [expr {$x1 <= $relay_west && $core_top - $y1 < 0.5}] place_match_table \
        [format "east side %.1f um, relay store from %.1f um" $x1 $relay_west]
} else {
    result 0 place_match_table "matching table or relay store not found"
}

# ---------------------------------------------------------------- keep-outs

# No standard cell may stand in a macro's halo.
set halo_hits 0
set macros [find_macros *]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        set halo [expr {int($planned_halo * $dbu)}]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
                && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            incr halo_hits
            break
        }
    }
}
result [expr {$halo_hits == 0}] macro_halos "$halo_hits cells inside a macro halo"

# Each half's read path stands in the channel between its banks.
set channel_groups 0
set outside 0
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
        incr channel_groups
        foreach inst [$group getInsts] {
            set inst_box [$inst getBBox]
            if {[$inst_box xMin] < [$box xMin] || [$inst_box xMax] > [$box xMax]
                    || [$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} {
                incr outside
            }
        }
    }
}
result [expr {$channel_groups == 4 && $outside == 0}] channel_groups \
    "$channel_groups channel groups, $outside of their cells outside the channel"

# ---------------------------------------------------------------- pins

proc pin_side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

proc pin_layer {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [[$box getTechLayer] getName]
}

set planned_sides {
    up*             {east  M4}
    host_*          {west  M4}
    core_clk        {west  M4}
    core_rst_n      {west  M4}
    rx_*            {north M5}
    slot_*          {north M5}
    scan_*          {south M5}
    test_mode       {south M5}
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set planned ""
    dict for {pattern side_layer} $planned_sides {
        if {[string match $pattern $name]} {
            set planned $side_layer
            break
        }
    }
    set actual [list [pin_side $bterm] [pin_layer $bterm]]
    if {[list {*}$planned] ne $actual} {
        lappend misplaced "$name $actual"
    }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
    "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# Uplink 0 is northmost, then 1, 2 and 3.
set previous_bottom 1e12
set ordered 1
for {set uplink 0} {$uplink < 4} {incr uplink} {
    set top 0
    set bottom 1e12
    foreach bterm [$block getBTerms] {
        if {[string match up${uplink}_* [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set top    [expr {max($top, [$box yMax])}]
            set bottom [expr {min($bottom, [$box yMin])}]
        }
    }
    if {$top > $previous_bottom} {
        set ordered 0
    }
    set previous_bottom $bottom
}
result $ordered uplink_order "uplink 0 northmost, then 1, 2 and 3"

# ---------------------------------------------------------------- chains

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Follows a net through buffers and inverters (the repair also uses the
# clock inverters CKINVDC on data) to the next scan input, or to
# a scan output, and counts the inverters on the way. Only the chain's own
# link is a scan input or scan port behind a flop output.
proc next_link {net {inversions 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst] $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port*" [$bterm getName]]} {
            return [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            set inverted [expr {$inversions + [regexp {^(CK)?INV} $master]}]
            if {$output ne "NULL"} {
                set found [next_link $output $inverted]
                if {[llength $found] > 0} {
                    return $found
                }
            }
        }
    }
    return {}
}

set chain_clocks [dict create]
set chained_flops 0
set bad_chains {}
set chain_count [expr [join [dict values $planned_chains] +]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL"} {
        set link [next_link $net]
        if {[llength $link] == 0} {
            break
        }
        lassign $link kind object inversions
        if {$inversions % 2} {
            lappend bad_chains "$chain: odd inverters before $object"
        }
        if {$kind eq "port"} {
            set end $object
            break
        }
        lappend clocks [flop_clock [$object getName]]
        set last $object
        incr length
        incr chained_flops
        set net [[$object findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {$end ne "$scan_out_port\[$chain\]" || [llength $clocks] != 1} {
        lappend bad_chains "$chain: $length flops, clocks {$clocks}, end {$end}"
        continue
    }
    dict incr chain_clocks [lindex $clocks 0]
    if {[sync_first_stage [$last getName]]} {
        lappend bad_chains "$chain: ends on synchronizer first stage [$last getName]"
    }
}
result [expr {[llength $bad_chains] == 0}] chains_single_clock \
    "[llength $bad_chains] chains broken, mixed or ending on a first stage [lrange $bad_chains 0 2]"

set count_ok 1
dict for {clock count} $planned_chains {
    if {![dict exists $chain_clocks $clock] || [dict get $chain_clocks $clock] != $count} {
        set count_ok 0
    }
}
result $count_ok chain_count "chains by clock: $chain_clocks"

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
result [expr {$scan_flops == $chained_flops}] chain_coverage "$chained_flops of $scan_flops scan flops on chains"

set plain_syncs 0
set sync_flops [reset_sync_flops]
foreach name $sync_flops {
    if {![is_scan_flop [$block findInst $name]]} {
        incr plain_syncs
    }
}
result [expr {$plain_syncs == [llength $sync_flops] && $plain_syncs > 0}] reset_sync_plain \
    "$plain_syncs of [llength $sync_flops] reset synchronizer flops are plain"

# ---------------------------------------------------------------- routing layers

set layer_index [dict create]
foreach layer [[$db getTech] getLayers] {
    dict set layer_index [$layer getName] [$layer getRoutingLevel]
}
set top_level [dict get $layer_index $top_signal_layer]
set layers_ok 1
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[dict get $layer_index $high] > $top_level || [dict get $layer_index $low] < 1} {
        set layers_ok 0
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}
            && [dict get $layer_index [pin_layer $bterm]] > $top_level} {
        set layers_ok 0
    }
}
result $layers_ok routing_layers "signals $signal_layers, clocks $clock_layers, pins at most $top_signal_layer"

# ---------------------------------------------------------------- verdict

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
