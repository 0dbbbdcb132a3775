# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/scan_common.tcl
open_stage 5_1_global_place

set block [ord::get_db_block]

proc inst_x {inst} {
    return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
    return [lindex [$inst getLocation] 1]
}

proc pin_x {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    return [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
}

proc port_net {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port_name]
        $bterm connect $net
    }
    return $net
}

# A scan output gets a net of its own: the driver that tied it low goes, or,
# where the tie net is shared, the port leaves it.
proc free_output_port {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        return [port_net $port_name]
    }
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] == 1 && [llength $iterms] == 1
            && [[lindex $iterms 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        return $net
    }
    $bterm disconnect
    set net [odb::dbNet_create $block ${port_name}_chain]
    $bterm connect $net
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc add_buffer {master_name name input_net x y {output_net ""}} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    if {$output_net eq ""} {
        set output_net [odb::dbNet_create $block ${name}_out]
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $output_net
}

# ---------------------------------------------------------------- flops by clock

set domain_flops [dict create]
set chained 0
dict for {clock count} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    dict set domain_flops $clock $flops
    incr chained [llength $flops]
    puts "$clock: [llength $flops] scan flops in $count chains"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != $chained} {
    error "[expr {$scan_flops - $chained}] scan flops have no single clock of the chains"
}

# ---------------------------------------------------------------- chain order

# Each chain takes a stripe of its clock's flops, runs north up the stripe's
# west half and back south down its east half, so that it starts and ends at
# its own pins on the south edge.
set chains {}
set first_chain 0
dict for {clock count} $scan_chains {
    set indices {}
    for {set chain $first_chain} {$chain < $first_chain + $count} {incr chain} {
        lappend indices [list $chain [pin_x "$scan_in_port\[$chain\]"]]
    }
    set indices [lsort -real -index 1 $indices]
    incr first_chain $count

    set flops [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} \
                   [dict get $domain_flops $clock]]
    set total [llength $flops]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $total / $count}]
        set last  [expr {($stripe + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set middle  [expr {[llength $members] / 2}]
        set north [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} \
                       [lrange $members 0 [expr {$middle - 1}]]]
        set south [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} \
                       [lrange $members $middle end]]
        set order [concat $north $south]

        # A chain must not end on the first stage of a synchronizer.
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [sync_first_stage [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {$end < [llength $order] - 1} {
            set moved [lrange $order $end+1 end]
            set order [concat [lrange $order 0 $end-1] $moved [list [lindex $order $end]]]
        }

        lappend chains [list [lindex [lindex $indices $stripe] 0] $clock $order]
    }
}
set chains [lsort -integer -index 0 $chains]

# ---------------------------------------------------------------- stitching

set scan_enable_net [port_net $scan_enable_port]
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# chain clock length scan_out_inverted, then position instance inverted"

foreach chain $chains {
    lassign $chain index clock order
    set length [llength $order]
    puts $chain_file "chain $index $clock $length [expr {$length % 2}]"

    set previous_net [port_net "$scan_in_port\[$index\]"]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous_net
        puts $chain_file "  $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
        set previous_net [output_net $inst QN]
        incr position
    }

    # The port was tied low in the netlist; a buffer from the chain's last flop
    # drives it now.
    set out_net [free_output_port "$scan_out_port\[$index\]"]
    set last [lindex $order end]
    add_buffer $scan_out_buffer scan_out_buffer_$index $previous_net [inst_x $last] [inst_y $last] $out_net
}
close $chain_file

# Tie cells left without loads by the removed port drivers.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# ---------------------------------------------------------------- scan enable tree

# Leaves serve runs of neighbouring flops along each chain; one buffer per
# chain drives its leaves from the port.
set leaf 0
foreach chain $chains {
    lassign $chain index clock order
    set chain_net [add_buffer $scan_enable_root scan_enable_chain_$index $scan_enable_net \
                       [pin_x "$scan_in_port\[$index\]"] [inst_y [lindex $order 0]]]
    for {set first 0} {$first < [llength $order]} {incr first $scan_enable_fanout} {
        set group [lrange $order $first [expr {$first + $scan_enable_fanout - 1}]]
        set x 0.0
        set y 0.0
        foreach inst $group {
            set x [expr {$x + [inst_x $inst]}]
            set y [expr {$y + [inst_y $inst]}]
        }
        set leaf_net [add_buffer $scan_enable_buffer scan_enable_leaf_$leaf $chain_net \
                          [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        foreach inst $group {
            [$inst findITerm SE] connect $leaf_net
        }
        incr leaf
    }
}
puts "scan enable tree: [llength $chains] chain buffers, $leaf leaf buffers"

global_connect
save_stage 5_2_scan_stitch
