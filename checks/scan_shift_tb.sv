// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 16;
  localparam int  MAX_FLOPS = 4096;
  localparam real PERIOD_NS = 10.0;

  // Chain lengths and inversions
  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;

  // Both clocks shift at 10 ns, in phase
  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [3:0]  up_valid;
  logic [95:0] up_cmd [4];
  logic        host_desc_ready;
  logic        rx_ready;
  logic        rx_relay_ready;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  voqtx dut (
    .core_clk        (clk),
    .core_rst_n      (1'b1),
    .host_clk        (clk),
    .host_rst_n      (1'b1),
    .host_desc_valid (1'b0),
    .host_desc_ready (host_desc_ready),
    .host_desc_data  (128'd0),
    .rx_valid        (1'b0),
    .rx_ready        (rx_ready),
    .rx_data         (64'd0),
    .rx_first        (1'b0),
    .rx_last         (1'b0),
    .rx_relay_ready  (rx_relay_ready),
    .slot_strobe     (1'b0),
    .slot_index      (6'd0),
    .up0_valid       (up_valid[0]),
    .up0_ready       (1'b0),
    .up0_cmd         (up_cmd[0]),
    .up1_valid       (up_valid[1]),
    .up1_ready       (1'b0),
    .up1_cmd         (up_cmd[1]),
    .up2_valid       (up_valid[2]),
    .up2_ready       (1'b0),
    .up2_cmd         (up_cmd[2]),
    .up3_valid       (up_valid[3]),
    .up3_ready       (1'b0),
    .up3_cmd         (up_cmd[3]),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------- patterns

  // Each chain gets its own LFSR seed, so that two swapped chains of equal
  // length still differ.
  bit [31:0] lfsr    [CHAINS];
  bit        applied [CHAINS][2 * MAX_FLOPS + 16];

  function automatic bit [31:0] lfsr_next(bit [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // ---------------------------------------------------------------- shift

  int compared       [CHAINS];
  int mismatches     [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int cycles;
    int position;
    logic expected;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]))
        length[c] = 0;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c]))
        inverted[c] = 0;
      if (length[c] > longest)
        longest = length[c];
      lfsr[c]           = 32'h1234_5677 + 32'(c) * 32'h9e37_79b9;
      compared[c]       = 0;
      mismatches[c]     = 0;
      first_mismatch[c] = -1;
    end
    if (longest == 0 || longest > MAX_FLOPS) begin
      $display("SCAN ERROR: chain lengths missing or above %0d", MAX_FLOPS);
      $finish;
    end

    // Outputs are compared and inputs changed at the falling edge, half a
    // period away from the rising edges that shift.
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        position = cycle - length[c];
        if (length[c] > 0 && position >= 0) begin
          expected = applied[c][position] ^ inverted[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0)
              first_mismatch[c] = cycle;
          end
        end
        lfsr[c]           = lfsr_next(lfsr[c]);
        applied[c][cycle] = lfsr[c][0];
        scan_in[c]        = lfsr[c][0];
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d length %0d inverted %0d compared %0d mismatches %0d first %0d",
               c, length[c], inverted[c], compared[c], mismatches[c], first_mismatch[c]);
    $display("SCAN DONE after %0d shift cycles", cycles);
    $finish;
  end

endmodule
