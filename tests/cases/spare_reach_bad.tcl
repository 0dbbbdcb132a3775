# ----------------------------------------------------------------------------
# spare_reach_bad.tcl : a control register out of every island's reach
# ----------------------------------------------------------------------------
# The spare report must fail on a control register just beyond the reach.

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set sums [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
        set box [$inst getBBox]
        dict lappend sums $island [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
    }
}
set centres [lmap {island places} $sums {
    list [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}] \
         [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]
}]

proc nearest {x y} {
    set d 1e18
    foreach centre $::centres {
        set d [expr {min($d, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    return $d
}

# A rack-table register moved straight away from its nearest island until it
# lies between 25.5 and 26.5 um from every island: beyond the reach of 25 um,
# and within the 27 um that release 1.4's allowance passed.
set core [$block getCoreArea]
set moved ""
foreach inst [$block getInsts] {
    if {![string match u_rack_tables.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / $dbu}]
    set y [expr {[$box yCenter] / $dbu}]
    foreach direction {{1 0} {-1 0} {0 1} {0 -1}} {
        lassign $direction dx dy
        for {set step 0.5} {$step < 30} {set step [expr {$step + 0.5}]} {
            set nx [expr {$x + $dx * $step}]
            set ny [expr {$y + $dy * $step}]
            if {$nx < [$core xMin] / $dbu + 2 || $nx > [$core xMax] / $dbu - 2
                    || $ny < [$core yMin] / $dbu + 2 || $ny > [$core yMax] / $dbu - 2} {
                break
            }
            set d [nearest $nx $ny]
            if {$d >= 25.5 && $d <= 26.5} {
                set moved [list $inst $nx $ny $d]
                break
            }
        }
        if {$moved ne ""} {
            break
        }
    }
    if {$moved ne ""} {
        break
    }
}
if {$moved eq ""} {
    error "case: no rack-table register could be moved to 25.5 to 26.5 um from every island"
}
lassign $moved flop x y d
set box [$flop getBBox]
$flop setLocation [expr {round($x * $dbu - [$box getDX] / 2)}] [expr {round($y * $dbu - [$box getDY] / 2)}]
puts [format "case: %s moved to (%.1f, %.1f) um, %.1f um from the nearest island centre" [$flop getName] $x $y $d]
