// ----------------------------------------------------------------------------
// voqtx_queue_mgr.sv : linked queues, bank free lists and fetch port
// ----------------------------------------------------------------------------

module voqtx_queue_mgr
  import voqtx_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_mode,

  // Append
  input  logic                                  append_valid,
  input  logic [RACK_BITS-1:0]                  append_rack,
  output logic                                  append_ready,
  output logic                                  append_fire,
  output logic [ENTRY_BITS-1:0]                 append_entry,
  output logic                                  append_linked,

  // Store ports
  output logic                                  store_read_enable,
  output logic [ENTRY_BITS-1:0]                 store_read_address,
  output logic                                  store_write_enable,
  output logic [ENTRY_BITS-1:0]                 store_write_address,

  // Descriptor fetch from the packers
  input  logic [UPLINKS-1:0]                    fetch_valid,
  input  logic [UPLINKS-1:0]                    fetch_urgent,
  input  logic [UPLINKS-1:0]                    fetch_soon,
  input  logic [UPLINKS-1:0][ENTRY_BITS-1:0]    fetch_entry,
  input  logic [UPLINKS-1:0][RACK_BITS-1:0]     fetch_queue,
  output logic [UPLINKS-1:0]                    fetch_grant,
  output logic [UPLINKS-1:0]                    return_valid,
  output logic                                  return_next_known,
  output logic [ENTRY_BITS-1:0]                 return_next_entry,

  // Accepted cells
  input  logic [UPLINKS-1:0]                    uplink_busy,
  input  logic [UPLINKS-1:0]                    cell_valid,
  input  logic [UPLINKS-1:0]                    cell_last,
  input  logic [UPLINKS-1:0][RACK_BITS-1:0]     cell_queue,
  input  logic [UPLINKS-1:0][ENTRY_BITS-1:0]    cell_entry,
  input  logic [UPLINKS-1:0][ENTRY_BITS-1:0]    cell_next,

  // Queue state for the slot decision
  output logic [NUM_VOQ-1:0][ENTRY_BITS-1:0]    queue_head,
  output logic [NUM_VOQ-1:0][OFFSET_BITS-1:0]   queue_offset,
  output logic                                  space
);

  localparam int ENTRIES      = 512;
  localparam int BANK_ENTRIES = 256;
  localparam int FREE_DEPTH   = 8;
  localparam int FREE_LIMIT   = 4;
  localparam int LINK_GROUPS  = 8;
  localparam int GROUP_BITS   = $clog2(LINK_GROUPS);
  localparam int GROUP_SHIFT  = ENTRY_BITS - GROUP_BITS;

  // ---------------------------------------------------------------- state
  logic [ENTRY_BITS-1:0]                link       [ENTRIES];
  logic [NUM_VOQ-1:0][ENTRY_BITS-1:0]   tail;
  logic [NUM_VOQ-1:0]                   empty;

  logic [1:0][ENTRY_BITS-1:0]           fresh_count;
  logic [1:0][ENTRY_BITS-1:0]           free_count;
  logic [1:0][ENTRY_BITS-1:0]           free_head;
  logic [1:0][ENTRY_BITS-1:0]           free_next;
  logic [1:0][ENTRY_BITS-1:0]           free_after;
  logic                                 prefer_bank;

  logic [ENTRY_BITS-1:0]                free_queue [FREE_DEPTH];
  logic [2:0]                           free_read;
  logic [2:0]                           free_write;
  logic [3:0]                           free_used;

  logic                                 fetch_pending;
  logic [UPLINKS-1:0]                   fetch_owner;
  logic [ENTRY_BITS-1:0]                fetch_pending_entry;
  logic [RACK_BITS-1:0]                 fetch_pending_queue;

  logic                                 busy;
  logic                                 manager_clk;
  logic                                 link_group_clk [LINK_GROUPS];
  logic                                 link_clk   [ENTRIES];
  logic                                 queue_clk  [NUM_VOQ];
  logic                                 free_clk;
  logic                                 fetch_clk;

  // ---------------------------------------------------------------- fetch arbitration
  // Reads go by need: first those without which an uplink goes idle this
  // cycle (urgent), then those it needs by the next cycle (soon), then the
  // other prefetches. Within each, the oldest request wins, and the lowest
  // uplink among requests of one cycle. Four uplinks on one store each ask
  // for a read every four cycles, so the nearest need first meets every
  // need that one read a cycle can meet.
  logic [UPLINKS-1:0]                   fetch_urgent_valid;
  logic [UPLINKS-1:0]                   fetch_soon_valid;
  logic [UPLINKS-1:0]                   fetch_candidate;
  logic [UPLINKS-1:0]                   fetch_waiting;
  logic                                 fetch_waited;
  logic [UPLINKS-1:0][UPLINKS-1:0]      fetch_before;
  logic                                 read_bank;

  assign fetch_urgent_valid = fetch_valid & fetch_urgent;
  assign fetch_soon_valid   = fetch_valid & fetch_soon;

  always_comb begin
    if (|fetch_urgent_valid) begin
      fetch_candidate = fetch_urgent_valid;
    end else if (|fetch_soon_valid) begin
      fetch_candidate = fetch_soon_valid;
    end else begin
      fetch_candidate = fetch_valid;
    end
  end

  // fetch_before[u][v]: the request of uplink u came before that of v
  for (genvar u = 0; u < UPLINKS; u++) begin : g_fetch_age
    for (genvar v = 0; v < UPLINKS; v++) begin : g_pair
      if (u < v) begin : g_upper
        logic earlier;

        always_ff @(posedge fetch_clk) begin
          if (reset) begin
            earlier <= 1'b1;
          end else begin
            earlier <= ~fetch_waiting[v] | (fetch_waiting[u] & earlier);
          end
        end

        assign fetch_before[u][v] = earlier;
      end else if (u > v) begin : g_lower
        assign fetch_before[u][v] = ~fetch_before[v][u];
      end else begin : g_self
        assign fetch_before[u][v] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int u = 0; u < UPLINKS; u++) begin
      fetch_grant[u] = fetch_candidate[u];
      for (int v = 0; v < UPLINKS; v++) begin
        if (fetch_candidate[v] && !fetch_before[u][v]) begin
          fetch_grant[u] = 1'b0;
        end
      end
    end
  end

  assign fetch_waiting = fetch_valid & ~fetch_grant;

  always_comb begin
    store_read_address = '0;
    for (int u = 0; u < UPLINKS; u++) begin
      store_read_address = store_read_address | (fetch_entry[u] & {ENTRY_BITS{fetch_grant[u]}});
    end
  end

  assign store_read_enable = |fetch_valid;
  assign read_bank         = store_read_address[8];

  // ---------------------------------------------------------------- allocation
  logic [1:0]                  fresh_left;
  logic [1:0]                  bank_available;
  logic [1:0]                  can_pop;
  logic [ENTRY_BITS-1:0]       free_entry;
  logic                        free_bank;
  logic [1:0]                  can_recycle;
  logic                        recycle;
  logic                        free_taken;
  logic                        alloc_bank;
  logic [ENTRY_BITS-1:0]       alloc_entry;
  logic                        discard;
  logic                        free_room;

  assign can_pop[0]        = free_count[0] != '0;
  assign can_pop[1]        = free_count[1] != '0;
  assign free_entry        = free_queue[free_read];
  assign free_bank         = free_entry[8];
  assign can_recycle[0]    = (free_used != '0) & ~free_bank;
  assign can_recycle[1]    = (free_used != '0) & free_bank;
  assign fresh_left[0]     = ~fresh_count[0][8];
  assign fresh_left[1]     = ~fresh_count[1][8];
  assign bank_available[0] = fresh_left[0] | can_pop[0] | can_recycle[0];
  assign bank_available[1] = fresh_left[1] | can_pop[1] | can_recycle[1];

  // The write takes the bank that the read of this cycle leaves idle
  always_comb begin
    if (store_read_enable) begin
      alloc_bank = ~read_bank;
    end else if (bank_available[prefer_bank]) begin
      alloc_bank = prefer_bank;
    end else begin
      alloc_bank = ~prefer_bank;
    end
  end

  // An entry at the head of the free queue is handed straight to the append
  // when it lies in the idle bank. It then needs no link write and no link
  // read, which keeps appends moving while frees and fetches fill both ports.
  assign recycle = can_recycle[alloc_bank];

  always_comb begin
    if (recycle) begin
      alloc_entry = free_entry;
    end else if (fresh_left[alloc_bank]) begin
      alloc_entry = {alloc_bank, fresh_count[alloc_bank][7:0]};
    end else begin
      alloc_entry = free_head[alloc_bank];
    end
  end

  // The link array has one write port, shared by appends and frees, so appends
  // wait while the free queue is half full and the frees drain; an append that
  // takes the free queue's head drains it itself and need not wait.
  assign discard      = {1'b0, append_rack} >= (RACK_BITS+1)'(NUM_VOQ);
  assign free_room    = free_used < 4'(FREE_LIMIT);
  assign append_ready = discard | recycle | (bank_available[alloc_bank] & free_room);
  assign append_fire  = append_valid & append_ready & ~discard;
  assign append_entry = alloc_entry;

  assign store_write_enable  = append_fire;
  assign store_write_address = alloc_entry;

  // ---------------------------------------------------------------- cell events by queue
  logic [NUM_VOQ-1:0]                   cell_hit;
  logic [NUM_VOQ-1:0]                   cell_done;
  logic [NUM_VOQ-1:0][ENTRY_BITS-1:0]   cell_next_by_queue;
  logic [NUM_VOQ-1:0]                   append_hit;
  logic [NUM_VOQ-1:0]                   single;

  always_comb begin
    for (int q = 0; q < NUM_VOQ; q++) begin
      cell_hit[q]           = 1'b0;
      cell_done[q]          = 1'b0;
      cell_next_by_queue[q] = '0;
      for (int u = 0; u < UPLINKS; u++) begin
        if (cell_valid[u] && cell_queue[u] == RACK_BITS'(q)) begin
          cell_hit[q]           = 1'b1;
          cell_done[q]          = cell_last[u];
          cell_next_by_queue[q] = cell_next[u];
        end
      end
      single[q]     = queue_head[q] == tail[q];
      append_hit[q] = append_fire & (append_rack == RACK_BITS'(q));
    end
  end

  // ---------------------------------------------------------------- link write port
  logic                         link_write;
  logic [ENTRY_BITS-1:0]        link_write_row;
  logic [ENTRY_BITS-1:0]        link_write_data;
  logic [ENTRY_BITS-1:0]        append_tail;
  logic                         free_pop;
  logic [1:0]                   pop;
  logic [1:0]                   push;

  // An append links behind the tail unless the queue is empty or its only
  // descriptor is freed in this cycle.
  always_comb begin
    append_linked = 1'b0;
    append_tail   = '0;
    for (int q = 0; q < NUM_VOQ; q++) begin
      if (append_hit[q]) begin
        append_linked = ~empty[q] & ~(cell_done[q] & single[q]);
        append_tail   = tail[q];
      end
    end
  end

  assign free_pop   = (free_used != '0) & ~append_linked & ~(append_fire & recycle);
  assign free_taken = free_pop | (append_fire & recycle);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pop[b]            = append_fire & (alloc_bank == b[0]) & ~fresh_left[b] & ~recycle;
      push[b]           = free_pop & (free_bank == b[0]);
    end
  end

  // A pop and a push on one bank hand the popped entry's successor to the pushed entry
  always_comb begin
    link_write     = append_linked | free_pop;
    link_write_row = append_linked ? append_tail : free_entry;
    if (append_linked) begin
      link_write_data = alloc_entry;
    end else if (pop[free_bank]) begin
      link_write_data = free_next[free_bank];
    end else begin
      link_write_data = free_head[free_bank];
    end
  end

  // ---------------------------------------------------------------- clock gates
  // Appends come from a register of the front end, so its valid joins the
  // registered enable of the whole manager.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= (|uplink_busy) | (|cell_valid) | (free_used != '0);
    end
  end

  voqtx_clock_gate u_manager_gate (
    .clk       (clk),
    .enable    (busy | append_valid | reset),
    .test_mode (test_mode),
    .gated_clk (manager_clk)
  );

  // ---------------------------------------------------------------- link array
  // The manager clock runs in most busy cycles, while one link row at most is
  // written. A gate for each group of 64 rows, enabled by a write to that
  // group, keeps the tree below it and the row gates' clock pins still in the
  // other cycles.
  for (genvar g = 0; g < LINK_GROUPS; g++) begin : g_link_group
    voqtx_clock_gate u_group_gate (
      .clk       (manager_clk),
      .enable    ((link_write & (link_write_row[ENTRY_BITS-1:GROUP_SHIFT] == GROUP_BITS'(g))) | reset),
      .test_mode (test_mode),
      .gated_clk (link_group_clk[g])
    );
  end

  for (genvar r = 0; r < ENTRIES; r++) begin : g_link
    voqtx_clock_gate u_row_gate (
      .clk       (link_group_clk[r >> GROUP_SHIFT]),
      .enable    ((link_write & (link_write_row == ENTRY_BITS'(r))) | reset),
      .test_mode (test_mode),
      .gated_clk (link_clk[r])
    );

    logic [ENTRY_BITS-1:0] row;

    always_ff @(posedge link_clk[r]) begin
      row <= link_write_data;
    end

    assign link[r] = row;
  end

  // ---------------------------------------------------------------- queues
  for (genvar q = 0; q < NUM_VOQ; q++) begin : g_queue
    voqtx_clock_gate u_queue_gate (
      .clk       (manager_clk),
      .enable    (cell_hit[q] | append_hit[q] | reset),
      .test_mode (test_mode),
      .gated_clk (queue_clk[q])
    );

    logic                   empty_flag;
    logic [OFFSET_BITS-1:0] offset_count;
    logic [ENTRY_BITS-1:0]  head_entry;
    logic [ENTRY_BITS-1:0]  tail_entry;

    always_ff @(posedge queue_clk[q]) begin
      if (reset) begin
        empty_flag   <= 1'b1;
        offset_count <= '0;
      end else begin
        if (append_hit[q]) begin
          empty_flag <= 1'b0;
        end else if (cell_done[q] && single[q]) begin
          empty_flag <= 1'b1;
        end

        if (cell_done[q]) begin
          offset_count <= '0;
        end else if (cell_hit[q]) begin
          offset_count <= offset_count + 1'b1;
        end
      end
    end

    always_ff @(posedge queue_clk[q]) begin
      if (cell_done[q] && !single[q]) begin
        head_entry <= cell_next_by_queue[q];
      end else if (append_hit[q] && (empty_flag || cell_done[q])) begin
        head_entry <= alloc_entry;
      end

      if (append_hit[q]) begin
        tail_entry <= alloc_entry;
      end
    end

    assign empty[q]        = empty_flag;
    assign queue_offset[q] = offset_count;
    assign queue_head[q]   = head_entry;
    assign tail[q]         = tail_entry;
  end

  // ---------------------------------------------------------------- free lists
  // Each list keeps its head and the head's successor. A pop takes the
  // successor's own link from a read of the bank's rows, so the next pop
  // never waits, and the fetch port's link read serves fetches alone.
  logic [ENTRY_BITS-1:0]  link_read;

  // A free list holds entries of its own bank alone, so the read takes the
  // row bits below the bank bit.
  for (genvar b = 0; b < 2; b++) begin : g_free_after
    logic [ENTRY_BITS-2:0] bank_link [BANK_ENTRIES];

    for (genvar r = 0; r < BANK_ENTRIES; r++) begin : g_row
      assign bank_link[r] = link[b * BANK_ENTRIES + r][ENTRY_BITS-2:0];
    end

    assign free_after[b] = {b[0], bank_link[free_next[b][ENTRY_BITS-2:0]]};
  end

  assign link_read = link[fetch_pending_entry];

  always_ff @(posedge manager_clk) begin
    if (reset) begin
      fresh_count <= '0;
      free_count  <= '0;
      free_head   <= '0;
      prefer_bank <= 1'b0;
    end else begin
      if (append_fire) begin
        prefer_bank <= ~alloc_bank;
      end

      for (int b = 0; b < 2; b++) begin
        if (append_fire && alloc_bank == b[0] && fresh_left[b] && !recycle) begin
          fresh_count[b] <= fresh_count[b] + 1'b1;
        end

        if (pop[b] && push[b]) begin
          free_head[b] <= free_entry;
        end else if (pop[b]) begin
          free_head[b]  <= free_next[b];
          free_next[b]  <= free_after[b];
          free_count[b] <= free_count[b] - 1'b1;
        end else if (push[b]) begin
          free_head[b]  <= free_entry;
          free_next[b]  <= free_head[b];
          free_count[b] <= free_count[b] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- free queue
  // Up to four descriptors finish in one cycle, one on each uplink; they are
  // written in uplink order and returned to the free lists one a cycle.
  logic [UPLINKS-1:0]   free_push;
  logic [2:0]           free_count_in;
  logic [2:0]           free_slot [UPLINKS];

  always_comb begin
    free_count_in = '0;
    for (int u = 0; u < UPLINKS; u++) begin
      free_push[u]  = cell_valid[u] & cell_last[u];
      free_slot[u]  = free_write + free_count_in;
      free_count_in = free_count_in + 3'(free_push[u]);
    end
  end

  voqtx_clock_gate u_free_gate (
    .clk       (manager_clk),
    .enable    ((|free_push) | reset),
    .test_mode (test_mode),
    .gated_clk (free_clk)
  );

  always_ff @(posedge free_clk) begin
    for (int u = 0; u < UPLINKS; u++) begin
      if (free_push[u]) begin
        free_queue[free_slot[u]] <= cell_entry[u];
      end
    end
  end

  always_ff @(posedge manager_clk) begin
    if (reset) begin
      free_read  <= '0;
      free_write <= '0;
      free_used  <= '0;
    end else begin
      free_write <= free_write + free_count_in;
      free_read  <= free_read + 3'(free_taken);
      free_used  <= free_used + 4'(free_count_in) - 4'(free_taken);
    end
  end

  // ---------------------------------------------------------------- fetch return
  // The link of a fetched entry is read one cycle after the grant, beside the
  // store's read. An entry that is its queue's tail has no successor yet,
  // unless an append links behind it in that cycle.
  logic [ENTRY_BITS-1:0]        fetch_tail;
  logic                         fetch_is_tail;
  logic                         fetch_bypass;

  // The request ages run while a request stands and one cycle after, so a
  // request that leaves unserved is not taken as waiting later.
  voqtx_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    ((|fetch_valid) | fetch_waited | fetch_pending | (|return_valid) | reset),
    .test_mode (test_mode),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (reset) begin
      fetch_pending <= 1'b0;
      fetch_waited  <= 1'b0;
      return_valid  <= '0;
    end else begin
      fetch_pending <= store_read_enable;
      fetch_waited  <= |fetch_waiting;
      return_valid  <= fetch_owner & {UPLINKS{fetch_pending}};
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (store_read_enable) begin
      fetch_owner         <= fetch_grant;
      fetch_pending_entry <= store_read_address;
      fetch_pending_queue <= fetch_queue_granted(fetch_grant, fetch_queue);
    end
  end

  function automatic logic [RACK_BITS-1:0] fetch_queue_granted(
    input logic [UPLINKS-1:0]                grant,
    input logic [UPLINKS-1:0][RACK_BITS-1:0] queue
  );
    fetch_queue_granted = '0;
    for (int u = 0; u < UPLINKS; u++) begin
      fetch_queue_granted = fetch_queue_granted | (queue[u] & {RACK_BITS{grant[u]}});
    end
  endfunction

  always_comb begin
    fetch_tail = '0;
    for (int q = 0; q < NUM_VOQ; q++) begin
      if (fetch_pending_queue == RACK_BITS'(q)) begin
        fetch_tail = tail[q];
      end
    end
  end

  assign fetch_is_tail = fetch_pending_entry == fetch_tail;
  assign fetch_bypass  = append_linked & (append_rack == fetch_pending_queue);

  always_ff @(posedge fetch_clk) begin
    if (fetch_pending) begin
      return_next_known <= ~fetch_is_tail | fetch_bypass;
      return_next_entry <= fetch_is_tail ? alloc_entry : link_read;
    end
  end

  // ---------------------------------------------------------------- relay space
  logic [ENTRY_BITS+1:0] free_total;

  assign free_total = (ENTRY_BITS+2)'(BANK_ENTRIES) - (ENTRY_BITS+2)'(fresh_count[0])
                    + (ENTRY_BITS+2)'(BANK_ENTRIES) - (ENTRY_BITS+2)'(fresh_count[1])
                    + (ENTRY_BITS+2)'(free_count[0]) + (ENTRY_BITS+2)'(free_count[1]);
  assign space      = free_total >= (ENTRY_BITS+2)'(8);

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (free_used + 4'(free_count_in) <= 4'(FREE_DEPTH))
        else $error("free queue overflow");
      for (int u = 0; u < UPLINKS; u++) begin
        for (int v = u + 1; v < UPLINKS; v++) begin
          assert (!(cell_valid[u] && cell_valid[v] && cell_queue[u] == cell_queue[v]))
            else $error("two uplinks on one queue");
        end
      end
      for (int q = 0; q < NUM_VOQ; q++) begin
        assert (!(cell_hit[q] && empty[q]))
          else $error("cell of an empty queue");
      end
    end
  end

endmodule
