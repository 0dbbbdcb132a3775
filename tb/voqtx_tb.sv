// ----------------------------------------------------------------------------
// voqtx_tb.sv : self-checking top-level testbench of voqtx
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module voqtx_tb;

  import voqtx_model_pkg::*;

  // Periods and reset times come from plusargs, so every delay is a variable.
  /* verilator lint_off ZERODLY */

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real HOST_PERIOD_NS = 1.666;
  localparam real HOST_START_NS  = 0.37;
  localparam real SAMPLE_NS      = 0.02;
  localparam real RESET_MIN_NS   = 6.7;

  real core_period_ns = 1.25;
  real core_half_ns;
  real host_half_ns;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.25;
    core_half_ns = core_period_ns / 2.0;
    host_half_ns = HOST_PERIOD_NS / 2.0;
  end

  initial begin
    #0.001;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    #(HOST_START_NS);
    forever #(host_half_ns) host_clk = ~host_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         host_desc_valid = 1'b0;
  logic         host_desc_ready;
  logic [127:0] host_desc_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [63:0]  rx_data = '0;
  logic         rx_first = 1'b0;
  logic         rx_last = 1'b0;
  logic         rx_relay_ready;
  logic         slot_strobe = 1'b0;
  logic [5:0]   slot_index = '0;
  logic [3:0]   up_valid;
  logic [3:0]   up_ready = '0;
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
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  voqtx_model  model;
  voqtx_random rng;
  string       test_name;
  int          seed;

  initial begin
    model = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(longint'(seed));
    model.trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
  end

  // Outputs are sampled just before each rising edge, inputs change at the
  // falling edge, so both sides see the values of the edge.
  bit host_taken = 0;
  bit rx_taken = 0;

  // +corrupt=N flips one address bit of the N-th command on uplink 0 on its
  // way to the scoreboard, to show that the scoreboard fails.
  int corrupt_at = 0;
  int corrupt_count = 0;
  logic [95:0] up0_seen;

  initial
    if (!$value$plusargs("corrupt=%d", corrupt_at))
      corrupt_at = 0;

  always @(negedge core_clk) begin
    #(core_half_ns - SAMPLE_NS);
    rx_taken = (rx_valid === 1'b1) && (rx_ready === 1'b1);
    up0_seen = up_cmd[0];
    if (corrupt_at > 0 && up_valid[0] === 1'b1 && up_ready[0] === 1'b1) begin
      corrupt_count++;
      if (corrupt_count == corrupt_at)
        up0_seen[9] = ~up0_seen[9];
    end
    model.period_ns = core_period_ns;
    model.core_edge(core_rst_n, slot_strobe, slot_index,
                    rx_valid, rx_ready, rx_data, rx_first, rx_last, rx_relay_ready,
                    up_valid, up_ready, up0_seen, up_cmd[1], up_cmd[2], up_cmd[3]);
  end

  always @(negedge host_clk) begin
    #(host_half_ns - SAMPLE_NS);
    host_taken = (host_desc_valid === 1'b1) && (host_desc_ready === 1'b1);
    model.host_edge($realtime, host_rst_n, core_rst_n,
                    host_desc_valid, host_desc_ready, host_desc_data);
  end

  // ==========================================================================
  // Host stream
  // ==========================================================================

  logic [127:0] host_queue[$];
  int           host_gap_percent = 0;

  always @(negedge host_clk) begin
    if (host_taken && host_desc_valid)
      void'(host_queue.pop_front());
    host_taken = 0;
    if (host_queue.size() > 0 && (host_desc_valid || !rng.chance(host_gap_percent))) begin
      host_desc_valid <= 1'b1;
      host_desc_data  <= host_queue[0];
    end else begin
      host_desc_valid <= 1'b0;
      host_desc_data  <= {rng.next(), rng.next()};
    end
  end

  function automatic logic [127:0] host_descriptor(int rack, int bytes);
    logic [127:0] d;
    d[63:0]   = rng.chance(5) ? 64'hffff_ffff_ffff_f000 + 64'(rng.range(0, 63) * 64) : rng.next();
    d[75:64]  = 12'(bytes - 1);
    d[81:76]  = 6'(rack);
    d[97:82]  = 16'(rng.next());
    d[127:98] = 30'(rng.next());
    return d;
  endfunction

  function automatic void host_push(int rack, int bytes);
    host_queue.push_back(host_descriptor(rack, bytes));
  endfunction

  // 64 B to 4 KB, about even in the logarithm
  function automatic int message_bytes();
    int shift;
    shift = rng.range(6, 12);
    return rng.range((1 << (shift - 1)) + 1, 1 << shift);
  endfunction

  task automatic host_wait_idle();
    while (host_queue.size() > 0 || host_desc_valid)
      @(negedge host_clk);
    repeat (16) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Receive stream
  // ==========================================================================

  typedef struct {
    logic [63:0] data;
    bit          first;
    bit          last;
    bit          relay;
    bit          after_reset;
  } beat_t;

  beat_t rx_queue[$];
  bit    rx_obey_relay_rule = 1;
  int    rx_gap_percent = 0;
  int    rx_reset_edges = 0;

  // A beat marked after_reset waits until core_rst_n has been low for four
  // edges, so that it stands at the port while rx_ready is low.
  always @(negedge core_clk) begin
    bit hold;
    if (rx_taken && rx_valid) begin
      if (rx_queue[0].after_reset)
        rx_reset_edges = 0;
      void'(rx_queue.pop_front());
    end
    rx_taken = 0;
    if (core_rst_n === 1'b0)
      rx_reset_edges++;
    hold = rx_queue.size() == 0 || (!rx_valid && rng.chance(rx_gap_percent));
    if (!hold && rx_queue[0].relay && rx_queue[0].first && rx_obey_relay_rule && rx_relay_ready !== 1'b1)
      hold = !overtake_relay();
    if (!hold && rx_queue[0].after_reset && rx_reset_edges < 4)
      hold = 1;
    if (!hold) begin
      rx_valid <= 1'b1;
      rx_data  <= rx_queue[0].data;
      rx_first <= rx_queue[0].first;
      rx_last  <= rx_queue[0].last;
    end else begin
      rx_valid <= 1'b0;
      rx_data  <= rng.next();
      rx_first <= rng.chance(50);
      rx_last  <= rng.chance(50);
    end
  end

  // the last beat pushed waits for the next core reset
  function automatic void hold_for_reset();
    rx_queue[$].after_reset = 1;
    rx_reset_edges = 0;
  endfunction

  // Configuration overtakes relay descriptors that rx_relay_ready holds back,
  // as the receive engine does.
  function automatic bit overtake_relay();
    beat_t packet[$];
    int    first;
    first = -1;
    for (int i = 1; i < rx_queue.size() && first < 0; i++)
      if (rx_queue[i].first && !rx_queue[i].relay)
        first = i;
    if (first < 0)
      return 0;
    while (first < rx_queue.size()) begin
      packet.push_back(rx_queue[first]);
      rx_queue.delete(first);
      if (packet[$].last)
        break;
    end
    for (int i = packet.size() - 1; i >= 0; i--)
      rx_queue.push_front(packet[i]);
    return 1;
  endfunction

  function automatic void rx_push(logic [63:0] data, bit first, bit last, bit relay = 0);
    beat_t b;
    b.data  = data;
    b.first = first;
    b.last  = last;
    b.relay = relay;
    b.after_reset = 0;
    rx_queue.push_back(b);
  endfunction

  // unnamed bits carry noise
  function automatic void table_write(int index, logic [27:0] entry);
    logic [63:0] b;
    b        = rng.next();
    b[63:60] = 4'd1;
    b[53:48] = 6'(index);
    b[27:0]  = entry;
    rx_push(b, 1, 1);
  endfunction

  function automatic void register_write(int number, int value);
    logic [63:0] b;
    b        = rng.next();
    b[63:60] = 4'd2;
    b[51:48] = 4'(number);
    b[17:0]  = 18'(value);
    rx_push(b, 1, 1);
  endfunction

  function automatic void peer_offer(int peer, int credit);
    logic [63:0] b;
    b        = rng.next();
    b[63:60] = 4'd3;
    b[53:48] = 6'(peer);
    b[15:0]  = 16'(credit);
    rx_push(b, 1, 1);
  endfunction

  function automatic void relay_push(int rack, int bytes);
    logic [63:0] b;
    b        = rng.next();
    b[63:60] = 4'd4;
    b[11:0]  = 12'(bytes - 1);
    b[17:12] = 6'(rack);
    b[33:18] = 16'(rng.next());
    rx_push(b, 1, 0, 1);
    rx_push(rng.next(), 0, 1, 1);
  endfunction

  // until rx_relay_ready has stayed low for 40 edges
  task automatic wait_relay_held();
    int low;
    low = 0;
    while (low < 40 && rx_queue.size() > 0) begin
      @(negedge core_clk);
      low = rx_relay_ready === 1'b0 ? low + 1 : 0;
    end
  endtask

  task automatic rx_wait_idle();
    while (rx_queue.size() > 0)
      @(negedge core_clk);
    repeat (2) @(negedge core_clk);
  endtask

  // field of one uplink: valid bit and peer
  function automatic logic [27:0] entry4(int p0, int p1, int p2, int p3);
    logic [27:0] e;
    int peers[4];
    peers = '{p0, p1, p2, p3};
    e = '0;
    for (int u = 0; u < 4; u++)
      if (peers[u] >= 0)
        e[7*u +: 7] = {1'b1, 6'(peers[u])};
      else
        e[7*u +: 7] = {1'b0, 6'(rng.next())};
    return e;
  endfunction

  // ==========================================================================
  // Uplink ready
  // ==========================================================================

  int up_ready_percent[4] = '{100, 100, 100, 100};

  always @(negedge core_clk)
    for (int u = 0; u < 4; u++)
      up_ready[u] <= rng.range(0, 99) < up_ready_percent[u];

  function automatic void ready_all(int percent);
    for (int u = 0; u < 4; u++)
      up_ready_percent[u] = percent;
  endfunction

  // ==========================================================================
  // Slot strobe
  // ==========================================================================

  task automatic edges(int n);
    repeat (n) @(negedge core_clk);
  endtask

  // Edge numbers are the model's: at a falling edge the model has counted
  // the rising edges so far, so a value driven now is sampled at the next.
  task automatic strobe_at(int target, int index, int width = 1);
    do
      @(negedge core_clk);
    while (model.edge_count < target - 1);
    if (model.edge_count != target - 1)
      $display("[%0t] note: strobe meant for edge %0d goes out at edge %0d", $time, target, model.edge_count + 1);
    slot_strobe = 1'b1;
    slot_index  = 6'(index);
    repeat (width) @(negedge core_clk);
    slot_strobe = 1'b0;
    slot_index  = 6'(rng.next());
  endtask

  task automatic strobe(int index, int width = 1);
    strobe_at(model.edge_count + 2, index, width);
  endtask

  // strobe now and return one edge before the next slot may start
  task automatic slot(int index, int length);
    int edge0;
    @(negedge core_clk);
    edge0 = model.edge_count + 1;
    slot_strobe = 1'b1;
    slot_index  = 6'(index);
    @(negedge core_clk);
    slot_strobe = 1'b0;
    slot_index  = 6'(rng.next());
    while (model.edge_count < edge0 + length - 2)
      @(negedge core_clk);
  endtask

  // between falling edges, where the drivers read their settings
  task automatic settle();
    @(negedge core_clk);
    #0.05;
  endtask

  // end the slot with one on an unwritten entry, whose uplinks are idle
  task automatic close_slot();
    strobe(62);
    edges(20);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Keep reset edges clear of both clocks' rising edges, where the model's
  // sample and the synchronizer would see different values.
  function automatic bit near_edge(realtime t);
    real phase;
    phase = t - core_half_ns - 0.001;
    phase = phase - core_period_ns * $floor(phase / core_period_ns);
    if (phase < 0.06 || phase > core_period_ns - 0.06)
      return 1;
    phase = t - HOST_START_NS - host_half_ns;
    phase = phase - HOST_PERIOD_NS * $floor(phase / HOST_PERIOD_NS);
    if (phase < 0.06 || phase > HOST_PERIOD_NS - 0.06)
      return 1;
    return 0;
  endfunction

  task automatic clear_of_edges();
    while (near_edge($realtime))
      #0.05;
  endtask

  task automatic reset_pulse(bit core, bit host, real length_ns);
    clear_of_edges();
    if (core)
      core_rst_n = 1'b0;
    if (host)
      host_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    if (core)
      core_rst_n = 1'b1;
    if (host)
      host_rst_n = 1'b1;
  endtask

  task automatic start(real length_ns = 20.0);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    edges(12);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  bit feeding = 0;
  int feed_racks[$];
  int feed_target = 0;
  int feed_relay_percent = 0;

  // keep the fed VOQs near their target backlog
  task automatic feeder();
    int rack;
    int shallow;
    while (feeding) begin
      @(negedge host_clk);
      if (host_queue.size() >= 4 || model.host_count >= 400)
        continue;
      rack = feed_racks[0];
      shallow = 1 << 30;
      foreach (feed_racks[i])
        if (model.voq_backlog[feed_racks[i]] < shallow) begin
          shallow = model.voq_backlog[feed_racks[i]];
          rack = feed_racks[i];
        end
      if (shallow >= feed_target)
        continue;
      if (rng.chance(feed_relay_percent) && rx_queue.size() < 4 && model.relay_count < 400)
        relay_push(feed_racks[rng.range(0, feed_racks.size() - 1)], message_bytes());
      host_push(rack, message_bytes());
    end
  endtask

  // ==========================================================================
  // Drain
  // ==========================================================================

  // Serve every rack with queued cells until the queues are empty.
  task automatic drain();
    int  racks[$];
    int  peers[4];
    int  longest;
    int  cells;
    int  spare;
    bit  served[RACKS];
    int  rounds;

    foreach (served[r])
      served[r] = 0;
    feeding = 0;
    host_wait_idle();
    rx_wait_idle();
    ready_all(100);
    edges(32);
    register_write(1, 512);
    rounds = 0;
    forever begin
      racks.delete();
      for (int r = 0; r < NUM_VOQ; r++)
        if (model.relay_backlog[r] > 0 || (model.voq_backlog[r] > 0 && !served[r]) ||
            (model.voq_backlog[r] > 0 && model.stranded_in(r)))
          racks.push_back(r);
      if (racks.size() == 0 || rounds > 400)
        break;
      rounds++;

      // a rack left as own rack is moved out of the way
      if (listed(racks, model.own_rack)) begin
        spare = 0;
        while (listed(racks, spare))
          spare++;
        register_write(0, spare);
      end

      foreach (peers[u])
        peers[u] = u < racks.size() ? racks[u] : -1;
      longest = 0;
      foreach (peers[u])
        if (peers[u] >= 0) begin
          served[peers[u]] = 1;
          cells = model.relay_backlog[peers[u]] + model.voq_backlog[peers[u]];
          if (cells > longest)
            longest = cells;
        end
      if (longest > 512)
        longest = 512;
      table_write(63, entry4(peers[0], peers[1], peers[2], peers[3]));
      rx_wait_idle();
      edges(4);
      slot(63, 40 + 4 * longest);
    end
    strobe(62);
    edges(40);
    model.forget_uncertain();
    if (model.stranded() > 0)
      model.error($sformatf("%0d descriptors never sent", model.stranded()));
  endtask

  function automatic bit listed(int values[$], int value);
    foreach (values[i])
      if (values[i] == value)
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  task automatic finish_run();
    model.close();
    if (model.slots_started > 0)
      $display("FIGURE slot_latency %0d", model.worst_latency);
    $display("cells %0d (relay %0d, direct %0d, spray %0d), slots %0d, first commands %0d",
             model.transfers, model.transfers_kind[KIND_RELAY], model.transfers_kind[KIND_DIRECT],
             model.transfers_kind[KIND_SPRAY], model.slots_started, model.slots_launched);
    $display("quotas checked %0d (spray %0d), entries either way %0d, withdrawn %0d, spray at an offer %0d, spray first %0d, picks checked %0d, four last cells %0d, host descriptors settled after a reset %0d",
             model.seen_quota, model.seen_spray_quota, model.seen_either, model.seen_withdrawn, model.seen_offer_race,
             model.seen_spray_first, model.seen_picks, model.seen_four_last, model.seen_uncertain);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  endtask

  initial begin
    realtime limit_ns;
    limit_ns = 60000.0;
    #(limit_ns);
    $display("BENCH FAIL: watchdog after %0.0f ns in %s", limit_ns, test_name);
    $finish;
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Common set-up
  // --------------------------------------------------------------------------

  localparam int OWN_RACK    = 40;
  localparam int FULL_SLOT   = 2072;

  task automatic configure(int own, int credit);
    register_write(0, own);
    table_write(0, entry4(1, 2, 3, 4));
    table_write(1, entry4(5, 6, 7, 8));
    table_write(2, entry4(3, 4, 1, 2));
    table_write(3, entry4(7, 8, 5, 6));
    for (int p = 1; p <= 8; p++)
      peer_offer(p, credit);
    rx_wait_idle();
  endtask

  task automatic start_feeder(int first, int last, int target, int relay_percent);
    feed_racks.delete();
    for (int r = first; r <= last; r++)
      if (r != OWN_RACK)
        feed_racks.push_back(r);
    feed_target        = target;
    feed_relay_percent = relay_percent;
    feeding            = 1;
    fork
      feeder();
    join_none
  endtask

  task automatic wait_backlog(int racks[$], int cells, int limit);
    bit low;
    repeat (limit) begin
      low = 0;
      foreach (racks[i])
        if (model.voq_backlog[racks[i]] < cells)
          low = 1;
      if (!low)
        break;
      @(negedge core_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // workload: all four uplinks busy, throughput over four full slots
  // --------------------------------------------------------------------------

  task automatic run_workload();
    longint  cells_start;
    int      edge_start;
    realtime time_start;
    real     gbps;

    start();
    configure(OWN_RACK, 200);
    start_feeder(1, 8, 900, 3);
    wait_backlog('{1, 2, 3, 4, 5, 6, 7, 8}, 700, 3000);

    for (int s = 0; s < 6; s++) begin
      if (s == 2) begin
        @(negedge core_clk);
        cells_start = model.transfers;
        edge_start  = model.edge_count;
        time_start  = $realtime;
      end
      slot(s % 4, FULL_SLOT);
    end
    @(negedge core_clk);
    gbps = real'(model.transfers - cells_start) * 512.0 / (real'(model.edge_count - edge_start) * 1.25);
    $display("FIGURE gbps %0.1f", gbps);
    $display("FIGURE window_start_ns %0.1f", time_start);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (gbps < 400.0)
      $display("workload below 400 Gb/s: %0d cells in %0d edges",
               model.transfers - cells_start, model.edge_count - edge_start);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // idle: slots running, no traffic
  // --------------------------------------------------------------------------

  task automatic run_idle();
    realtime time_start;
    start();
    configure(OWN_RACK, 200);
    for (int s = 0; s < 5; s++) begin
      if (s == 1)
        time_start = $realtime;
      slot(s % 4, FULL_SLOT);
    end
    $display("FIGURE window_start_ns %0.1f", time_start);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    strobe(62);
    edges(20);
    if (model.transfers != 0)
      model.error($sformatf("%0d cells sent with no traffic", model.transfers));
  endtask

  // --------------------------------------------------------------------------
  // reset_core: core reset alone in mid-traffic
  // --------------------------------------------------------------------------

  // A packet stands at the receive port through the reset: beat 1 of a
  // relay descriptor, dropped after it, or a table or register write, taken
  // in the first cycle.
  task automatic core_reset_mid_traffic(int kind);
    int relay_percent;
    relay_percent      = feed_relay_percent;
    feed_relay_percent = 0;
    rx_wait_idle();
    case (kind)
      0: begin
        relay_push(9, 256);
        hold_for_reset();
        while (rx_queue.size() > 1)
          @(negedge core_clk);
      end
      1: begin
        table_write(4, entry4(5, 6, 7, 8));
        hold_for_reset();
      end
      default: begin
        register_write(1, 96);
        hold_for_reset();
      end
    endcase
    reset_pulse(1, 0, 10.0);
    edges(2);
    feed_relay_percent = relay_percent;
  endtask

  task automatic run_reset_core();
    start();
    register_write(1, 128);
    configure(OWN_RACK, 100);
    start_feeder(1, 8, 300, 10);
    wait_backlog('{1, 2, 3, 4}, 200, 2000);

    // The first beat after each reset is the one that stood at the port:
    // dropped, a write of table entry 4, or slot_cells set to 96.
    for (int round = 0; round < 3; round++) begin
      slot(round % 2, 600);
      slot(round % 2 + 2, 600);
      strobe(1);
      edges(rng.range(20, 300));
      core_reset_mid_traffic(round);
      if (round != 2)
        register_write(1, 128);
      configure(OWN_RACK, 100);
      wait_backlog('{1, 2, 3, 4, 5, 6, 7, 8}, 200, 2000);
      slot(4, 600);
      slot(0, 600);
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // reset_host: host reset alone in mid-traffic and across a crossing
  // --------------------------------------------------------------------------

  task automatic run_reset_host();
    start();
    register_write(1, 128);
    configure(OWN_RACK, 100);
    start_feeder(1, 8, 300, 10);
    wait_backlog('{1, 2, 3, 4}, 200, 2000);

    // the slot in progress runs on through the host reset
    for (int round = 0; round < 3; round++) begin
      strobe(round % 4);
      edges(rng.range(40, 300));
      reset_pulse(0, 1, 7.0 + 4.0 * round);
      edges(600);
    end
    slot(0, 600);

    // one descriptor crossing while the host reset is asserted
    feeding = 0;
    host_wait_idle();
    table_write(10, entry4(9, -1, -1, -1));
    rx_wait_idle();
    for (int step = 0; step < 28; step++) begin
      host_push(9, 64 * rng.range(1, 4));
      while (host_queue.size() > 0)
        @(negedge host_clk);
      #(0.35 * step);
      reset_pulse(0, 1, RESET_MIN_NS);
      edges(12);
      slot(10, 40);
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // reset_both: minimum-length resets from a random start, swept over a crossing
  // --------------------------------------------------------------------------

  // Reset values: own rack 0, slot_cells 512, no credit, no table entry.
  task automatic check_reset_values();
    host_push(0, 1024);
    for (int i = 0; i < 10; i++)
      host_push(3, 4096);
    host_push(5, 1024);
    host_push(7, 960);
    host_wait_idle();
    strobe(0);
    edges(60);
    table_write(0, entry4(0, 3, 5, -1));
    rx_wait_idle();
    edges(8);
    slot(0, 2200);
  endtask

  task automatic run_reset_both();
    start(RESET_MIN_NS);
    check_reset_values();

    drain();
    start_feeder(1, 8, 300, 10);
    configure(OWN_RACK, 100);
    slot(0, 400);
    strobe(1);
    edges(rng.range(40, 300));
    feeding = 0;
    reset_pulse(1, 1, RESET_MIN_NS);
    edges(4);
    host_wait_idle();
    check_reset_values();
    drain();

    // each reset kind asserted across one descriptor's crossing
    for (int step = 0; step < 30; step++) begin
      register_write(0, OWN_RACK);
      table_write(10, entry4(9, -1, -1, -1));
      rx_wait_idle();
      host_push(9, 64 * rng.range(1, 4));
      while (host_queue.size() > 0)
        @(negedge host_clk);
      #(0.35 * step);
      reset_pulse(step % 3 != 2, step % 3 != 1, RESET_MIN_NS);
      edges(12);
      register_write(0, OWN_RACK);
      table_write(10, entry4(9, -1, -1, -1));
      host_push(9, 128);
      host_wait_idle();
      rx_wait_idle();
      edges(4);
      slot(10, 60);
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // config: table write against the slot read, offers, peers, own rack
  // --------------------------------------------------------------------------

  task automatic run_config();
    string offsets;
    start();
    register_write(0, OWN_RACK);
    rx_wait_idle();

    // table write meeting the slot read of its entry, with two more
    // packets right behind it
    for (int offset = -4; offset <= 5; offset++) begin
      table_write(5, entry4(10, 11, -1, -1));
      for (int r = 10; r <= 13; r++)
        host_push(r, 512);
      host_wait_idle();
      rx_wait_idle();
      edges(10);
      fork
        strobe_at(model.edge_count + 6, 5);
        begin
          edges(6 - offset - 1);
          table_write(5, entry4(12, 13, -1, -1));
          table_write(14, entry4(12, -1, -1, -1));
          register_write(9, 0);
        end
      join
      edges(100);
      offsets = {offsets, $sformatf(" %0d", model.slot.edge0 - model.table_write_edge[5])};
    end
    $display("table write to slot start, in edges:%s", offsets);
    strobe(63);
    edges(60);

    // offers while spraying, also in the cycle of a spray cell
    table_write(6, entry4(20, -1, -1, -1));
    for (int r = 30; r <= 33; r++)
      for (int i = 0; i < 4; i++)
        host_push(r, 4096);
    host_wait_idle();
    peer_offer(20, 500);
    rx_wait_idle();
    edges(1100);
    strobe(6);
    edges(200);
    peer_offer(20, 30);
    edges(160);
    peer_offer(20, 0);
    edges(100);
    peer_offer(20, 40);
    edges(200);
    for (int step = 0; step < 12; step++) begin
      peer_offer(20, 6);
      edges(step + 21);
    end
    edges(200);

    // one peer on several uplinks of one entry
    register_write(0, 45);
    table_write(7, entry4(5, 9, 5, 31));
    peer_offer(5, 300);
    peer_offer(9, 20);
    peer_offer(31, 20);
    host_push(9, 640);
    rx_wait_idle();
    edges(8);
    slot(7, 1400);

    // own rack, invalid fields and racks past NUM_VOQ; queued for the own
    // rack until it moves, discarded past NUM_VOQ
    register_write(0, OWN_RACK);
    table_write(8, entry4(OWN_RACK, -1, 14, 15));
    table_write(10, entry4(NUM_VOQ, NUM_VOQ + 5, 63, 14));
    for (int r = NUM_VOQ; r < 64; r++) begin
      host_push(r, 256);
      relay_push(r, 256);
    end
    for (int i = 0; i < 3; i++) begin
      host_push(OWN_RACK, 2048);
      host_push(14, 2048);
      host_push(15, 1024);
    end
    host_wait_idle();
    rx_wait_idle();
    edges(40);
    slot(8, 600);
    register_write(0, 41);
    rx_wait_idle();
    edges(8);
    slot(8, 500);
    slot(10, 200);
    register_write(0, OWN_RACK);

    // slot_cells, spray_threshold, bits and registers that do nothing
    register_write(1, 100);
    register_write(5, 3);
    register_write(9, 0);
    register_write(15, 40);
    table_write(9, entry4(14, 15, 16, 17));
    for (int i = 0; i < 4; i++) begin
      host_push(14, 4096);
      host_push(15, 4096);
      host_push(16, 4096);
      host_push(17, 4096);
    end
    host_wait_idle();
    rx_wait_idle();
    edges(40);
    slot(9, 600);
    register_write(1, 0);
    rx_wait_idle();
    edges(8);
    slot(9, 100);
    register_write(1, 512 + 2048);
    register_write(0, 'h3ff00 | OWN_RACK);
    register_write(2, 200);
    table_write(11, entry4(21, -1, -1, -1));
    peer_offer(21, 500);
    rx_wait_idle();
    edges(1100);
    slot(11, 800);
    register_write(2, 16);
    rx_wait_idle();
    drain();
  endtask

  // --------------------------------------------------------------------------
  // exhaust: full stores, allocation against frees, four heads at once
  // --------------------------------------------------------------------------

  task automatic four_at_once(int rounds);
    table_write(12, entry4(1, 2, 3, 4));
    for (int round = 0; round < rounds; round++) begin
      for (int u = 1; u <= 4; u++)
        host_push(u, 64);
      host_wait_idle();
      rx_wait_idle();
      ready_all(0);
      strobe(12);
      while (up_valid !== 4'hf)
        @(negedge core_clk);
      settle();
      ready_all(100);
      settle();
      ready_all(0);
      edges(20);
      ready_all(100);
    end
  endtask

  task automatic run_exhaust();
    start();
    configure(OWN_RACK, 0);

    // VOQ store: host_desc_ready must fall only when 512 are stored
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 530; i++)
        host_push(rng.range(1, 8), 64 * rng.range(1, 2));
      while (host_queue.size() > 0 && model.host_ready_low < 80)
        @(negedge host_clk);
      if (model.host_count < STORE_ENTRIES)
        model.error($sformatf("VOQ store took only %0d descriptors", model.host_count));
      ready_all(60);
      for (int s = 0; s < 6; s++)
        slot(s % 2, 420);
      ready_all(100);
    end
    host_wait_idle();
    for (int s = 0; s < 4; s++)
      slot(s % 2, 600);

    // appends to a queue whose last descriptor leaves in that cycle
    table_write(10, entry4(9, -1, -1, -1));
    rx_wait_idle();
    host_push(9, 64);
    host_wait_idle();
    for (int step = 0; step < 24; step++) begin
      fork
        slot(10, 40);
        begin
          repeat (step / 2 + 2) @(negedge host_clk);
          host_push(9, 64);
        end
      join
    end

    // relay store: rx_relay_ready falls with fewer than 8 entries free
    for (int i = 0; i < 520; i++)
      relay_push(rng.range(1, 8), 64);
    wait_relay_held();
    if (model.relay_count < STORE_ENTRIES - RELAY_SPACE)
      model.error($sformatf("relay store held off at %0d descriptors", model.relay_count));
    ready_all(60);
    for (int s = 0; s < 6; s++)
      slot(s % 2, 600);
    ready_all(100);

    // random appends and frees on a few racks, then four heads at once
    for (int i = 0; i < 300; i++)
      host_push(rng.range(1, 4), 64);
    table_write(12, entry4(1, 2, 3, 4));
    for (int s = 0; s < 6; s++)
      slot(12, 200);
    four_at_once(6);
    drain();

    // no entry leaked: the stores take 512 again
    for (int i = 0; i < 520; i++)
      host_push(any_rack(), 64);
    while (host_queue.size() > 0 && model.host_ready_low < 80)
      @(negedge host_clk);
    if (model.host_count < STORE_ENTRIES)
      model.error($sformatf("VOQ store took only %0d descriptors after the drain", model.host_count));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // strobe: long, repeated and early strobes, withdrawn commands
  // --------------------------------------------------------------------------

  task automatic run_strobe();
    int edge0;
    start();
    configure(OWN_RACK, 100);
    start_feeder(1, 8, 200, 10);
    wait_backlog('{1, 2, 3, 4}, 100, 2000);

    // held two cycles, then held long
    strobe(0, 2);
    edges(400);
    strobe(1, 40);
    edges(400);

    // repeated within 16 edges, then 15 and 16 edges after the last
    strobe(2);
    edges(3);
    strobe(3);
    edges(400);
    @(negedge core_clk);
    edge0 = model.edge_count + 3;
    strobe_at(edge0, 0);
    strobe_at(edge0 + 15, 1);
    edges(400);
    @(negedge core_clk);
    edge0 = model.edge_count + 3;
    strobe_at(edge0, 2);
    strobe_at(edge0 + 16, 3);
    edges(400);

    // commands left waiting at slot starts are withdrawn and stay queued
    ready_all(25);
    for (int s = 0; s < 40; s++) begin
      if (rng.chance(30))
        strobe(rng.range(0, 3), rng.range(1, 20));
      else
        slot(rng.range(0, 3), rng.range(16, 120));
    end
    ready_all(100);

    // four packers finishing descriptors around the next strobe
    feeding = 0;
    host_wait_idle();
    drain();
    table_write(12, entry4(1, 2, 3, 4));
    table_write(13, entry4(2, 3, 4, 1));
    for (int step = 0; step < 6; step++) begin
      for (int u = 1; u <= 4; u++) begin
        host_push(u, 64);
        host_push(u, 64);
      end
      host_wait_idle();
      rx_wait_idle();
      ready_all(0);
      strobe(12);
      while (up_valid !== 4'hf)
        @(negedge core_clk);
      edges(8);
      edge0 = model.edge_count + 1;
      fork
        strobe_at(edge0 + step, 13);
        begin
          settle();
          ready_all(100);
          settle();
          ready_all(0);
        end
      join
      edges(30);
      ready_all(100);
      edges(30);
    end

    // a strobe high when the core reset ends is one rising edge, so a
    // second one 12 edges later is ignored
    slot_strobe = 1'b1;
    slot_index  = 6'd0;
    reset_pulse(1, 0, 10.0);
    while (model.core_high < 3)
      @(negedge core_clk);
    edge0 = model.edge_count;
    slot_strobe = 1'b0;
    table_write(0, entry4(1, 2, 3, 4));
    host_push(1, 1024);
    host_push(2, 1024);
    strobe_at(edge0 + 12, 0);
    edges(80);
    strobe(0);
    edges(100);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // spray: drained picks, spray-first and four first reads on one store
  // --------------------------------------------------------------------------

  task automatic run_spray();
    int peers[$];
    int spray_peers[4];
    start();
    register_write(0, OWN_RACK);

    // Every rack serves as a peer with a small credit: relay cells across a
    // slot boundary, then direct, then spray from eight deep VOQs, then the
    // credit left, which is none.
    for (int r = 30; r <= 37; r++) begin
      host_push(r, 4096);
      host_push(r, 4096);
    end
    for (int r = 0; r < NUM_VOQ; r++)
      if (r != OWN_RACK && !(r inside {[30:37]})) begin
        peers.push_back(r);
        relay_push(r, 512);
        relay_push(r, 128);
        host_push(r, 256);
        host_push(r, 64);
        peer_offer(r, rng.range(1, 20));
      end
    for (int g = 0; g < 10; g++)
      table_write(32 + g, entry4(peers[4*g], peers[4*g+1], peers[4*g+2], 4*g+3 < peers.size() ? peers[4*g+3] : -1));
    register_write(1, 6);
    edges(1100);
    for (int pass = 0; pass < 3; pass++) begin
      for (int g = 0; g < 10; g++)
        slot(32 + g, 110);
      register_write(1, 16);
    end
    close_slot();

    // Each peer on each uplink gets an offer of one cell while it sprays,
    // and stops after that cell.
    register_write(1, 32);
    for (int turn = 0; turn < 4; turn++)
      for (int g = 0; g < 10; g++) begin
        for (int u = 0; u < 4; u++)
          spray_peers[u] = 4*g + (u + turn) % 4 < peers.size() ? peers[4*g + (u + turn) % 4] : -1;
        table_write(32 + g, entry4(spray_peers[0], spray_peers[1], spray_peers[2], spray_peers[3]));
        foreach (spray_peers[u])
          if (spray_peers[u] >= 0)
            peer_offer(spray_peers[u], 200);
        rx_wait_idle();
        edges(4);
        fork
          slot(32 + g, 110);
          begin
            edges(26);
            foreach (spray_peers[u])
              if (spray_peers[u] >= 0)
                peer_offer(spray_peers[u], 1);
          end
        join
      end
    close_slot();
    register_write(1, 512);
    for (int p = 21; p <= 24; p++)
      peer_offer(p, 100);
    table_write(20, entry4(20, -1, -1, -1));
    table_write(21, entry4(21, 22, 23, 24));
    table_write(22, entry4(30, 31, 32, 33));
    table_write(23, entry4(34, 35, 36, 37));
    rx_wait_idle();

    // a deep VOQ drained to empty just before the strobe
    for (int step = 0; step < 3; step++) begin
      host_push(20, 4096);
      host_push(20, 4096);
      for (int r = 30; r <= 37; r++)
        host_push(r, 1024 + 64 * step);
      host_wait_idle();
      edges(700);
      strobe(20);
      while (model.voq_backlog[20] > 0)
        @(negedge core_clk);
      edges(step);
      host_push(25, 64);
      slot(21, 600);
      close_slot();
      for (int p = 21; p <= 24; p++)
        peer_offer(p, 100);
      rx_wait_idle();
    end

    // four uplinks spray-first on the VOQ store, picks in ranking order
    for (int step = 0; step < 2; step++) begin
      for (int r = 30; r <= 37; r++)
        host_push(r, 1024 + 192 * ((r * 5 + step) % 8));
      host_wait_idle();
      for (int p = 21; p <= 24; p++)
        peer_offer(p, 40 + 8 * step);
      rx_wait_idle();
      edges(1100);
      slot(21, 400);
      close_slot();
    end

    // Credits below the quota, or of 2^k plus a little, make each credit
    // bit decide the quota.
    register_write(1, 128);
    for (int step = 0; step < 3; step++) begin
      for (int r = 30; r <= 37; r++) begin
        host_push(r, 4096);
        host_push(r, 2048 + 64 * ((r * 3 + step) % 8));
      end
      host_wait_idle();
      for (int p = 21; p <= 24; p++)
        peer_offer(p, (p + step) % 3 == 0 ? (1 << rng.range(7, 15)) + rng.range(0, 60) : rng.range(10, 100));
      rx_wait_idle();
      edges(1100);
      slot(21, 600);
      close_slot();
    end

    // credit left from one slot carries into the next without an offer
    table_write(24, entry4(21, 22, 23, 24));
    for (int p = 21; p <= 24; p++)
      peer_offer(p, 150);
    register_write(1, 100);
    rx_wait_idle();
    for (int step = 0; step < 3; step++)
      slot(24, 460);
    close_slot();

    // An offer after the credit has run out lets spraying go on only up to
    // the quota fixed at the decision.
    register_write(1, 512);
    for (int p = 21; p <= 24; p++)
      peer_offer(p, 4 * p - 72);
    rx_wait_idle();
    edges(8);
    fork
      slot(24, 500);
      begin
        edges(160);
        for (int p = 21; p <= 24; p++)
          peer_offer(p, 300);
      end
    join
    close_slot();

    // the deepest VOQ is a peer on each uplink in turn and is never sprayed
    register_write(1, 32);
    for (int i = 0; i < 10; i++)
      host_push(26, 4096);
    for (int p = 21; p <= 24; p++)
      peer_offer(p, 200);
    table_write(25, entry4(26, 21, 22, 23));
    table_write(26, entry4(21, 26, 22, 23));
    table_write(27, entry4(21, 22, 26, 23));
    table_write(28, entry4(21, 22, 23, 26));
    host_wait_idle();
    rx_wait_idle();
    edges(1100);
    for (int k = 0; k < 4; k++)
      slot(25 + k, 300);
    register_write(1, 512);

    // four first reads on the VOQ store, then on the relay store
    for (int r = 30; r <= 37; r++)
      host_push(r, 1024);
    host_wait_idle();
    edges(40);
    slot(22, 300);
    slot(23, 300);
    for (int p = 21; p <= 24; p++)
      relay_push(p, 512);
    rx_wait_idle();
    edges(8);
    slot(21, 300);

    // two on each store
    relay_push(30, 512);
    relay_push(31, 512);
    host_push(32, 512);
    host_push(33, 512);
    host_wait_idle();
    rx_wait_idle();
    edges(40);
    slot(22, 300);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // relay: relay packets, framing, core reset inside a packet, relay space
  // --------------------------------------------------------------------------

  // beat 1 of a relay descriptor left over a core reset, dressed as a header
  task automatic relay_cut_by_reset(logic [63:0] leftover);
    logic [63:0] b;
    b        = rng.next();
    b[63:60] = 4'd4;
    b[11:0]  = 12'd255;
    b[17:12] = 6'd9;
    rx_wait_idle();
    rx_push(b, 1, 0, 1);
    rx_push(leftover, 0, 1, 1);
    hold_for_reset();
    while (rx_queue.size() > 1)
      @(negedge core_clk);
    reset_pulse(1, 0, 8.0);
    rx_wait_idle();
  endtask

  task automatic run_relay();
    logic [63:0] b;
    logic [3:0]  other_types[4] = '{4'd0, 4'd5, 4'd8, 4'd15};
    int          queue_peers[4];
    start();
    register_write(0, OWN_RACK);
    table_write(0, entry4(1, 2, 3, 4));
    for (int r = 1; r <= 4; r++) begin
      relay_push(r, 2048);
      relay_push(r, 64);
      host_push(r, 1024);
    end
    host_wait_idle();
    rx_wait_idle();
    edges(8);
    slot(0, 400);

    // leftovers dressed as a slot_cells write, a table write and an offer
    b = rng.next();
    b[63:60] = 4'd2;
    b[51:48] = 4'd1;
    b[17:0]  = 18'd5;
    relay_cut_by_reset(b);
    b = rng.next();
    b[63:60] = 4'd1;
    b[53:48] = 6'd0;
    b[27:0]  = entry4(1, 2, 3, 4);
    relay_cut_by_reset(b);
    b = rng.next();
    b[63:60] = 4'd3;
    b[53:48] = 6'd1;
    b[15:0]  = 16'd500;
    relay_cut_by_reset(b);

    // nothing was configured by the leftovers
    for (int r = 1; r <= 4; r++)
      host_push(r, 4096);
    for (int r = 30; r <= 33; r++)
      host_push(r, 4096);
    host_wait_idle();
    edges(20);
    slot(0, 200);
    register_write(0, OWN_RACK);
    table_write(0, entry4(1, 2, 3, 4));
    rx_wait_idle();
    edges(8);
    slot(0, 2200);

    // rx_first abandons a packet; a beat outside a packet is dropped
    relay_push(2, 64);
    void'(rx_queue.pop_back());
    register_write(0, OWN_RACK);
    b = rng.next();
    b[63:60] = 4'd1;
    b[53:48] = 6'd0;
    b[27:0]  = entry4(5, 6, 7, 8);
    rx_push(b, 0, 1);
    rx_push(b, 0, 0);

    // packets of the wrong length or type are dropped
    b = rng.next();
    b[63:60] = 4'd1;
    b[53:48] = 6'd0;
    b[27:0]  = entry4(5, 6, 7, 8);
    rx_push(b, 1, 0);
    rx_push(b, 0, 1);
    b = rng.next();
    b[63:60] = 4'd4;
    b[17:12] = 6'd3;
    rx_push(b, 1, 1, 1);
    rx_push(b, 1, 0, 1);
    rx_push(rng.next(), 0, 0, 1);
    rx_push(rng.next(), 0, 1, 1);
    b = rng.next();
    b[63:60] = 4'd2;
    b[51:48] = 4'd1;
    b[17:0]  = 18'd3;
    rx_push(b, 1, 0);
    rx_push(b, 0, 1);
    b = rng.next();
    b[63:60] = 4'd3;
    b[53:48] = 6'd1;
    rx_push(b, 1, 0);
    rx_push(b, 0, 1);
    foreach (other_types[i]) begin
      b = rng.next();
      b[63:60] = other_types[i];
      rx_push(b, 1, 1);
    end
    for (int r = 1; r <= 4; r++) begin
      relay_push(r, 1024);
      host_push(r, 1024);
    end
    host_wait_idle();
    rx_wait_idle();
    edges(8);
    slot(0, 1200);

    // relay and direct cells for the same peers over full slots, with relay
    // descriptors arriving while their peer is served
    register_write(1, 64);
    table_write(1, entry4(5, 6, 7, 8));
    start_feeder(1, 8, 150, 40);
    wait_backlog('{1, 2, 3, 4, 5, 6, 7, 8}, 100, 2000);
    for (int s = 0; s < 8; s++)
      slot(s % 2, 330);
    feeding = 0;
    host_wait_idle();
    rx_wait_idle();
    register_write(1, 512);

    // Every queue holds two descriptors, and two cells a slot leave a
    // partly sent queue to the next slot.
    for (int r = 0; r < NUM_VOQ; r++)
      if (r != OWN_RACK) begin
        relay_push(r, 128);
        relay_push(r, 64);
        host_push(r, 128);
        host_push(r, 64);
      end
    host_wait_idle();
    rx_wait_idle();
    register_write(1, 2);
    for (int g = 0; g < 12; g++) begin
      for (int u = 0; u < 4; u++)
        queue_peers[u] = 4*g + u < OWN_RACK ? 4*g + u : 4*g + u + 1;
      table_write(63, entry4(queue_peers[0], queue_peers[1], queue_peers[2],
                             queue_peers[3] < NUM_VOQ ? queue_peers[3] : -1));
      rx_wait_idle();
      edges(4);
      for (int s = 0; s < 3; s++)
        slot(63, 40);
    end
    drain();

    // After a core reset the relay store fills before the table arrives,
    // and the table write passes the held relay descriptors.
    reset_pulse(1, 0, 10.0);
    edges(4);
    for (int i = 0; i < 520; i++)
      relay_push(rng.range(5, 8), 64);
    wait_relay_held();
    table_write(1, entry4(5, 6, 7, 8));
    while (model.table_write_edge[1] < 0)
      @(negedge core_clk);
    edges(8);
    slot(1, 800);
    slot(1, 800);

    // then against the rule: held in the parser until the store has room
    for (int i = 0; i < 520; i++)
      relay_push(rng.range(5, 8), 64);
    wait_relay_held();
    rx_obey_relay_rule = 0;
    edges(60);
    slot(1, 600);
    slot(1, 600);
    rx_wait_idle();
    rx_obey_relay_rule = 1;
    drain();
  endtask

  // --------------------------------------------------------------------------
  // random: mixed traffic, configuration, backpressure and resets
  // --------------------------------------------------------------------------

  // any rack but the own one
  function automatic int any_rack();
    int rack;
    rack = rng.range(0, NUM_VOQ - 2);
    return rack < OWN_RACK ? rack : rack + 1;
  endfunction

  // peers over every rack, now and then the own rack or one past NUM_VOQ
  function automatic int random_peer();
    if (rng.chance(12))
      return -1;
    if (rng.chance(4))
      return OWN_RACK;
    if (rng.chance(3))
      return rng.range(NUM_VOQ, 63);
    return rng.range(0, NUM_VOQ - 1);
  endfunction

  task automatic random_configuration();
    register_write(0, OWN_RACK);
    for (int i = 0; i < 16; i++)
      table_write(i, entry4(random_peer(), random_peer(), random_peer(), random_peer()));
    for (int p = 0; p < NUM_VOQ; p++)
      peer_offer(p, rng.range(0, 200));
  endtask

  task automatic run_random();
    int kind;
    start();
    start_feeder(0, NUM_VOQ - 1, 60, 15);
    random_configuration();
    rx_wait_idle();

    for (int s = 0; s < 40; s++) begin
      for (int u = 0; u < 4; u++)
        up_ready_percent[u] = rng.chance(50) ? 100 : rng.range(20, 100);
      if (rng.chance(30))
        table_write(rng.range(0, 15), entry4(random_peer(), random_peer(), random_peer(), random_peer()));
      if (rng.chance(40))
        peer_offer(rng.range(0, NUM_VOQ - 1), rng.range(0, 300));
      if (rng.chance(8))
        register_write(1, rng.range(0, 600));
      if (rng.chance(8))
        register_write(2, rng.range(1, 64));
      if (rng.chance(4)) begin
        kind = rng.range(0, 2);
        reset_pulse(kind != 1, kind != 0, RESET_MIN_NS + rng.range(0, 20) * 0.3);
        edges(4);
        if (kind != 1)
          random_configuration();
      end
      if (rng.chance(15))
        strobe(rng.range(0, 15), rng.range(1, 4));
      else
        slot(rng.range(0, 15), rng.range(16, 600));
    end
    register_write(2, 16);
    drain();
  endtask

  initial begin
    #0.01;
    case (test_name)
      "workload":   run_workload();
      "idle":       run_idle();
      "reset_core": run_reset_core();
      "reset_host": run_reset_host();
      "reset_both": run_reset_both();
      "config":     run_config();
      "exhaust":    run_exhaust();
      "strobe":     run_strobe();
      "spray":      run_spray();
      "relay":      run_relay();
      "random":     run_random();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
