# ----------------------------------------------------------------------------
# flat_hold.tcl : hold inside the block, alone and in a parent
# ----------------------------------------------------------------------------

source flow/stage.tcl

# ---------------------------------------------------------------- inputs

set corner_name  [setting_from_env FLAT_CORNER FF]
set mode         [setting_from_env FLAT_MODE func]
set view         [setting_from_env FLAT_VIEW block]
set netlist      [setting_from_env FLAT_NETLIST $flow_dir/voqtx_final.v]
set signoff_dir  [setting_from_env FLAT_SIGNOFF build/signoff/voqtx]
set spef_file    [setting_from_env FLAT_SPEF $signoff_dir/parasitics/$corner_name.spef]
set timing_dir   $signoff_dir/timing/$mode/$corner_name
set sdc_file     [setting_from_env FLAT_SDC $timing_dir/effective.sdc]
set timing_file  [setting_from_env FLAT_TIMING $timing_dir/sta.tsv]
set out_dir      [setting_from_env FLAT_DIR build/flat_hold]
set case_file    [setting_from_env FLAT_CASE_FILE ""]

# Parent clock drive: leaf cell, wire to the block's pin, slew into the leaf
set leaf_cell    [setting_from_env FLAT_LEAF BUFx12f_ASAP7_75t_$main_flavour]
set leaf_wire    [setting_from_env FLAT_LEAF_WIRE 30]
set leaf_slew    [setting_from_env FLAT_LEAF_SLEW 20]
set case_name    [setting_from_env FLAT_CASE [string map {_ASAP7_75t_ _} $leaf_cell]_${leaf_wire}um_${leaf_slew}ps]

set corner [dict get {SS slow TT typical FF fast} $corner_name]
set ::corner_suffix [dict create $corner $corner_name]
set instance u_voqtx
set tag ${mode}_$corner_name
if {$view eq "parent"} {
    set tag ${case_name}_$tag
}
set work_dir $out_dir/work/${view}_$tag
file mkdir $out_dir $work_dir

# ---------------------------------------------------------------- failures

set failures 0
proc fail {message} {
    puts "FAIL flat_hold $::view $::tag: $message"
    incr ::failures
}

proc give_up {message} {
    fail $message
    exit 1
}

if {$view ni {signoff block parent}} {
    give_up "no such view: $view"
}

# ---------------------------------------------------------------- sign-off timing

foreach file [list $spef_file $sdc_file] {
    if {![file readable $file]} {
        give_up "sign-off timing unreadable: no $file"
    }
}

# Sign-off's table has a row for each min check: slack, min, the check, a
# port flag, the slack in ns, the endpoint and the startpoint. Port
# endpoints keep their own checks and are left out, as below.
set signoff_slacks [dict create]
if {$view ne "block"} {
    if {[catch {open $timing_file r} channel]} {
        give_up "sign-off timing unreadable: $channel"
    }
    set row 0
    while {[gets $channel line] >= 0} {
        incr row
        set fields [split $line \t]
        if {[lrange $fields 0 1] ne {slack min}} {
            continue
        }
        lassign $fields - - - port slack name
        if {[llength $fields] != 7 || $port ni {0 1} || ![string is double -strict $slack] || $name eq ""} {
            give_up "sign-off timing unreadable: line $row of $timing_file not understood"
        }
        set slack [expr {1000.0 * $slack}]
        if {$port == 0 && (![dict exists $signoff_slacks $name] || $slack < [dict get $signoff_slacks $name])} {
            dict set signoff_slacks $name $slack
        }
    }
    close $channel
    if {[dict size $signoff_slacks] == 0} {
        give_up "sign-off timing unreadable: no hold rows in $timing_file"
    }
}

# ---------------------------------------------------------------- libraries

