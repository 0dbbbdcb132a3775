# ----------------------------------------------------------------------------
# outline_clocks.tcl : final outline, utilization and clock trees
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/scan_common.tcl

set planned_utilization 0.54
set planned_aspect      1.5
set layout_file         [setting_from_env CHECK_LAYOUT $flow_dir/voqtx_final.def]
set parasitics_file     [setting_from_env CHECK_PARASITICS $flow_dir/voqtx_final.spef]
set failures            {}

proc fail {reason} {
    lappend ::failures $reason
    puts "missing: $reason"
}

# ---------------------------------------------------------------- layout

foreach path [list $layout_file $parasitics_file $netlist_file] {
    if {![file exists $path]} {
        puts "FAIL outline_clocks: no file $path"
        exit 1
    }
}

set clock_tree_built 1
read_libraries
read_physical_libraries
read_def $layout_file
set sdc_file constraints/voqtx_func.sdc
read_constraints
foreach corner [dict keys $corner_suffix] {
    read_spef -corner $corner $parasitics_file
}

# A test case may change the loaded layout before the figures are taken.
set case_file [setting_from_env CHECK_CASE ""]
if {$case_file ne ""} {
    puts "case: $case_file"
    source $case_file
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ---------------------------------------------------------------- outline

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {[$die dx] / $dbu}]
set die_height  [expr {[$die dy] / $dbu}]
set core_width  [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area   [expr {$core_width * $core_height}]

# Rows broken by macros come as several pieces on one line.
set row_lines {}
foreach row [$block getRows] {
    lappend row_lines [lindex [$row getOrigin] 1]
}
set rows [llength [lsort -unique -integer $row_lines]]
set site_width 0.0
set row_step   0.0
if {$rows > 0} {
    set site       [[lindex [$block getRows] 0] getSite]
    set site_width [expr {[$site getWidth] / $dbu}]
    set row_step   [expr {[$site getHeight] / $dbu}]
}
puts [format "die        %9.3f x %7.3f um, %9.1f um2, %.4f to 1" \
          $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "core       %9.3f x %7.3f um, %9.1f um2, %.4f to 1, %d rows of %.3f um" \
          $core_width $core_height $core_area [expr {$core_width / $core_height}] $rows $row_step]

# 3:2 holds to one site in width, and the core is a whole number of rows.
set outline_ok 1
if {$rows == 0 || $site_width <= 0} {
    fail "rows"
    set outline_ok 0
} else {
    if {abs($core_height - $rows * $row_step) > 0.5 / $dbu} {
        set outline_ok 0
    }
    foreach {width height} [list $die_width $die_height $core_width $core_height] {
        if {abs($width - $planned_aspect * $height) > $site_width + 0.5 / $dbu} {
            set outline_ok 0
        }
    }
}

# ---------------------------------------------------------------- utilization

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set final_utilization [expr {($cell_area + $macro_area) / $core_area}]

# The outline was sized on the synthesized netlist with every flop counted
# as its scan twin.
set master_area [dict create]
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        dict set master_area [$master getName] [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set start_area 0.0
set netlist [open $netlist_file r]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\(} $line -> master] && [dict exists $master_area $master]} {
        set twin [scan_twin_name $master]
        if {$twin ne ""} {
            set master $twin
        }
        set start_area [expr {$start_area + [dict get $master_area $master]}]
    }
}
close $netlist
set start_utilization [expr {$start_area / $core_area}]
if {$start_area <= 0} {
    fail "start utilization"
}
puts [format "cells      %d, %.1f um2 without fill and decap; macros %.1f um2" $cell_count $cell_area $macro_area]
puts [format "utilization final %.1f %%, start %.1f %% (%s), plan %.0f %%" \
          [expr {100 * $final_utilization}] [expr {100 * $start_utilization}] $netlist_file \
          [expr {100 * $planned_utilization}]]

# ---------------------------------------------------------------- clock trees

# Insertion and skew of the trees alone: derates and uncertainty are left
# out, and every register and SRAM clock pin counts as a sink.
unset_timing_derate
set clock_figures {}
foreach corner [dict keys $corner_suffix] {
    foreach clock {core_clk host_clk} {
        with_output_to_variable report {report_clock_latency -clocks $clock -scenes $corner -digits 2}
        set rise [lindex [regexp -inline {rise -> rise.*?(?=fall -> fall|$)} $report] 0]
        if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+) latency\s+(-?[0-9.]+) skew} $rise -> earliest latest skew]
                || ![regexp {network latency (\S+)\s+(-?[0-9.]+)\s+network latency (\S+)} $rise -> first_pin - last_pin]} {
            fail "$clock latency at $corner"
            continue
        }
        puts [format "clock      %-8s %-4s insertion %7.1f to %7.1f ps, skew %6.1f ps (%s to %s)" \
                  $clock $corner $earliest $latest $skew $first_pin $last_pin]
        lappend clock_figures [format "%s %s %.0f/%.0f ps" $clock $corner $latest $skew]
    }
}

# ---------------------------------------------------------------- verdict

set summary [format "die %.2f x %.2f um, core %d rows, utilization %.1f %% final, %.1f %% start (plan %.0f %%); insertion/skew %s" \
                 $die_width $die_height $rows [expr {100 * $final_utilization}] \
                 [expr {100 * $start_utilization}] [expr {100 * $planned_utilization}] [join $clock_figures ", "]]
if {[llength $failures] > 0} {
    puts "FAIL outline_clocks: no figure for [join $failures {, }]; $summary"
    exit 1
}
if {!$outline_ok} {
    puts [format "FAIL outline_clocks: outline not 3:2 on the row grid, die %.3f x %.3f um, core %.3f x %.3f um" \
              $die_width $die_height $core_width $core_height]
    exit 1
}
puts "PASS outline_clocks: $summary"
exit 0
