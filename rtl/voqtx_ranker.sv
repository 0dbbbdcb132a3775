// ----------------------------------------------------------------------------
// voqtx_ranker.sv : background ranking of VOQ depths
// ----------------------------------------------------------------------------

module voqtx_ranker
  import voqtx_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_mode,
  input  logic [NUM_VOQ-1:0][BACKLOG_BITS-1:0]  voq_backlog,
  input  logic                                  voq_changed,
  input  logic [RACK_BITS-1:0]                  own_rack,
  input  logic [BACKLOG_BITS-1:0]               spray_threshold,
  output logic [PLACES-1:0][RACK_BITS-1:0]      top_voq,
  output logic [PLACES-1:0]                     top_eligible
);

  // One full refresh of the snapshot plus one full sort
  localparam int RUN_CYCLES = 2 * NUM_VOQ + 4;
  localparam int RUN_BITS   = $clog2(RUN_CYCLES + 1);

  // ---------------------------------------------------------------- run control
  logic [RUN_BITS-1:0]      remaining;
  logic                     run;
  logic                     config_changed;
  logic [RACK_BITS-1:0]     seen_own_rack;
  logic [BACKLOG_BITS-1:0]  seen_threshold;
  logic                     rank_clk;
  logic                     list_clk;

  assign config_changed = (seen_own_rack != own_rack) | (seen_threshold != spray_threshold);

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      run       <= 1'b0;
    end else begin
      if (voq_changed) begin
        remaining <= RUN_BITS'(RUN_CYCLES);
      end else if (remaining != '0) begin
        remaining <= remaining - 1'b1;
      end
      run <= voq_changed | (remaining > RUN_BITS'(1));
    end
  end

  voqtx_clock_gate u_rank_gate (
    .clk       (clk),
    .enable    (run | config_changed | reset),
    .test_mode (test_mode),
    .gated_clk (rank_clk)
  );

  voqtx_clock_gate u_list_gate (
    .clk       (rank_clk),
    .enable    (run | reset),
    .test_mode (test_mode),
    .gated_clk (list_clk)
  );

  // ---------------------------------------------------------------- list
  logic [NUM_VOQ-1:0][RACK_BITS-1:0]     list_voq;
  logic [NUM_VOQ-1:0][BACKLOG_BITS-1:0]  list_depth;
  logic [NUM_VOQ-1:0][RACK_BITS-1:0]     swap_voq;
  logic [NUM_VOQ-1:0][BACKLOG_BITS-1:0]  swap_depth;
  logic                                  phase;
  logic [RACK_BITS-1:0]                  refresh_voq;
  logic [BACKLOG_BITS-1:0]               refresh_depth;

  // The counter wraps at NUM_VOQ; the guard keeps the read in range for the tools
  assign refresh_depth = (int'(refresh_voq) < NUM_VOQ) ? voq_backlog[refresh_voq] : '0;

  // Odd-even transposition, deepest first; equal depths keep their order
  always_comb begin
    swap_voq   = list_voq;
    swap_depth = list_depth;
    for (int i = 0; i + 1 < NUM_VOQ; i++) begin
      if ((i % 2) == int'(phase) && list_depth[i] < list_depth[i+1]) begin
        swap_voq[i]     = list_voq[i+1];
        swap_voq[i+1]   = list_voq[i];
        swap_depth[i]   = list_depth[i+1];
        swap_depth[i+1] = list_depth[i];
      end
    end
  end

  always_ff @(posedge list_clk) begin
    if (reset) begin
      phase       <= 1'b0;
      refresh_voq <= '0;
      for (int i = 0; i < NUM_VOQ; i++) begin
        list_voq[i]   <= RACK_BITS'(i);
        list_depth[i] <= '0;
      end
    end else begin
      phase       <= ~phase;
      refresh_voq <= (refresh_voq == RACK_BITS'(NUM_VOQ - 1)) ? '0 : refresh_voq + 1'b1;
      list_voq    <= swap_voq;
      for (int i = 0; i < NUM_VOQ; i++) begin
        list_depth[i] <= (swap_voq[i] == refresh_voq) ? refresh_depth : swap_depth[i];
      end
    end
  end

  // ---------------------------------------------------------------- spray eligibility
  always_ff @(posedge rank_clk) begin
    if (reset) begin
      seen_own_rack  <= '0;
      seen_threshold <= '0;
      top_voq        <= '0;
      top_eligible   <= '0;
    end else begin
      seen_own_rack  <= own_rack;
      seen_threshold <= spray_threshold;
      for (int k = 0; k < PLACES; k++) begin
        top_voq[k]      <= list_voq[k];
        top_eligible[k] <= (list_depth[k] >= spray_threshold) & (list_voq[k] != own_rack);
      end
    end
  end

endmodule
