# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macro placement and pins
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/scan_common.tcl

read_libraries
read_physical_libraries
read_verilog $netlist_file
link_design $design_name
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- outline

# The outline is the frozen one. Every plain flop is counted at the area of
# its scan twin for the starting utilization that this netlist gives in it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master    [$inst getMaster]
    set twin_name [scan_twin_name [$master getName]]
    if {$twin_name ne ""} {
        set master [$db findMaster $twin_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set figures [open $report_dir/outline.rpt w]
puts $figures [format "scan netlist cells %10.1f um2" $cell_area]
puts $figures [format "macros             %10.1f um2" $macro_area]
puts $figures [format "start utilization  %10.2f %%" [expr {100 * $start_utilization}]]
puts $figures [format "core               %10.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $figures [format "die                %10.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
close $figures
puts [exec cat $report_dir/outline.rpt]

# ---------------------------------------------------------------- macros

proc snap {value} {
    return [expr {round($value / $::macro_grid) * $::macro_grid}]
}

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]: $found"
    }
    return [lindex $found 0]
}

set core_bottom $core_margin_y
set core_right  [expr {$core_margin_x + $core_width}]
set core_top    [expr {$core_margin_y + $core_height}]

set store_master_db [$db findMaster $store_master]
set bank_width      [expr {double([$store_master_db getWidth]) / $dbu}]
set bank_height     [expr {double([$store_master_db getHeight]) / $dbu}]
set pair_width      [expr {2 * $bank_width + $bank_channel}]
set store_width     [expr {2 * $pair_width + $pair_gap}]
set store_left      [expr {$core_right - $store_east_band - $store_width}]
set north_y         [expr {floor(($core_top - $bank_height) / $macro_grid) * $macro_grid}]
set south_y         [expr {ceil($core_bottom / $macro_grid) * $macro_grid}]

# Bank 0 is mirrored so that both banks of a half face the channel with their pins.
set channels {}
foreach {store y} [list u_relay_store $north_y u_voq_store $south_y] {
    foreach half {lo hi} offset [list 0 [expr {$pair_width + $pair_gap}]] {
        set bank0_x [snap [expr {$store_left + $offset}]]
        set bank1_x [snap [expr {$bank0_x + $bank_width + $bank_channel}]]
        set bank0 [find_macro $store_master *${store}*b0_${half}*]
        set bank1 [find_macro $store_master *${store}*b1_${half}*]
        place_macro -macro_name $bank0 -location [list $bank0_x $y] -orientation MY -exact
        place_macro -macro_name $bank1 -location [list $bank1_x $y] -orientation R0 -exact
        set outputs [get_pins [list $bank0/rd_out* $bank1/rd_out*]]
        lappend channels [list ${store}_$half [expr {$bank0_x + $bank_width}] $y $bank1_x \
                              [expr {$y + $bank_height}] $outputs]
    }
}

set match_master_db [$db findMaster $match_master]
set match_width     [expr {double([$match_master_db getWidth]) / $dbu}]
set match_height    [expr {double([$match_master_db getHeight]) / $dbu}]
set match_x         [snap [expr {$store_left - $match_east_gap - $match_width}]]
set match_y         [expr {floor(($core_top - $match_height) / $macro_grid) * $macro_grid}]
place_macro -macro_name [find_macro $match_master *match_table*] \
    -location [list $match_x $match_y] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------- channel groups

# The bank mux and read register of each half, everything between the SRAM
# outputs and the first flops, are held to the channel that its banks face.
foreach channel $channels {
    lassign $channel name x0 y0 x1 y1 outputs
    set members [get_fanout -from $outputs -only_cells]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {int(($x0 + $macro_halo_x) * $dbu)}] [expr {int($y0 * $dbu)}] \
        [expr {int(($x1 - $macro_halo_x) * $dbu)}] [expr {int($y1 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach cell $members {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            incr count
        }
    }
    puts "$name: $count cells held to the channel"
}

# ---------------------------------------------------------------- pins

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return [lsort -dictionary $names]
}

# Uplinks share the east band between the two stores, uplink 0 northmost.
set band_bottom [expr {$south_y + $bank_height + $pin_corner_keepout}]
set band_top    [expr {$north_y - $pin_corner_keepout}]
set band_step   [expr {($band_top - $band_bottom) / 4.0}]
for {set uplink 0} {$uplink < 4} {incr uplink} {
    set top    [expr {$band_top - $uplink * $band_step}]
    set bottom [expr {$top - $band_step}]
    set names  [port_names [list up${uplink}_valid up${uplink}_ready up${uplink}_cmd*]]
    set_io_pin_constraint -pin_names $names -region right:$bottom-$top
    set_io_pin_constraint -pin_names $names -group -order
}

set names [port_names {host_desc_valid host_desc_ready host_desc_data* host_clk host_rst_n core_clk core_rst_n}]
set_io_pin_constraint -pin_names $names -region left:*
set_io_pin_constraint -pin_names $names -group -order

# Receive pins stand over the relay store, slot pins over the matching table.
set names [port_names {rx_*}]
set_io_pin_constraint -pin_names $names -region top:$store_left-[expr {$store_left + $store_width}]
set_io_pin_constraint -pin_names $names -group -order
set names [port_names {slot_strobe slot_index*}]
set_io_pin_constraint -pin_names $names \
    -region top:[expr {$match_x - 10.0}]-[expr {$match_x + $match_width + 10.0}]
set_io_pin_constraint -pin_names $names -group -order

# Each chain's scan_in and scan_out pair takes one slice of the south edge,
# host chains to the west; scan_en and test_mode take the middle slice.
set chain_pins {}
foreach clock $scan_pin_order {
    set first 0
    dict for {chain_clock count} $scan_chains {
        if {$chain_clock eq $clock} {
            for {set chain $first} {$chain < $first + $count} {incr chain} {
                lappend chain_pins $chain
            }
        }
        incr first $count
    }
}
set chain_count [llength $chain_pins]
set slice       [expr {$die_width / ($chain_count + 1)}]
set middle      [expr {$chain_count / 2}]
set slices      [linsert $chain_pins $middle test]
for {set slot 0} {$slot < [llength $slices]} {incr slot} {
    set chain [lindex $slices $slot]
    if {$chain eq "test"} {
        set names [list $scan_enable_port test_mode]
    } else {
        set names [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"]
    }
    set left [expr {$slot * $slice}]
    set_io_pin_constraint -pin_names $names -region bottom:$left-[expr {$left + $slice}]
}

place_pins -hor_layers $pin_layer_east_west -ver_layers $pin_layer_north_south \
    -corner_avoidance $pin_corner_keepout

save_stage 1_floorplan