# The clock gates' output arcs are conditional on ENA or SE. Where either is
# held at 1 the timer passes no rising edge and leaves the registers behind
# the gate unclocked (shift mode), so sign-off reads a copy without the
# condition, and so does this script.
foreach file [liberty_files $corner] {
    if {[string match *_SEQ_* [file tail $file]]} {
        set channel [open $file r]
        set text [read $channel]
        close $channel
        set pattern {(timing_type : combinational_(?:rise|fall);\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
        if {[regsub -all $pattern $text {\1} text] == 0} {
            error "no conditional clock gate arc in $file"
        }
        set file $work_dir/[file tail $file]
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
    }
    read_liberty $file
}

# ---------------------------------------------------------------- port list

set ports {}
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
        lappend ports [list $direction $range $name]
    } elseif {[llength $ports] > 0} {
        break
    }
}
close $channel

set clock_ports {}
set channel [open $sdc_file r]
foreach line [split [read $channel] \n] {
    if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]} $line -> port]} {
        lappend clock_ports $port
    }
}
close $channel

# ---------------------------------------------------------------- parent netlist

# Each clock port of the block hangs on a leaf buffer of the parent's tree;
# every other port goes straight to a parent port of the same name. With
# FLAT_LEAF=none the clocks go straight through too, which must give the
# block's own slack at every endpoint.
if {$view eq "parent"} {
    set parent_file $work_dir/voqtx_parent.v
    set channel [open $parent_file w]
    puts $channel "module voqtx_parent ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $channel "  $direction [string trim "$range $name"];"
    }
    set connections {}
    foreach port $ports {
        set name [lindex $port 2]
        if {$name in $clock_ports && $leaf_cell ne "none"} {
            puts $channel "  wire ${name}_leaf;"
            puts $channel "  $leaf_cell ${name}_leaf_buffer (.A($name), .Y(${name}_leaf));"
            lappend connections ".$name\(${name}_leaf)"
        } else {
            lappend connections ".$name\($name)"
        }
    }
    puts $channel "  voqtx $instance ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
}

# ---------------------------------------------------------------- design

# The parent keeps its hierarchy, so that the block's parasitics can be read
# into the instance.
read_physical_libraries
read_verilog $netlist
if {$view eq "parent"} {
    read_verilog $parent_file
    link_design -hier voqtx_parent
} else {
    link_design voqtx
}

# ---------------------------------------------------------------- constraints

