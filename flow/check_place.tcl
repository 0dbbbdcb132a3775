# ----------------------------------------------------------------------------
# check_place.tcl : constraints, macros, ports and supplies of a placed stage
# ----------------------------------------------------------------------------

source flow/stage.tcl

set stage [setting_from_env CHECK_STAGE 5_3_place]

# ---------------------------------------------------------------- object queries

# While the stage loads with its SDC and cell lists, and while a test case
# runs, each object query notes the patterns that match nothing; the timer
# alone would only warn of them.
set unmatched   {}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc note_unmatched {query args} {
    set options  {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-of_objects -filter}} {
            lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            set patterns $word
        }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {[llength [checked_$query -quiet {*}$options $pattern]] == 0} {
                lappend ::unmatched "$query $pattern"
            }
        }
    }
    return [checked_$query {*}$args]
}

foreach query $sdc_queries {
    rename $query checked_$query
    interp alias {} $query {} note_unmatched $query
}

open_stage $stage

# A test case may change the loaded design or add constraints before the checks.
set case_file [setting_from_env CHECK_CASE ""]
if {$case_file ne ""} {
    puts "case: $case_file"
    source $case_file
}

foreach query $sdc_queries {
    interp alias {} $query {}
    rename checked_$query $query
}

set block    [ord::get_db_block]
set failures 0

proc result {ok item detail} {
    if {$ok} {
        puts [format "pass  %-24s %s" $item $detail]
    } else {
        puts [format "FAIL  %-24s %s" $item $detail]
        incr ::failures
    }
}

# ---------------------------------------------------------------- constraints

result [expr {[llength $unmatched] == 0}] constraints_matched \
    "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"

# The timer also lists endpoints that only a set_max_delay bounds, such as
# the first stages of the reset synchronizers; those count as constrained.
set setup_report $report_dir/${stage}_check_setup.rpt
if {$case_file ne ""} {
    set setup_report $report_dir/${stage}_check_setup_case.rpt
}
check_setup -unconstrained_endpoints -no_clock -verbose > $setup_report
set unconstrained {}
foreach line [split [exec cat $setup_report] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
        set pins [get_pins -quiet $pin_name]
        if {[llength $pins] == 0} {
            set pins [get_ports -quiet $pin_name]
        }
        if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
            lappend unconstrained $pin_name
        }
    }
}
result [expr {[llength $unconstrained] == 0}] endpoints_constrained \
    "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4]"

# ---------------------------------------------------------------- macros

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal [$macro getName]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal [$macro getName]
        }
    }
}
set illegal [lsort -unique $illegal]
result [expr {[llength $illegal] == 0}] macros_legal \
    "[llength $illegal] of [llength $macros] macros loose, outside the core or overlapping [lrange $illegal 0 2]"

set legal [expr {![catch {check_placement} message]}]
result $legal placement_legal [expr {$legal ? "every cell on a legal site" : $message}]

# ---------------------------------------------------------------- ports

set open_ports [unbuffered_ports]
result [expr {[llength $open_ports] == 0}] port_buffers \
    "[llength $open_ports] ports meet logic without a buffer [lrange $open_ports 0 4]"

# ---------------------------------------------------------------- supplies

set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {[llength $open_supplies] == 0}] supplies_connected \
    "[llength $open_supplies] supply pins on no net [lrange $open_supplies 0 4]"

foreach net {VDD VSS} {
    set joined [expr {![catch {check_power_grid -net $net} message]}]
    result $joined grid_$net [expr {$joined ? "every shape of $net joined" : $message}]
}

# ---------------------------------------------------------------- verdict

if {$failures > 0} {
    puts "placement check: $failures failed"
    exit 1
}
puts "placement check: all passed"
