# ----------------------------------------------------------------------------
# eco.tcl : metal-only edits on the routed release
# ----------------------------------------------------------------------------

source flow/stage.tcl
set clock_tree_built 1

set eco_edits  [setting_from_env ECO_EDITS ""]
set eco_dir    [setting_from_env ECO_DIR build/eco]
set eco_from   [setting_from_env ECO_FROM $flow_dir]
set eco_route_layers [setting_from_env ECO_ROUTE_LAYERS $eco_route_layers]
set eco_stage  [setting_from_env ECO_STAGE route]
set eco_split  [setting_from_env ECO_SPLIT 1]
set report_dir $eco_dir/reports
file mkdir $eco_dir $report_dir

# ---------------------------------------------------------------- edits

# One edit a line: create_net NET, disconnect INST PIN [NET], connect INST PIN
# NET. A disconnect that names a net fails unless the pin is on that net.
# Only connections change, so every cell keeps its master and place.
proc read_edits {path} {
    set edits {}
    set number 0
    set file [open $path r]
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set arity [dict create create_net {2} disconnect {3 4} connect {4}]
        set verb [lindex $words 0]
        if {![dict exists $arity $verb] || [llength $words] ni [dict get $arity $verb]} {
            close $file
            error "$path:$number: not an edit: $line"
        }
        lappend edits [list $number {*}$words]
    }
    close $file
    return $edits
}

proc edit_iterm {block instance pin} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        error "$instance has no signal pin $pin"
    }
    return $iterm
}