# Sign-off writes the constraints it used in ns and fF. The parent keeps the
# block's port names, so only the reference pins move into the instance,
# and the clock ports take the leaf's input slew instead of a driving cell.
set_cmd_units -time ns -capacitance fF
if {$view eq "parent"} {
    set parent_sdc $work_dir/voqtx_parent_$tag.sdc
    set input  [open $sdc_file r]
    set output [open $parent_sdc w]
    foreach line [split [read $input] \n] {
        if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]} $line -> port] && $port in $clock_ports
                && $leaf_cell ne "none"} {
            puts $output "set_input_transition [expr {$leaf_slew / 1000.0}] \[get_ports {$port}\]"
            continue
        }
        regsub {^current_design voqtx$} $line {current_design voqtx_parent} line
        regsub -all {\[get_pins \{} $line "\[get_pins \{$instance/" line
        puts $output $line
    }
    close $input
    close $output
    read_sdc $parent_sdc
} else {
    read_sdc $sdc_file
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ---------------------------------------------------------------- parasitics

# Read into the instance, the block's file leaves every net that crosses its
# boundary only in part, because the driver or the port lies in the parent.
# Each such net is written again whole, as the parent sees it: the block's
# part of it with its couplings grounded, as the timer counts them anyway,
# and for a clock the parent's wire from the leaf on the clock layer.
proc spef_node {node} {
    upvar 1 net_index net_index port port parent_net parent_net junction junction names names
    if {$node eq $port || $node eq "*$net_index"} {
        return $junction
    }
    lassign [split $node :] owner suffix
    if {$owner eq "*$net_index"} {
        return $parent_net:$suffix
    }
    return $::instance/[dict get $names [string range $owner 1 end]]:$suffix
}

if {$view eq "parent"} {
    read_spef -path $instance $spef_file

    set channel [open $platform_dir/setRC.tcl r]
    set wire_text [read $channel]
    close $channel
    if {![regexp "set_layer_rc -layer $clock_wire_layer -resistance (\\S+) -capacitance (\\S+)" $wire_text -> \
              wire_resistance wire_capacitance]} {
        error "no wire values for $clock_wire_layer in setRC.tcl"
    }
    set segments 10
    set segment_ohms [expr {$wire_resistance * 1000.0 * $leaf_wire / $segments}]
    set segment_pf   [expr {$wire_capacitance / 1000.0 * $leaf_wire / $segments}]

    # Header as in the block's file, units included
    set boundary_file $work_dir/boundary_$tag.spef
    set output [open $boundary_file w]
    set input [open $spef_file r]
    set names [dict create]
    set section HEADER
    set port ""
    set boundary_nets 0
    while {[gets $input line] >= 0} {
        if {$section eq "HEADER" && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
            regsub {^\*DESIGN .*} $line {*DESIGN "voqtx_parent"} line
            puts $output $line
            continue
        }
        if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)} $line -> keyword]} {
            if {$keyword eq "D_NET" || $section ne "SKIP"} {
                set section $keyword
            }
            if {$section eq "CAP" && $port eq ""} {
                set section SKIP
            }
        }
        switch $section {
            NAME_MAP {
                if {[regexp {^\*(\d+) (\S+)} $line -> index name]} {
                    dict set names $index $name
                }
            }
            D_NET {
                regexp {^\*D_NET \*(\d+)} $line -> net_index
                set port ""
                set connections {}
                set caps {}
                set resistors {}
            }
            CONN {
                if {[regexp {^\*P (\S+) (\S+)} $line -> port_name direction]} {
                    set port $port_name
                    set port_direction $direction
                } elseif {[regexp {^\*I (\S+) (\S+)(.*)} $line -> pin direction rest]} {
                    lappend connections [list $pin $direction $rest]
                }
            }
            CAP {
                if {[regexp {^\d+ (\S+) (\S+) (\S+)$} $line -> first second value]} {
                    set node [expr {[string first "*$net_index:" $second] == 0 || $second eq $port
                                    || $second in [lmap connection $connections {lindex $connection 0}] ? $second : $first}]
                    lappend caps [list $node $value]
                } elseif {[regexp {^\d+ (\S+) (\S+)$} $line -> node value]} {
                    lappend caps [list $node $value]
                }
            }
            RES {
                if {[regexp {^\d+ (\S+) (\S+) (\S+)} $line -> from to ohms]} {
                    lappend resistors [list $from $to $ohms]
                }
            }
            END {
                incr boundary_nets
                set leaf [expr {$port in $clock_ports && $leaf_cell ne "none"}]
                set parent_net [expr {$leaf ? "${port}_leaf" : $port}]
                set junction   [expr {$leaf ? "$parent_net:900000" : $port}]
                set cap_lines {}
                set total 0.0
                foreach cap $caps {
                    lassign $cap node value
                    lappend cap_lines "[spef_node $node] $value"
                    set total [expr {$total + $value}]
                }
                set res_lines {}
                foreach resistor $resistors {
                    lassign $resistor from to ohms
                    lappend res_lines "[spef_node $from] [spef_node $to] $ohms"
                }
                set conn_lines {}
                if {$leaf} {
                    lappend conn_lines "*I ${port}_leaf_buffer:Y O *D $leaf_cell"
                    set previous ${port}_leaf_buffer:Y
                    for {set segment 1} {$segment <= $segments} {incr segment} {
                        set node [expr {$segment == $segments ? $junction : "$parent_net:[expr {900000 + $segment}]"}]
                        set share [expr {$segment == $segments ? 0.5 : 1.0}]
                        lappend cap_lines "$node [expr {$share * $segment_pf}]"
                        lappend res_lines "$previous $node $segment_ohms"
                        set previous $node
                    }
                    lappend cap_lines "${port}_leaf_buffer:Y [expr {0.5 * $segment_pf}]"
                    set total [expr {$total + $segments * $segment_pf}]
                } else {
                    lappend conn_lines "*P $port $port_direction"
                }
                foreach connection $connections {
                    lassign $connection pin direction rest
                    lappend conn_lines "*I [spef_node $pin] $direction$rest"
                }
                puts $output "*D_NET $parent_net $total"
                puts $output "*CONN\n[join $conn_lines \n]"
                set index 0
                puts $output "*CAP"
                foreach entry $cap_lines {
                    puts $output "[incr index] $entry"
                }
                set index 0
                puts $output "*RES"
                foreach entry $res_lines {
                    puts $output "[incr index] $entry"
                }
                puts $output "*END\n"
                set section ""
            }
        }
    }
    close $input
    close $output
    puts "boundary nets written whole: $boundary_nets"
    read_spef $boundary_file
} else {
    read_spef $spef_file
}

