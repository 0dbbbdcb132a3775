# ----------------------------------------------------------------------------
# check_place.tcl : constraints, macros and supplies of a placed stage
# ----------------------------------------------------------------------------

source flow/stage.tcl

set stage [setting_from_env CHECK_STAGE 5_3_place]
open_stage $stage

set block    [ord::get_db_block]
set failures 0

# ---------------------------------------------------------------- endpoints

# The timer also lists endpoints that only a set_max_delay bounds, such as
# the first stages of the reset synchronizers; those count as constrained.
set setup_report $report_dir/${stage}_check_setup.rpt
check_setup -unconstrained_endpoints -no_clock -verbose > $setup_report
set unconstrained {}
foreach line [split [exec cat $setup_report] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
        set pins [get_pins -quiet $pin_name]
        if {[llength $pins] == 0} {
            set pins [get_ports -quiet $pin_name]
        }
        if {[llength [find_timing_paths -to $pins -path_delay max]] == 0} {
            lappend unconstrained $pin_name
        }
    }
}
puts "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 9]"
if {[llength $unconstrained] > 0} {
    incr failures
}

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
puts "illegal macros: [llength $illegal] [lsort -unique $illegal]"
if {[llength $illegal] > 0} {
    incr failures
}
check_placement

# ---------------------------------------------------------------- supplies

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
puts "unconnected supply pins: $open_supplies"
if {$open_supplies > 0} {
    incr failures
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

if {$failures > 0} {
    puts "placement check: $failures failed"
    exit 1
}
puts "placement check: all passed"
