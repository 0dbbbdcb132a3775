# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------------

source flow/stage.tcl

# One corner a session, because with several loaded every view would take
# the slow corner's clock-to-output.
set view_corner [setting_from_env VIEW_CORNER slow]
set view_suffix [dict get {slow SS typical TT fast FF} $view_corner]
set ::corner_suffix [dict create $view_corner $view_suffix]
set view_dir $flow_dir/views
file mkdir $view_dir

read_libraries
read_db $flow_dir/9_final.odb
set clock_tree_built 1
read_sdc constraints/voqtx_view.sdc
read_spef $flow_dir/voqtx_final.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------- timing model
set lib_file $view_dir/voqtx_$view_suffix.lib
write_timing_model -corner $view_corner -library_name voqtx_$view_suffix $lib_file

# The model gives the area of the cells and macros inside; the parent needs
# the footprint of the block.
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]
set channel [open $lib_file r]
set text [read $channel]
close $channel
if {![regsub {\n    area : [0-9.]+;} $text "\n    area : $die_area;" text]} {
    error "no cell area in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel

# The abstract and the netlists hold for every corner
if {$view_corner ne "slow"} {
    exit
}

# ---------------------------------------------------------------- netlists
set physical_patterns [concat $fill_cells $tap_master]
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $physical_patterns {
            if {[string match $pattern [$master getName]]} {
                lappend physical_masters [$master getName]
                break
            }
        }
    }
}
write_verilog -remove_cells $physical_masters $view_dir/voqtx.v
write_verilog -include_pwr_gnd $view_dir/voqtx_physical.v

# ---------------------------------------------------------------- abstract
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        [$block findBTerm [get_full_name $source]] setSigType CLOCK
    }
}
write_abstract_lef $view_dir/voqtx_shapes.lef

# The tool's obstructions are grown shapes that cover every signal pin and the
# supply pins, and they carry the implant layers. They are replaced by a
# cover of M1 to M8 over the whole block, which stops short of the pin edges
# by the pin depth and the wide-metal spacing. Along those edges it leaves a
# channel one spacing wider than each pin, and the pieces between channels
# are narrow, so they count as minimum-width metal.
set cover_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set edge_depth   [expr {round(0.2 * $dbu)}]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x_low y_low x_high y_high

set pin_spans [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} {
                dict lappend pin_spans [list $layer west] [list [$box yMin] [$box yMax]]
            } elseif {[$box xMax] == [$die xMax]} {
                dict lappend pin_spans [list $layer east] [list [$box yMin] [$box yMax]]
            } elseif {[$box yMin] == [$die yMin]} {
                dict lappend pin_spans [list $layer south] [list [$box xMin] [$box xMax]]
            } elseif {[$box yMax] == [$die yMax]} {
                dict lappend pin_spans [list $layer north] [list [$box xMin] [$box xMax]]
            } else {
                error "pin [$bterm getName] does not reach the block's edge"
            }
        }
    }
}

proc lef_rect {box} {
    set microns [lmap value $box {format %.3f [expr {double($value) / $::dbu}]}]
    return "      RECT  [join $microns] ;"
}

# Pieces of an edge from low to high that lie outside the pin channels
proc edge_pieces {spans low high spacing min_width} {
    set pieces {}
    set start $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span pin_low pin_high
        set end [expr {$pin_low - $spacing}]
        if {$end - $start >= $min_width} {
            lappend pieces [list $start $end]
        }
        set start [expr {max($start, $pin_high + $spacing)}]
    }
    if {$high - $start >= $min_width} {
        lappend pieces [list $start $high]
    }
    return $pieces
}

set obstruction {}
foreach layer_name $cover_layers {
    set layer     [[ord::get_db_tech] findLayer $layer_name]
    set spacing   [$layer getSpacing]
    set min_width [$layer getWidth]
    set edges     [dict create]
    foreach edge {west south east north} {
        if {[dict exists $pin_spans [list $layer_name $edge]]} {
            dict set edges $edge [dict get $pin_spans [list $layer_name $edge]]
        }
    }

    set inner [list $x_low $y_low $x_high $y_high]
    foreach {edge index offset} {west 0 1 south 1 1 east 2 -1 north 3 -1} {
        if {[dict exists $edges $edge]} {
            lset inner $index [expr {[lindex $inner $index] + $offset * $edge_depth}]
        }
    }
    lappend obstruction "    LAYER $layer_name ;" [lef_rect $inner]

    if {[dict size $edges] == 0} {
        continue
    }
    set rule_width [format %.3f [expr {double($min_width) / $dbu}]]
    lappend obstruction "    LAYER $layer_name DESIGNRULEWIDTH $rule_width ;"
    dict for {edge spans} $edges {
        switch $edge {
            west - east {
                set pieces [edge_pieces $spans $y_low $y_high $spacing $min_width]
                set x0 [expr {$edge eq "west" ? $x_low : $x_high - $edge_depth}]
                foreach piece $pieces {
                    lassign $piece low high
                    lappend obstruction [lef_rect [list $x0 $low [expr {$x0 + $edge_depth}] $high]]
                }
            }
            south - north {
                set pieces [edge_pieces $spans $x_low $x_high $spacing $min_width]
                set y0 [expr {$edge eq "south" ? $y_low : $y_high - $edge_depth}]
                foreach piece $pieces {
                    lassign $piece low high
                    lappend obstruction [lef_rect [list $low $y0 $high [expr {$y0 + $edge_depth}]]]
                }
            }
        }
    }
}

set channel [open $view_dir/voqtx_shapes.lef r]
set text [read $channel]
close $channel
set obs_start [string first "\n  OBS\n" $text]
set macro_end [string first "\nEND voqtx\n" $text]
if {$obs_start < 0 || $macro_end < 0} {
    error "the abstract has no obstruction section to replace"
}
set channel [open $view_dir/voqtx.lef w]
puts -nonewline $channel [string range $text 0 $obs_start]
puts $channel "  OBS"
puts $channel [join $obstruction "\n"]
puts $channel "  END"
puts -nonewline $channel [string range $text $macro_end+1 end]
close $channel
file delete $view_dir/voqtx_shapes.lef
puts "abstract: [llength $obstruction] obstruction lines over [llength $cover_layers] layers"