# ---------------------------------------------------------------- annotation

# A net whose parasitics reach only some of its pins, or a boundary net that
# the parent's file leaves bare, would time the block faster than it is. The
# parent may add only its own clock port nets into the leaves, which carry
# no parasitics.
set annotation_file $work_dir/annotation_$tag.txt
report_parasitic_annotation > $annotation_file
set channel [open $annotation_file r]
set annotation [read $channel]
close $channel
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "no parasitic annotation report in $annotation_file"
}
if {$partial > 0} {
    fail "drivers with parasitics in part: $partial"
}
set block_annotation $out_dir/block_${mode}_$corner_name.annotation
if {$view eq "block"} {
    set channel [open $block_annotation w]
    puts $channel $unannotated
    close $channel
} elseif {$view eq "parent"} {
    if {[catch {open $block_annotation r} channel]} {
        give_up "no block annotation in $block_annotation: run FLAT_VIEW=block first"
    }
    set block_unannotated [string trim [read $channel]]
    close $channel
    set allowed [expr {$leaf_cell eq "none" ? 0 : [llength $clock_ports]}]
    if {![string is integer -strict $block_unannotated] || $unannotated > $block_unannotated + $allowed} {
        fail "drivers without parasitics: $unannotated, against $block_unannotated alone and $allowed parent clock nets"
    }
}

# A test case may add constraints before the endpoints are timed.
if {$case_file ne ""} {
    puts "case: $case_file"
    source $case_file
}

# ---------------------------------------------------------------- endpoints

# Every hold check inside the block, each at its worst path. Ports keep their
# own checks and are left out.
set_cmd_units -time ps
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
set prefix [expr {$view eq "parent" ? "$instance/" : ""}]
set slacks [dict create]
foreach end $ends {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    set name [get_full_name $pin]
    if {$prefix ne "" && [string first $prefix $name] == 0} {
        set name [string range $name [string length $prefix] end]
    }
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
        dict set slacks $name [list $slack [get_full_name [get_property $end startpoint]]]
    }
}

set channel [open $out_dir/${view}_$tag.tsv w]
puts $channel "endpoint\tslack_ps\tstartpoint"
dict for {name entry} $slacks {
    puts $channel [format "%s\t%.3f\t%s" $name {*}$entry]
}
close $channel
if {[dict size $slacks] == 0} {
    give_up "no hold endpoints timed"
}
set worst [tcl::mathfunc::min {*}[lmap {name entry} $slacks {lindex $entry 0}]]
puts [format "%s %s: %d endpoints, worst hold %.2f ps" $view $tag [dict size $slacks] $worst]
# The router's timer reads some arcs of the kit apart from sign-off's, so its
# slacks decide nothing alone. Only the block in sign-off's timer and the sum
# in the parent below are held to zero.
if {$view eq "signoff" && $worst < 0.0} {
    fail [format "worst hold %.2f ps is below zero" $worst]
}

# ---------------------------------------------------------------- sign-off

