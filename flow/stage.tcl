# ----------------------------------------------------------------------------
# stage.tcl : loading, saving and reporting of flow stages
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $flow_dir $report_dir

# ---------------------------------------------------------------- libraries

proc liberty_files {corner} {
    set suffix [dict get $::corner_suffix $corner]
    set files {}
    dict for {flavour vt} $::vt_flavours {
        dict for {group date} $::liberty_dates {
            set name asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${date}.lib
            set path $::platform_dir/lib/NLDM/$name
            if {![file exists $path]} {
                set path $path.gz
            }
            lappend files $path
        }
    }
    # The macros have only a typical view; the SDC derates them.
    foreach master $::macro_masters {
        lappend files $::platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

proc read_libraries {} {
    define_corners {*}[dict keys $::corner_suffix]
    foreach corner [dict keys $::corner_suffix] {
        foreach file [liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_physical_libraries {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour [dict keys $::vt_flavours] {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_$::cell_lef_version.lef
    }
    foreach master $::macro_masters {
        read_lef $::platform_dir/lef/$master.lef
    }
}

# ---------------------------------------------------------------- timing

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    set_dont_use $::dont_use_cells
    unset_dont_use $::hold_cells
}

# ---------------------------------------------------------------- databases

proc open_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# ---------------------------------------------------------------- hooks

# A stage may end with steps that only one tool offers. The tool include names
# the folder of these hooks; without it, or without the stage's hook, the
# stage goes on with the plain commands alone.
proc run_hook {stage} {
    set hook_dir [setting_from_env FLOW_HOOKS ""]
    if {$hook_dir ne "" && [file exists $hook_dir/$stage.tcl]} {
        puts "hook: $hook_dir/$stage.tcl"
        uplevel #0 [list source $hook_dir/$stage.tcl]
    }
}

# ---------------------------------------------------------------- ports

proc repeater_masters {} {
    set masters [dict create]
    foreach cell [get_lib_cells */*] {
        if {[$cell is_buffer] || [$cell is_inverter]} {
            dict set masters [$cell name] 1
        }
    }
    return $masters
}

# Ports whose net meets any cell but a buffer or an inverter. Clock ports are
# left to the clock tree, which puts its root buffer on them.
proc unbuffered_ports {} {
    set repeaters [repeater_masters]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![dict exists $repeaters [[[$iterm getInst] getMaster] getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

# buffer_ports passes over inout ports and inputs under case analysis; each
# port still open then gets a buffer of its own.
proc buffer_open_ports {buffer_cell} {
    set block [ord::get_db_block]
    set added 0
    foreach name [unbuffered_ports] {
        set net [[$block findBTerm $name] getNet]
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port_net
        incr added
    }
    set left [unbuffered_ports]
    if {[llength $left] > 0} {
        error "[llength $left] ports have no buffer: [lrange $left 0 9]"
    }
    return $added
}

# ---------------------------------------------------------------- channels

proc channel_banks {box} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bank [$inst getBBox]
        set west_gap [expr {[$box xMin] - [$bank xMax]}]
        set east_gap [expr {[$bank xMin] - [$box xMax]}]
        set width    [expr {[$box xMax] - [$box xMin]}]
        if {[$bank yMin] < [$box yMax] && [$bank yMax] > [$box yMin]
                && (($west_gap >= 0 && $west_gap < $width) || ($east_gap >= 0 && $east_gap < $width))} {
            lappend banks $inst
        }
    }
    return $banks
}

# The channels are placement regions, so the legalizer keeps every cell of no
# channel group out of them. A buffer that drives bank inputs of one channel
# and nothing else would stand at the channel's mouth, up to 30 um from the
# pins; it joins the channel's group instead and moves beside the pins.
proc pull_bank_drivers {} {
    set block     [ord::get_db_block]
    set repeaters [repeater_masters]
    set pulled    0
    foreach region [$block getRegions] {
        set box   [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        set banks [channel_banks $box]
        set nets  [dict create]
        foreach bank $banks {
            foreach iterm [$bank getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set nets [$iterm getNet] 1
                }
            }
        }
        foreach net [dict keys $nets] {
            if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set driver ""
            set other_loads 0
            set pin_y {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    set driver $inst
                } elseif {$inst ni $banks} {
                    set other_loads 1
                } else {
                    lappend pin_y [lindex [$iterm getAvgXY] 2]
                }
            }
            if {$driver eq "" || $other_loads || [$driver getGroup] ne "NULL"
                    || ![dict exists $repeaters [[$driver getMaster] getName]]} {
                continue
            }
            $group addInst $driver
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {round([tcl::mathop::+ {*}$pin_y] / [llength $pin_y])}]
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            incr pulled
        }
    }
    puts "bank drivers pulled into their channels: $pulled"
    return $pulled
}

# ---------------------------------------------------------------- reports

proc clock_slack {clock min_max} {
    set worst_path [find_timing_paths -path_group $clock -path_delay $min_max -group_path_count 1]
    set worst [expr {[llength $worst_path] ? [get_property [lindex $worst_path 0] slack] : 0.0}]
    set paths [find_timing_paths -path_group $clock -path_delay $min_max -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list $worst $total [llength $paths]]
}

# Worst slack over every path group, exceptions' too, at one corner
proc corner_slack {corner min_max} {
    set worst ""
    foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? 0.0 : $worst}]
}

proc report_stage {name} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]

    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core      [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
    set die       [$block getDieArea]

    set report [open $::report_dir/$name.rpt w]
    puts $report "stage            $name"
    puts $report [format "die              %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
    puts $report [format "core             %.3f x %.3f um, %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
    puts $report [format "cells            %d (%.1f um2), macros %.1f um2" $cells $cell_area $macro_area]
    puts $report [format "utilization      %.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    puts $report [format "slvt share       %.1f %%" [expr {100.0 * $slvt / max($cells, 1)}]]
    foreach clock [get_clocks *] {
        set clock_name [get_name $clock]
        lassign [clock_slack $clock_name max] wns tns count
        puts $report [format "setup %-10s worst %8.1f ps  TNS %10.1f ps  %d failing" $clock_name $wns $tns $count]
        lassign [clock_slack $clock_name min] wns tns count
        puts $report [format "hold  %-10s worst %8.1f ps  TNS %10.1f ps  %d failing" $clock_name $wns $tns $count]
    }
    foreach corner [dict keys $::corner_suffix] {
        puts $report [format "corner %-9s setup %8.1f ps  hold %8.1f ps, all path groups" $corner \
                          [corner_slack $corner max] [corner_slack $corner min]]
    }
    puts $report [format "limits           slew %d, capacitance %d, fanout %d pins over" \
                      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                      [sta::max_fanout_violation_count]]
    puts $report [format "port buffers     %d ports without" [llength [unbuffered_ports]]]
    close $report

    set report [open $::report_dir/$name.rpt r]
    puts [read $report]
    close $report
}
