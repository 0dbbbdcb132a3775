// ----------------------------------------------------------------------------
// voqtx_reset_sync.sv : reset synchronizer for one clock domain
// ----------------------------------------------------------------------------

module voqtx_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Plain flops without a clear, so that assertion is synchronous as well
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // Shift mode holds the domain out of reset
  assign reset = ~stage2 & ~test_mode;

endmodule