# The block alone must read what sign-off read, endpoint by endpoint. It is
# timed on sign-off's parasitics, constraints and Liberty copies, and
# sign-off writes its slacks to 1 fs, so a gap beyond 0.1 ps (2% of the 5 ps
# hold margin) comes from another netlist, extraction or timer, not from
# rounding.
set tolerance 0.1
if {$view eq "signoff"} {
    set compared 0
    set missing 0
    set differing 0
    set largest 0.0
    set largest_name ""
    dict for {name signoff_slack} $signoff_slacks {
        if {![dict exists $slacks $name]} {
            incr missing
            continue
        }
        set gap [expr {[lindex [dict get $slacks $name] 0] - $signoff_slack}]
        incr compared
        if {abs($gap) > $tolerance} {
            incr differing
        }
        if {abs($gap) > abs($largest)} {
            set largest $gap
            set largest_name $name
        }
    }
    set extra [expr {[dict size $slacks] - $compared}]
    set signoff_worst [tcl::mathfunc::min {*}[dict values $signoff_slacks]]
    puts [format "sign-off: worst hold %.3f ps there, %.3f ps here" $signoff_worst $worst]
    puts [format "sign-off: %d endpoints compared, %d missing here, %d not in sign-off, %d apart by over %.1f ps, at most %.3f ps (%s)" \
              $compared $missing $extra $differing $tolerance $largest $largest_name]
    if {$missing > 0} {
        fail "endpoints of sign-off not timed here: $missing"
    }
    if {$extra > 0} {
        fail "endpoints not in sign-off's timing: $extra"
    }
    if {$differing > 0} {
        fail [format "endpoints apart from sign-off by over %.1f ps: %d, at most %.3f ps (%s)" \
                  $tolerance $differing $largest $largest_name]
    }
}

# ---------------------------------------------------------------- parent's effect