# Every edit is checked before the first one is made.
proc apply_edits {block edits} {
    set touched [dict create]
    set new_nets {}
    set held {}
    foreach edit $edits {
        lassign $edit number verb first second third
        switch $verb {
            create_net {
                if {[$block findNet $first] ne "NULL" || $first in $new_nets} {
                    error "edit line $number: net $first exists"
                }
                lappend new_nets $first
            }
            disconnect {
                set iterm [edit_iterm $block $first $second]
                if {$third ne "" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $third)} {
                    set actual [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
                    error "edit line $number: $first/$second is on $actual, not $third"
                }
            }
            connect {
                edit_iterm $block $first $second
                if {[$block findNet $third] eq "NULL" && $third ni $new_nets} {
                    error "edit line $number: no net $third"
                }
            }
        }
    }
    # Spare cells are dont_touch, and so may be the nets they are on. The mark
    # is lifted for each edit and put back afterwards, so that later repair
    # still leaves them alone.
    foreach edit $edits {
        lassign $edit number verb first second third
        set objects {}
        if {$verb ne "create_net"} {
            set iterm [edit_iterm $block $first $second]
            lappend objects [$iterm getInst] [$iterm getNet]
        }
        if {$verb eq "connect"} {
            lappend objects [$block findNet $third]
        }
        foreach object $objects {
            if {$object ne "NULL" && [$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend held $object
            }
        }
        switch $verb {
            create_net {
                odb::dbNet_create $block $first
                dict set touched $first 1
            }
            disconnect {
                set iterm [edit_iterm $block $first $second]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    error "edit line $number: $first/$second is not connected"
                }
                dict set touched [$net getName] 1
                $iterm disconnect
            }
            connect {
                set iterm [edit_iterm $block $first $second]
                if {[$iterm getNet] ne "NULL"} {
                    error "edit line $number: $first/$second is on [[$iterm getNet] getName]; disconnect it first"
                }
                $iterm connect [$block findNet $third]
                dict set touched $third 1
            }
        }
        puts "edit $number: $verb $first $second $third"
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    return [dict keys $touched]
}

# ---------------------------------------------------------------- cells

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                             [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc fill_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Layers that a net's wire uses, vias counted on their cut layer
proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# ---------------------------------------------------------------- start

if {$eco_edits eq "" || ![file exists $eco_edits]} {
    error "ECO_EDITS must name a file of edits"
}
set edits [read_edits $eco_edits]

read_libraries
read_db $eco_from/9_final.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $eco_threads

set block [ord::get_db_block]
set cells_before [cell_places $block]
set fill_before  [fill_count $block]

# ---------------------------------------------------------------- patched netlist

# The netlist step stops here, so that equivalence can judge the patch
# before anything is routed.
if {$eco_stage eq "netlist"} {
    apply_edits $block $edits
    write_verilog $eco_dir/voqtx_patched.v
    exit 0
}

# Timing of the release on its own extraction
foreach corner [dict keys $corner_suffix] {
    read_spef -corner $corner $eco_from/voqtx_final.spef
}
report_stage eco_start

# ---------------------------------------------------------------- edit and route

remove_fillers

# Edits between routed nets are made before the incremental session, so that
# the global router keeps those nets' guides and the detailed router mends
# their wire where it meets the new pins; edits that involve a new net are
# made within the session, which routes the new nets.
set new_names {}
foreach edit $edits {
    if {[lindex $edit 1] eq "create_net"} {
        lappend new_names [lindex $edit 2]
    }
}
set early_edits {}
set late_edits  {}
foreach edit $edits {
    lassign $edit number verb first second third
    if {$eco_split && ($verb eq "disconnect" || ($verb eq "connect" && $third ni $new_names))} {
        lappend early_edits $edit
    } else {
        lappend late_edits $edit
    }
}
set early_nets [apply_edits $block $early_edits]
global_route -start_incremental

# A net that the edits create is routed on the ECO layers. A net that was
# routed keeps its wire: the router takes off the part that led to a pin that
# left it and joins a new pin to the nearest wire that stays, so its upper
# layers stay as they were unless a new pin is reached from them.
set tech      [ord::get_db_tech]
set new_nets  {}
foreach edit $edits {
    if {[lindex $edit 1] eq "create_net"} {
        lappend new_nets [lindex $edit 2]
    }
}
# A routed net whose wire lies on the ECO layers already is held to them too,
# so that its new pins are not reached from above.
set top_level [[$tech findLayer [lindex [split $eco_route_layers -] end]] getRoutingLevel]
set eco_nets  [lsort -unique [concat $early_nets [apply_edits $block $late_edits]]]
set low_nets  {}
set kept_nets {}
foreach name $eco_nets {
    if {$name in $new_nets} {
        continue
    }
    set layers [lsort [wire_layers [$block findNet $name]]]
    set above {}
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        if {[$layer getType] eq "CUT"} {
            set layer [$layer getUpperLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            lappend above $layer_name
        }
    }
    if {[llength $above] == 0} {
        lappend low_nets $name
    }
    lappend kept_nets "$name ([join $layers ,])"
}
puts "nets routed anew: [llength $new_nets]: $new_nets"
puts "routed nets with changed pins: [llength $kept_nets]: $kept_nets"
puts "of these, held to $eco_route_layers: [llength $low_nets]: $low_nets"
set eco_layer_nets [concat $new_nets $low_nets]
run_hook eco_route

global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
run_hook eco

# ---------------------------------------------------------------- fill

filler_placement $fill_cells
global_connect
check_placement

set cells_after [cell_places $block]
set fill_after  [fill_count $block]
set changed {}
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $place} {
        lappend changed $name
    }
}
puts "cells changed or removed: [llength $changed]; fill $fill_before before, $fill_after after"
if {[llength $changed] > 0 || [dict size $cells_after] != [dict size $cells_before]} {
    error "the edits moved, resized, added or removed cells: [lrange $changed 0 9]"
}

# ---------------------------------------------------------------- outputs

write_db $eco_dir/9_final.odb
write_def $eco_dir/voqtx_final.def
write_verilog $eco_dir/voqtx_final.v
write_sdc $eco_dir/voqtx_final.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/voqtx_final.spef
foreach corner [dict keys $corner_suffix] {
    read_spef -corner $corner $eco_dir/voqtx_final.spef
}
report_stage eco
