// ----------------------------------------------------------------------------
// voqtx_model.sv : reference model and scoreboard of voqtx
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package voqtx_model_pkg;

  // ==========================================================================
  // Sizes and bounds
  // ==========================================================================

  // the design's default; the bench leaves its parameters as they are
  localparam int NUM_VOQ          = 48;
  localparam int RACKS            = 64;
  localparam int STORE_ENTRIES    = 512;
  localparam int RELAY_SPACE      = 8;
  localparam int PACE_EDGES       = 4;
  localparam int LATENCY_MAX      = 14;
  localparam int LATENCY_READ_MAX = 11;
  localparam int LATENCY_SPRAY    = 12;
  localparam int ERROR_LIMIT      = 20;

  // A host descriptor needs an input register, a FIFO word and two
  // synchronizer stages before its VOQ sees it, so one taken after the
  // decision can never count in it, and one taken 24 cycles before always does.
  localparam real HOST_LATE_CYCLES = 1.0;
  localparam real HOST_SURE_CYCLES = 24.0;
  localparam real SPRAY_LATE_CYCLES = 8.0;
  localparam int  RELAY_LATE_EDGES = 3;
  localparam int  RELAY_SURE_EDGES = 4;

  // Configuration registers keep to the interface's window exactly: a slot
  // that starts 3 or more edges before the write takes the old value, one 5
  // or more after it the new value, and one in between any value written
  // since.
  localparam int  REG_OLD_EDGES    = 3;
  localparam int  REG_NEW_EDGES    = 5;
  localparam int  REGISTERS        = 4;

  // The ranking may lag the backlogs by a few hundred cycles.
  localparam int  RANK_AGE_EDGES   = 1024;

  // Offers up to this edge of a slot may still reach its decision.
  localparam int  OFFER_LATE_EDGES = 6;

  localparam int  HOST_RESET_WINDOW_NS = 30;

  typedef enum int {KIND_DIRECT = 0, KIND_SPRAY = 1, KIND_RELAY = 2} kind_t;

  // slot-start latency cases
  localparam int CASE_RELAY  = 0;
  localparam int CASE_DIRECT = 1;
  localparam int CASE_FOUR   = 2;
  localparam int CASE_SPRAY  = 3;
  localparam int CASES       = 4;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class voqtx_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // value in [low, high]
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Descriptor
  // ==========================================================================

  class voqtx_desc;
    bit [63:0] address;
    bit [11:0] length_m1;
    bit [5:0]  rack;
    bit [15:0] tag;
    bit        relay;
    realtime   arrival_ns;
    int        arrival_edge;
    bit        uncertain;
    int        sent;

    function int cells();
      return int'(length_m1[11:6]) + 1;
    endfunction

    // cell command of cell k, kind aside
    function bit [95:0] cell_command(int k);
      bit [95:0] command;
      command        = '0;
      command[63:0]  = address + 64'(64 * k);
      command[69:64] = (k == cells() - 1) ? length_m1[5:0] : 6'd63;
      command[75:70] = rack;
      command[93:78] = tag;
      command[94]    = (k == 0);
      command[95]    = (k == cells() - 1);
      return command;
    endfunction
  endclass

  // ==========================================================================
  // Slot
  // ==========================================================================

  typedef struct {
    bit [27:0] entry;
    bit [5:0]  own_rack;
    int        slot_cells;
    int        threshold;
    bit [3:0]  uplink_off;
  } choice_t;

  class voqtx_slot;
    int        number;
    int        edge0;
    realtime   time0_ns;
    int        edge_end;
    bit        aborted;
    choice_t   choices[$];
    bit        alive[$];
    int        relay_cells[4];
    int        direct_cells[4];
    int        spray_cells[4];
    int        phase[4];
    int        spray_queues[4][$];
    int        spray_owner[RACKS];
    bit        launched[4];
    int        latency[4];
    int        first_kind[4];
    bit        latency_noted;
    bit        ready_high[4];
    bit        snapshot_done;
    bit        bound_usable;
    bit        picks_known;
    int        rank_depth[RACKS];
    int        sure_relay[RACKS];
    int        sure_voq[RACKS];
    int        credit_left[RACKS];
    int        recent_high[RACKS];
    int        recent_low[RACKS];
    int        live_depth[RACKS];
    bit        offered[RACKS];
    bit        credit_open[RACKS];
    bit        zero_offered[RACKS];

    function new(int number, int edge0, realtime time0_ns);
      this.number   = number;
      this.edge0    = edge0;
      this.time0_ns = time0_ns;
      this.edge_end = -1;
      foreach (spray_owner[v])
        spray_owner[v] = -1;
      for (int u = 0; u < 4; u++) begin
        ready_high[u] = 1'b1;
        latency[u]    = -1;
      end
    endfunction

    function int total(int u);
      return relay_cells[u] + direct_cells[u] + spray_cells[u];
    endfunction
  endclass

  // ==========================================================================
  // Clock gate probes
  // ==========================================================================

  // Gates (cell u_cell) and SRAM macros (cell u_macro) that the specification
  // keeps still while their load conditions are false
  localparam int GATES  = 8;
  localparam int PROBES = 17;

  localparam int PROBE_DECIDE    = 0;
  localparam int PROBE_RANK      = 1;
  localparam int PROBE_RELAY     = 2;
  localparam int PROBE_VOQ       = 3;
  localparam int PROBE_INPUT     = 4;
  localparam int PROBE_OUTPUT    = 5;
  localparam int PROBE_BEAT      = 6;
  localparam int PROBE_OFF       = 7;
  localparam int PROBE_RELAY_RAM = 8;
  localparam int PROBE_VOQ_RAM   = 12;
  localparam int PROBE_TABLE     = 16;

  function automatic string probe_name(int id);
    string banks[4];
    string store;
    banks = '{"u_b0_lo", "u_b0_hi", "u_b1_lo", "u_b1_hi"};
    store = "u_voq_store.";
    if (id < PROBE_VOQ_RAM)
      store = "u_relay_store.";
    case (id)
      PROBE_DECIDE: return "u_slot_decide.u_decide_gate";
      PROBE_RANK:   return "u_ranker.u_rank_gate";
      PROBE_RELAY:  return "u_relay_store.u_data_gate";
      PROBE_VOQ:    return "u_voq_store.u_data_gate";
      PROBE_INPUT:  return "u_host_if.u_input_gate";
      PROBE_OUTPUT: return "u_host_if.u_output_gate";
      PROBE_BEAT:   return "u_parser.u_beat_gate";
      PROBE_OFF:    return "u_parser.u_uplink_off_gate";
      PROBE_TABLE:  return "u_match_table.u_sram";
      default:      return {store, banks[id % 4]};
    endcase
  endfunction

  // Probes bound into the cells count clock pulses here, and the SRAM probes
  // keep the levels of ce_in and we_in. Nothing enrolls in a build without
  // the probes.
  class voqtx_gate_log;
    static bit   built = 0;
    static bit   found[PROBES] = '{default: 0};
    static int   pulses[PROBES] = '{default: 0};
    static logic enable[PROBES] = '{default: 0};
    static logic write[PROBES] = '{default: 0};

    static function int enroll(string path, bit macro);
      string suffix;
      built = 1;
      suffix = ".u_cell";
      if (macro)
        suffix = ".u_macro";
      for (int id = 0; id < PROBES; id++)
        if ((id >= GATES) == macro && contains(path, {probe_name(id), suffix})) begin
          found[id] = 1;
          return id;
        end
      return -1;
    endfunction

    static function bit contains(string text, string part);
      for (int i = 0; i + part.len() <= text.len(); i++)
        if (text.substr(i, i + part.len() - 1) == part)
          return 1;
      return 0;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class voqtx_model;

    // ------------------------------------------------------------ queues
    voqtx_desc voq[RACKS][$];
    voqtx_desc relay_queue[RACKS][$];
    int        voq_backlog[RACKS];
    int        relay_backlog[RACKS];
    int        host_count;
    int        relay_count;
    voqtx_desc recent_host[$];

    // backlog history of each VOQ for the ranking check
    int        depth_edge[RACKS][$];
    int        depth_value[RACKS][$];
    int        last_depth_change;
    int        last_append_edge[RACKS];

    // ------------------------------------------------------------ configuration
    bit [27:0] table_entry[64];
    int        table_write_edge[64];
    bit [27:0] table_previous[64];
    int        own_rack;
    int        slot_cells;
    int        threshold;
    int        threshold_low;
    int        threshold_low_edge;
    bit [3:0]  uplink_off;

    // writes of registers 0 to 3 that a slot may still take or miss, and the
    // value before the first of them
    int        written_edge[REGISTERS];
    int        settled_value[REGISTERS];
    int        window_edge[REGISTERS][$];
    int        window_value[REGISTERS][$];

    // ------------------------------------------------------------ credit
    int        credit[RACKS];
    int        credit_old[RACKS];
    int        offer_edge[RACKS];
    int        spent_new[RACKS];
    int        spent_old[RACKS];
    bit        credit_race[RACKS];
    int        zero_offer_edge[RACKS];

    // ------------------------------------------------------------ parser
    bit        in_packet;
    bit [63:0] beats[$];

    // ------------------------------------------------------------ slots
    voqtx_slot slot;
    voqtx_slot previous_slot;
    int        slot_number;
    bit        strobe_previous;
    int        last_accept;
    int        worst_latency;
    int        case_worst[CASES];
    int        case_count[CASES];
    int        slots_started;
    int        slots_launched;

    // cases seen, for the run summary
    int        seen_quota;
    int        seen_either;
    int        seen_withdrawn;
    int        seen_offer_race;
    int        seen_spray_first;
    int        seen_four_last;
    int        seen_uncertain;
    int        seen_off_slots;
    int        seen_off_launches;
    int        off_worst_latency;
    int        seen_picks;
    int        seen_spray_quota;
    int        four_last_edge;
    int        four_last_count;
    int        seen_zero_launch;
    int        seen_zero_standing;
    int        seen_zero_held;

    // ------------------------------------------------------------ uplink ports
    int        last_transfer[4];
    int        launch_edge[4];
    bit        pending[4];
    bit [95:0] pending_command[4];
    longint    transfers;
    longint    transfers_kind[3];

    // ------------------------------------------------------------ resets
    int        edge_count;
    bit        armed;
    bit        host_armed;
    int        core_low;
    int        core_high;
    int        host_low;
    int        host_high;
    bit        host_rst_previous;
    int        relay_steady;
    int        relay_count_previous;
    int        host_ready_low;
    int        crowded_edge;
    int        rx_ready_low;

    // ------------------------------------------------------------ results
    realtime   period_ns;
    int        errors;
    bit        trace;

    function new();
      errors  = 0;
      edge_count    = 0;
      period_ns = 1.25;
      armed   = 0;
      worst_latency = 0;
      foreach (case_worst[c]) begin
        case_worst[c] = -1;
        case_count[c] = 0;
      end
      slots_started = 0;
      slots_launched = 0;
      slot_number = 0;
      transfers = 0;
      crowded_edge = -100000;
      host_rst_previous = 1;
      core_reset();
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================

    function void error(string text);
      errors++;
      $display("[%0t] BENCH FAIL edge %0d: %s", $time, edge_count, text);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL: %0d errors, run stopped", errors);
        $finish;
      end
    endfunction

    function string command_text(bit [95:0] command);
      return $sformatf("addr=%h len=%0d rack=%0d kind=%0d tag=%h first=%0d last=%0d",
                       command[63:0], command[69:64], command[75:70],
                       command[77:76], command[93:78], command[94], command[95]);
    endfunction

    // ========================================================================
    // Reset state
    // ========================================================================

    function void core_reset();
      for (int r = 0; r < NUM_VOQ; r++) begin
        voq[r].delete();
        relay_queue[r].delete();
        voq_backlog[r]   = 0;
        relay_backlog[r] = 0;
        credit[r]        = 0;
        credit_old[r]    = 0;
        offer_edge[r]    = -100000;
        spent_new[r]     = 0;
        spent_old[r]     = 0;
        credit_race[r]   = 0;
        zero_offer_edge[r] = -100000;
        depth_edge[r].delete();
        depth_value[r].delete();
      end
      recent_host.delete();
      for (int i = 0; i < 64; i++) begin
        table_entry[i]      = '0;
        table_previous[i]   = '0;
        table_write_edge[i] = -100000;
      end
      host_count         = 0;
      relay_count        = 0;
      own_rack           = 0;
      slot_cells         = 512;
      threshold          = 16;
      threshold_low      = 16;
      threshold_low_edge = -100000;
      uplink_off         = '0;
      settled_value      = '{0, 512, 16, 0};
      for (int n = 0; n < REGISTERS; n++) begin
        written_edge[n] = -100000;
        window_edge[n].delete();
        window_value[n].delete();
      end
      in_packet          = 0;
      beats.delete();
      if (slot != null) begin
        slot.aborted = 1;
        note_latency(slot);
      end
      if (previous_slot != null)
        previous_slot.aborted = 1;
      slot               = null;
      previous_slot      = null;
      strobe_previous    = 0;
      last_accept        = -100000;
      for (int u = 0; u < 4; u++) begin
        last_transfer[u] = -100000;
        pending[u]       = 0;
      end
    endfunction

    // ========================================================================
    // Queue bookkeeping
    // ========================================================================

    function void record_depth(int r);
      last_depth_change = edge_count;
      depth_edge[r].push_back(edge_count);
      depth_value[r].push_back(voq_backlog[r]);
      while (depth_edge[r].size() > 2 && depth_edge[r][1] < edge_count - RANK_AGE_EDGES) begin
        void'(depth_edge[r].pop_front());
        void'(depth_value[r].pop_front());
      end
    endfunction

    // deepest backlog of VOQ r over the ranking's age
    function int recent_depth(int r);
      int deepest;
      deepest = voq_backlog[r];
      for (int i = 0; i < depth_value[r].size(); i++)
        if (depth_value[r][i] > deepest)
          deepest = depth_value[r][i];
      return deepest;
    endfunction

    // shallowest backlog of VOQ r over the ranking's age
    function int recent_low(int r);
      int shallowest;
      shallowest = voq_backlog[r];
      for (int i = 0; i < depth_value[r].size(); i++)
        if (depth_value[r][i] < shallowest)
          shallowest = depth_value[r][i];
      return shallowest;
    endfunction

    function void append(voqtx_desc d);
      if (int'(d.rack) >= NUM_VOQ)
        return;
      if (d.relay) begin
        relay_queue[d.rack].push_back(d);
        relay_backlog[d.rack] += d.cells();
        relay_count++;
      end else begin
        voq[d.rack].push_back(d);
        last_append_edge[d.rack] = edge_count;
        voq_backlog[d.rack] += d.cells();
        host_count++;
        record_depth(int'(d.rack));
      end
    endfunction

    function void remove_head(bit relay, int r);
      voqtx_desc d;
      if (relay) begin
        d = relay_queue[r].pop_front();
        relay_backlog[r] -= d.cells() - d.sent;
        relay_count--;
      end else begin
        d = voq[r].pop_front();
        voq_backlog[r] -= d.cells() - d.sent;
        host_count--;
        record_depth(r);
      end
    endfunction

    // ========================================================================
    // Host port
    // ========================================================================

    // One sample per host_clk edge, just before the edge.
    function void host_edge(realtime now_ns, logic host_rst_n, logic core_rst_n,
                            logic valid, logic ready, logic [127:0] data);
      voqtx_desc d;
      bit both;

      both = host_rst_n & core_rst_n;
      if (trace)
        $display("[%0t] host rst %b%b valid %b ready %b rack %0d host %0d", $time, host_rst_n, core_rst_n,
                 valid, ready, data[81:76], host_count);
      if (!both) begin
        host_low++;
        host_high = 0;
      end else if (host_low > 0 || host_high > 0) begin
        host_high++;
        host_low = 0;
      end

      // Descriptors still in the FIFO when a host reset acts are lost.
      if (!host_rst_n && host_rst_previous && host_armed)
        mark_uncertain(now_ns);
      host_rst_previous = host_rst_n;

      if ((host_low >= 4 || (host_high >= 1 && host_high <= 2)) && ready !== 1'b0)
        error($sformatf("host_desc_ready is %b while the host port is in reset", ready));
      if (host_armed && both && $isunknown(ready))
        error("host_desc_ready is unknown");

      if (host_high == 3)
        host_armed = 1;
      if (!host_armed)
        return;

      if (ready === 1'b0 && both)
        host_ready_low++;
      else
        host_ready_low = 0;
      if (host_ready_low == 40 && host_count < STORE_ENTRIES)
        error($sformatf("host_desc_ready held low with %0d descriptors queued", host_count));

      if (!(valid && ready))
        return;
      if (!core_rst_n)
        return;

      d              = new();
      d.address      = data[63:0];
      d.length_m1    = data[75:64];
      d.rack         = data[81:76];
      d.tag          = data[97:82];
      d.relay        = 0;
      d.arrival_ns   = now_ns;
      d.arrival_edge = edge_count;
      d.uncertain    = !host_rst_n;
      append(d);
      recent_host.push_back(d);
      if (recent_host.size() > 12)
        void'(recent_host.pop_front());
    endfunction

    function void mark_uncertain(realtime now_ns);
      foreach (recent_host[i])
        if (recent_host[i].sent == 0)
          recent_host[i].uncertain = 1;
      for (int r = 0; r < NUM_VOQ; r++)
        for (int i = 0; i < voq[r].size(); i++)
          if (voq[r][i].sent == 0 && voq[r][i].arrival_ns >= now_ns - HOST_RESET_WINDOW_NS)
            voq[r][i].uncertain = 1;
    endfunction

    // ========================================================================
    // Parser
    // ========================================================================

    function void rx_beat(bit [63:0] data, bit first, bit last);
      if (first) begin
        in_packet = 1;
        beats.delete();
      end
      if (!in_packet)
        return;
      beats.push_back(data);
      if (!last)
        return;
      in_packet = 0;
      packet();
    endfunction

    function void packet();
      bit [3:0] kind;
      voqtx_desc d;

      kind = beats[0][63:60];
      case (kind)
        4'd1: if (beats.size() == 1) table_write(int'(beats[0][53:48]), beats[0][27:0]);
        4'd2: if (beats.size() == 1) register_write(int'(beats[0][51:48]), beats[0][17:0]);
        4'd3: if (beats.size() == 1) offer(int'(beats[0][53:48]), int'(beats[0][15:0]));
        4'd4: if (beats.size() == 2) begin
          d              = new();
          d.length_m1    = beats[0][11:0];
          d.rack         = beats[0][17:12];
          d.tag          = beats[0][33:18];
          d.address      = beats[1];
          d.relay        = 1;
          d.arrival_edge = edge_count;
          d.arrival_ns   = $realtime;
          append(d);
        end
        default: ;
      endcase
    endfunction

    function void table_write(int index, bit [27:0] entry);
      table_previous[index]   = table_entry[index];
      table_entry[index]      = entry;
      table_write_edge[index] = edge_count;
    endfunction

    function void register_write(int number, bit [17:0] value);
      int previous;
      case (number)
        0: own_rack = int'(value[5:0]);
        1: slot_cells = int'(value[10:0]);
        2: begin
          previous           = threshold;
          threshold          = int'(value);
          threshold_low      = threshold < previous ? threshold : previous;
          threshold_low_edge = edge_count;
        end
        3: uplink_off = value[3:0];
        default: return;
      endcase
      written_edge[number] = edge_count;
      settle_registers();
      window_edge[number].push_back(edge_count);
      window_value[number].push_back(register_value(number));
      slot_register_change(number);
    endfunction

    function int register_value(int number);
      case (number)
        0:       return own_rack;
        1:       return slot_cells;
        2:       return threshold;
        default: return int'(uplink_off);
      endcase
    endfunction

    // Writes 5 or more edges old are taken by every later slot.
    function void settle_registers();
      for (int n = 0; n < REGISTERS; n++)
        while (window_edge[n].size() > 0 && window_edge[n][0] <= edge_count - REG_NEW_EDGES) begin
          settled_value[n] = window_value[n].pop_front();
          void'(window_edge[n].pop_front());
        end
    endfunction

    // values that a slot starting now may take: the settled one and every
    // one written since
    function void register_choices(int number, ref int values[$]);
      values.delete();
      values.push_back(settled_value[number]);
      for (int i = 0; i < window_value[number].size(); i++)
        if (!listed(values, window_value[number][i]))
          values.push_back(window_value[number][i]);
    endfunction

    function void set_register(ref choice_t c, input int number, input int value);
      case (number)
        0:       c.own_rack   = 6'(value);
        1:       c.slot_cells = value;
        2:       c.threshold  = value;
        default: c.uplink_off = 4'(value);
      endcase
    endfunction

    function bit same_choice(choice_t a, choice_t b);
      return a.entry == b.entry && a.own_rack == b.own_rack && a.slot_cells == b.slot_cells &&
             a.threshold == b.threshold && a.uplink_off == b.uplink_off;
    endfunction

    // A write up to 2 edges after the current slot began may still count in
    // it: every choice gains a twin with the new value.
    function void slot_register_change(int number);
      int      count;
      bit      known;
      choice_t c;
      if (slot == null)
        return;
      if (edge_count > slot.edge0 + REG_OLD_EDGES - 1)
        return;
      count = slot.choices.size();
      for (int i = 0; i < count; i++) begin
        c = slot.choices[i];
        set_register(c, number, register_value(number));
        known = 0;
        foreach (slot.choices[k])
          if (same_choice(slot.choices[k], c))
            known = 1;
        if (!known) begin
          slot.choices.push_back(c);
          slot.alive.push_back(slot.alive[i]);
        end
      end
    endfunction

    function void offer(int peer, int value);
      if (peer >= NUM_VOQ)
        return;
      credit_old[peer] = credit[peer];
      spent_old[peer]  = spent_new[peer];
      credit[peer]     = value;
      spent_new[peer]  = 0;
      offer_edge[peer] = edge_count;
      credit_race[peer] = 0;
      zero_offer_edge[peer] = value == 0 ? edge_count : -100000;
      if (slot != null)
        slot.offered[peer] = 1;
      if (slot != null && edge_count <= slot.edge0 + OFFER_LATE_EDGES)
        slot.credit_open[peer] = 1;
      if (slot != null && value == 0)
        slot.zero_offered[peer] = 1;
    endfunction

    // ========================================================================
    // Slot decision
    // ========================================================================

    function void start_slot(int index);
      choice_t   base;
      choice_t   c;
      bit [27:0] entries[$];
      int        owns[$];
      int        cells_list[$];
      int        thresholds[$];
      int        offs[$];

      if (slot != null) begin
        slot.edge_end = edge_count;
        note_latency(slot);
      end
      previous_slot = slot;
      slot = new(slot_number++, edge_count, $realtime);
      slots_started++;

      // With no depth change over the ranking's age the picks are exact.
      slot.picks_known = edge_count - last_depth_change > RANK_AGE_EDGES;
      foreach (slot.rank_depth[v]) begin
        slot.rank_depth[v] = voq_backlog[v];
        slot.offered[v]    = offer_edge[v] >= edge_count - 2;
        slot.credit_open[v] = offer_edge[v] >= edge_count - 3;
        slot.zero_offered[v] = zero_offer_edge[v] >= edge_count - 4;
      end

      // table entry: a write that ended one or two edges before may count
      entries.push_back(table_write_edge[index] <= edge_count - 3 ? table_entry[index]
                                                            : table_previous[index]);
      if (table_write_edge[index] > edge_count - 3 && table_write_edge[index] < edge_count)
        entries.push_back(table_entry[index]);

      settle_registers();
      register_choices(0, owns);
      register_choices(1, cells_list);
      register_choices(2, thresholds);
      register_choices(3, offs);

      if (entries.size() > 1)
        seen_either++;
      foreach (entries[a])
        foreach (owns[b])
          foreach (cells_list[d])
            foreach (thresholds[e])
              foreach (offs[f]) begin
                c.entry      = entries[a];
                c.own_rack   = 6'(owns[b]);
                c.slot_cells = cells_list[d];
                c.threshold  = thresholds[e];
                c.uplink_off = 4'(offs[f]);
                slot.choices.push_back(c);
                slot.alive.push_back(1'b1);
              end
      if (offs.size() > 1 || offs[0] != 0)
        seen_off_slots++;
    endfunction

    // field of uplink u: valid and its uplink in service
    function bit field_valid(choice_t c, int u);
      return c.entry[7*u+6] && !c.uplink_off[u];
    endfunction

    // uplink u of choice c: active and its peer
    function bit uplink_active(choice_t c, int u, output int peer);
      bit valid;
      valid = field_valid(c, u);
      peer  = int'(c.entry[7*u +: 6]);
      if (!valid || peer == int'(c.own_rack) || peer >= NUM_VOQ)
        return 0;
      for (int l = 0; l < u; l++)
        if (field_valid(c, l) && int'(c.entry[7*l +: 6]) == peer)
          return 0;
      return 1;
    endfunction

    // Pick k (0 first, 1 second) of uplink u under choice c, -1 for none, or
    // -2 where equal depths leave the ranking open.
    function int expected_pick(voqtx_slot s, choice_t c, int u, int k);
      int    eligible[$];
      int    above;
      int    level;
      int    active;
      int    position;
      int    peer;
      string reason;
      if (c.threshold == 0)
        return -2;
      for (int v = 0; v < NUM_VOQ; v++) begin
        if (s.rank_depth[v] < c.threshold || v == int'(c.own_rack))
          continue;
        if (!spray_allowed(c, v, reason))
          continue;
        above = 0;
        level = 0;
        for (int w = 0; w < NUM_VOQ; w++) begin
          if (s.rank_depth[w] > s.rank_depth[v])
            above++;
          else if (s.rank_depth[w] == s.rank_depth[v] && w != v)
            level++;
        end
        if (above >= 16)
          continue;
        if (above + level >= 16)
          return -2;
        eligible.push_back(v);
      end
      eligible.sort() with (-s.rank_depth[item]);
      for (int i = 1; i < eligible.size(); i++)
        if (s.rank_depth[eligible[i]] == s.rank_depth[eligible[i-1]])
          return -2;
      active   = 0;
      position = -1;
      for (int a = 0; a < 4; a++)
        if (uplink_active(c, a, peer)) begin
          if (a == u)
            position = active;
          active++;
        end
      if (position < 0)
        return -1;
      position += k * active;
      return position < eligible.size() ? eligible[position] : -1;
    endfunction

    function bit spray_allowed(choice_t c, int v, output string reason);
      int limit;
      reason = "";
      if (v == int'(c.own_rack)) begin
        reason = "own rack";
        return 0;
      end
      for (int u = 0; u < 4; u++)
        if (field_valid(c, u) && int'(c.entry[7*u +: 6]) == v) begin
          reason = $sformatf("peer of uplink %0d", u);
          return 0;
        end
      limit = c.threshold;
      if (threshold_low_edge > edge_count - RANK_AGE_EDGES && threshold_low < limit)
        limit = threshold_low;
      if (recent_depth(v) < limit) begin
        reason = $sformatf("backlog %0d below the threshold %0d", recent_depth(v), limit);
        return 0;
      end
      return 1;
    endfunction

    // backlog counts that the decision must have seen
    function void take_snapshot(voqtx_slot s);
      realtime sure_ns;
      sure_ns = s.time0_ns - HOST_SURE_CYCLES * period_ns;
      s.bound_usable = (s.edge0 - crowded_edge > 64);
      for (int r = 0; r < NUM_VOQ; r++) begin
        s.sure_relay[r] = 0;
        s.sure_voq[r]   = 0;
        for (int i = 0; i < relay_queue[r].size(); i++)
          if (relay_queue[r][i].arrival_edge <= s.edge0 - RELAY_SURE_EDGES)
            s.sure_relay[r] += relay_queue[r][i].cells() - relay_queue[r][i].sent;
        for (int i = 0; i < voq[r].size(); i++)
          if (!voq[r][i].uncertain && voq[r][i].arrival_ns <= sure_ns)
            s.sure_voq[r] += voq[r][i].cells() - voq[r][i].sent;
        s.credit_left[r] = credit[r] > spent_new[r] ? credit[r] - spent_new[r] : 0;
        if (credit_race[r])
          s.credit_left[r]++;
        s.recent_high[r] = recent_depth(r);
        s.recent_low[r]  = recent_low(r);
        s.live_depth[r]  = voq_backlog[r];
      end
      if (last_depth_change >= s.edge0)
        s.picks_known = 0;
      s.snapshot_done = 1;
    endfunction

    // Worst latency by case. An uplink that starts with spray cells is its
    // own case; four uplinks that start with relay cells, or four with direct
    // cells, make four first reads on one store.
    function void note_latency(voqtx_slot s);
      int relay_first;
      int direct_first;
      int kind_case;
      if (s.latency_noted)
        return;
      s.latency_noted = 1;
      relay_first  = 0;
      direct_first = 0;
      for (int u = 0; u < 4; u++)
        if (s.launched[u] && s.first_kind[u] == KIND_RELAY)
          relay_first++;
        else if (s.launched[u] && s.first_kind[u] == KIND_DIRECT)
          direct_first++;
      for (int u = 0; u < 4; u++) begin
        if (!s.launched[u] || s.latency[u] < 0)
          continue;
        if (s.first_kind[u] == KIND_SPRAY)
          kind_case = CASE_SPRAY;
        else if (relay_first == 4 || direct_first == 4)
          kind_case = CASE_FOUR;
        else if (s.first_kind[u] == KIND_RELAY)
          kind_case = CASE_RELAY;
        else
          kind_case = CASE_DIRECT;
        case_count[kind_case]++;
        if (s.latency[u] > case_worst[kind_case])
          case_worst[kind_case] = s.latency[u];
      end
    endfunction

    function bit must_launch(voqtx_slot s, int u);
      int peer;
      if (!s.snapshot_done)
        return 0;
      foreach (s.choices[i]) begin
        if (!s.alive[i])
          continue;
        if (!uplink_active(s.choices[i], u, peer))
          return 0;
        if (s.choices[i].slot_cells == 0)
          return 0;
        if (s.sure_relay[peer] + s.sure_voq[peer] == 0)
          return 0;
      end
      return 1;
    endfunction

    // quotas that a full slot with ready held high must have reached
    function void finish_slot(voqtx_slot s);
      bit    met;
      string text;
      string fault;
      if (s == null || s.aborted || !s.snapshot_done || !s.bound_usable || s.edge_end < 0)
        return;
      for (int u = 0; u < 4; u++) begin
        if (!s.ready_high[u])
          continue;
        met  = 0;
        text = "";
        foreach (s.choices[i]) begin
          if (!s.alive[i])
            continue;
          fault = quota_fault(s, s.choices[i], u);
          if (fault == "")
            met = 1;
          else
            text = fault;
        end
        if (!met)
          error($sformatf("slot %0d uplink %0d fell short, %s", s.number, u, text));
      end
    endfunction

    function int smallest(int a, int b, int c);
      int low;
      low = a < b ? a : b;
      return low < c ? low : c;
    endfunction

    function string quota_fault(voqtx_slot s, choice_t c, int u);
      int peer;
      int need_relay;
      int need_total;
      int spray_due;
      if (!uplink_active(c, u, peer))
        return "";
      need_relay = smallest(s.sure_relay[peer], c.slot_cells, c.slot_cells);
      need_total = smallest(s.sure_relay[peer] + s.sure_voq[peer], c.slot_cells, c.slot_cells);
      if (s.edge_end - s.edge0 < LATENCY_MAX + 6 + PACE_EDGES * need_total)
        return "";
      seen_quota++;
      if (s.relay_cells[u] < need_relay || s.relay_cells[u] + s.direct_cells[u] < need_total)
        return $sformatf("peer %0d: %0d relay and %0d direct cells sent, %0d relay and %0d in all due",
                         peer, s.relay_cells[u], s.direct_cells[u], need_relay, need_total);
      spray_due = spray_quota(s, c, u, peer);
      if (spray_due < 0 || s.edge_end - s.edge0 < LATENCY_MAX + 6 + PACE_EDGES * (s.relay_cells[u] + s.direct_cells[u] + spray_due))
        return "";
      seen_spray_quota++;
      if (s.spray_cells[u] != spray_due)
        return $sformatf("peer %0d: %0d spray cells sent, %0d due", peer, s.spray_cells[u], spray_due);
      return "";
    endfunction

    // Spray cells due under choice c, or -1 where the ranking leaves them
    // open. With the ranking settled, the picks are known; otherwise every
    // VOQ that may be picked must hold the whole quota.
    function int spray_quota(voqtx_slot s, choice_t c, int u, int peer);
      int pick;
      int left;
      int credit_left;
      int part;
      int due;
      int want;
      int eligible;
      int crowd;
      int active;
      bit known;
      if (s.offered[peer])
        return -1;
      left        = c.slot_cells - s.relay_cells[u] - s.direct_cells[u];
      credit_left = s.credit_left[peer];
      want        = smallest(credit_left, left, left);
      if (want <= 0)
        return 0;

      if (s.picks_known) begin
        due   = 0;
        known = 1;
        for (int k = 0; k < 2; k++) begin
          pick = expected_pick(s, c, u, k);
          if (pick == -2 || (pick >= 0 && last_append_edge[pick] >= s.edge0 - RELAY_SURE_EDGES))
            known = 0;
          if (pick < 0 || !known)
            continue;
          part         = smallest(credit_left, left, s.rank_depth[pick]);
          due         += part;
          credit_left -= part;
          left        -= part;
        end
        if (known)
          return due;
      end

      if (threshold_low_edge > s.edge0 - RANK_AGE_EDGES || c.threshold == 0)
        return -1;
      eligible = 0;
      crowd    = 0;
      for (int v = 0; v < NUM_VOQ; v++) begin
        if (s.recent_high[v] < c.threshold)
          continue;
        crowd++;
        if (v == int'(c.own_rack) || peer_in_entry(c, v))
          continue;
        if (s.recent_low[v] < c.threshold || s.live_depth[v] < want)
          return -1;
        eligible++;
      end
      active = 0;
      for (int a = 0; a < 4; a++)
        if (uplink_active(c, a, pick))
          active++;
      if (crowd > 16 || eligible < active)
        return -1;
      return want;
    endfunction

    function bit peer_in_entry(choice_t c, int v);
      for (int a = 0; a < 4; a++)
        if (field_valid(c, a) && int'(c.entry[7*a +: 6]) == v)
          return 1;
      return 0;
    endfunction

    // ========================================================================
    // Core edge
    // ========================================================================

    function void core_edge(logic core_rst_n, logic strobe, logic [5:0] index,
                            logic rx_valid, logic rx_ready, logic [63:0] rx_data,
                            logic rx_first, logic rx_last, logic rx_relay_ready,
                            logic [3:0] up_valid, logic [3:0] up_ready,
                            logic [95:0] up0, logic [95:0] up1, logic [95:0] up2, logic [95:0] up3);
      logic [95:0] command[4];
      bit in_window;
      bit accept;

      command[0] = up0;
      command[1] = up1;
      command[2] = up2;
      command[3] = up3;
      edge_count++;

      // reset counters
      if (!core_rst_n) begin
        core_low++;
        core_high = 0;
      end else if (core_low > 0 || core_high > 0) begin
        core_high++;
        core_low = 0;
      end
      in_window = core_low >= 4 || (core_high >= 1 && core_high <= 2);
      if (trace)
        $display("[%0t] edge %0d rst %b low %0d high %0d rx %b%b f%b l%b %h relay_ready %b valid %b ready %b strobe %b relay %0d host %0d",
                 $time, edge_count, core_rst_n, core_low, core_high, rx_valid, rx_ready, rx_first, rx_last,
                 rx_data, rx_relay_ready, up_valid, up_ready, strobe, relay_count, host_count);

      if (in_window) begin
        if (rx_ready !== 1'b0 || rx_relay_ready !== 1'b0 || up_valid !== 4'b0)
          error($sformatf("outputs high in core reset: rx_ready %b rx_relay_ready %b valid %b",
                          rx_ready, rx_relay_ready, up_valid));
      end else if (armed) begin
        if ($isunknown({rx_ready, rx_relay_ready, up_valid}))
          error($sformatf("unknown control output: rx_ready %b rx_relay_ready %b valid %b",
                          rx_ready, rx_relay_ready, up_valid));
      end

      if (core_high == 1)
        armed = 1;
      if (!armed || in_window) begin
        relay_steady = 0;
        rx_ready_low = 0;
        return;
      end

      // uplink transfers
      for (int u = 0; u < 4; u++)
        uplink_edge(u, up_valid[u], up_ready[u], command[u]);

      // receive beats
      if (rx_valid && rx_ready && core_rst_n)
        rx_beat(rx_data, rx_first, rx_last);
      if (core_low == 0)
        receive_checks(rx_ready, rx_relay_ready);
      else begin
        relay_steady = 0;
        rx_ready_low = 0;
      end

      if (host_count >= STORE_ENTRIES - 32)
        crowded_edge = edge_count;

      // strobe: no slot starts until the reset has ended
      if (core_low == 0 && (core_high == 0 || core_high >= 3)) begin
        accept = strobe && !strobe_previous && (edge_count - last_accept >= 16);
        strobe_previous = strobe;
        if (accept) begin
          last_accept = edge_count;
          start_slot(int'(index));
        end
      end

      if (slot != null && edge_count == slot.edge0 + 2) begin
        finish_slot(previous_slot);
        take_snapshot(slot);
      end

      // the synchronized reset acts at the third edge
      if (core_low == 3)
        core_reset();
    endfunction

    function void receive_checks(logic rx_ready, logic rx_relay_ready);
      if (relay_count == relay_count_previous)
        relay_steady++;
      else
        relay_steady = 0;
      relay_count_previous = relay_count;
      if (relay_steady >= 16) begin
        if (STORE_ENTRIES - relay_count >= RELAY_SPACE && !rx_relay_ready)
          error($sformatf("rx_relay_ready low with %0d relay descriptors stored", relay_count));
        if (STORE_ENTRIES - relay_count < RELAY_SPACE && rx_relay_ready)
          error($sformatf("rx_relay_ready high with %0d relay descriptors stored", relay_count));
      end
      if (!rx_ready)
        rx_ready_low++;
      else
        rx_ready_low = 0;
      if (rx_ready_low == 32 && relay_count < STORE_ENTRIES - RELAY_SPACE)
        error("rx_ready held low with room in the relay store");
    endfunction

    // ========================================================================
    // Uplink
    // ========================================================================

    function void uplink_edge(int u, logic valid, logic ready, logic [95:0] command);
      voqtx_slot s;
      bit withdraw;

      // a slot start may withdraw a waiting command at edge 1 or 2, and a
      // falling core reset at any edge
      withdraw = slot != null && (edge_count == slot.edge0 + 1 || edge_count == slot.edge0 + 2);
      withdraw |= core_low > 0;
      if (pending[u] && !withdraw) begin
        if (!valid)
          error($sformatf("uplink %0d: valid fell before the transfer", u));
        else if (command !== pending_command[u])
          error($sformatf("uplink %0d: command changed while waiting, %s became %s", u,
                          command_text(pending_command[u]), command_text(command)));
      end else if (pending[u] && valid && command !== pending_command[u]) begin
        error($sformatf("uplink %0d: waiting command replaced at a slot start", u));
      end else if (pending[u] && !valid) begin
        seen_withdrawn++;
      end

      // a new command, launched at the edge before
      if (valid === 1'b1 && !pending[u]) begin
        launch_edge[u] = edge_count - 1;
        if (int'(command[77:76]) == KIND_SPRAY)
          spray_launch(u, command);
      end
      pending[u]         = valid && !ready;
      pending_command[u] = command;

      if (slot != null) begin
        if (edge_count == slot.edge0 + 2 && valid)
          error($sformatf("uplink %0d: valid high after edge 1 of slot %0d", u, slot.number));
        if (edge_count >= slot.edge0 && !ready)
          slot.ready_high[u] = 0;
        if (edge_count >= slot.edge0 + 3 && valid && !slot.launched[u])
          launch(slot, u, command);
        if (edge_count == slot.edge0 + LATENCY_MAX + 2 && !slot.launched[u] && must_launch(slot, u))
          error($sformatf("uplink %0d: no command launched by edge %0d of slot %0d",
                          u, LATENCY_MAX, slot.number));
      end

      if (!(valid && ready))
        return;

      // transfers at edges 0 and 1 belong to the old slot
      s = slot;
      if (slot != null && edge_count <= slot.edge0 + 1)
        s = previous_slot;
      transfer(s, u, command);
    endfunction

    // From edge w + 2 of an offer of 0 that ends at edge w, no spray command
    // for its peer is launched until the next offer.
    function void spray_launch(int u, bit [95:0] command);
      voqtx_slot s;
      int        peer;
      int        active;
      int        late;
      int        zero_peer;
      s = slot;
      if (slot != null && edge_count <= slot.edge0 + 1)
        s = previous_slot;
      if (s == null)
        return;
      active    = 0;
      late      = 0;
      zero_peer = -1;
      foreach (s.choices[i])
        if (s.alive[i] && uplink_active(s.choices[i], u, peer)) begin
          active++;
          if (zero_offer_edge[peer] >= 0) begin
            seen_zero_launch++;
            if (launch_edge[u] >= zero_offer_edge[peer] + 2) begin
              late++;
              zero_peer = peer;
            end
          end
        end
      if (active > 0 && late == active)
        error($sformatf("uplink %0d: spray command for peer %0d launched at edge %0d, %0d edges after its offer of 0 at edge %0d: %s",
                        u, zero_peer, launch_edge[u], launch_edge[u] - zero_offer_edge[zero_peer],
                        zero_offer_edge[zero_peer], command_text(command)));
    endfunction

    function void launch(voqtx_slot s, int u, bit [95:0] command);
      int lat;
      int bound;
      int peer;
      bit active;
      bit held;
      bit others_off;
      s.launched[u] = 1;
      lat = edge_count - 1 - s.edge0;
      s.first_kind[u] = int'(command[77:76]);
      bound = int'(command[77:76]) == KIND_SPRAY ? LATENCY_SPRAY : LATENCY_READ_MAX;

      // A first spray command that an offer of 0 held back goes out once a
      // later offer raises the credit, so it is no slot-start latency.
      held = 0;
      if (int'(command[77:76]) == KIND_SPRAY && lat > bound)
        foreach (s.choices[i])
          if (s.alive[i] && uplink_active(s.choices[i], u, peer) && s.zero_offered[peer])
            held = 1;
      if (held)
        seen_zero_held++;
      else begin
        s.latency[u] = lat;
        slots_launched++;
        if (lat > worst_latency)
          worst_latency = lat;
        if (int'(command[77:76]) == KIND_SPRAY)
          seen_spray_first++;
        if (lat > bound)
          error($sformatf("uplink %0d: first command of slot %0d launched at edge %0d, bound %0d (%s)",
                          u, s.number, lat, bound, command_text(command)));
      end
      active = 0;
      foreach (s.choices[i])
        if (s.alive[i] && uplink_active(s.choices[i], u, peer))
          active = 1;
      if (!active)
        error($sformatf("uplink %0d: command on an idle uplink in slot %0d", u, s.number));

      // latency of the uplinks in service while others are out
      others_off = 0;
      foreach (s.choices[i])
        if (s.alive[i] && s.choices[i].uplink_off != '0)
          others_off = 1;
      if (others_off && !held) begin
        seen_off_launches++;
        if (lat > off_worst_latency)
          off_worst_latency = lat;
      end
    endfunction

    function void transfer(voqtx_slot s, int u, bit [95:0] command);
      int     kind;
      int     rack;
      int     peer;
      int     any_peer;
      bit     legal;
      string  reason;
      string  why;

      transfers++;
      kind = int'(command[77:76]);
      rack = int'(command[75:70]);
      if (kind < 3)
        transfers_kind[kind]++;

      if (edge_count - last_transfer[u] < PACE_EDGES)
        error($sformatf("uplink %0d: transfers %0d edges apart", u, edge_count - last_transfer[u]));
      last_transfer[u] = edge_count;

      if (kind == 3) begin
        error($sformatf("uplink %0d: kind 3 sent", u));
        return;
      end
      if (rack >= NUM_VOQ) begin
        error($sformatf("uplink %0d: cell for rack %0d, past NUM_VOQ", u, rack));
        return;
      end
      if (s == null || s.aborted) begin
        error($sformatf("uplink %0d: transfer outside any slot: %s", u, command_text(command)));
        return;
      end

      // order of sources within the slot
      if (kind == KIND_RELAY && s.phase[u] > 0)
        error($sformatf("uplink %0d: relay cell after other cells in slot %0d", u, s.number));
      if (kind == KIND_DIRECT && s.phase[u] > 1)
        error($sformatf("uplink %0d: direct cell after spray cells in slot %0d", u, s.number));
      if (kind == KIND_DIRECT && s.phase[u] < 1)
        s.phase[u] = 1;
      if (kind == KIND_SPRAY)
        s.phase[u] = 2;

      // each choice the slot may have made
      legal    = 0;
      why      = "";
      any_peer = -1;
      foreach (s.choices[i]) begin
        if (!s.alive[i])
          continue;
        reason = cell_fault(s, s.choices[i], u, kind, rack, peer);
        if (reason == "") begin
          legal = 1;
          if (any_peer < 0)
            any_peer = peer;
        end else begin
          why = reason;
        end
      end
      if (!legal)
        error($sformatf("uplink %0d slot %0d: illegal cell, %s: %s", u, s.number, why, command_text(command)));
      else
        foreach (s.choices[i])
          if (s.alive[i] && cell_fault(s, s.choices[i], u, kind, rack, peer) != "")
            s.alive[i] = 0;

      case (kind)
        KIND_RELAY:  s.relay_cells[u]++;
        KIND_DIRECT: s.direct_cells[u]++;
        default:     s.spray_cells[u]++;
      endcase

      // spray rules
      if (kind == KIND_SPRAY) begin
        if (s.spray_owner[rack] >= 0 && s.spray_owner[rack] != u)
          error($sformatf("uplinks %0d and %0d both spray VOQ %0d in slot %0d",
                          s.spray_owner[rack], u, rack, s.number));
        s.spray_owner[rack] = u;
        if (!listed(s.spray_queues[u], rack)) begin
          s.spray_queues[u].push_back(rack);
          if (s.spray_queues[u].size() > 2)
            error($sformatf("uplink %0d sprays a third VOQ %0d in slot %0d", u, rack, s.number));
        end
        if (any_peer >= 0) begin
          spend_credit(any_peer, launch_edge[u]);
          if (s.snapshot_done && !s.credit_open[any_peer] && s.spray_cells[u] > s.credit_left[any_peer])
            error($sformatf("uplink %0d: %0d spray cells for peer %0d in slot %0d, credit at the decision %0d",
                            u, s.spray_cells[u], any_peer, s.number, s.credit_left[any_peer]));
        end
      end

      take_cell(s, u, kind, command);
    endfunction

    function bit listed(int values[$], int value);
      foreach (values[i])
        if (values[i] == value)
          return 1;
      return 0;
    endfunction

    // why choice c forbids this cell, or nothing
    function string cell_fault(voqtx_slot s, choice_t c, int u, int kind, int rack, output int peer);
      string reason;
      int    pick;
      if (!uplink_active(c, u, peer))
        return "uplink idle";
      if (kind != KIND_SPRAY && rack != peer)
        return $sformatf("rack %0d is not the peer %0d", rack, peer);
      if (kind == KIND_SPRAY) begin
        if (!spray_allowed(c, rack, reason))
          return {"spray VOQ not eligible, ", reason};
        if (s.picks_known && !listed(s.spray_queues[u], rack) && s.spray_queues[u].size() < 2) begin
          pick = expected_pick(s, c, u, s.spray_queues[u].size());
          if (pick != -2)
            seen_picks++;
          if (pick != -2 && pick != rack)
            return $sformatf("spray VOQ %0d where the ranking gives pick %0d", rack, pick);
        end
      end
      if (s.total(u) + 1 > c.slot_cells)
        return $sformatf("more than slot_cells %0d", c.slot_cells);
      return "";
    endfunction

    function void spend_credit(int p, int launched);
      if (edge_count <= offer_edge[p] + 2)
        seen_offer_race++;
      if (edge_count == offer_edge[p] + 1)
        credit_race[p] = 1;
      if (edge_count == offer_edge[p] + 1 && spent_old[p] < credit_old[p]) begin
        spent_old[p]++;
        return;
      end
      if (edge_count <= offer_edge[p]) begin
        spent_old[p]++;
        return;
      end

      // A command launched by edge w + 1 of an offer of 0 still stands, and
      // its cell leaves the credit at 0.
      if (edge_count >= offer_edge[p] + 2 && credit[p] == 0 && spent_new[p] == 0 && launched <= offer_edge[p] + 1) begin
        seen_zero_standing++;
        return;
      end
      spent_new[p]++;
      if (spent_new[p] > credit[p])
        error($sformatf("peer %0d: %0d spray cells since its offer of %0d", p, spent_new[p], credit[p]));
    endfunction

    // match the cell against the head of its queue
    function void take_cell(voqtx_slot s, int u, int kind, bit [95:0] command);
      bit        relay;
      int        rack;
      voqtx_desc d;
      bit [95:0] expected;
      bit [95:0] seen;

      relay = (kind == KIND_RELAY);
      rack  = int'(command[75:70]);
      seen  = command;
      seen[77:76] = 2'b00;

      forever begin
        if (relay ? relay_queue[rack].size() == 0 : voq[rack].size() == 0) begin
          error($sformatf("uplink %0d: cell of an empty %s queue %0d: %s", u,
                          relay ? "relay" : "VO", rack, command_text(command)));
          return;
        end
        d = relay ? relay_queue[rack][0] : voq[rack][0];
        expected = d.cell_command(d.sent);
        if (seen === expected)
          break;
        if (d.uncertain && d.sent == 0) begin
          remove_head(relay, rack);
          seen_uncertain++;
          continue;
        end
        // the head is taken anyway, so one wrong cell gives one error
        expected[77:76] = command[77:76];
        error($sformatf("uplink %0d: wrong cell, expected %s, got %s", u,
                        command_text(expected), command_text(command)));
        break;
      end

      if (d.uncertain)
        seen_uncertain++;
      d.uncertain = 0;
      if (kind != KIND_SPRAY) begin
        if (relay && d.arrival_edge > s.edge0 + RELAY_LATE_EDGES)
          error($sformatf("uplink %0d: relay cell of a descriptor that arrived after slot %0d began", u, s.number));
        if (!relay && d.arrival_ns > s.time0_ns + HOST_LATE_CYCLES * period_ns)
          error($sformatf("uplink %0d: direct cell of a descriptor that arrived after slot %0d began", u, s.number));
      end else if (d.arrival_ns > s.time0_ns + SPRAY_LATE_CYCLES * period_ns) begin
        error($sformatf("uplink %0d: spray cell of a descriptor that arrived after the decision of slot %0d", u, s.number));
      end

      d.sent++;
      if (relay)
        relay_backlog[rack]--;
      else begin
        voq_backlog[rack]--;
        record_depth(rack);
      end
      if (d.sent == d.cells()) begin
        if (four_last_edge != edge_count) begin
          four_last_edge  = edge_count;
          four_last_count = 0;
        end
        four_last_count++;
        if (four_last_count == 4)
          seen_four_last++;
        if (relay) begin
          void'(relay_queue[rack].pop_front());
          relay_count--;
        end else begin
          void'(voq[rack].pop_front());
          host_count--;
        end
      end
    endfunction

    // ========================================================================
    // End of run
    // ========================================================================

    function void close();
      if (slot != null && slot.edge_end < 0)
        slot.edge_end = edge_count;
      if (slot != null)
        note_latency(slot);
      finish_slot(previous_slot);
      finish_slot(slot);
      previous_slot = null;
      slot = null;
    endfunction

    // host descriptors whose fate a host reset left open are taken as lost
    function void forget_uncertain();
      for (int r = 0; r < NUM_VOQ; r++)
        for (int i = voq[r].size() - 1; i >= 0; i--)
          if (voq[r][i].uncertain && voq[r][i].sent == 0) begin
            voq_backlog[r] -= voq[r][i].cells();
            host_count--;
            voq[r].delete(i);
          end
    endfunction

    function int backlog_total();
      int total;
      total = 0;
      for (int r = 0; r < NUM_VOQ; r++)
        total += voq_backlog[r] + relay_backlog[r];
      return total;
    endfunction

    function bit stranded_in(int r);
      for (int i = 0; i < voq[r].size(); i++)
        if (!voq[r][i].uncertain)
          return 1;
      return 0;
    endfunction

    // descriptors still queued that must have been sent
    function int stranded();
      int count;
      count = 0;
      for (int r = 0; r < NUM_VOQ; r++) begin
        for (int i = 0; i < voq[r].size(); i++)
          if (!voq[r][i].uncertain)
            count++;
        count += relay_queue[r].size();
      end
      return count;
    endfunction

  endclass

endpackage