proc percentile {sorted fraction} {
    set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

# The parent's effect at an endpoint is its slack in the parent less its
# slack alone, both in the router, and hold in the parent is sign-off's
# slack plus that effect. Paths from a port start at the reference pin of
# their input delay.
set path_ends [setting_from_env FLAT_PATHS ""]
if {$view eq "parent"} {
    set block_file $out_dir/block_${mode}_$corner_name.tsv
    if {![file exists $block_file]} {
        give_up "no block timing in $block_file: run FLAT_VIEW=block first"
    }
    set channel [open $block_file r]
    set alone [dict create]
    foreach line [lrange [split [read $channel] \n] 1 end] {
        if {$line ne ""} {
            set fields [split $line \t]
            lassign $fields name slack startpoint
            if {[llength $fields] != 3 || ![string is double -strict $slack] || $name eq ""} {
                give_up "block timing unreadable: $line"
            }
            dict set alone $name [list $slack $startpoint]
        }
    }
    close $channel
    if {[dict size $alone] == 0} {
        give_up "block timing unreadable: no endpoints in $block_file"
    }

    set sums {}
    set unmatched 0
    set unsigned 0
    dict for {name entry} $alone {
        lassign $entry slack startpoint
        if {![dict exists $slacks $name]} {
            incr unmatched
            continue
        }
        if {![dict exists $signoff_slacks $name]} {
            incr unsigned
            continue
        }
        set flat [lindex [dict get $slacks $name] 0]
        set effect [expr {$flat - $slack}]
        set signoff_slack [dict get $signoff_slacks $name]
        set start [expr {[string first / $startpoint] < 0 ? "port" : "register"}]
        lappend sums [list $name $effect $signoff_slack $slack $flat [expr {$signoff_slack + $effect}] $start]
    }
    set untimed [llength [lmap name [dict keys $signoff_slacks] {
        if {[dict exists $alone $name]} continue
        set name
    }]]
    if {$unmatched > 0} {
        fail "endpoints of the block not timed in the parent: $unmatched"
    }
    if {$unsigned > 0} {
        fail "endpoints of the block not in sign-off's timing: $unsigned"
    }
    if {$untimed > 0} {
        fail "endpoints of sign-off not timed alone: $untimed"
    }
    if {[llength $sums] == 0} {
        give_up "no endpoint timed in sign-off, alone and in the parent"
    }

    set ranked [lsort -real -increasing -index 1 $sums]
    set close_ranked [lmap entry $ranked {
        if {[lindex $entry 2] >= 30.0} continue
        set entry
    }]
    set values [lsort -real [lmap entry $sums {lindex $entry 1}]]
    set worst_sum    [lindex [lsort -real -index 5 $sums] 0]
    set worst_flat   [lindex [lsort -real -index 4 $sums] 0]
    set worst_effect [lindex $ranked 0]
    set block_worst  [tcl::mathfunc::min {*}[lmap {name entry} $alone {lindex $entry 0}]]
    set signoff_worst [tcl::mathfunc::min {*}[dict values $signoff_slacks]]
    set below [llength [lmap entry $sums {
        if {[lindex $entry 5] >= 0.0} continue
        set entry
    }]]

    set lines {}
    lappend lines "case             $case_name"
    lappend lines "mode, corner     $mode $corner_name"
    lappend lines [format "endpoints        %d compared, %d without a match" [llength $sums] \
                       [expr {$unmatched + $unsigned + $untimed}]]
    lappend lines [format "worst sum        %8.2f ps  %s" [lindex $worst_sum 5] [lindex $worst_sum 0]]
    lappend lines [format "worst in parent  %8.2f ps  %s" [lindex $worst_flat 4] [lindex $worst_flat 0]]
    lappend lines [format "worst effect     %8.2f ps  %s" [lindex $worst_effect 1] [lindex $worst_effect 0]]
    lappend lines [format "worst alone      %8.2f ps  in sign-off, %.2f ps in the router" $signoff_worst $block_worst]
    lappend lines [format "effect           min %.3f  p1 %.3f  median %.3f  p99 %.3f  max %.3f ps" \
                       [lindex $values 0] [percentile $values 0.01] [percentile $values 0.5] \
                       [percentile $values 0.99] [lindex $values end]]
    foreach start {register port} {
        set group [lmap entry $close_ranked {
            if {[lindex $entry 6] ne $start} continue
            lindex $entry 1
        }]
        if {[llength $group]} {
            lappend lines [format "under 30 ps      %d from a %s, worst effect %.3f ps" [llength $group] $start [lindex $group 0]]
        }
    }
    foreach {title group} [list "worst effects" $ranked "worst effects under 30 ps" $close_ranked] {
        lappend lines "" "$title (ps): effect, sign-off, alone, parent, sum, endpoint"
        foreach entry [lrange $group 0 4] {
            lassign $entry name effect signoff_slack slack flat sum
            lappend lines [format "  %8.3f  %7.2f  %7.2f  %7.2f  %7.2f  %s" $effect $signoff_slack $slack $flat $sum $name]
        }
    }
    set channel [open $out_dir/compare_$tag.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]

    if {$below > 0} {
        lassign $worst_sum name effect signoff_slack - - sum
        fail [format "hold below zero at %d endpoints, worst %.2f ps (%s): sign-off's %.2f ps plus the parent's effect %.2f ps" \
                  $below $sum $name $signoff_slack $effect]
    }
    if {$path_ends eq ""} {
        set path_ends [lmap entry [lrange $close_ranked 0 2] {lindex $entry 0}]
    }
    set worst [lindex $worst_sum 5]
}

# ---------------------------------------------------------------- paths

if {$path_ends eq ""} {
    set path_ends [lmap {name entry} [lrange [lsort -real -index {1 0} -stride 2 $slacks] 0 9] {set name}]
}
set report $out_dir/paths_${view}_$tag.rpt
file delete $report
foreach name $path_ends {
    report_checks -path_delay min -to [get_pins $prefix$name] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 2 >> $report
}

# ---------------------------------------------------------------- verdict

if {$failures > 0} {
    puts "flat hold $view $tag: $failures failed"
    exit 1
}
puts [format "PASS flat_hold %s %s: worst hold %.2f ps" $view $tag $worst]
