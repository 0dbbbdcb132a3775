// ----------------------------------------------------------------------------
// voqtx_slot_decide.sv : slot start, uplink sources and quotas
// ----------------------------------------------------------------------------

module voqtx_slot_decide
  import voqtx_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                                                clk,
  input  logic                                                reset,
  input  logic                                                test_mode,

  // Strobe port and configuration
  input  logic                                                slot_strobe,
  input  logic [RACK_BITS-1:0]                                slot_index,
  input  logic [RACK_BITS-1:0]                                own_rack,
  input  logic [QUOTA_BITS-1:0]                               slot_cells,

  // Matching table
  output logic                                                table_read_enable,
  output logic [RACK_BITS-1:0]                                table_read_index,
  input  logic [27:0]                                         table_read_entry,

  // Ranking, tables and queues
  input  logic [PLACES-1:0][RACK_BITS-1:0]                    top_voq,
  input  logic [PLACES-1:0]                                   top_eligible,
  input  logic [NUM_VOQ-1:0][BACKLOG_BITS-1:0]                voq_backlog,
  input  logic [NUM_VOQ-1:0][BACKLOG_BITS-1:0]                relay_backlog,
  input  logic [NUM_VOQ-1:0][CREDIT_BITS-1:0]                 credit,
  input  logic [NUM_VOQ-1:0][ENTRY_BITS-1:0]                  voq_head,
  input  logic [NUM_VOQ-1:0][OFFSET_BITS-1:0]                 voq_offset,
  input  logic [NUM_VOQ-1:0][ENTRY_BITS-1:0]                  relay_head,
  input  logic [NUM_VOQ-1:0][OFFSET_BITS-1:0]                 relay_offset,

  // Slot plan for the packers
  output logic                                                slot_stop,
  output logic                                                decide_run,
  output logic [UPLINKS-1:0]                                  main_ready,
  output logic [UPLINKS-1:0]                                  spray1_ready,
  output logic [UPLINKS-1:0]                                  spray2_ready,
  output logic [UPLINKS-1:0][RACK_BITS-1:0]                   uplink_peer,
  output logic [UPLINKS-1:0][SOURCES-1:0][ENTRY_BITS-1:0]     source_head,
  output logic [UPLINKS-1:0][SOURCES-1:0][OFFSET_BITS-1:0]    source_offset,
  output logic [UPLINKS-1:0][SOURCES-1:0][QUOTA_BITS-1:0]     source_quota,
  output logic [UPLINKS-1:0][SOURCES-1:0][RACK_BITS-1:0]      source_queue
);

  // ---------------------------------------------------------------- edge 0: strobe port
  logic                   strobe_sampled;
  logic                   strobe_previous;
  logic [RACK_BITS-1:0]   index_sampled;
  logic [3:0]             holdoff;
  logic [3:0]             holdoff_next;
  logic                   strobe_accepted;
  logic                   stage1;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_sampled  <= 1'b0;
      strobe_previous <= 1'b0;
    end else begin
      strobe_sampled  <= slot_strobe;
      strobe_previous <= strobe_sampled;
    end
  end

  always_ff @(posedge clk) begin
    index_sampled <= slot_index;
  end

  // ---------------------------------------------------------------- edge 1: accept and read the table
  // A rising edge 16 edges or more after the last accepted one starts a slot
  assign strobe_accepted = strobe_sampled & ~strobe_previous & (holdoff == '0);
  assign holdoff_next    = strobe_accepted ? 4'd15 : (holdoff != '0) ? holdoff - 1'b1 : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff    <= '0;
      stage1     <= 1'b0;
      decide_run <= 1'b0;
    end else begin
      holdoff    <= holdoff_next;
      stage1     <= strobe_accepted;
      decide_run <= holdoff_next != '0;
    end
  end

  assign slot_stop         = strobe_accepted;
  assign table_read_enable = strobe_accepted;
  assign table_read_index  = index_sampled;

  // ---------------------------------------------------------------- stage clocks
  logic decide_clk;
  logic stage2;
  logic stage3;
  logic stage4;
  logic stage5;
  logic stage6;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;

  voqtx_clock_gate u_decide_gate (
    .clk       (clk),
    .enable    (decide_run | reset),
    .test_mode (test_mode),
    .gated_clk (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (reset) begin
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage4 <= 1'b0;
      stage5 <= 1'b0;
      stage6 <= 1'b0;
    end else begin
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
      stage6 <= stage5;
    end
  end

  voqtx_clock_gate u_stage2_gate (
    .clk       (decide_clk),
    .enable    (stage1 | reset),
    .test_mode (test_mode),
    .gated_clk (stage2_clk)
  );

  voqtx_clock_gate u_stage3_gate (
    .clk       (decide_clk),
    .enable    (stage2 | reset),
    .test_mode (test_mode),
    .gated_clk (stage3_clk)
  );

  voqtx_clock_gate u_stage4_gate (
    .clk       (decide_clk),
    .enable    (stage3 | reset),
    .test_mode (test_mode),
    .gated_clk (stage4_clk)
  );

  voqtx_clock_gate u_stage5_gate (
    .clk       (decide_clk),
    .enable    (stage4 | reset),
    .test_mode (test_mode),
    .gated_clk (stage5_clk)
  );

  voqtx_clock_gate u_stage6_gate (
    .clk       (decide_clk),
    .enable    (stage5 | reset),
    .test_mode (test_mode),
    .gated_clk (stage6_clk)
  );

  // ---------------------------------------------------------------- edge 2: entry and peers
  logic [UPLINKS-1:0]                   field_valid;
  logic [UPLINKS-1:0][RACK_BITS-1:0]    field_peer;
  logic [UPLINKS-1:0]                   active;
  logic [UPLINKS-1:0][2:0]              active_rank;
  logic [2:0]                           active_total;
  logic [PLACES-1:0]                    candidate;

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      field_valid[u] = table_read_entry[7*u+6];
      field_peer[u]  = table_read_entry[7*u +: RACK_BITS];
    end
  end

  // A peer already served by a lower uplink leaves this uplink idle
  always_comb begin
    active_total = '0;
    for (int u = 0; u < UPLINKS; u++) begin
      active[u] = field_valid[u] & (field_peer[u] != own_rack)
                & ({1'b0, field_peer[u]} < (RACK_BITS+1)'(NUM_VOQ));
      for (int v = 0; v < u; v++) begin
        if (field_valid[v] && field_peer[v] == field_peer[u]) begin
          active[u] = 1'b0;
        end
      end
      active_rank[u] = active_total;
      active_total   = active_total + 3'(active[u]);
    end
  end

  // Spray never goes to a peer of the entry or to the own rack
  always_comb begin
    for (int k = 0; k < PLACES; k++) begin
      candidate[k] = top_eligible[k] & (top_voq[k] != own_rack);
      for (int u = 0; u < UPLINKS; u++) begin
        if (field_valid[u] && field_peer[u] == top_voq[k]) begin
          candidate[k] = 1'b0;
        end
      end
    end
  end

  // Each candidate's place among the candidates is counted before edge 2, so
  // that the picks at edge 3 are only a compare and a select.
  logic [PLACES-1:0][3:0]               places_before;
  logic [3:0]                           places_running;

  always_comb begin
    places_running = '0;
    for (int k = 0; k < PLACES; k++) begin
      places_before[k] = places_running;
      places_running   = places_running + 4'(candidate[k]);
    end
  end

  logic [UPLINKS-1:0]                   s2_active;
  logic [UPLINKS-1:0][RACK_BITS-1:0]    s2_peer;
  logic [UPLINKS-1:0][NUM_VOQ-1:0]      s2_select;
  logic [UPLINKS-1:0][2:0]              s2_first_rank;
  logic [UPLINKS-1:0][2:0]              s2_second_rank;
  logic [PLACES-1:0]                    s2_candidate;
  logic [PLACES-1:0][RACK_BITS-1:0]     s2_candidate_voq;
  logic [PLACES-1:0][3:0]               s2_candidate_place;

  always_ff @(posedge stage2_clk) begin
    if (reset) begin
      s2_active <= '0;
    end else begin
      s2_active <= active;
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int u = 0; u < UPLINKS; u++) begin
      s2_peer[u]        <= field_peer[u];
      s2_first_rank[u]  <= active_rank[u];
      s2_second_rank[u] <= active_total + active_rank[u];
      for (int r = 0; r < NUM_VOQ; r++) begin
        s2_select[u][r] <= active[u] & (field_peer[u] == RACK_BITS'(r));
      end
    end
    s2_candidate       <= candidate;
    s2_candidate_voq   <= top_voq;
    s2_candidate_place <= places_before;
  end

  // ---------------------------------------------------------------- edge 3: selection and spray picks
  logic [UPLINKS-1:0][NUM_VOQ-1:0]        voq_select;
  logic [UPLINKS-1:0][BACKLOG_BITS-1:0]   voq_backlog_pick;
  logic [UPLINKS-1:0][ENTRY_BITS-1:0]     voq_head_pick;
  logic [UPLINKS-1:0][OFFSET_BITS-1:0]    voq_offset_pick;
  logic [UPLINKS-1:0][BACKLOG_BITS-1:0]   relay_backlog_pick;
  logic [UPLINKS-1:0][CREDIT_BITS-1:0]    credit_pick;
  logic [UPLINKS-1:0][ENTRY_BITS-1:0]     relay_head_pick;
  logic [UPLINKS-1:0][OFFSET_BITS-1:0]    relay_offset_pick;
  logic [UPLINKS-1:0]                     s3_pick1_valid;
  logic [UPLINKS-1:0][RACK_BITS-1:0]      s3_pick1_voq;
  logic [UPLINKS-1:0]                     s3_pick2_valid;
  logic [UPLINKS-1:0][RACK_BITS-1:0]      s3_pick2_voq;

  // The VOQ columns are shared: the peer at edge 3, then the live state of
  // the first pick at edge 4 and of the second at edge 5.
  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      for (int r = 0; r < NUM_VOQ; r++) begin
        if (stage2) begin
          voq_select[u][r] = s2_select[u][r];
        end else if (stage3) begin
          voq_select[u][r] = s3_pick1_valid[u] & (s3_pick1_voq[u] == RACK_BITS'(r));
        end else begin
          voq_select[u][r] = s3_pick2_valid[u] & (s3_pick2_voq[u] == RACK_BITS'(r));
        end
      end
    end
  end

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      voq_backlog_pick[u]   = '0;
      voq_head_pick[u]      = '0;
      voq_offset_pick[u]    = '0;
      relay_backlog_pick[u] = '0;
      credit_pick[u]        = '0;
      relay_head_pick[u]    = '0;
      relay_offset_pick[u]  = '0;
      for (int r = 0; r < NUM_VOQ; r++) begin
        voq_backlog_pick[u]   = voq_backlog_pick[u] | (voq_backlog[r] & {BACKLOG_BITS{voq_select[u][r]}});
        voq_head_pick[u]      = voq_head_pick[u] | (voq_head[r] & {ENTRY_BITS{voq_select[u][r]}});
        voq_offset_pick[u]    = voq_offset_pick[u] | (voq_offset[r] & {OFFSET_BITS{voq_select[u][r]}});
        relay_backlog_pick[u] = relay_backlog_pick[u] | (relay_backlog[r] & {BACKLOG_BITS{s2_select[u][r]}});
        credit_pick[u]        = credit_pick[u] | (credit[r] & {CREDIT_BITS{s2_select[u][r]}});
        relay_head_pick[u]    = relay_head_pick[u] | (relay_head[r] & {ENTRY_BITS{s2_select[u][r]}});
        relay_offset_pick[u]  = relay_offset_pick[u] | (relay_offset[r] & {OFFSET_BITS{s2_select[u][r]}});
      end
    end
  end

  // Candidate i of the walk goes to the active uplink of rank i as its first
  // pick, and to rank i - n as its second, for n active uplinks.
  logic [UPLINKS-1:0]                 pick1_valid;
  logic [UPLINKS-1:0][RACK_BITS-1:0]  pick1_voq;
  logic [UPLINKS-1:0]                 pick2_valid;
  logic [UPLINKS-1:0][RACK_BITS-1:0]  pick2_voq;

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      pick1_valid[u] = 1'b0;
      pick1_voq[u]   = '0;
      pick2_valid[u] = 1'b0;
      pick2_voq[u]   = '0;
      for (int k = 0; k < PLACES; k++) begin
        if (s2_candidate[k] && s2_candidate_place[k] == {1'b0, s2_first_rank[u]}) begin
          pick1_valid[u] = s2_active[u];
          pick1_voq[u]   = s2_candidate_voq[k];
        end
        if (s2_candidate[k] && s2_candidate_place[k] == {1'b0, s2_second_rank[u]}) begin
          pick2_valid[u] = s2_active[u];
          pick2_voq[u]   = s2_candidate_voq[k];
        end
      end
    end
  end

  logic [UPLINKS-1:0][BACKLOG_BITS-1:0]   s3_voq_backlog;
  logic [UPLINKS-1:0][ENTRY_BITS-1:0]     s3_voq_head;
  logic [UPLINKS-1:0][OFFSET_BITS-1:0]    s3_voq_offset;
  logic [UPLINKS-1:0][BACKLOG_BITS-1:0]   s3_relay_backlog;
  logic [UPLINKS-1:0][CREDIT_BITS-1:0]    s3_credit;
  logic [UPLINKS-1:0][ENTRY_BITS-1:0]     s3_relay_head;
  logic [UPLINKS-1:0][OFFSET_BITS-1:0]    s3_relay_offset;

  always_ff @(posedge stage3_clk) begin
    if (reset) begin
      s3_pick1_valid <= '0;
      s3_pick2_valid <= '0;
    end else begin
      s3_pick1_valid <= pick1_valid;
      s3_pick2_valid <= pick2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    s3_pick1_voq     <= pick1_voq;
    s3_pick2_voq     <= pick2_voq;
    s3_voq_backlog   <= voq_backlog_pick;
    s3_voq_head      <= voq_head_pick;
    s3_voq_offset    <= voq_offset_pick;
    s3_relay_backlog <= relay_backlog_pick;
    s3_credit        <= credit_pick;
    s3_relay_head    <= relay_head_pick;
    s3_relay_offset  <= relay_offset_pick;
  end

  // ---------------------------------------------------------------- edge 4: relay and direct quotas
  // Both differences come from one adder each, so the direct quota does not
  // wait for the relay quota.
  localparam int DIFF_BITS = BACKLOG_BITS + 2;

  logic [UPLINKS-1:0][DIFF_BITS-1:0]    after_relay;
  logic [UPLINKS-1:0][DIFF_BITS-1:0]    after_direct;
  logic [UPLINKS-1:0][QUOTA_BITS-1:0]   relay_quota;
  logic [UPLINKS-1:0][QUOTA_BITS-1:0]   direct_quota;
  logic [UPLINKS-1:0][QUOTA_BITS-1:0]   cells_left;

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      after_relay[u]  = DIFF_BITS'(slot_cells) - DIFF_BITS'(s3_relay_backlog[u]);
      after_direct[u] = DIFF_BITS'(slot_cells) - DIFF_BITS'(s3_relay_backlog[u]) - DIFF_BITS'(s3_voq_backlog[u]);
      if (after_relay[u][DIFF_BITS-1]) begin
        relay_quota[u]  = slot_cells;
        direct_quota[u] = '0;
      end else if (after_direct[u][DIFF_BITS-1]) begin
        relay_quota[u]  = s3_relay_backlog[u][QUOTA_BITS-1:0];
        direct_quota[u] = after_relay[u][QUOTA_BITS-1:0];
      end else begin
        relay_quota[u]  = s3_relay_backlog[u][QUOTA_BITS-1:0];
        direct_quota[u] = s3_voq_backlog[u][QUOTA_BITS-1:0];
      end
      cells_left[u] = after_direct[u][DIFF_BITS-1] ? '0 : after_direct[u][QUOTA_BITS-1:0];
    end
  end

  logic [UPLINKS-1:0][QUOTA_BITS-1:0]     s4_relay_quota;
  logic [UPLINKS-1:0][QUOTA_BITS-1:0]     s4_direct_quota;
  logic [UPLINKS-1:0][QUOTA_BITS-1:0]     s4_cells_left;
  logic [UPLINKS-1:0][BACKLOG_BITS-1:0]   s4_pick1_backlog;
  logic [UPLINKS-1:0][ENTRY_BITS-1:0]     s4_pick1_head;
  logic [UPLINKS-1:0][OFFSET_BITS-1:0]    s4_pick1_offset;

  always_ff @(posedge stage4_clk) begin
    s4_relay_quota   <= relay_quota;
    s4_direct_quota  <= direct_quota;
    s4_cells_left    <= cells_left;
    s4_pick1_backlog <= voq_backlog_pick;
    s4_pick1_head    <= voq_head_pick;
    s4_pick1_offset  <= voq_offset_pick;
  end

  // ---------------------------------------------------------------- edge 5: first spray quota
  logic [UPLINKS-1:0][QUOTA_BITS-1:0]   spray_cap;
  logic [UPLINKS-1:0][QUOTA_BITS-1:0]   spray1_quota;

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      spray_cap[u]    = smallest_of_three(s3_credit[u], s4_cells_left[u], '1);
      spray1_quota[u] = s3_pick1_valid[u] ? smallest_of_three(s3_credit[u], s4_cells_left[u], s4_pick1_backlog[u])
                                          : '0;
    end
  end

  function automatic logic [QUOTA_BITS-1:0] smallest_of_three(
    input logic [CREDIT_BITS-1:0]   credit_value,
    input logic [QUOTA_BITS-1:0]    left_value,
    input logic [BACKLOG_BITS-1:0]  backlog_value
  );
    logic credit_below_left;
    logic credit_below_backlog;
    logic left_below_backlog;
    credit_below_left    = CREDIT_BITS'(left_value) > credit_value;
    credit_below_backlog = BACKLOG_BITS'(credit_value) < backlog_value;
    left_below_backlog   = BACKLOG_BITS'(left_value) < backlog_value;
    if (credit_below_left) begin
      smallest_of_three = credit_below_backlog ? credit_value[QUOTA_BITS-1:0] : backlog_value[QUOTA_BITS-1:0];
    end else begin
      smallest_of_three = left_below_backlog ? left_value : backlog_value[QUOTA_BITS-1:0];
    end
  endfunction

  logic [UPLINKS-1:0][QUOTA_BITS-1:0]     s5_spray_cap;
  logic [UPLINKS-1:0][QUOTA_BITS-1:0]     s5_spray1_quota;
  logic [UPLINKS-1:0][BACKLOG_BITS-1:0]   s5_pick2_backlog;
  logic [UPLINKS-1:0][ENTRY_BITS-1:0]     s5_pick2_head;
  logic [UPLINKS-1:0][OFFSET_BITS-1:0]    s5_pick2_offset;

  always_ff @(posedge stage5_clk) begin
    s5_spray_cap     <= spray_cap;
    s5_spray1_quota  <= spray1_quota;
    s5_pick2_backlog <= voq_backlog_pick;
    s5_pick2_head    <= voq_head_pick;
    s5_pick2_offset  <= voq_offset_pick;
  end

  // ---------------------------------------------------------------- edge 6: second spray quota
  logic [UPLINKS-1:0][QUOTA_BITS-1:0]   spray2_room;
  logic [UPLINKS-1:0][QUOTA_BITS-1:0]   spray2_quota;
  logic [UPLINKS-1:0][QUOTA_BITS-1:0]   s6_spray2_quota;

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      spray2_room[u] = s5_spray_cap[u] - s5_spray1_quota[u];
      if (!s3_pick2_valid[u]) begin
        spray2_quota[u] = '0;
      end else if (BACKLOG_BITS'(spray2_room[u]) < s5_pick2_backlog[u]) begin
        spray2_quota[u] = spray2_room[u];
      end else begin
        spray2_quota[u] = s5_pick2_backlog[u][QUOTA_BITS-1:0];
      end
    end
  end

  always_ff @(posedge stage6_clk) begin
    s6_spray2_quota <= spray2_quota;
  end

  // ---------------------------------------------------------------- slot plan
  assign main_ready   = s2_active & {UPLINKS{stage4}};
  assign spray1_ready = s2_active & {UPLINKS{stage5}};
  assign spray2_ready = s2_active & {UPLINKS{stage6}};
  assign uplink_peer  = s2_peer;

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      source_head[u][SOURCE_RELAY]    = s3_relay_head[u];
      source_head[u][SOURCE_DIRECT]   = s3_voq_head[u];
      source_head[u][SOURCE_SPRAY1]   = s4_pick1_head[u];
      source_head[u][SOURCE_SPRAY2]   = s5_pick2_head[u];
      source_offset[u][SOURCE_RELAY]  = s3_relay_offset[u];
      source_offset[u][SOURCE_DIRECT] = s3_voq_offset[u];
      source_offset[u][SOURCE_SPRAY1] = s4_pick1_offset[u];
      source_offset[u][SOURCE_SPRAY2] = s5_pick2_offset[u];
      source_quota[u][SOURCE_RELAY]   = s4_relay_quota[u];
      source_quota[u][SOURCE_DIRECT]  = s4_direct_quota[u];
      source_quota[u][SOURCE_SPRAY1]  = s5_spray1_quota[u];
      source_quota[u][SOURCE_SPRAY2]  = s6_spray2_quota[u];
      source_queue[u][SOURCE_RELAY]   = s2_peer[u];
      source_queue[u][SOURCE_DIRECT]  = s2_peer[u];
      source_queue[u][SOURCE_SPRAY1]  = s3_pick1_voq[u];
      source_queue[u][SOURCE_SPRAY2]  = s3_pick2_voq[u];
    end
  end

endmodule
