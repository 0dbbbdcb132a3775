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

  // spray cells taken at the ports, for the directed credit and threshold checks
  int spray_edge[$];
  int spray_uplink[$];
  int spray_rack[$];

  // every cell taken at the ports while keep_cells is set, for the directed
  // uplink checks
  bit keep_cells = 0;
  int cell_edge[$];
  int cell_uplink[$];
  int cell_rack[$];
  int cell_kind[$];

  // valid and ready of every uplink by edge, and every transfer with its
  // slot, while cadence_on is set, for the command cadence checks
  bit       cadence_on = 0;
  bit [3:0] valid_at[int];
  bit [3:0] ready_at[int];
  int       strobe_edges[$];
  int       cadence_edge[$];
  int       cadence_uplink[$];
  int       cadence_slot[$];
  int       cadence_edge0[$];
  int       cadence_kind[$];
  int       cadence_rack[$];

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
    core_gates_check();
    model.core_edge(core_rst_n, slot_strobe, slot_index,
                    rx_valid, rx_ready, rx_data, rx_first, rx_last, rx_relay_ready,
                    up_valid, up_ready, up0_seen, up_cmd[1], up_cmd[2], up_cmd[3]);
    core_gates_sample();
    for (int u = 0; u < 4; u++)
      if (up_valid[u] === 1'b1 && up_ready[u] === 1'b1 && up_cmd[u][77:76] == 2'(KIND_SPRAY)) begin
        spray_edge.push_back(model.edge_count);
        spray_uplink.push_back(u);
        spray_rack.push_back(int'(up_cmd[u][75:70]));
      end
    for (int u = 0; u < 4; u++)
      if (keep_cells && up_valid[u] === 1'b1 && up_ready[u] === 1'b1) begin
        cell_edge.push_back(model.edge_count);
        cell_uplink.push_back(u);
        cell_rack.push_back(int'(up_cmd[u][75:70]));
        cell_kind.push_back(int'(up_cmd[u][77:76]));
      end
    if (cadence_on)
      cadence_sample();
  end

  // ==========================================================================
  // Spray cells seen at the ports
  // ==========================================================================

  function automatic void spray_clear();
    spray_edge.delete();
    spray_uplink.delete();
    spray_rack.delete();
  endfunction

  // spray cells on one uplink (or any, -1) of one VOQ (or any, -1) in [first, last]
  function automatic int sprays(int uplink, int rack, int first, int last);
    int count;
    count = 0;
    foreach (spray_edge[i])
      if ((uplink < 0 || spray_uplink[i] == uplink) && (rack < 0 || spray_rack[i] == rack) &&
          spray_edge[i] >= first && spray_edge[i] <= last)
        count++;
    return count;
  endfunction

  function automatic void cells_clear();
    cell_edge.delete();
    cell_uplink.delete();
    cell_rack.delete();
    cell_kind.delete();
  endfunction

  // cells on one uplink, of one rack and of one kind (each -1 for any) in [first, last]
  function automatic int cells_seen(int uplink, int rack, int kind, int first, int last);
    int count;
    count = 0;
    foreach (cell_edge[i])
      if ((uplink < 0 || cell_uplink[i] == uplink) && (rack < 0 || cell_rack[i] == rack) &&
          (kind < 0 || cell_kind[i] == kind) && cell_edge[i] >= first && cell_edge[i] <= last)
        count++;
    return count;
  endfunction

  always @(negedge host_clk) begin
    #(host_half_ns - SAMPLE_NS);
    host_taken = (host_desc_valid === 1'b1) && (host_desc_ready === 1'b1);
    host_gates_check();
    model.host_edge($realtime, host_rst_n, core_rst_n,
                    host_desc_valid, host_desc_ready, host_desc_data);
    host_gates_sample();
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Each pulse is checked one sample later, against the levels sampled before
  // its edge and the model's state. Probes exist only in a build with
  // tb/voqtx_gate_probes.sv; elsewhere the gates are reported as not probed.
  // A gate is open while its domain's reset is held and for a few edges
  // after, so those edges are not judged.
  localparam int RESET_GATE_EDGES = 4;
  localparam int DECIDE_EDGES     = 16;
  localparam int FIFO_DRAIN_EDGES = 64;

  int   gate_pulses[PROBES];
  int   gate_checked[PROBES];
  logic ram_enable[PROBES];
  logic rx_valid_seen;
  logic rx_ready_seen;
  logic host_valid_seen;
  bit   read_seen[2][2];
  int   accept_edge[2] = '{-100000, -100000};
  int   host_take_edge = -100000;
  int   host_reset_edge = -100000;

  initial
    foreach (gate_checked[id])
      gate_checked[id] = 0;

  function automatic int new_pulses(int id);
    int count;
    count = voqtx_gate_log::pulses[id] - gate_pulses[id];
    gate_pulses[id] = voqtx_gate_log::pulses[id];
    return count;
  endfunction

  function automatic void gate_judge(int id, bit allowed, string why);
    gate_checked[id]++;
    if (!allowed)
      model.error($sformatf("%s pulsed at edge %0d %s", probe_name(id), model.edge_count, why));
  endfunction

  function automatic void core_gates_check();
    int  edge_now;
    bit  judged;
    int  store;
    if (!voqtx_gate_log::built)
      return;
    edge_now = model.edge_count;
    judged   = model.armed && model.core_low == 0 && model.core_high > RESET_GATE_EDGES;
    for (int id = 0; id < PROBES; id++) begin
      if (id == PROBE_INPUT)
        continue;
      if (new_pulses(id) == 0 || !judged)
        continue;
      store = id == PROBE_VOQ || (id >= PROBE_VOQ_RAM && id < PROBE_TABLE);
      case (id)
        // the 16 cycles after each accepted strobe
        PROBE_DECIDE:
          gate_judge(id, (edge_now - accept_edge[0] >= 1 && edge_now - accept_edge[0] <= DECIDE_EDGES) ||
                         (edge_now - accept_edge[1] >= 1 && edge_now - accept_edge[1] <= DECIDE_EDGES),
                     $sformatf("with no strobe accepted in the %0d edges before", DECIDE_EDGES));

        // A depth change within the ranking's age, or a new own_rack or
        // spray_threshold, which its eligibility follows. A core reset sets
        // both, and its synchronized release comes at the third edge.
        PROBE_RANK:
          gate_judge(id, edge_now - model.last_depth_change <= RANK_AGE_EDGES ||
                         edge_now - model.written_edge[0] <= REG_NEW_EDGES ||
                         edge_now - model.written_edge[2] <= REG_NEW_EDGES ||
                         model.core_high <= 3 + REG_NEW_EDGES,
                     $sformatf("with no depth change for %0d edges", edge_now - model.last_depth_change));

        // the cycle after a read
        PROBE_RELAY, PROBE_VOQ:
          gate_judge(id, read_seen[store][1], "with no read at the edge before");

        // A FIFO word goes on within a few cycles unless the VOQ store is full.
        PROBE_OUTPUT:
          gate_judge(id, edge_now - host_take_edge <= FIFO_DRAIN_EDGES || edge_now - model.crowded_edge <= FIFO_DRAIN_EDGES ||
                         edge_now - host_reset_edge <= FIFO_DRAIN_EDGES,
                     $sformatf("with no host descriptor in the %0d edges before and room in the VOQ store", FIFO_DRAIN_EDGES));

        // A beat waits in the parser only while rx_ready is low.
        PROBE_BEAT:
          gate_judge(id, rx_valid_seen === 1'b1 || rx_ready_seen !== 1'b1, "with rx_valid low and no beat waiting");

        // the write of uplink_off
        PROBE_OFF:
          gate_judge(id, edge_now - model.written_edge[3] >= 0 && edge_now - model.written_edge[3] <= REG_NEW_EDGES,
                     $sformatf("with no write of uplink_off in the %0d edges before", REG_NEW_EDGES));

        // SRAM clocks: a read or a write
        default:
          gate_judge(id, ram_enable[id] === 1'b1, "with ce_in low");
      endcase
    end
  endfunction

  // Levels before the edge that the model has just counted, and reads of
  // each store at it and at the edge before
  function automatic void core_gates_sample();
    int store;
    if (!voqtx_gate_log::built)
      return;
    rx_valid_seen = rx_valid;
    rx_ready_seen = rx_ready;
    if (model.last_accept != accept_edge[0])
      accept_edge = '{model.last_accept, accept_edge[0]};
    for (int s = 0; s < 2; s++) begin
      read_seen[s][1] = read_seen[s][0];
      read_seen[s][0] = 0;
    end
    for (int id = PROBE_RELAY_RAM; id < PROBES; id++) begin
      ram_enable[id] = voqtx_gate_log::enable[id];
      store = id >= PROBE_VOQ_RAM && id < PROBE_TABLE;
      if (id != PROBE_TABLE && voqtx_gate_log::enable[id] === 1'b1 && voqtx_gate_log::write[id] === 1'b0)
        read_seen[store][0] = 1;
    end
  endfunction

  function automatic void host_gates_check();
    bit judged;
    if (!voqtx_gate_log::built)
      return;
    judged = model.host_armed && model.host_low == 0 && model.host_high > RESET_GATE_EDGES;
    if (new_pulses(PROBE_INPUT) == 0 || !judged)
      return;
    gate_judge(PROBE_INPUT, host_valid_seen === 1'b1, "with host_desc_valid low");
  endfunction

  function automatic void host_gates_sample();
    if (!voqtx_gate_log::built)
      return;
    host_valid_seen = host_desc_valid;
    if (host_taken)
      host_take_edge = model.edge_count;
    if (host_rst_n !== 1'b1 || core_rst_n !== 1'b1)
      host_reset_edge = model.edge_count;
  endfunction

  function automatic void gates_report();
    string text;
    if (!voqtx_gate_log::built) begin
      $display("clock gates: not probed, this build has no gate probes");
      return;
    end
    text = "";
    for (int id = 0; id < PROBES; id++) begin
      if (!voqtx_gate_log::found[id])
        model.error($sformatf("no probe in %s", probe_name(id)));
      text = {text, $sformatf(" %s %0d", probe_name(id), gate_checked[id])};
    end
    $display("clock gate pulses checked:%s", text);
  endfunction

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

  // With ready_together set, all four ready rise together once all four
  // valid are high, as a fetch engine that serves the uplinks in step does.
  // A ready_wait_limit above 0 also raises them once some valid has waited
  // that many edges, so that uplinks with cells left go on after the others
  // have run out.
  bit ready_together   = 0;
  int ready_wait_limit = 0;
  int ready_waited     = 0;

  always @(negedge core_clk) begin
    bit go;
    if (up_valid === 4'b1111 || up_valid === 4'b0000)
      ready_waited = 0;
    else
      ready_waited++;
    go = up_valid === 4'b1111 || (ready_wait_limit > 0 && ready_waited >= ready_wait_limit);
    for (int u = 0; u < 4; u++)
      up_ready[u] <= ready_together ? go : rng.range(0, 99) < up_ready_percent[u];
  end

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

  string case_names[CASES] = '{"relay_first", "direct_first", "four_reads_one_store", "spray_first"};

  task automatic finish_run();
    model.close();
    if (model.slots_started > 0)
      $display("FIGURE slot_latency %0d", model.worst_latency);
    for (int c = 0; c < CASES; c++)
      if (model.case_count[c] > 0)
        $display("slot latency %s worst %0d (%0d first commands)", case_names[c], model.case_worst[c], model.case_count[c]);
      else
        $display("slot latency %s worst none", case_names[c]);
    $display("cells %0d (relay %0d, direct %0d, spray %0d), slots %0d, first commands %0d",
             model.transfers, model.transfers_kind[KIND_RELAY], model.transfers_kind[KIND_DIRECT],
             model.transfers_kind[KIND_SPRAY], model.slots_started, model.slots_launched);
    $display("quotas checked %0d (spray %0d), entries either way %0d, withdrawn %0d, spray at an offer %0d, spray first %0d, picks checked %0d, four last cells %0d, host descriptors settled after a reset %0d",
             model.seen_quota, model.seen_spray_quota, model.seen_either, model.seen_withdrawn, model.seen_offer_race,
             model.seen_spray_first, model.seen_picks, model.seen_four_last, model.seen_uncertain);
    if (model.seen_off_slots > 0)
      $display("slots with uplinks out of service %0d, first commands on the others %0d, worst latency %0d",
               model.seen_off_slots, model.seen_off_launches, model.off_worst_latency);
    gates_report();
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  endtask

  initial begin
    realtime limit_ns;
    limit_ns = 120000.0;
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

  // Spray cells of one VOQ in a slot to a peer with credit, against the count due
  task automatic spray_slot(int index, int peer, int credit, int voq, int due, string setting);
    int seen;
    if (credit > 0)
      peer_offer(peer, credit);
    rx_wait_idle();
    edges(8);
    spray_clear();
    slot(index, 120);
    seen = sprays(-1, voq, 0, 1 << 30);
    $display("%s: %0d spray cells of VOQ %0d, %0d due", setting, seen, voq, due);
    if (seen != due || sprays(-1, -1, 0, 1 << 30) != seen)
      model.error($sformatf("%s: %0d spray cells of VOQ %0d and %0d of others, %0d due",
                            setting, seen, voq, sprays(-1, -1, 0, 1 << 30) - seen, due));
  endtask

  // Writes to spray_threshold and own_rack while no depth changes: VOQ 9 at
  // 10 cells is the only queue with cells, and every write is followed by a
  // slot to peer 22 with a credit of 4.
  task automatic threshold_without_traffic();
    register_write(0, OWN_RACK);
    register_write(1, 512);
    register_write(2, 20);
    table_write(12, entry4(22, -1, -1, -1));
    host_push(9, 640);
    host_wait_idle();
    rx_wait_idle();
    edges(1100);
    spray_slot(12, 22, 4, 9, 0, "threshold 20, VOQ 9 at 10 cells");

    register_write(2, 5);
    spray_slot(12, 22, 0, 9, 4, "threshold lowered to 5");

    host_push(9, 256);
    host_wait_idle();
    edges(1100);
    register_write(2, 20);
    spray_slot(12, 22, 4, 9, 0, "threshold raised to 20");

    register_write(2, 5);
    register_write(0, 9);
    spray_slot(12, 22, 0, 9, 0, "threshold 5, own rack 9");

    register_write(0, OWN_RACK);
    spray_slot(12, 22, 0, 9, 4, "own rack back to 40");
    close_slot();
  endtask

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

    // threshold and own rack written with the ranking at rest
    threshold_without_traffic();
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

    // The relay store fills again from its free lists and drains through one
    // uplink, one free every four cycles with no append between, twice.
    drain();
    table_write(13, entry4(9, -1, -1, -1));
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < STORE_ENTRIES - RELAY_SPACE; i++)
        relay_push(9, 64);
      rx_wait_idle();
      if (model.relay_count < STORE_ENTRIES - RELAY_SPACE)
        model.error($sformatf("relay store took only %0d descriptors on refill %0d", model.relay_count, round));
      edges(8);
      slot(13, 2100);
    end
    close_slot();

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

  // An offer of 5 after 10 spray cells from a credit of 100: the spray cells
  // taken from edge w + 2 of the offer stop at 5 (4 when the cell at w + 1
  // counted against the new credit), and a later slot with no offer sprays
  // none, so the credit neither wrapped nor kept its old value.
  task automatic offer_while_spraying(int peer, int index);
    int offer_at;
    int early;
    int late;
    bit slot_done;
    for (int r = 34; r <= 35; r++)
      for (int i = 0; i < 3; i++)
        host_push(r, 4096);
    table_write(index, entry4(peer, -1, -1, -1));
    peer_offer(peer, 100);
    host_wait_idle();
    rx_wait_idle();
    edges(1100);
    spray_clear();
    slot_done = 0;
    fork
      begin
        slot(index, 700);
        slot_done = 1;
      end
      begin
        offer_at = -1;
        while (!slot_done && sprays(0, -1, 0, 1 << 30) < 10)
          @(negedge core_clk);
        if (slot_done) begin
          model.error($sformatf("peer %0d: %0d spray cells from a credit of 100", peer, sprays(0, -1, 0, 1 << 30)));
        end else begin
          peer_offer(peer, 5);
          rx_wait_idle();
          offer_at = model.offer_edge[peer];
          while (!slot_done && sprays(0, -1, offer_at + 2, 1 << 30) <= 5)
            @(negedge core_clk);
          if (!slot_done)
            model.error($sformatf("peer %0d: a sixth spray cell after an offer of 5 at edge %0d", peer, offer_at));
        end
      end
    join
    if (offer_at >= 0) begin
      early = sprays(0, -1, offer_at + 1, offer_at + 1);
      late  = sprays(0, -1, offer_at + 2, 1 << 30);
      $display("offer of 5 at edge %0d after %0d spray cells: %0d at edge %0d, %0d after",
               offer_at, sprays(0, -1, 0, offer_at), early, offer_at + 1, late);
      if (!(late == 5 || (early == 1 && late == 4)))
        model.error($sformatf("peer %0d: %0d spray cells after an offer of 5 at edge %0d (%0d at edge %0d), 5 due",
                              peer, late, offer_at, early, offer_at + 1));
    end
    spray_clear();
    slot(index, 300);
    if (sprays(0, -1, 0, 1 << 30) != 0)
      model.error($sformatf("peer %0d: %0d spray cells in a slot with no credit left", peer, sprays(0, -1, 0, 1 << 30)));
    close_slot();
  endtask

  // Each peer, on each uplink in turn, has one direct cell and a credit of
  // one, so exactly one spray cell follows the direct cell. A second pass
  // with no offer sprays nothing, since the credit is spent.
  task automatic credit_rotation(int sources[$], int peers[$]);
    int groups;
    int fields[4];
    int index;
    // sources deep over the ranking's age, so that the model knows the quota
    foreach (sources[i])
      host_push(sources[i], 4096);
    host_wait_idle();
    edges(1100);
    groups = (peers.size() + 3) / 4;
    for (int turn = 0; turn < 4; turn++)
      for (int pass = 0; pass < 2; pass++) begin
        foreach (peers[i]) begin
          host_push(peers[i], 64);
          if (pass == 0)
            peer_offer(peers[i], 1);
        end
        host_wait_idle();
        rx_wait_idle();
        edges(30);
        for (int g = 0; g < groups; g++) begin
          for (int u = 0; u < 4; u++) begin
            index = 4*g + u;
            fields[(u + turn) % 4] = index < peers.size() ? peers[index] : -1;
          end
          table_write(63, entry4(fields[0], fields[1], fields[2], fields[3]));
          rx_wait_idle();
          edges(4);
          slot(63, 44);
        end
      end
    close_slot();
  endtask

  // One slot with the VOQs of a settled ranking at given depths, place 0
  // deepest, and the peer of each field taken from a place (-1 for an
  // invalid field). A peer is never sprayed, wherever it stands.
  task automatic peers_in_ranking(int racks[$], int depths[$], int places[4]);
    int need;
    int fields[4];
    foreach (racks[i]) begin
      need = depths[i] - model.voq_backlog[racks[i]];
      while (need > 0) begin
        host_push(racks[i], 64 * (need > 64 ? 64 : need));
        need -= 64;
      end
    end
    foreach (places[u])
      fields[u] = places[u] >= 0 ? racks[places[u]] : -1;
    table_write(60, entry4(fields[0], fields[1], fields[2], fields[3]));
    foreach (fields[u])
      if (fields[u] >= 0 && fields[u] != OWN_RACK)
        peer_offer(fields[u], 32);
    host_wait_idle();
    rx_wait_idle();
    edges(300);
    slot(60, 260);
  endtask

  // top a VOQ up to a depth in cells
  function automatic void fill_to(int rack, int cells);
    int need;
    need = cells - model.voq_backlog[rack];
    while (need > 0) begin
      host_push(rack, 64 * (need > 64 ? 64 : need));
      need -= 64;
    end
  endfunction

  function automatic logic [27:0] single_field(int uplink, int peer);
    int fields[4];
    foreach (fields[u])
      fields[u] = u == uplink ? peer : -1;
    return entry4(fields[0], fields[1], fields[2], fields[3]);
  endfunction

  // Two spray-first slots back to back on one uplink, with a credit of 3
  // and then 40 for peer 27 and VOQ 31 deep: the second sprays 40 cells.
  task automatic spray_first_twice(int uplink);
    int edge0;
    fill_to(31, 64);
    table_write(45, single_field(uplink, 27));
    peer_offer(27, 3);
    host_wait_idle();
    rx_wait_idle();
    edges(150);
    slot(45, 40);
    peer_offer(27, 40);
    rx_wait_idle();
    edges(8);
    spray_clear();
    edge0 = model.edge_count + 1;
    slot(45, 200);
    if (sprays(uplink, -1, edge0, 1 << 30) != 40)
      model.error($sformatf("uplink %0d: %0d spray cells after a spray-first slot of 3, 40 due",
                            uplink, sprays(uplink, -1, edge0, 1 << 30)));
  endtask

  // Slot A drains VOQ 26 (3 cells) as its peer, and slot B starts a few
  // edges later with a credit of 2 for peer 27. VOQ 26 may still stand
  // first in the ranking with no cells left, and VOQ 28 (2 cells) is the
  // only other VOQ at the threshold of 2, so B sprays 2 cells whichever
  // pick holds them.
  task automatic drained_first_pick(int uplink, int gap);
    int edge0;
    fill_to(26, 3);
    fill_to(28, 2);
    table_write(46, single_field(uplink, 26));
    table_write(47, single_field(uplink, 27));
    peer_offer(26, 0);
    peer_offer(27, 2);
    host_wait_idle();
    rx_wait_idle();
    edges(150);
    spray_clear();
    @(negedge core_clk);
    edge0 = model.edge_count + 3;
    strobe_at(edge0, 46);
    strobe_at(edge0 + gap, 47);
    edges(80);
    if (sprays(uplink, -1, edge0 + gap, 1 << 30) != 2)
      model.error($sformatf("uplink %0d: %0d spray cells %0d edges after its first pick was drained, 2 due",
                            uplink, sprays(uplink, -1, edge0 + gap, 1 << 30), gap));
  endtask

  task automatic run_spray();
    int peers[$];
    int spray_sources[$];
    int spray_peers[4];
    int ranked[$];
    int depths[$];
    int places[4];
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

    // spray quotas that become known after the slot's first cycles
    drain();
    register_write(2, 2);
    for (int u = 0; u < 4; u++)
      spray_first_twice(u);
    close_slot();
    drain();
    for (int u = 0; u < 4; u++)
      for (int gap = 16; gap <= 18; gap++)
        drained_first_pick(u, gap);
    close_slot();

    // Peers at each of the first twelve places of the ranking, on each
    // field. Past place 7 the own rack and the other three peers stand
    // above, so a peer there still comes within the eight picks if it is
    // taken for a candidate.
    drain();
    register_write(2, 2);
    rx_wait_idle();
    ranked.delete();
    depths.delete();
    for (int i = 0; i < 8; i++) begin
      ranked.push_back(30 + i);
      depths.push_back(9 - i);
    end
    for (int j = 0; j < 8; j++) begin
      for (int u = 0; u < 4; u++)
        places[u] = (j + 2 * u) % 8;
      peers_in_ranking(ranked, depths, places);
    end
    ranked = '{OWN_RACK, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 41, 42};
    depths.delete();
    for (int i = 0; i < ranked.size(); i++)
      depths.push_back(14 - i);
    for (int k = 8; k < 12; k++)
      for (int f = 0; f < 4; f++) begin
        for (int u = 0; u < 4; u++)
          places[u] = u == f ? k : 1 + (u + 4 - f - 1) % 4;
        peers_in_ranking(ranked, depths, places);
      end
    close_slot();
    register_write(2, 16);
    rx_wait_idle();

    // credit spent by spray cells alone, every peer on every uplink
    drain();
    register_write(0, OWN_RACK);
    register_write(1, 512);
    peers.delete();
    spray_sources.delete();
    for (int r = 0; r < NUM_VOQ; r++)
      if (r != OWN_RACK && !(r inside {[30:37]}))
        peers.push_back(r);
    for (int r = 30; r <= 37; r++)
      spray_sources.push_back(r);
    credit_rotation(spray_sources, peers);
    drain();
    edges(1100);
    peers.delete();
    spray_sources.delete();
    for (int r = 0; r < 8; r++) begin
      peers.push_back(30 + r);
      spray_sources.push_back(r);
    end
    credit_rotation(spray_sources, peers);

    // an offer that lowers the credit while the peer is sprayed
    drain();
    register_write(1, 512);
    rx_wait_idle();
    offer_while_spraying(27, 29);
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

    // Each relay queue and VOQ sends a last cell on each uplink in turn. A
    // fifth turn shows a backlog or head that a cell of the fourth left wrong.
    register_write(1, 2);
    for (int turn = 0; turn < 5; turn++) begin
      for (int r = 0; r < NUM_VOQ; r++)
        if (r != OWN_RACK) begin
          relay_push(r, 64);
          host_push(r, 64);
        end
      host_wait_idle();
      rx_wait_idle();
      edges(30);
      for (int g = 0; g < 12; g++) begin
        for (int u = 0; u < 4; u++) begin
          queue_peers[(u + turn) % 4] = 4*g + u < OWN_RACK ? 4*g + u : 4*g + u + 1;
          if (queue_peers[(u + turn) % 4] >= NUM_VOQ)
            queue_peers[(u + turn) % 4] = -1;
        end
        table_write(63, entry4(queue_peers[0], queue_peers[1], queue_peers[2], queue_peers[3]));
        rx_wait_idle();
        edges(4);
        slot(63, 40);
      end
    end
    close_slot();
    register_write(1, 512);

    // The relay store turns over three times behind deep queues, so that
    // entries are freed and linked again while their queues wait.
    table_write(2, entry4(5, 6, 7, 8));
    for (int i = 0; i < 1600; i++)
      relay_push(5 + i % 4, 128);
    wait_relay_held();
    while (rx_queue.size() > 0)
      slot(2, 2100);
    slot(2, 2100);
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

  // --------------------------------------------------------------------------
  // uplink_off: uplinks taken out of service and brought back
  // --------------------------------------------------------------------------

  // write uplink_off so that the next strobe surely sees the new value
  task automatic set_uplinks_off(int value);
    register_write(3, value);
    rx_wait_idle();
    while (model.edge_count < model.written_edge[3] + 4)
      @(negedge core_clk);
  endtask

  function automatic string bits_text(int bits);
    return $sformatf("%b", 4'(bits));
  endfunction

  // One slot on an entry whose peers are the racks listed. Uplink u must
  // send all queued cells of served[u], and nothing else (-1: nothing at
  // all); a peer that no uplink serves keeps its cells.
  task automatic expect_served(int index, int peers[$], int served[$], string setting);
    int due[RACKS];
    int edge0;
    int want;
    int seen;
    bit taken;
    foreach (peers[i])
      fill_to(peers[i], 2);
    host_wait_idle();
    rx_wait_idle();
    edges(12);
    foreach (peers[i])
      due[peers[i]] = model.voq_backlog[peers[i]] + model.relay_backlog[peers[i]];
    cells_clear();
    edge0 = model.edge_count + 1;
    slot(index, 48);
    for (int u = 0; u < 4; u++) begin
      want = served[u] >= 0 ? due[served[u]] : 0;
      seen = cells_seen(u, -1, -1, edge0 + 2, 1 << 30);
      if (seen != want || (served[u] >= 0 && cells_seen(u, served[u], -1, edge0 + 2, 1 << 30) != want))
        model.error($sformatf("%s: uplink %0d sent %0d cells, %0d of rack %0d due", setting, u, seen, want, served[u]));
    end
    foreach (peers[i]) begin
      taken = 0;
      foreach (served[u])
        if (served[u] == peers[i])
          taken = 1;
      if (!taken && cells_seen(-1, peers[i], -1, edge0 + 2, 1 << 30) != 0)
        model.error($sformatf("%s: rack %0d, which no uplink serves, sent cells", setting, peers[i]));
    end
  endtask

  // Peer 6 on every field of entry 50: the lowest uplink in service serves it.
  task automatic lowest_in_service(int value);
    int served[$];
    int bits;
    bits = value & 'hf;
    served = '{-1, -1, -1, -1};
    for (int u = 3; u >= 0; u--)
      if (!bits[u]) begin
        served = '{-1, -1, -1, -1};
        served[u] = 6;
      end
    set_uplinks_off(value);
    expect_served(50, '{6}, served, $sformatf("uplink_off %h", value));
  endtask

  // Peer 5 stands on uplinks 0 and 1 of entry 51, so uplink 0 serves it in
  // service and uplink 1 with uplink 0 out. A write that ends at edge w meets
  // a slot whose edge 0 is w + offset, and the uplink that sends the 2 cells
  // of VOQ 5 shows which value the slot took.
  task automatic off_near_strobe(int old_value, int new_value);
    int    offset;
    int    lag;
    int    push_edge;
    int    target;
    int    edge0;
    int    seen;
    int    old_uplink;
    int    new_uplink;
    int    on_old;
    int    on_new;
    bit    done[9];
    bit    took_old;
    bit    took_new;
    string outcome;
    string text;
    old_uplink = old_value[0] ? 1 : 0;
    new_uplink = new_value[0] ? 1 : 0;
    table_write(51, entry4(5, 5, -1, -1));
    foreach (done[i])
      done[i] = 0;
    lag  = 1;
    text = "";
    for (int attempt = 0; attempt < 24; attempt++) begin
      offset = 99;
      for (int i = 8; i >= 0; i--)
        if (!done[i])
          offset = i - 3;
      if (offset == 99)
        break;
      set_uplinks_off(old_value);
      fill_to(5, 2);
      host_wait_idle();
      rx_wait_idle();
      edges(12);
      cells_clear();
      @(negedge core_clk);
      target = model.edge_count + 9;
      fork
        strobe_at(target, 51);
        begin
          while (model.edge_count < target - offset - lag)
            @(negedge core_clk);
          push_edge = model.edge_count;
          register_write(3, new_value);
          while (model.written_edge[3] < push_edge)
            @(negedge core_clk);
        end
      join
      edges(40);
      lag    = model.written_edge[3] - push_edge;
      edge0  = model.slot.edge0;
      offset = edge0 - model.written_edge[3];
      on_old = cells_seen(old_uplink, 5, -1, edge0 + 2, 1 << 30);
      on_new = cells_seen(new_uplink, 5, -1, edge0 + 2, 1 << 30);
      seen   = cells_seen(-1, -1, -1, edge0 + 2, 1 << 30);
      took_old = on_old == 2 && seen == 2;
      took_new = on_new == 2 && seen == 2;
      if (offset <= -REG_OLD_EDGES && !took_old)
        model.error($sformatf("uplink_off %s to %s at edge %0d, slot at %0d: %0d and %0d cells on uplinks %0d and %0d, old value due",
                              bits_text(old_value), bits_text(new_value), model.written_edge[3], edge0, on_old, seen - on_old, old_uplink, new_uplink));
      else if (offset >= REG_NEW_EDGES && !took_new)
        model.error($sformatf("uplink_off %s to %s at edge %0d, slot at %0d: %0d and %0d cells on uplinks %0d and %0d, new value due",
                              bits_text(old_value), bits_text(new_value), model.written_edge[3], edge0, on_new, seen - on_new, new_uplink, old_uplink));
      else if (!took_old && !took_new)
        model.error($sformatf("uplink_off %s to %s at edge %0d, slot at %0d: %0d cells on uplink %0d, %0d on uplink %0d, %0d in all",
                              bits_text(old_value), bits_text(new_value), model.written_edge[3], edge0, on_old, old_uplink, on_new, new_uplink, seen));
      if (offset >= -3 && offset <= 5 && !done[offset + 3]) begin
        done[offset + 3] = 1;
        outcome = took_old ? "old" : "new";
        if (!took_old && !took_new)
          outcome = "neither";
        text = {text, $sformatf(" %0d %s", offset, outcome)};
      end
    end
    $display("uplink_off %s to %s, slot edge 0 less write edge:%s", bits_text(old_value), bits_text(new_value), text);
    foreach (done[i])
      if (!done[i])
        model.error($sformatf("uplink_off %s to %s: no slot at offset %0d of the write", bits_text(old_value), bits_text(new_value), i - 3));
  endtask

  // All four uplinks out: the slot in progress goes on, later slots are
  // accepted and send nothing, and queues and credits wait unchanged until
  // the uplinks come back.
  task automatic all_uplinks_off();
    int edge0;
    int write_edge;
    int seen;
    table_write(52, entry4(1, 2, 3, 4));
    table_write(53, entry4(9, -1, -1, -1));
    for (int r = 1; r <= 4; r++) begin
      host_push(r, 192);
      relay_push(r, 128);
      peer_offer(r, 6);
    end
    for (int r = 30; r <= 33; r++)
      host_push(r, 2048);
    host_push(9, 2560);
    host_wait_idle();
    rx_wait_idle();
    edges(1100);

    // the write meets a slot that sends VOQ 9 on uplink 0
    cells_clear();
    slot(53, 30);
    register_write(3, 'hf);
    rx_wait_idle();
    write_edge = model.written_edge[3];
    edges(40);
    if (cells_seen(0, 9, -1, write_edge + REG_NEW_EDGES, 1 << 30) == 0)
      model.error("uplink 0 stopped its slot when it was taken out of service");

    // A strobe that was not accepted would leave VOQ 9 sending.
    cells_clear();
    edge0 = model.edge_count + 1;
    slot(52, 60);
    slot(53, 60);
    slot(52, 60);
    seen = cells_seen(-1, -1, -1, edge0 + 2, 1 << 30);
    $display("all uplinks out: %0d cells in three slots, %0d slots started", seen, model.slots_started);
    if (seen != 0)
      model.error($sformatf("%0d cells sent with every uplink out of service", seen));

    // back in service, bits above 3 set: each peer's 5 cells, and 6 spray
    // cells from its untouched credit
    set_uplinks_off('h3fff0);
    cells_clear();
    edge0 = model.edge_count + 1;
    slot(52, 200);
    for (int u = 0; u < 4; u++) begin
      seen = cells_seen(u, u + 1, KIND_RELAY, edge0 + 2, 1 << 30) + cells_seen(u, u + 1, KIND_DIRECT, edge0 + 2, 1 << 30);
      if (seen != 5)
        model.error($sformatf("uplink %0d back in service: %0d relay and direct cells of peer %0d, 5 queued", u, seen, u + 1));
      seen = cells_seen(u, -1, KIND_SPRAY, edge0 + 2, 1 << 30);
      if (seen != 6)
        model.error($sformatf("uplink %0d back in service: %0d spray cells, credit 6", u, seen));
    end
    slot(53, 200);
    if (model.voq_backlog[9] != 0)
      model.error($sformatf("VOQ 9 kept %0d cells after a slot back in service", model.voq_backlog[9]));
    close_slot();
  endtask

  // Peers 20 to 23 on entry 54 have credit and no cells of their own. The
  // peers of uplinks out of service stand deepest and are eligible, then
  // VOQs 30 to 35; with n uplinks in service, a_i sprays the i-th and the
  // (n+i)-th eligible VOQ whole, and the rest stay.
  task automatic picks_without(int bits);
    int peers[4];
    int order[$];
    int depth[$];
    int active[$];
    int owner;
    int edge0;
    int seen;
    int total;
    string text;
    peers = '{20, 21, 22, 23};
    for (int u = 0; u < 4; u++)
      if (bits[u]) begin
        order.push_back(peers[u]);
        depth.push_back(31 - order.size());
      end else begin
        active.push_back(u);
      end
    for (int r = 30; r <= 35; r++) begin
      order.push_back(r);
      depth.push_back(54 - r);
    end
    foreach (order[i])
      fill_to(order[i], depth[i]);
    table_write(54, entry4(peers[0], peers[1], peers[2], peers[3]));
    host_wait_idle();
    edges(1100);
    foreach (peers[u])
      peer_offer(peers[u], 200);
    set_uplinks_off(bits);
    cells_clear();
    edge0 = model.edge_count + 1;
    slot(54, 300);
    text = "";
    foreach (order[i]) begin
      owner = -1;
      foreach (active[a])
        if (i == a || i == active.size() + a)
          owner = active[a];
      total = cells_seen(-1, order[i], KIND_SPRAY, edge0 + 2, 1 << 30);
      seen  = owner >= 0 ? cells_seen(owner, order[i], KIND_SPRAY, edge0 + 2, 1 << 30) : 0;
      text  = {text, $sformatf(" %0d:%0d", order[i], owner)};
      if (owner >= 0 && (seen != depth[i] || total != seen))
        model.error($sformatf("uplink_off %s: VOQ %0d sprayed %0d cells, %0d of them on uplink %0d, %0d due there",
                              bits_text(bits), order[i], total, seen, owner, depth[i]));
      if (owner < 0 && total != 0)
        model.error($sformatf("uplink_off %s: VOQ %0d sprayed %0d cells, no pick", bits_text(bits), order[i], total));
    end
    for (int u = 0; u < 4; u++)
      if (bits[u] && cells_seen(u, -1, -1, edge0 + 2, 1 << 30) != 0)
        model.error($sformatf("uplink_off %s: uplink %0d sent cells", bits_text(bits), u));
    $display("uplink_off %s, spray picks by VOQ:uplink%s", bits_text(bits), text);
  endtask

  // Racks 11 to 14 hold relay and host messages of several cells, and a
  // slot takes 5 cells an uplink, so messages span slots. Uplinks go out
  // and come back between slots and within them; the scoreboard checks each
  // cell against its queue head, and the count is checked here.
  task automatic off_and_on_with_traffic();
    int pushed;
    int seen;
    pushed = 0;
    register_write(1, 5);
    table_write(55, entry4(11, 12, 13, 14));
    table_write(56, entry4(12, 11, 14, 13));
    for (int r = 11; r <= 14; r++) begin
      relay_push(r, 192);
      relay_push(r, 64);
      host_push(r, 320);
      host_push(r, 64);
      host_push(r, 448);
      pushed += 17;
    end
    host_wait_idle();
    rx_wait_idle();
    edges(30);
    cells_clear();
    for (int s = 0; s < 16; s++) begin
      if (rng.chance(60))
        set_uplinks_off(rng.range(0, 15));
      fork
        slot(55 + s % 2, 48);
        if (rng.chance(40)) begin
          edges(rng.range(4, 30));
          register_write(3, rng.range(0, 15));
        end
      join
    end
    set_uplinks_off(0);
    register_write(1, 512);
    drain();
    seen = 0;
    for (int r = 11; r <= 14; r++)
      seen += cells_seen(-1, r, -1, 0, 1 << 30);
    $display("racks 11 to 14: %0d cells sent, %0d queued", seen, pushed);
    if (seen != pushed)
      model.error($sformatf("racks 11 to 14: %0d cells sent, %0d queued", seen, pushed));
  endtask

  task automatic run_uplink_off();
    int bits;
    keep_cells = 1;
    start();
    register_write(0, OWN_RACK);
    table_write(50, entry4(6, 6, 6, 6));
    rx_wait_idle();

    // every value, with and without bits above 3
    for (int k = 0; k < 16; k++) begin
      bits = (7 * k) % 16;
      lowest_in_service(k % 2 ? 'h3fff0 | bits : bits);
    end
    lowest_in_service('h3fff0);

    // neighbours of register 3 leave it alone
    set_uplinks_off(0);
    register_write(7, 'hf);
    register_write(11, 'hf);
    register_write(15, 'hf);
    register_write(2, 'h3ffff);
    register_write(2, 16);
    rx_wait_idle();
    edges(6);
    expect_served(50, '{6}, '{6, -1, -1, -1}, "registers 7, 11 and 15 written");

    // a higher uplink with the same peer serves it while the lower is out
    table_write(57, entry4(6, 7, 6, 8));
    set_uplinks_off('b0001);
    expect_served(57, '{6, 7, 8}, '{-1, 7, 6, 8}, "uplink_off 0001, peer 6 on uplinks 0 and 2");
    set_uplinks_off('b0100);
    expect_served(57, '{6, 7, 8}, '{6, 7, -1, 8}, "uplink_off 0100, peer 6 on uplinks 0 and 2");
    set_uplinks_off('b0101);
    expect_served(57, '{6, 7, 8}, '{-1, 7, -1, 8}, "uplink_off 0101, peer 6 on uplinks 0 and 2");

    // a write near the strobe, setting and clearing
    off_near_strobe('b0000, 'b0001);
    off_near_strobe('b0001, 'b0000);
    close_slot();

    all_uplinks_off();
    drain();

    // spray picks with the active set taken without the uplinks out
    picks_without('b0001);
    picks_without('b0010);
    picks_without('b0100);
    picks_without('b1000);
    picks_without('b0101);
    set_uplinks_off(0);
    close_slot();
    drain();

    off_and_on_with_traffic();

    // a host reset keeps the register, a core reset clears it
    set_uplinks_off('b0001);
    reset_pulse(0, 1, RESET_MIN_NS);
    edges(12);
    expect_served(50, '{6}, '{-1, 6, -1, -1}, "uplink_off 0001 after a host reset");
    set_uplinks_off('hf);
    reset_pulse(1, 0, 10.0);
    edges(4);
    register_write(0, OWN_RACK);
    table_write(50, entry4(6, 6, 6, 6));
    table_write(52, entry4(1, 2, 3, 4));
    rx_wait_idle();
    expect_served(50, '{6}, '{6, -1, -1, -1}, "uplink_off 1111 and a core reset");
    expect_served(52, '{1, 2, 3, 4}, '{1, 2, 3, 4}, "uplink_off 1111 and a core reset");
    drain();
  endtask

  // --------------------------------------------------------------------------
  // uplink_random: random uplink_off values near strobes in mixed traffic
  // --------------------------------------------------------------------------

  // Writes stay 8 edges apart, so that no slot can see more than one of them
  // land.
  task automatic random_uplinks_off();
    rx_wait_idle();
    while (model.edge_count < model.written_edge[3] + 8)
      @(negedge core_clk);
    register_write(3, rng.range(0, 15) | (rng.chance(20) ? rng.range(1, 'h3fff) << 4 : 0));
    edges(rng.range(0, 8));
  endtask

  task automatic run_uplink_random();
    int kind;
    start();
    start_feeder(0, NUM_VOQ - 1, 60, 15);
    random_configuration();
    rx_wait_idle();

    for (int s = 0; s < 30; s++) begin
      for (int u = 0; u < 4; u++)
        up_ready_percent[u] = rng.chance(50) ? 100 : rng.range(20, 100);
      if (rng.chance(30))
        table_write(rng.range(0, 15), entry4(random_peer(), random_peer(), random_peer(), random_peer()));
      if (rng.chance(40))
        peer_offer(rng.range(0, NUM_VOQ - 1), rng.range(0, 300));
      if (rng.chance(8))
        register_write(1, rng.range(0, 600));
      if (rng.chance(50))
        random_uplinks_off();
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
        slot(rng.range(0, 15), rng.range(16, 300));
    end
    set_uplinks_off(0);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // register_window: writes of registers 0 to 2 near a strobe
  // --------------------------------------------------------------------------

  // write a register so that the next strobe surely sees the new value
  task automatic set_register(int number, int value);
    register_write(number, value);
    rx_wait_idle();
    while (model.edge_count < model.written_edge[number] + REG_NEW_EDGES - 1)
      @(negedge core_clk);
  endtask

  // Each register has an entry on which a slot shows its value in two counts:
  // own_rack on entry 58 (peers 5 and 6, 2 cells each), slot_cells on entry
  // 59 (peer 7, 6 cells), spray_threshold on entry 60 (peer 22 with a credit
  // of 4, VOQ 9 at 6 to 10 cells and ranked).
  localparam int WINDOW_INDEX[3] = '{58, 59, 60};

  task automatic window_fill(int number);
    case (number)
      0: begin
        fill_to(5, 2);
        fill_to(6, 2);
      end
      1: fill_to(7, 6);
      default: begin
        fill_to(9, 10);
        peer_offer(22, 4);
      end
    endcase
  endtask

  function automatic void window_due(int number, int value, output int first, output int second);
    second = 0;
    case (number)
      0: begin
        first  = value == 5 ? 0 : 2;
        second = value == 6 ? 0 : 2;
      end
      1: first = value < 6 ? value : 6;
      default: first = value <= 6 ? 4 : 0;
    endcase
  endfunction

  function automatic void window_seen(int number, int edge0, output int first, output int second);
    second = 0;
    case (number)
      0: begin
        first  = cells_seen(0, 5, -1, edge0 + 2, 1 << 30);
        second = cells_seen(1, 6, -1, edge0 + 2, 1 << 30);
      end
      1: first = cells_seen(0, 7, -1, edge0 + 2, 1 << 30);
      default: first = cells_seen(0, 9, KIND_SPRAY, edge0 + 2, 1 << 30);
    endcase
  endfunction

  // One or two writes of a register end at edges w1 and w2 = w1 + 1, and a
  // slot on its entry starts at w1 + offset, for every offset from -4 to 4
  // past the last write. Write k counts in the slot if it ended 5 or more
  // edges before edge 0, and must not count if it ended 3 or more after it.
  task automatic register_near_strobe(int number, int values[$]);
    string names[$];
    int    writes;
    int    last_offset;
    int    offset;
    int    lag;
    int    push_edge;
    int    target;
    int    edge0;
    int    write_edges[$];
    int    lowest;
    int    highest;
    int    seen;
    int    seen_first;
    int    seen_second;
    int    due_first;
    int    due_second;
    bit    legal;
    bit    done[16];
    string setting;
    string matched;
    string allowed;
    string text;

    writes      = values.size() - 1;
    if (writes == 1)
      names = '{"old", "new"};
    else
      names = '{"old", "first", "second"};
    last_offset = writes - 1 + REG_NEW_EDGES;
    setting     = $sformatf("register %0d %0d", number, values[0]);
    for (int k = 1; k <= writes; k++)
      setting = {setting, $sformatf(" to %0d", values[k])};
    foreach (done[i])
      done[i] = 0;
    lag  = 1;
    text = "";
    for (int attempt = 0; attempt < 40; attempt++) begin
      offset = 99;
      for (int i = last_offset + 4; i >= 0; i--)
        if (!done[i])
          offset = i - 4;
      if (offset == 99)
        break;
      set_register(number, values[0]);
      window_fill(number);
      host_wait_idle();
      rx_wait_idle();
      edges(12);
      cells_clear();
      @(negedge core_clk);
      target = model.edge_count + 10;
      write_edges.delete();
      fork
        strobe_at(target, WINDOW_INDEX[number]);
        begin
          while (model.edge_count < target - offset - lag)
            @(negedge core_clk);
          push_edge = model.edge_count;
          for (int k = 1; k <= writes; k++)
            register_write(number, values[k]);
          while (write_edges.size() < writes) begin
            @(negedge core_clk);
            if (model.written_edge[number] >= push_edge &&
                (write_edges.size() == 0 || model.written_edge[number] > write_edges[$]))
              write_edges.push_back(model.written_edge[number]);
          end
        end
      join
      edges(40);
      lag    = write_edges[0] - push_edge;
      edge0  = model.slot.edge0;
      offset = edge0 - write_edges[0];

      // writes that must and that may count
      lowest  = 0;
      highest = 0;
      foreach (write_edges[k]) begin
        if (write_edges[k] <= edge0 - REG_NEW_EDGES)
          lowest = k + 1;
        if (write_edges[k] <= edge0 + REG_OLD_EDGES - 1)
          highest = k + 1;
      end
      allowed = $sformatf("%0d", values[lowest]);
      for (int k = lowest + 1; k <= highest; k++)
        allowed = {allowed, $sformatf(" or %0d", values[k])};

      window_seen(number, edge0, seen_first, seen_second);
      seen    = cells_seen(-1, -1, -1, edge0 + 2, 1 << 30);
      legal   = 0;
      matched = "";
      for (int k = 0; k <= writes; k++) begin
        window_due(number, values[k], due_first, due_second);
        if (seen_first == due_first && seen_second == due_second && seen == due_first + due_second) begin
          matched = {matched, matched == "" ? "" : "/", names[k]};
          if (k >= lowest && k <= highest)
            legal = 1;
        end
      end
      if (!legal)
        model.error($sformatf("%s at edge %0d, slot at %0d: %0d and %0d cells, %0d in all, value %s due",
                              setting, write_edges[0], edge0, seen_first, seen_second, seen, allowed));
      if (offset >= -4 && offset <= last_offset && !done[offset + 4]) begin
        done[offset + 4] = 1;
        text = {text, $sformatf(" %0d %s", offset, matched == "" ? "neither" : matched)};
      end
    end
    if (writes > 1)
      $display("%s, slot edge 0 less first write edge:%s", setting, text);
    else
      $display("%s, slot edge 0 less write edge:%s", setting, text);
    foreach (done[i])
      if (i <= last_offset + 4 && !done[i])
        model.error($sformatf("%s: no slot at offset %0d of the write", setting, i - 4));
  endtask

  task automatic run_register_window();
    keep_cells = 1;
    start();
    register_write(0, OWN_RACK);
    table_write(58, entry4(5, 6, -1, -1));
    table_write(59, entry4(7, -1, -1, -1));
    table_write(60, entry4(22, -1, -1, -1));
    rx_wait_idle();

    // own_rack idles the uplink of its peer
    register_near_strobe(0, '{OWN_RACK, 5});
    register_near_strobe(0, '{5, OWN_RACK});
    register_near_strobe(0, '{OWN_RACK, 5, 6});
    set_register(0, OWN_RACK);

    // slot_cells caps the cells of the slot
    register_near_strobe(1, '{2, 5});
    register_near_strobe(1, '{5, 2});
    register_near_strobe(1, '{2, 5, 3});
    set_register(1, 512);

    // spray_threshold makes VOQ 9 eligible or not, with the ranking at rest
    fill_to(9, 10);
    host_wait_idle();
    edges(1100);
    register_near_strobe(2, '{20, 5});
    register_near_strobe(2, '{5, 20});
    register_near_strobe(2, '{20, 5, 20});
    set_register(2, 16);
    close_slot();
    drain();
  endtask

  // --------------------------------------------------------------------------
  // offer_zero: offers of 0 around spray transfers and slot starts
  // --------------------------------------------------------------------------

  // Peer 27 on one uplink (entry 40 + uplink) sprays VOQ 9, the only VOQ
  // with cells, with spray_threshold at 1.
  localparam int ZERO_PEER   = 27;
  localparam int ZERO_SOURCE = 9;
  localparam int ZERO_CREDIT = 20000;
  localparam int ZERO_INDEX  = 40;

  // Offer whose beat is taken at edge target: queued two edges ahead, so
  // that the driver puts it out at the falling edge before target. Gives
  // the edge at which the model took it.
  task automatic offer_at(int peer, int credit, int target, output int taken);
    int previous;
    previous = model.offer_edge[peer];
    while (model.edge_count < target - 2)
      @(negedge core_clk);
    #0.05;
    peer_offer(peer, credit);
    while (model.offer_edge[peer] == previous)
      @(negedge core_clk);
    taken = model.offer_edge[peer];
  endtask

  // last two spray transfers on an uplink, at or after an edge, four edges apart
  function automatic int steady_spray(int uplink, int since);
    int last;
    last = -1;
    foreach (spray_edge[i])
      if (spray_uplink[i] == uplink && spray_edge[i] >= since) begin
        if (last >= 0 && spray_edge[i] - last == PACE_EDGES)
          return spray_edge[i];
        last = spray_edge[i];
      end
    return -1;
  endfunction

  // Spraying at one cell every four edges, an offer of 0 ends at each edge
  // from two before to three after a transfer. The transfer that pacing
  // gives at edge t follows the last one seen by eight edges, and the offer
  // ends at t + offset. An offer of 20000 then lets spraying go on within
  // the slot's quota.
  task automatic zero_between_transfers(int uplink);
    int    offset;
    int    since;
    int    transfer;
    int    taken;
    int    late;
    int    wait_edges;
    bit    done[6];
    string text;
    foreach (done[i])
      done[i] = 0;
    text = "";
    peer_offer(ZERO_PEER, ZERO_CREDIT);
    rx_wait_idle();
    edges(8);
    spray_clear();
    since = model.edge_count;
    strobe(ZERO_INDEX + uplink);
    for (int attempt = 0; attempt < 12; attempt++) begin
      offset = 99;
      for (int i = 5; i >= 0; i--)
        if (!done[i])
          offset = i - 2;
      if (offset == 99)
        break;

      wait_edges = 0;
      while (steady_spray(uplink, since) < 0 && wait_edges < 200) begin
        @(negedge core_clk);
        wait_edges++;
      end
      if (wait_edges >= 200) begin
        model.error($sformatf("uplink %0d: no steady spraying for peer %0d after an offer of %0d", uplink, ZERO_PEER, ZERO_CREDIT));
        break;
      end
      transfer = steady_spray(uplink, since);
      for (int i = 0; i < spray_edge.size(); i++)
        if (spray_uplink[i] == uplink && spray_edge[i] > transfer)
          transfer = spray_edge[i];
      transfer += 2 * PACE_EDGES;
      offer_at(ZERO_PEER, 0, transfer + offset, taken);
      edges(20);
      late = sprays(uplink, -1, taken + 2, 1 << 30);
      offset = taken - transfer;
      if (offset >= -2 && offset <= 3)
        done[offset + 2] = 1;
      text = {text, $sformatf(" %0d:%0d", offset, late)};

      peer_offer(ZERO_PEER, ZERO_CREDIT);
      rx_wait_idle();
      since = model.offer_edge[ZERO_PEER] + 2;
    end
    $display("uplink %0d, offer of 0 at a transfer's edge plus offset, offset:spray cells from w + 2%s", uplink, text);
    foreach (done[i])
      if (!done[i])
        model.error($sformatf("uplink %0d: no offer of 0 at offset %0d of a transfer", uplink, i - 2));
    close_slot();
  endtask

  // An offer of 0 ends at each edge from three before to twelve after edge 0
  // of a slot that sprays first for the peer.
  task automatic zero_at_slot_start(int uplink);
    int    target;
    int    taken;
    int    late;
    string text;
    text = "";
    for (int offset = -3; offset <= 12; offset++) begin
      peer_offer(ZERO_PEER, ZERO_CREDIT);
      rx_wait_idle();
      edges(8);
      spray_clear();
      @(negedge core_clk);
      target = model.edge_count + 8;
      fork
        strobe_at(target, ZERO_INDEX + uplink);
        offer_at(ZERO_PEER, 0, target + offset, taken);
      join
      edges(40);
      if (model.slot == null || model.slot.edge0 != target)
        model.error($sformatf("uplink %0d: slot meant for edge %0d did not start there", uplink, target));
      late = sprays(uplink, -1, taken + 2, 1 << 30);
      text = {text, $sformatf(" %0d:%0d", taken - target, late)};
      close_slot();
    end
    $display("uplink %0d, offer of 0 at edge 0 of a spray-first slot plus offset, offset:spray cells from w + 2%s", uplink, text);
  endtask

  // Peers 27 to 30 on entry 44 spray VOQs 9 to 12, with ready low about one
  // edge in four, and offers of 0 or a few cells end at random edges.
  task automatic zero_random(int slots);
    bit slot_done;
    int peers[4];
    peers = '{27, 28, 29, 30};
    for (int v = ZERO_SOURCE; v <= ZERO_SOURCE + 3; v++)
      fill_to(v, 600);
    table_write(44, entry4(peers[0], peers[1], peers[2], peers[3]));
    foreach (peers[i])
      peer_offer(peers[i], ZERO_CREDIT);
    host_wait_idle();
    rx_wait_idle();
    edges(8);
    ready_all(75);
    for (int s = 0; s < slots; s++) begin
      slot_done = 0;
      fork
        begin
          slot(44, rng.range(40, 300));
          slot_done = 1;
        end
        while (!slot_done) begin
          edges(rng.range(2, 24));
          peer_offer(peers[rng.range(0, 3)], rng.chance(50) ? 0 : rng.range(1, 12));
        end
      join
    end
    ready_all(100);
    close_slot();
  endtask

  task automatic run_offer_zero();
    start();
    register_write(0, OWN_RACK);
    register_write(1, 2047);
    register_write(2, 1);
    for (int u = 0; u < 4; u++)
      table_write(ZERO_INDEX + u, single_field(u, ZERO_PEER));
    fill_to(ZERO_SOURCE, 1200);
    host_wait_idle();
    rx_wait_idle();
    edges(1100);

    for (int u = 0; u < 4; u++)
      zero_between_transfers(u);
    for (int u = 0; u < 4; u++)
      zero_at_slot_start(u);
    zero_random(10);
    $display("spray commands launched after an offer of 0 %0d, cells of commands that stood over one %0d, first commands held by one %0d",
             model.seen_zero_launch, model.seen_zero_standing, model.seen_zero_held);
  endtask

  // --------------------------------------------------------------------------
  // fetch_cadence: one command every four edges across descriptor boundaries
  // --------------------------------------------------------------------------

  function automatic void cadence_clear();
    valid_at.delete();
    ready_at.delete();
    strobe_edges.delete();
    cadence_edge.delete();
    cadence_uplink.delete();
    cadence_slot.delete();
    cadence_edge0.delete();
    cadence_kind.delete();
    cadence_rack.delete();
  endfunction

  // Transfers at edges 0 and 1 of a slot belong to the one before.
  function automatic void cadence_sample();
    voqtx_slot s;
    int        edge_now;
    edge_now = model.edge_count;
    valid_at[edge_now] = up_valid;
    ready_at[edge_now] = up_ready;
    if (model.last_accept == edge_now)
      strobe_edges.push_back(edge_now);
    s = model.slot;
    if (s != null && edge_now <= s.edge0 + 1)
      s = model.previous_slot;
    for (int u = 0; u < 4; u++)
      if (up_valid[u] === 1'b1 && up_ready[u] === 1'b1) begin
        cadence_edge.push_back(edge_now);
        cadence_uplink.push_back(u);
        cadence_slot.push_back(s == null ? -1 : s.number);
        cadence_edge0.push_back(s == null ? 0 : s.edge0);
        cadence_kind.push_back(int'(up_cmd[u][77:76]));
        cadence_rack.push_back(int'(up_cmd[u][75:70]));
      end
  endfunction

  // Each uplink from 12 edges before a late command's transfer to 6 after:
  // T transfer, v valid alone, . ready alone, _ neither.
  function automatic void cadence_picture(int transfer);
    string line;
    for (int u = 0; u < 4; u++) begin
      line = "";
      for (int e = transfer - 12; e <= transfer + 6; e++)
        if (!valid_at.exists(e))
          line = {line, " "};
        else if (valid_at[e][u] && ready_at[e][u])
          line = {line, "T"};
        else
          line = {line, valid_at[e][u] ? "v" : ready_at[e][u] ? "." : "_"};
      $display("  uplink %0d, edges %0d to %0d: %s", u, transfer - 12, transfer + 6, line);
    end
  endfunction

  // A transfer at edge k is judged when its uplink sends another cell later
  // in the same slot, so that it had cells left within its quotas, no strobe
  // is accepted from k + 1 to k + 4 and its ready is high at those edges.
  // The next command must then be valid at edge k + 4. No offer comes during
  // these slots, so credit never holds spraying back. With any_ready set the
  // ready of those edges is not asked for, because a ready that waits on
  // valid is low until the command is there. At most shown late commands are
  // reported one by one.
  function automatic void cadence_judge(string setting, bit any_ready = 0, int shown = 4);
    string kinds[3];
    int    next;
    int    k;
    int    u;
    int    judged;
    int    skipped;
    int    gaps;
    int    worst;
    int    valid_edge;
    bit    clear;
    kinds   = '{"direct", "spray", "relay"};
    judged  = 0;
    skipped = 0;
    gaps    = 0;
    worst   = PACE_EDGES;
    foreach (cadence_edge[i]) begin
      k    = cadence_edge[i];
      u    = cadence_uplink[i];
      next = -1;
      for (int j = i + 1; j < cadence_edge.size() && next < 0; j++)
        if (cadence_uplink[j] == u)
          next = j;
      if (next < 0 || cadence_slot[next] != cadence_slot[i])
        continue;
      clear = 1;
      foreach (strobe_edges[e])
        if (strobe_edges[e] > k && strobe_edges[e] <= k + PACE_EDGES)
          clear = 0;
      for (int e = k + 1; e <= k + PACE_EDGES; e++)
        if (!ready_at.exists(e) || (!any_ready && !ready_at[e][u]))
          clear = 0;
      if (!clear) begin
        skipped++;
        continue;
      end

      judged++;
      if (valid_at[k + PACE_EDGES][u])
        continue;
      valid_edge = k + PACE_EDGES + 1;
      while (valid_at.exists(valid_edge) && !valid_at[valid_edge][u])
        valid_edge++;
      gaps++;
      if (valid_edge - k > worst)
        worst = valid_edge - k;
      if (gaps <= shown)
        model.error($sformatf("%s: uplink %0d, transfer at edge %0d (%0d of slot %0d, %s cell of rack %0d), next command valid at edge %0d (%0d), due at %0d",
                              setting, u, k, k - cadence_edge0[i], cadence_slot[i],
                              cadence_kind[i] < 3 ? kinds[cadence_kind[i]] : "bad", cadence_rack[i],
                              valid_edge, valid_edge - cadence_edge0[i], k + PACE_EDGES));
      if (gaps == 1)
        cadence_picture(k);
    end
    if (gaps > shown)
      model.error($sformatf("%s: %0d more late commands, the latest %0d edges after its transfer", setting, gaps - shown, worst));
    $display("%s: %0d transfers judged, %0d with ready low or a strobe after them, %0d late commands, longest gap %0d",
             setting, judged, skipped, gaps, worst);
    if (judged == 0)
      model.error($sformatf("%s: no transfer judged", setting));
  endfunction

  // one slot on an entry, judged once it has ended
  task automatic judged_slot(int index, int length, string setting, bit any_ready = 0, int shown = 4);
    cadence_clear();
    cadence_on = 1;
    slot(index, length);
    close_slot();
    cadence_on = 0;
    cadence_judge(setting, any_ready, shown);
  endtask

  // Descriptors of one cell for racks 1 to 4, all queued before the slot on
  // one store: relay descriptors, or host descriptors sent as direct cells.
  task automatic one_cell_queues(bit relay, int count, bit interleaved);
    for (int i = 0; i < 4 * count; i++)
      if (relay)
        relay_push(interleaved ? 1 + i % 4 : 1 + i / count, 64);
      else
        host_push(interleaved ? 1 + i % 4 : 1 + i / count, 64);
    host_wait_idle();
    rx_wait_idle();
    edges(8);
  endtask

  // one descriptor of mostly one cell, now and then two or three
  function automatic int short_bytes();
    return rng.chance(20) ? 64 * rng.range(1, 2) + rng.range(1, 64) : rng.range(1, 64);
  endfunction

  // Racks 1 to 4 are the peers of entry 2 with relay and direct cells, and
  // VOQs 20 to 27 are sprayed; slot_cells of 24 leaves room for both picks.
  task automatic mixed_sources(int percent, int slots, string setting);
    register_write(1, 24);
    register_write(2, 4);
    table_write(2, entry4(1, 2, 3, 4));
    for (int p = 1; p <= 4; p++)
      peer_offer(p, 2000);
    for (int s = 0; s < slots; s++) begin
      for (int r = 1; r <= 4; r++) begin
        repeat (rng.range(1, 4))
          relay_push(r, short_bytes());
        repeat (rng.range(1, 4))
          host_push(r, short_bytes());
      end
      for (int v = 20; v <= 27; v++)
        repeat (rng.range(4, 10) - model.voq_backlog[v])
          host_push(v, 64);
      host_wait_idle();
      rx_wait_idle();
      edges(400);
      ready_all(percent);
      judged_slot(2, 300, $sformatf("%s, slot %0d", setting, s));
      ready_all(100);
    end
    register_write(1, 2047);
    register_write(2, 16);
    rx_wait_idle();
  endtask

  function automatic void shuffle(ref int values[$]);
    int other;
    int value;
    for (int i = values.size() - 1; i > 0; i--) begin
      other         = rng.range(0, i);
      value         = values[i];
      values[i]     = values[other];
      values[other] = value;
    end
  endfunction

  // Both resets come first, so that the stores and their free lists start
  // from the reset state, which the count of used entries below relies on.
  task automatic cadence_restart(int threshold);
    clear_of_edges();
    start();
    register_write(0, OWN_RACK);
    register_write(1, 2047);
    register_write(2, threshold);
    table_write(1, entry4(1, 2, 3, 4));
    rx_wait_idle();
  endtask

  // One-cell relay and host descriptors for racks 1 to 4, the host ones in
  // random order, all appended before the slot.
  task automatic relay_and_host(int relay_cells[4], int host_cells[4]);
    int racks[$];
    for (int u = 0; u < 4; u++)
      repeat (relay_cells[u])
        relay_push(1 + u, 64);
    for (int u = 0; u < 4; u++)
      repeat (host_cells[u])
        racks.push_back(1 + u);
    shuffle(racks);
    foreach (racks[i])
      host_push(racks[i], 64);
    host_wait_idle();
    rx_wait_idle();
    edges(8);
  endtask

  // Two uplinks start on the relay store and two on the VOQ store, so the
  // first reads of the slot go to both stores and most of the next ones to
  // the VOQ store.
  task automatic both_stores_first(int slots);
    int relay_cells[4];
    int host_cells[4];
    int first;
    int second;

    // directed, relay first on uplinks 0 and 1, then on 2 and 3
    cadence_restart(16);
    relay_and_host('{1, 1, 0, 0}, '{12, 12, 12, 12});
    judged_slot(1, 120, "both stores first, relay on uplinks 0 and 1", 0, 2);
    relay_and_host('{0, 0, 1, 1}, '{12, 12, 12, 12});
    judged_slot(1, 120, "both stores first, relay on uplinks 2 and 3", 0, 2);

    // random pair, amounts and order
    cadence_clear();
    for (int s = 0; s < slots; s++) begin
      first  = rng.range(0, 3);
      second = (first + rng.range(1, 3)) % 4;
      for (int u = 0; u < 4; u++) begin
        relay_cells[u] = u == first || u == second ? (rng.chance(75) ? 1 : 2) : 0;
        host_cells[u]  = rng.range(4, 16);
      end
      relay_and_host(relay_cells, host_cells);
      cadence_on = 1;
      slot(1, 120);
      close_slot();
      cadence_on = 0;
    end
    cadence_judge($sformatf("both stores first, random pairs over %0d slots", slots), 0, 2);
  endtask

  // VOQs 5 to 8 sent in slots of entry 3, ready high
  task automatic drain_entry3();
    int longest;
    host_wait_idle();
    forever begin
      longest = 0;
      for (int r = 5; r <= 8; r++)
        if (model.voq_backlog[r] > longest)
          longest = model.voq_backlog[r];
      if (longest == 0)
        break;
      slot(3, 80 + 4 * longest);
      close_slot();
    end
  endtask

  // One-cell host descriptors for racks 1 to 4 on entry 1 while the host
  // appends to VOQs 5 to 8, once every entry of both banks of the VOQ store
  // has been taken from the free lists. The ready waits on valid, so the
  // judge asks for valid, not a transfer, at the fourth edge after each
  // transfer.
  task automatic free_lists_in_use(int slots);
    int racks[$];

    cadence_restart(1);
    for (int r = 0; r < NUM_VOQ; r++)
      if (r != OWN_RACK)
        peer_offer(r, 0);
    table_write(3, entry4(5, 6, 7, 8));
    rx_wait_idle();

    // every entry of the VOQ store used once
    for (int i = 0; i < STORE_ENTRIES; i++)
      host_push(5 + i % 4, 64);
    drain_entry3();

    // directed, 40 cells each and 240 more for VOQs 5 to 8
    racks.delete();
    for (int r = 1; r <= 4; r++)
      repeat (40)
        racks.push_back(r);
    shuffle(racks);
    foreach (racks[i])
      host_push(racks[i], 64);
    host_wait_idle();
    repeat (240)
      host_push(5 + rng.range(0, 3), 64);
    ready_together   = 1;
    ready_wait_limit = 0;
    judged_slot(1, 240, "free lists in use, ready in step", 1, 2);
    ready_together   = 0;
    drain_entry3();

    // Random amounts and order. The uplinks run out at different times, so
    // ready also rises after a valid has waited four edges.
    cadence_clear();
    for (int s = 0; s < slots; s++) begin
      racks.delete();
      for (int r = 1; r <= 4; r++)
        repeat (rng.range(8, 40))
          racks.push_back(r);
      shuffle(racks);
      foreach (racks[i])
        host_push(racks[i], 64);
      host_wait_idle();
      repeat (rng.range(120, 240))
        host_push(rng.chance(10) ? rng.range(1, 4) : rng.range(5, 8), 64);
      ready_together   = 1;
      ready_wait_limit = 4;
      cadence_on       = 1;
      slot(1, 320);
      close_slot();
      cadence_on       = 0;
      ready_together   = 0;
      drain_entry3();
    end
    cadence_judge($sformatf("free lists in use, random amounts over %0d slots", slots), 1, 2);
  endtask

  task automatic run_fetch_cadence();
    start();
    register_write(0, OWN_RACK);
    register_write(1, 2047);
    register_write(2, 16);
    table_write(1, entry4(1, 2, 3, 4));
    rx_wait_idle();

    // four uplinks on one store, ready held high
    one_cell_queues(1, 12, 1);
    judged_slot(1, 120, "relay store, ready high");
    one_cell_queues(0, 12, 1);
    judged_slot(1, 120, "VOQ store, ready high");
    one_cell_queues(1, 12, 0);
    judged_slot(1, 120, "relay store in blocks, ready high");
    one_cell_queues(0, 12, 0);
    judged_slot(1, 120, "VOQ store in blocks, ready high");

    // ready low about one edge in four
    for (int pass = 0; pass < 4; pass++) begin
      one_cell_queues(1, 24, pass % 2);
      ready_all(75);
      judged_slot(1, 220, $sformatf("relay store, random ready, pass %0d", pass));
      ready_all(100);
      one_cell_queues(0, 24, pass % 2);
      ready_all(75);
      judged_slot(1, 220, $sformatf("VOQ store, random ready, pass %0d", pass));
      ready_all(100);
    end

    // relay, direct and spray cells
    mixed_sources(100, 2, "mixed sources, ready high");
    mixed_sources(75, 6, "mixed sources, random ready");

    // first reads on both stores, free lists in use
    both_stores_first(6);
    free_lists_in_use(3);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":      run_workload();
      "idle":          run_idle();
      "reset_core":    run_reset_core();
      "reset_host":    run_reset_host();
      "reset_both":    run_reset_both();
      "config":        run_config();
      "exhaust":       run_exhaust();
      "strobe":        run_strobe();
      "spray":         run_spray();
      "relay":         run_relay();
      "random":        run_random();
      "uplink_off":    run_uplink_off();
      "uplink_random": run_uplink_random();
      "register_window": run_register_window();
      "offer_zero":    run_offer_zero();
      "fetch_cadence": run_fetch_cadence();
      default: begin
        $display("BENCH FAIL: unknown test %s", name);
        $finish;
      end
    endcase
  endtask

  // +test=A,B runs A, then B after a reset of both domains. Sign-off takes
  // twelve runs at most, so new tests join existing runs this way.
  initial begin
    string names[$];
    int    from;
    #0.01;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0) begin
        $display("[%0t] test %s", $time, names[i]);
        clear_of_edges();
      end
      run_test(names[i]);
    end
    finish_run();
  end

endmodule
