# ----------------------------------------------------------------------------
# settings.tcl : layout settings by stage of the flow
# ----------------------------------------------------------------------------

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------- design
set design_name         voqtx
set platform_dir        [setting_from_env PLATFORM_DIR build/platform/asap7]
set netlist_file        [setting_from_env FLOW_NETLIST build/synth/voqtx.v]
set sdc_file            [setting_from_env FLOW_SDC constraints/voqtx.sdc]
set flow_dir            [setting_from_env FLOW_DIR build/flow]
set report_dir          $flow_dir/reports
set thread_count        [setting_from_env FLOW_THREADS 4]

# ----------------------------------------------------------------- libraries
set vt_flavours         {R RVT L LVT SL SLVT}
set main_flavour        L
set cell_lef_version    1x_220121a
set macro_masters       {fakeram_256x64 fakeram7_64x28}
set liberty_dates       {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set corner_suffix       {slow SS fast FF}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHLx* DLLx*}
set hold_cells          {HB*_ASAP7*}

# ----------------------------------------------------------------- layers
set signal_layers       M2-M7
set clock_layers        M4-M7
set clock_wire_layer    M5
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# ----------------------------------------------------------------- floorplan
set core_utilization    0.54
set outline_aspect      1.5
set site_name           asap7sc7p5t
set row_height          0.270

# The outline was fixed at RTL freeze (run r06): 586 rows at 3:2 from the
# netlist of that freeze at 54% starting utilization. Later netlists keep it.
set core_rows           586
set core_width          237.330

# The die is 3:2 only if the side margins are 1.5 times the top and bottom ones.
set core_margin_y       1.08
set core_margin_x       1.62

# ----------------------------------------------------------------- macros
set store_master        fakeram_256x64
set match_master        fakeram7_64x28
set bank_channel        12.0
set pair_gap            2.0
set store_east_band     12.0
set match_east_gap      16.0
set macro_grid          0.048
set macro_halo_x        1.0
set macro_halo_y        1.08

# ----------------------------------------------------------------- pins
set pin_layer_east_west M4
set pin_layer_north_south M5
set pin_corner_keepout  4.0

# ----------------------------------------------------------------- taps
set tap_master          TAPCELL_ASAP7_75t_$main_flavour
set tap_distance        25

# ----------------------------------------------------------------- power grid
set rail_width          0.018
set m5_width            0.12
set m5_spacing          0.072
set m5_pitch            5.4
set m5_offset           0.300
set m6_width            0.288
set m6_spacing          0.096
set m6_pitch            5.4
set m6_offset           0.513
set m7_width            0.544
set m7_spacing          0.544
set m7_pitch            10.8
set m7_offset           2.0
# The M8 offset lays one pair over the north row of macros, where the
# matching table draws the densest current.
set m8_width            1.6
set m8_spacing          1.6
set m8_pitch            10.8
set m8_offset           1.5
set m9_width            1.6
set m9_spacing          1.6
set m9_pitch            10.8
set m9_offset           2.7
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114

# ----------------------------------------------------------------- scan
set scan_chains         {core_clk 14 host_clk 2}
set scan_pin_order      {host_clk core_clk}
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_enable_buffer  BUFx4f_ASAP7_75t_$main_flavour
set scan_enable_root    BUFx12f_ASAP7_75t_$main_flavour
set scan_enable_fanout  32
set scan_out_buffer     BUFx2_ASAP7_75t_$main_flavour
set scan_out_inverter   INVx1_ASAP7_75t_$main_flavour
set reset_ports         {core_rst_n host_rst_n}

# ----------------------------------------------------------------- placement
set place_density       0.62

# ----------------------------------------------------------------- repair
# Hold is repaired to 5 ps at every stage. Flat in a parent, hold inside the
# block read at most 4.5 ps worse than alone (port registers behind a weak
# parent leaf at SS); paths between registers lost under 0.2 ps.
set setup_margin        0
set hold_margin         5
set max_utilization     80
set port_buffer         BUFx2_ASAP7_75t_$main_flavour
set routed_hold_margin  5

# ----------------------------------------------------------------- spares
# Islands reach every register of the control units within 25 um, with a kit
# for each 450 registers served, three at most. The report allows nothing
# beyond 25 um. The cover chooses sites at 24 um, since an island's cells
# are legalized around its site and its centre moves: chosen at 25 um, the
# legalized centres of release 1.4 reached 25.1 um, and chosen at 24 um a
# trial of that release reached 24.1 um.
set spare_units         {u_parser u_slot_decide u_rack_tables u_ranker u_packer? u_voq_queue u_relay_queue u_host_if}
set spare_reach         25
set spare_island_reach  24
set spare_per_kit       450
set spare_max_kits      3
set spare_kit           {INVx1_ASAP7_75t_L 3 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 1
                         OR2x2_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1
                         OAI22x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1
                         HB1xp67_ASAP7_75t_R 2}
set spare_flop          SDFHx1_ASAP7_75t_R
set spare_flops_per_kit 2
# Spare flops of an island sit behind a gate of their own, and every island
# gate of a clock behind one root gate; each opens only in reset.
set spare_clock_gate    ICGx2_ASAP7_75t_L
set spare_root_gate     ICGx4_ASAP7_75t_L
set spare_gate_enable   OR2x2_ASAP7_75t_L
set spare_reset_sources {core_clk u_core_reset_sync.stage2* host_clk u_host_if.u_host_reset_sync.stage2*}
set spare_tie_low       TIELOx1_ASAP7_75t_L
set spare_tie_high      TIEHIx1_ASAP7_75t_L
set test_mode_port      test_mode

# ----------------------------------------------------------------- clock tree
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set sram_clock_buffer   BUFx4_ASAP7_75t_L
set clock_leaf_slew     65
# Built on timing, the tree spent skew where the data paths allowed it and
# eased the leaves' slew, so small moves of the placement took it from 580
# to 1,100 buffers. It is built on its own aims instead: leaves of 32 sinks
# at most within 50 um, and a skew limit; repair then meets timing.
set clock_max_skew      65
set clock_leaf_sinks    32
set clock_leaf_span     50
set sram_clock_gate     ICGx4
# SRAM clock pin arrival at SS, late, in ps
set sram_clock_arrival  {u_match_table.* 260 * 320}
# Routed arrival at SS against the target, early and late bound in ps. The
# clock tree stage keeps a guard inside the window for routing, and tries
# the trunk nets nearest the wanted arrival.
set sram_clock_window   {u_match_table.* -20 20 * -40 20}
set sram_clock_guard    8
set sram_clock_tries    6
set sram_clock_rounds   4
set sram_tap_buffer     BUFx8_ASAP7_75t_L
# A tap further from its gate had its wire buffered by the clock net repair
# after the choice, 207 um away it came 31 ps late.
set sram_tap_reach      100
set sram_tap_delay      15
# Delay cells after a tap, each about this many ps at SS
set sram_delay_cells    3
set sram_delay_step     22
# Buffers after a spare root gate, each about this many ps at SS
set spare_trunk_buffer  BUFx4_ASAP7_75t_L
set spare_trunk_step    15
set spare_trunk_buffers 6

# ----------------------------------------------------------------- eco
# A metal-only patch may change M1 to M4 and their vias alone, so the masks
# from V4 up are kept. The rerouted nets keep to M2 and M3, because new M4
# wire made the router slide a neighbour's V4 via out of its way.
set eco_route_layers    M2-M3
set eco_threads         4

# ----------------------------------------------------------------- routing
set route_threads       8
set layer_adjustment    {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set fill_cells          {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                         DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
