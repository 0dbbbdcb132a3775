// ----------------------------------------------------------------------------
// voqtx_rack_tables.sv : backlogs and peer credit for each rack
// ----------------------------------------------------------------------------

module voqtx_rack_tables
  import voqtx_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_mode,

  // Appends and offers
  input  logic                                  voq_append_valid,
  input  logic [RACK_BITS-1:0]                  voq_append_rack,
  input  logic [CELLS_BITS-1:0]                 voq_append_cells,
  input  logic                                  relay_append_valid,
  input  logic [RACK_BITS-1:0]                  relay_append_rack,
  input  logic [CELLS_BITS-1:0]                 relay_append_cells,
  input  logic                                  offer_valid,
  input  logic [RACK_BITS-1:0]                  offer_peer,
  input  logic [CREDIT_BITS-1:0]                offer_credit,

  // Accepted cells
  input  logic [UPLINKS-1:0]                    uplink_busy,
  input  logic [UPLINKS-1:0]                    cell_valid,
  input  logic [UPLINKS-1:0][1:0]               cell_kind,
  input  logic [UPLINKS-1:0][RACK_BITS-1:0]     cell_queue,
  input  logic [UPLINKS-1:0][RACK_BITS-1:0]     cell_peer,

  // Tables
  output logic [NUM_VOQ-1:0][BACKLOG_BITS-1:0]  voq_backlog,
  output logic [NUM_VOQ-1:0][BACKLOG_BITS-1:0]  relay_backlog,
  output logic [NUM_VOQ-1:0][CREDIT_BITS-1:0]   credit,
  output logic [NUM_VOQ-1:0]                    credit_nonzero,
  output logic                                  voq_changed
);

  // ---------------------------------------------------------------- event registers
  // Appends and offers are registered once here, so the enable above the
  // tables can be a register. A backlog therefore trails its queue by one
  // cycle, never leads it.
  logic                     voq_event;
  logic [RACK_BITS-1:0]     voq_event_rack;
  logic [CELLS_BITS-1:0]    voq_event_cells;
  logic                     relay_event;
  logic [RACK_BITS-1:0]     relay_event_rack;
  logic [CELLS_BITS-1:0]    relay_event_cells;
  logic                     offer_event;
  logic [RACK_BITS-1:0]     offer_event_peer;
  logic [CREDIT_BITS-1:0]   offer_event_credit;
  logic                     offer_event_zero;
  logic                     run;
  logic                     voq_event_clk;
  logic                     relay_event_clk;
  logic                     offer_event_clk;
  logic                     table_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      voq_event   <= 1'b0;
      relay_event <= 1'b0;
      offer_event <= 1'b0;
      run         <= 1'b0;
    end else begin
      voq_event   <= voq_append_valid;
      relay_event <= relay_append_valid;
      offer_event <= offer_valid;
      run         <= voq_append_valid | relay_append_valid | offer_valid | (|uplink_busy);
    end
  end

  voqtx_clock_gate u_voq_event_gate (
    .clk       (clk),
    .enable    (voq_append_valid | reset),
    .test_mode (test_mode),
    .gated_clk (voq_event_clk)
  );

  voqtx_clock_gate u_relay_event_gate (
    .clk       (clk),
    .enable    (relay_append_valid | reset),
    .test_mode (test_mode),
    .gated_clk (relay_event_clk)
  );

  voqtx_clock_gate u_offer_event_gate (
    .clk       (clk),
    .enable    (offer_valid | reset),
    .test_mode (test_mode),
    .gated_clk (offer_event_clk)
  );

  always_ff @(posedge voq_event_clk) begin
    voq_event_rack  <= voq_append_rack;
    voq_event_cells <= voq_append_cells;
  end

  always_ff @(posedge relay_event_clk) begin
    relay_event_rack  <= relay_append_rack;
    relay_event_cells <= relay_append_cells;
  end

  always_ff @(posedge offer_event_clk) begin
    offer_event_peer   <= offer_peer;
    offer_event_credit <= offer_credit;
    offer_event_zero   <= offer_credit == '0;
  end

  // ---------------------------------------------------------------- offers of zero on their way
  // A credit counter takes an offer two cycles after the parser has it, so
  // a spray launch meanwhile would read the old credit. An offer of zero
  // closes its peer's launch gate from the parser's register on.
  logic               offer_zero_now;
  logic [NUM_VOQ-1:0] zero_offered;

  assign offer_zero_now = offer_valid & (offer_credit == '0);

  always_comb begin
    for (int r = 0; r < NUM_VOQ; r++) begin
      zero_offered[r] = (offer_zero_now & (offer_peer == RACK_BITS'(r)))
                      | (offer_event & offer_event_zero & (offer_event_peer == RACK_BITS'(r)));
    end
  end

  // ---------------------------------------------------------------- table gate
  // An accepted cell follows a cycle with its valid high, so the uplinks'
  // valid registers open the tables one cycle ahead of every decrement.
  voqtx_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (run | reset),
    .test_mode (test_mode),
    .gated_clk (table_clk)
  );

  // ---------------------------------------------------------------- decrements
  logic [NUM_VOQ-1:0] voq_taken;
  logic [NUM_VOQ-1:0] relay_taken;
  logic [NUM_VOQ-1:0] credit_taken;

  always_comb begin
    for (int r = 0; r < NUM_VOQ; r++) begin
      voq_taken[r]    = 1'b0;
      relay_taken[r]  = 1'b0;
      credit_taken[r] = 1'b0;
      for (int u = 0; u < UPLINKS; u++) begin
        if (cell_valid[u] && cell_queue[u] == RACK_BITS'(r)) begin
          if (cell_kind[u] == KIND_RELAY) begin
            relay_taken[r] = 1'b1;
          end else begin
            voq_taken[r] = 1'b1;
          end
        end
        if (cell_valid[u] && cell_kind[u] == KIND_SPRAY && cell_peer[u] == RACK_BITS'(r)) begin
          credit_taken[r] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- shared deltas
  // An entry takes at most one append and one cell a cycle, so each backlog
  // moves by one of four values, formed once for all racks.
  localparam int DELTA_BITS = CELLS_BITS + 1;

  logic [DELTA_BITS-1:0] voq_plus;
  logic [DELTA_BITS-1:0] voq_plus_less_one;
  logic [DELTA_BITS-1:0] relay_plus;
  logic [DELTA_BITS-1:0] relay_plus_less_one;

  assign voq_plus            = DELTA_BITS'(voq_event_cells);
  assign voq_plus_less_one   = DELTA_BITS'(voq_event_cells) - 1'b1;
  assign relay_plus          = DELTA_BITS'(relay_event_cells);
  assign relay_plus_less_one = DELTA_BITS'(relay_event_cells) - 1'b1;

  function automatic logic [BACKLOG_BITS-1:0] backlog_delta(
    input logic                  added,
    input logic                  taken,
    input logic [DELTA_BITS-1:0] plus,
    input logic [DELTA_BITS-1:0] plus_less_one
  );
    logic [DELTA_BITS-1:0] delta;
    if (added) begin
      delta = taken ? plus_less_one : plus;
    end else begin
      delta = taken ? '1 : '0;
    end
    backlog_delta = BACKLOG_BITS'($signed(delta));
  endfunction

  // ---------------------------------------------------------------- entries
  logic [NUM_VOQ-1:0] voq_added;
  logic [NUM_VOQ-1:0] relay_added;
  logic [NUM_VOQ-1:0] offered;
  logic [NUM_VOQ-1:0] entry_clk;

  for (genvar r = 0; r < NUM_VOQ; r++) begin : g_rack
    assign voq_added[r]   = voq_event & (voq_event_rack == RACK_BITS'(r));
    assign relay_added[r] = relay_event & (relay_event_rack == RACK_BITS'(r));
    assign offered[r]     = offer_event & (offer_event_peer == RACK_BITS'(r));

    voqtx_clock_gate u_entry_gate (
      .clk       (table_clk),
      .enable    (voq_added[r] | relay_added[r] | offered[r] | voq_taken[r] | relay_taken[r]
                  | credit_taken[r] | reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk[r])
    );

    logic [BACKLOG_BITS-1:0] voq_count;
    logic [BACKLOG_BITS-1:0] relay_count;
    logic [CREDIT_BITS-1:0]  credit_count;

    always_ff @(posedge entry_clk[r]) begin
      if (reset) begin
        voq_count    <= '0;
        relay_count  <= '0;
        credit_count <= '0;
      end else begin
        voq_count    <= voq_count + backlog_delta(voq_added[r], voq_taken[r], voq_plus, voq_plus_less_one);
        relay_count  <= relay_count + backlog_delta(relay_added[r], relay_taken[r], relay_plus, relay_plus_less_one);
        credit_count <= credit_after(offered[r] ? offer_event_credit : credit_count, credit_taken[r]);
      end
    end

    assign voq_backlog[r]    = voq_count;
    assign relay_backlog[r]  = relay_count;
    assign credit[r]         = credit_count;
    assign credit_nonzero[r] = (credit_count != '0) & ~zero_offered[r];
  end

  // An offer replaces the credit and a spray cell of the same cycle counts against the new value
  function automatic logic [CREDIT_BITS-1:0] credit_after(
    input logic [CREDIT_BITS-1:0] value,
    input logic                   taken
  );
    if (taken && value != '0) begin
      credit_after = value - 1'b1;
    end else begin
      credit_after = value;
    end
  endfunction

  // ---------------------------------------------------------------- ranker trigger
  always_ff @(posedge clk) begin
    if (reset) begin
      voq_changed <= 1'b0;
    end else begin
      voq_changed <= voq_event | (|voq_taken);
    end
  end

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int r = 0; r < NUM_VOQ; r++) begin
        assert (!(voq_taken[r] && voq_backlog[r] == '0))
          else $error("cell of an empty VOQ");
        assert (!(relay_taken[r] && relay_backlog[r] == '0))
          else $error("cell of an empty relay queue");
      end
    end
  end

endmodule
