# ----------------------------------------------------------------------------
# spare_reach_bad.tcl : a control register out of every island's reach
# ----------------------------------------------------------------------------
# Finds the spot of the core furthest from every island's centre (a 5 um
# grid, Manhattan), and moves there the first scan flop of the rack tables.
# The spare report must then fail on the reach of 25 um.

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set sums [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName]] -> island} {
        set box [$inst getBBox]
        dict lappend sums $island [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
    }
}
set centres [lmap {island places} $sums {
    list [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}] \
         [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]
}]

set core [$block getCoreArea]
set best_d 0.0
for {set x [expr {[$core xMin] / $dbu + 5}]} {$x < [$core xMax] / $dbu - 5} {set x [expr {$x + 5}]} {
    for {set y [expr {[$core yMin] / $dbu + 5}]} {$y < [$core yMax] / $dbu - 5} {set y [expr {$y + 5}]} {
        set d 1e18
        foreach centre $centres {
            set d [expr {min($d, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
        }
        if {$d > $best_d} {
            set best_d $d
            set best [list $x $y]
        }
    }
}

set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match u_rack_tables.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
          ? [$inst getName] : [continue]}
}]]
set flop [$block findInst [lindex $flops 0]]
set box [$flop getBBox]
$flop setLocation [expr {round([lindex $best 0] * $dbu - [$box getDX] / 2)}] \
                  [expr {round([lindex $best 1] * $dbu - [$box getDY] / 2)}]
puts [format "case: %s moved to (%.1f, %.1f) um, %.1f um from the nearest island centre" \
          [$flop getName] {*}$best $best_d]
