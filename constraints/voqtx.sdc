# ----------------------------------------------------------------------------
# voqtx.sdc : voqtx constraints by clock and interface
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF. The mode files set sdc_mode before they
# source this file; read alone it is the layout flow's SDC, which leaves
# scan_en and test_mode free so that shift paths get hold repair too.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The 900 MHz speed grade: core_clk 1111 ps, host_clk 600 MHz, scan shift
# at 100 MHz. The core-side port budgets keep their share of the core period.
set core_func_period 1111
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set host_period 10000
} else {
    set core_period $core_func_period
    set host_period 1666
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
set test_controls [get_ports {scan_en test_mode}]
if {$sdc_mode eq "func"} {
    # Functional mode: scan shift off, clock gates and resets in normal use
    set_case_analysis 0 $test_controls
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: test_mode opens every clock gate and holds the synchronized resets released
    set_case_analysis 1 $test_controls
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# Timing views for integration leave the driver out, because the view would
# count its delay into every arc.
if {![info exists sdc_view] || !$sdc_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set host_reference [at_mean_arrival host_clk]
set core_reference [at_mean_arrival core_clk]

# Host stream, west edge: 42% of the host period
set host_inputs  [get_ports {host_desc_valid host_desc_data[*]}]
set host_outputs [get_ports host_desc_ready]
set_input_delay  {*}$host_reference -max 700 $host_inputs
set_input_delay  {*}$host_reference -min 0   $host_inputs
set_output_delay {*}$host_reference -max 700 $host_outputs
set_output_delay {*}$host_reference -min 0   $host_outputs

# Receive stream, north edge: 45% of the core period
set rx_inputs  [get_ports {rx_valid rx_data[*] rx_first rx_last}]
set rx_outputs [get_ports {rx_ready rx_relay_ready}]
set_input_delay  {*}$core_reference -max 500 $rx_inputs
set_input_delay  {*}$core_reference -min 0   $rx_inputs
set_output_delay {*}$core_reference -max 500 $rx_outputs
set_output_delay {*}$core_reference -min 0   $rx_outputs

# Slot strobe, north edge: 54% of the core period
set slot_inputs [get_ports {slot_strobe slot_index[*]}]
set_input_delay {*}$core_reference -max 600 $slot_inputs
set_input_delay {*}$core_reference -min 0   $slot_inputs

# Uplinks, east edge: 50% of the core period
set uplink_inputs  [get_ports {up0_ready up1_ready up2_ready up3_ready}]
set uplink_outputs [get_ports {up*_valid up*_cmd[*]}]
set_input_delay  {*}$core_reference -max 556 $uplink_inputs
set_input_delay  {*}$core_reference -min 0   $uplink_inputs
set_output_delay {*}$core_reference -max 556 $uplink_outputs
set_output_delay {*}$core_reference -min 0   $uplink_outputs

# Test, south edge: chains 0 to 13 shift on core_clk, 14 and 15 on host_clk
set scan_budget [expr {round(0.4 * $core_period)}]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
set host_chains {14 15}
set core_scan_inputs  [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set host_scan_inputs  [get_ports [lmap chain $host_chains {string cat scan_in\[$chain\]}]]
set host_scan_outputs [get_ports [lmap chain $host_chains {string cat scan_out\[$chain\]}]]
set_input_delay  {*}$core_reference -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_reference -min 0            $core_scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0            $core_scan_outputs
set_input_delay  {*}$host_reference -max $scan_budget $host_scan_inputs
set_input_delay  {*}$host_reference -min 0            $host_scan_inputs
set_output_delay {*}$host_reference -max $scan_budget $host_scan_outputs
set_output_delay {*}$host_reference -min 0            $host_scan_outputs

# scan_en reaches the scan flops of both clocks
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_reference -max $scan_budget $scan_enable
set_input_delay {*}$core_reference -min 0            $scan_enable
set_input_delay {*}$host_reference -max $scan_budget $scan_enable -add_delay
set_input_delay {*}$host_reference -min 0            $scan_enable -add_delay

# test_mode is static in every mode and passes the synchronized resets to the
# valid and ready outputs; it is timed from the edge only so that the layout
# buffers its fan-out.
set test_enable [get_ports test_mode]
set_input_delay {*}$core_reference -max 0 $test_enable
set_input_delay {*}$core_reference -min 0 $test_enable
set_input_delay {*}$host_reference -max 0 $test_enable -add_delay
set_input_delay {*}$host_reference -min 0 $test_enable -add_delay

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Gray pointers and the qualified FIFO words cross between the asynchronous
# clocks: bound the skew between their bits to one core period, without hold.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# The raw resets are asynchronous and reach only the first stages of the
# reset synchronizers: bound them to one core period, without hold.
set raw_resets [get_ports {core_rst_n host_rst_n}]
set_max_delay $core_func_period -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# Both raw resets reach the host FIFO's two synchronizers through one AND,
# and its reset argument holds only while the two sides see a fall at
# nearly the same time. Each branch from a port to a first stage is bounded
# to 250 ps, and no branch is shorter than zero, so the two differ by at
# most 250 ps, which the argument takes from its margin.
set fifo_reset_skew 250
set fifo_reset_stages [get_cells {u_host_if.u_host_reset_sync.stage1* u_host_if.u_core_reset_sync.stage1*}]
set_max_delay $fifo_reset_skew -ignore_clock_latency -from $raw_resets -to $fifo_reset_stages
