# ----------------------------------------------------------------------------
# spare_report.tcl : spare cells and their reach on a layout
# ----------------------------------------------------------------------------

source flow/stage.tcl

set stage  [setting_from_env SPARE_STAGE 9_final]
set output [setting_from_env SPARE_REPORT $report_dir/spare_report.txt]
set used_from [setting_from_env SPARE_USED ""]
read_libraries
read_db $flow_dir/$stage.odb
set case [setting_from_env SPARE_CASE ""]
if {$case ne ""} {
    source $case
}

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc unit_of {name} {
    foreach unit $::spare_units {
        if {[string match "$unit.*" $name]} {
            return $unit
        }
    }
    return ""
}

# ---------------------------------------------------------------- used spares

# A patch's edit file names the spares it uses: every spare that one of its
# lines connects or disconnects. Those are held only to their mark.
set used [dict create]
if {$used_from ne ""} {
    set file [open $used_from r]
    foreach line [split [read $file] \n] {
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
        if {[lindex $words 0] in {connect disconnect} && [string match spare_* [lindex $words 1]]} {
            dict set used [lindex $words 1] 1
        }
    }
    close $file
    if {[dict size $used] == 0} {
        error "$used_from names no spare cell"
    }
}

# ---------------------------------------------------------------- gate plan

# Driver of a net, through buffers and inverter pairs of the tree or of
# repair, with the count of inverters passed
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] - kind]} {
            return [list $driver $net $inversions]
        }
        if {$kind in {INV CKINV}} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list "" $net $inversions]
}

proc from_reset {net clock} {
    lassign [source_of $net] driver - inversions
    set pattern [dict get $::spare_reset_sources $clock]
    return [expr {$driver ne "" && $inversions % 2 == 0 && [string match $pattern [$driver getName]]}]
}

# An enable OR: A on the reset, B on a tie net, Y on its gate's enable alone
proc check_enable {inst tie_pattern} {
    set name [$inst getName]
    if {![regexp {^spare_root_[0-9]+_(.*)_enable$} $name - clock]} {
        regexp {_gate_(.*)_enable$} $name - clock
    }
    if {![from_reset [[$inst findITerm A] getNet] $clock]} {
        lappend ::failures "$name/A does not come from the reset synchronizer of $clock"
    }
    set tie [[$inst findITerm B] getNet]
    if {$tie eq "NULL" || ![string match $tie_pattern [$tie getName]]} {
        lappend ::failures "$name/B is not on a tie net $tie_pattern"
    }
    set loads {}
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {![regsub {^(spare_root_.*)_enable$} $name {\1_gate} gate]} {
        regsub {_enable$} $name {} gate
    }
    if {$loads ne [list $gate/ENA]} {
        lappend ::failures "$name/Y drives [join $loads { }], not $gate/ENA alone"
    }
}

# A spare gate: enable from its own OR, clock from its root gate or port
proc check_gate {inst} {
    set name [$inst getName]
    lassign [source_of [[$inst findITerm SE] getNet]] driver net
    if {$driver ne "" || $net eq "NULL" || [$net getBTerms] eq ""
            || [[lindex [$net getBTerms] 0] getName] ne $::test_mode_port} {
        lappend ::failures "$name/SE is not on $::test_mode_port"
    }
    if {![regsub {^(spare_root_.*)_gate$} $name {\1_enable} enable]} {
        set enable ${name}_enable
    }
    set driver [lindex [source_of [[$inst findITerm ENA] getNet]] 0]
    if {$driver eq "" || [$driver getName] ne $enable} {
        lappend ::failures "$name/ENA does not come from $enable"
    }
    lassign [source_of [[$inst findITerm CLK] getNet]] driver net
    if {[regexp {^spare_root_[0-9]+_(.*)_gate$} $name - clock]} {
        if {$driver ne "" || $net eq "NULL" || [$net getBTerms] eq ""
                || [[lindex [$net getBTerms] 0] getName] ne $clock} {
            lappend ::failures "$name/CLK does not come from port $clock"
        }
    } elseif {![regexp {_gate_(.*)$} $name - clock] || $driver eq ""
              || ![regexp "^spare_root_\[0-9\]+_${clock}_gate\$" [$driver getName]]} {
        lappend ::failures "$name/CLK does not come from a root gate of its clock"
    }
}

# ---------------------------------------------------------------- spares

