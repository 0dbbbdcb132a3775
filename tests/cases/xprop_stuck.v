// ----------------------------------------------------------------------------
// xprop_stuck.v : netlist whose host_desc_ready never leaves X
// ----------------------------------------------------------------------------
module voqtx (core_clk, core_rst_n, host_clk, host_rst_n, host_desc_valid, host_desc_ready,
              host_desc_data, rx_valid, rx_ready, rx_data, rx_first, rx_last, rx_relay_ready,
              slot_strobe, slot_index, up0_valid, up0_ready, up0_cmd, up1_valid, up1_ready,
              up1_cmd, up2_valid, up2_ready, up2_cmd, up3_valid, up3_ready, up3_cmd,
              scan_en, scan_in, test_mode, scan_out);
 input core_clk;
 input core_rst_n;
 input host_clk;
 input host_rst_n;
 input host_desc_valid;
 output host_desc_ready;
 input [127:0] host_desc_data;
 input rx_valid;
 output rx_ready;
 input [63:0] rx_data;
 input rx_first;
 input rx_last;
 output rx_relay_ready;
 input slot_strobe;
 input [5:0] slot_index;
 output up0_valid;
 input up0_ready;
 output [95:0] up0_cmd;
 output up1_valid;
 input up1_ready;
 output [95:0] up1_cmd;
 output up2_valid;
 input up2_ready;
 output [95:0] up2_cmd;
 output up3_valid;
 input up3_ready;
 output [95:0] up3_cmd;
 input scan_en;
 input [15:0] scan_in;
 input test_mode;
 output [15:0] scan_out;
 wire ready_n;

 // A toggle flop without reset keeps the X it starts with.
 DFFHQNx1_ASAP7_75t_R ready_toggle (.CLK(host_clk),
    .D(ready_n),
    .QN(ready_n));
 INVx1_ASAP7_75t_R ready_driver (.A(ready_n),
    .Y(host_desc_ready));
 TIELOx1_ASAP7_75t_R tie_rx_ready (.L(rx_ready));
 TIELOx1_ASAP7_75t_R tie_rx_relay_ready (.L(rx_relay_ready));
 TIELOx1_ASAP7_75t_R tie_up0_valid (.L(up0_valid));
 TIELOx1_ASAP7_75t_R tie_up1_valid (.L(up1_valid));
 TIELOx1_ASAP7_75t_R tie_up2_valid (.L(up2_valid));
 TIELOx1_ASAP7_75t_R tie_up3_valid (.L(up3_valid));
endmodule
