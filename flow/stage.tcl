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
    close $report

    set report [open $::report_dir/$name.rpt r]
    puts [read $report]
    close $report
}