# A spare must keep its place in the plan: inputs on its kit's tie net, or a
# flop's clock, scan enable and scan input, and no load on its output but a
# flop's scan link.
set failures {}
set spare_area 0.0
set by_master [dict create]
set by_island [dict create]
set island_x  [dict create]
set island_y  [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_([0-9]+)_} $name - island_label kit]} {
        continue
    }
    set island [scan $island_label %d]
    set master [[$inst getMaster] getName]
    dict incr by_master $master
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
    dict incr by_island $island
    set box [$inst getBBox]
    dict lappend island_x $island [expr {[$box xCenter] / $dbu}]
    dict lappend island_y $island [expr {[$box yCenter] / $dbu}]
    if {![$inst isDoNotTouch]} {
        lappend failures "$name is not dont_touch"
    }
    if {[dict exists $used $name]} {
        dict set used $name [list $island $master]
        continue
    }
    # Tied pins: every input of a gate and a flop's D. A spare clock gate's
    # enable is its own OR of the reset and the island's tie, and its clock
    # comes from the root gate of its clock.
    switch -glob $master {
        SDFH*   { set tied {D} }
        ICG*    { set tied {} }
        default { set tied * }
    }
    if {[string match ICG* $master]} {
        check_gate $inst
    } elseif {[string match SDFH* $master]} {
        set driver [lindex [source_of [[$inst findITerm CLK] getNet]] 0]
        if {$driver eq "" || ![string match spare_${island_label}_*_gate_* [$driver getName]]} {
            lappend failures "$name/CLK does not come from a gate of its island"
        }
    } elseif {[string match *_gate_*_enable $name]} {
        check_enable $inst spare_${island_label}_*_low
        set tied {}
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                lappend failures "$name/$pin is open"
            } elseif {($tied eq "*" || $pin in $tied)
                      && ![string match spare_${island_label}_*_low [$net getName]]} {
                lappend failures "$name/$pin is on [$net getName], not a tie net of its island"
            }
        } elseif {$net ne "NULL" && $tied eq "*" && ![string match TIE* $master] } {
            lappend failures "$name/$pin drives [$net getName]"
        }
    }
}

# ---------------------------------------------------------------- root gates

set root_cells 0
set root_gates [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^spare_root_[0-9]+_.*_gate$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $root_gates] == 0 && [dict size $by_island]} {
    lappend failures "no root gate for the spare gates"
}
foreach gate_name $root_gates {
    regsub {_gate$} $gate_name {} prefix
    foreach suffix {gate enable tielo tiehi} {
        set inst [$block findInst ${prefix}_$suffix]
        if {$inst eq "NULL"} {
            lappend failures "${prefix}_$suffix is missing"
            continue
        }
        incr root_cells
        if {![$inst isDoNotTouch]} {
            lappend failures "[$inst getName] is not dont_touch"
        }
        if {[dict exists $used [$inst getName]]} {
            dict set used [$inst getName] [list root [[$inst getMaster] getName]]
        }
    }
    if {![dict exists $used $gate_name]} {
        check_gate [$block findInst $gate_name]
    }
    set enable [$block findInst ${prefix}_enable]
    if {$enable ne "NULL" && ![dict exists $used [$enable getName]]} {
        check_enable $enable ${prefix}_low
    }
}

# ---------------------------------------------------------------- reach

set centres {}
foreach island [lsort -integer [dict keys $by_island]] {
    set xs [dict get $island_x $island]
    set ys [dict get $island_y $island]
    lappend centres [list $island [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                         [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set reach [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [unit_of $name]
    if {$unit eq "" || ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / $dbu}]
    set y [expr {[$box yCenter] / $dbu}]
    set best 1e18
    foreach centre $centres {
        lassign $centre - cx cy
        set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
    }
    dict lappend reach $unit $best
}

# ---------------------------------------------------------------- report

set report [open $output w]
set total [tcl::mathop::+ {*}[dict values $by_master]]
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
        incr placed
    }
}
puts $report "stage            $stage"
puts $report [format "spare cells      %d of %d placed cells (%.2f %%) with %d root gate cells, %d islands, %.1f um2" \
                  [expr {$total + $root_cells}] $placed [expr {100.0 * ($total + $root_cells) / max($placed, 1)}] \
                  $root_cells [dict size $by_island] $spare_area]
puts $report "by master"
dict for {master count} [lsort -stride 2 -index 0 $by_master] {
    puts $report [format "  %-24s %5d" $master $count]
}
puts $report "by island (centre in um, cells)"
foreach centre $centres {
    lassign $centre island x y
    puts $report [format "  %3d  %7.1f %7.1f  %4d" $island $x $y [dict get $by_island $island]]
}
if {[dict size $used]} {
    puts $report "used by the patch (instance, island, master, nets of its pins)"
    dict for {name place} $used {
        if {[llength $place] != 2} {
            lappend failures "the patch names $name, which is no spare of this layout"
            continue
        }
        set pins {}
        foreach iterm [[$block findInst $name] getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            }
        }
        puts $report [format "  %-28s %4s  %-22s %s" $name {*}$place [join $pins " "]]
    }
}
puts $report "reach from control registers to the nearest island centre (um, Manhattan)"
set worst 0.0
dict for {unit distances} $reach {
    set unit_worst [tcl::mathfunc::max {*}$distances]
    set worst [expr {max($worst, $unit_worst)}]
    puts $report [format "  %-16s %6d registers  worst %5.1f  mean %5.1f" $unit [llength $distances] \
                      $unit_worst [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
}
if {$total == 0} {
    lappend failures "no spare cells"
}
if {$worst > $spare_reach} {
    lappend failures [format "a control register lies %.1f um from the nearest island" $worst]
}
foreach failure [lrange $failures 0 19] {
    puts $report "  $failure"
}
if {[llength $failures]} {
    puts $report "FAIL spares: [llength $failures] faults"
} else {
    puts $report [format "PASS spares: %d cells tied and kept, %d used by the patch, worst reach %.1f um" \
                      [expr {$total - [dict size $used]}] [dict size $used] $worst]
}
close $report

set report [open $output r]
puts [read $report]
close $report
