// ----------------------------------------------------------------------------
// xprop_tb.sv : control outputs known after a minimum reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 1.111;  // the 900 MHz grade
  localparam real HOST_PERIOD_NS = 1.666;
  localparam real HOST_START_NS  = 0.37;
  localparam real RESET_NS       = 6.7;
  localparam real RESET_AT_NS    = 4.1;
  localparam real SAMPLE_NS      = 0.02;
  localparam int  RUN_EDGES      = 400;
  localparam int  STROBE_EDGE    = 120;

  // Reset has acted once the synchronizer and the first reset flops have
  // seen it, three rising edges after the assertion.
  localparam int  SETTLE_EDGES   = 3;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;

  initial begin
    #0.001;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(HOST_START_NS);
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  // ---------------------------------------------------------------- design

  // Data inputs stay unknown while their valid is low, so that a control
  // output that depends on idle data shows up as X.
  logic         core_rst_n      = 1'b1;
  logic         host_rst_n      = 1'b1;
  logic         host_desc_valid = 1'b0;
  logic [127:0] host_desc_data  = 'x;
  logic         rx_valid        = 1'b0;
  logic [63:0]  rx_data         = 'x;
  logic         rx_first        = 1'bx;
  logic         rx_last         = 1'bx;
  logic         slot_strobe     = 1'b0;
  logic [5:0]   slot_index      = 'x;
  logic [3:0]   up_ready        = '1;
  logic [15:0]  scan_in         = 'x;

  logic         host_desc_ready;
  logic         rx_ready;
  logic         rx_relay_ready;
  logic [3:0]   up_valid;
  logic [95:0]  up_cmd [4];
  logic [15:0]  scan_out;

  voqtx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .host_desc_valid (host_desc_valid),
    .host_desc_ready (host_desc_ready),
    .host_desc_data  (host_desc_data),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_relay_ready  (rx_relay_ready),
    .slot_strobe     (slot_strobe),
    .slot_index      (slot_index),
    .up0_valid       (up_valid[0]),
    .up0_ready       (up_ready[0]),
    .up0_cmd         (up_cmd[0]),
    .up1_valid       (up_valid[1]),
    .up1_ready       (up_ready[1]),
    .up1_cmd         (up_cmd[1]),
    .up2_valid       (up_valid[2]),
    .up2_ready       (up_ready[2]),
    .up2_cmd         (up_cmd[2]),
    .up3_valid       (up_valid[3]),
    .up3_ready       (up_ready[3]),
    .up3_cmd         (up_cmd[3]),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------- reset

  bit reset_seen = 0;

  initial begin
    #(RESET_AT_NS);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    reset_seen = 1;
    #(RESET_NS);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------- strobe

  int core_edges = 0;

  always @(negedge core_clk) begin
    if (reset_seen && core_rst_n)
      core_edges++;
    if (core_edges == STROBE_EDGE) begin
      slot_strobe <= 1'b1;
      slot_index  <= 6'd5;
    end else begin
      slot_strobe <= 1'b0;
      slot_index  <= 'x;
    end
  end

  // ---------------------------------------------------------------- checks

  // Outputs are sampled just before each rising edge of their own clock.
  int core_samples = 0;
  int host_samples = 0;
  int unknown      = 0;
  int core_since_reset = 0;
  int host_since_reset = 0;

  task automatic check(string name, logic value, int samples);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("XPROP unknown %s at %0.3f ns, sample %0d", name, $realtime, samples);
    end
  endtask

  // Outputs unknown before the reset show that the run starts from X.
  int unknown_before = 0;

  initial begin
    #(RESET_AT_NS - SAMPLE_NS);
    unknown_before = $countbits({host_desc_ready, rx_ready, rx_relay_ready, up_valid}, 1'bx, 1'bz);
  end

  always @(posedge core_clk) begin
    if (reset_seen)
      core_since_reset++;
  end

  always @(posedge host_clk) begin
    if (reset_seen)
      host_since_reset++;
  end

  initial begin
    @(posedge core_clk);
    forever begin
      #(CORE_PERIOD_NS - SAMPLE_NS);
      if (core_since_reset >= SETTLE_EDGES) begin
        core_samples++;
        check("rx_ready", rx_ready, core_samples);
        check("rx_relay_ready", rx_relay_ready, core_samples);
        for (int u = 0; u < 4; u++)
          check($sformatf("up%0d_valid", u), up_valid[u], core_samples);
      end
      @(posedge core_clk);
    end
  end

  initial begin
    @(posedge host_clk);
    forever begin
      #(HOST_PERIOD_NS - SAMPLE_NS);
      if (host_since_reset >= SETTLE_EDGES) begin
        host_samples++;
        check("host_desc_ready", host_desc_ready, host_samples);
      end
      @(posedge host_clk);
    end
  end

  initial begin
    wait (core_edges == RUN_EDGES);
    $display("XPROP core samples %0d host samples %0d unknown %0d before reset %0d strobe at core edge %0d",
             core_samples, host_samples, unknown, unknown_before, STROBE_EDGE);
    $display("XPROP DONE");
    $finish;
  end

endmodule
