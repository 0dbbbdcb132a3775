// ----------------------------------------------------------------------------
// voqtx_packer.sv : cell commands of one uplink
// ----------------------------------------------------------------------------

module voqtx_packer
  import voqtx_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_mode,

  // Slot plan
  input  logic                                  slot_stop,
  input  logic                                  main_ready,
  input  logic                                  spray1_ready,
  input  logic                                  spray2_ready,
  input  logic [RACK_BITS-1:0]                  peer,
  input  logic [SOURCES-1:0][ENTRY_BITS-1:0]    source_head,
  input  logic [SOURCES-1:0][OFFSET_BITS-1:0]   source_offset,
  input  logic [SOURCES-1:0][QUOTA_BITS-1:0]    source_quota,
  input  logic [SOURCES-1:0][RACK_BITS-1:0]     source_queue,
  input  logic [NUM_VOQ-1:0]                    credit_nonzero,

  // Descriptor fetch
  output logic                                  fetch_valid,
  output logic                                  fetch_relay,
  output logic                                  fetch_urgent,
  output logic                                  fetch_soon,
  output logic [ENTRY_BITS-1:0]                 fetch_entry,
  output logic [RACK_BITS-1:0]                  fetch_queue,
  input  logic                                  fetch_grant,
  input  logic                                  return_valid,
  input  logic                                  voq_next_known,
  input  logic [ENTRY_BITS-1:0]                 voq_next_entry,
  input  logic                                  relay_next_known,
  input  logic [ENTRY_BITS-1:0]                 relay_next_entry,
  input  logic [DESC_TAG_MSB:0]                 voq_read_data,
  input  logic [DESC_TAG_MSB:0]                 relay_read_data,

  // Appends linked behind a tail
  input  logic                                  voq_linked,
  input  logic [RACK_BITS-1:0]                  voq_linked_queue,
  input  logic [ENTRY_BITS-1:0]                 voq_linked_entry,
  input  logic                                  relay_linked,
  input  logic [RACK_BITS-1:0]                  relay_linked_queue,
  input  logic [ENTRY_BITS-1:0]                 relay_linked_entry,

  // Uplink port
  output logic                                  up_valid,
  input  logic                                  up_ready,
  output logic [95:0]                           up_cmd,

  // Accepted cell
  output logic                                  cell_valid,
  output logic                                  cell_relay,
  output logic [1:0]                            cell_kind,
  output logic [RACK_BITS-1:0]                  cell_queue,
  output logic [RACK_BITS-1:0]                  cell_peer,
  output logic                                  cell_last,
  output logic [ENTRY_BITS-1:0]                 cell_entry,
  output logic [ENTRY_BITS-1:0]                 cell_next,
  output logic                                  presenting,
  output logic                                  busy
);

  // ---------------------------------------------------------------- registers
  logic                          active;
  logic                          stopping;
  logic [SOURCES-1:0]            sources_known;
  logic [SOURCES-1:0]            sources_started;
  logic                          fetch_loaded;
  logic [QUOTA_BITS-1:0]         fetch_quota;
  logic                          fetch_from_relay;
  logic [1:0]                    fetch_kind;
  logic [RACK_BITS-1:0]          fetch_source_queue;
  logic [ENTRY_BITS-1:0]         fetch_next;
  logic                          fetch_next_known;
  logic                          fetch_long;
  logic                          outstanding;
  logic [OFFSET_BITS-1:0]        outstanding_offset;
  logic [ENTRY_BITS-1:0]         outstanding_entry;

  logic                          current_valid;
  logic [OFFSET_BITS-1:0]        current_offset;
  logic [CELLS_BITS-1:0]         current_left;
  logic [ENTRY_BITS-1:0]         current_next;
  logic                          current_next_known;
  logic                          current_relay;
  logic [1:0]                    current_kind;
  logic [RACK_BITS-1:0]          current_queue;
  logic [ENTRY_BITS-1:0]         current_entry;
  logic [63:0]                   current_address;
  logic [11:0]                   current_length;
  logic [RACK_BITS-1:0]          current_rack;
  logic [15:0]                   current_tag;

  logic                          prefetch_valid;
  logic [OFFSET_BITS-1:0]        prefetch_offset;
  logic [CELLS_BITS-1:0]         prefetch_take;
  logic                          prefetch_relay;
  logic [1:0]                    prefetch_kind;
  logic [RACK_BITS-1:0]          prefetch_queue;
  logic [ENTRY_BITS-1:0]         prefetch_entry;
  logic [63:0]                   prefetch_address;
  logic [11:0]                   prefetch_length;
  logic [RACK_BITS-1:0]          prefetch_rack;
  logic [15:0]                   prefetch_tag;

  logic                          out_valid;
  logic                          out_last;
  logic                          accepted;
  logic                          pace;

  logic                          packer_clk;
  logic                          current_clk;
  logic                          prefetch_clk;
  logic                          out_clk;

  // ---------------------------------------------------------------- source search
  // The next source is the first one not yet started that has cells; a spray
  // source whose quota is not known yet holds the search.
  logic [SOURCES-1:0]            sources_known_now;
  logic                          slot_live;
  logic                          continuing;
  logic                          source_found;
  logic                          source_blocked;
  logic [1:0]                    source;
  logic                          sources_done;

  assign sources_known_now[SOURCE_RELAY]  = sources_known[SOURCE_RELAY] | main_ready;
  assign sources_known_now[SOURCE_DIRECT] = sources_known[SOURCE_DIRECT] | main_ready;
  assign sources_known_now[SOURCE_SPRAY1] = sources_known[SOURCE_SPRAY1] | spray1_ready;
  assign sources_known_now[SOURCE_SPRAY2] = sources_known[SOURCE_SPRAY2] | spray2_ready;

  assign slot_live  = (active | main_ready) & ~slot_stop;
  assign continuing = fetch_loaded & (fetch_quota != '0);

  always_comb begin
    source_found   = 1'b0;
    source_blocked = 1'b0;
    source         = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (!sources_started[s] && !source_found && !source_blocked) begin
        if (!sources_known_now[s]) begin
          source_blocked = 1'b1;
        end else if (source_quota[s] != '0) begin
          source_found = 1'b1;
          source       = 2'(s);
        end
      end
    end
  end

  assign sources_done = ~continuing & ~source_found & ~source_blocked;

  // ---------------------------------------------------------------- fetch return
  logic                          returned;
  logic [DESC_TAG_MSB:0]         returned_word;
  logic [CELLS_BITS-1:0]         returned_cells;
  logic [CELLS_BITS-1:0]         returned_take;
  logic [QUOTA_BITS+1:0]         quota_after;
  logic                          quota_short;
  logic                          returned_next_known;
  logic [ENTRY_BITS-1:0]         returned_next;
  logic                          fetch_watch;
  logic [ENTRY_BITS-1:0]         fetch_watch_entry;
  logic                          next_known_now;
  logic [ENTRY_BITS-1:0]         next_now;

  assign returned       = outstanding & return_valid & ~slot_stop;
  assign returned_word  = fetch_from_relay ? relay_read_data : voq_read_data;
  assign returned_cells = CELLS_BITS'(returned_word[DESC_CELLS_MSB:DESC_CELLS_LSB]) + 1'b1
                        - CELLS_BITS'(outstanding_offset);

  // The quota left after this descriptor comes from one three-input sum, so
  // the take does not wait for a compare.
  assign quota_after    = (QUOTA_BITS+2)'(fetch_quota) + (QUOTA_BITS+2)'(outstanding_offset)
                        - (QUOTA_BITS+2)'(returned_word[DESC_CELLS_MSB:DESC_CELLS_LSB]) - 1'b1;
  assign quota_short    = quota_after[QUOTA_BITS+1];
  assign returned_take  = quota_short ? CELLS_BITS'(fetch_quota) : returned_cells;

  // A descriptor that was its queue's tail learns its successor from the append that links behind it
  assign fetch_watch       = fetch_from_relay ? relay_linked & (relay_linked_queue == fetch_source_queue)
                                              : voq_linked & (voq_linked_queue == fetch_source_queue);
  assign fetch_watch_entry = fetch_from_relay ? relay_linked_entry : voq_linked_entry;

  assign returned_next_known = (fetch_from_relay ? relay_next_known : voq_next_known) | fetch_watch;
  assign returned_next       = (fetch_from_relay ? relay_next_known : voq_next_known)
                             ? (fetch_from_relay ? relay_next_entry : voq_next_entry)
                             : fetch_watch_entry;

  assign next_known_now = returned ? returned_next_known : (fetch_next_known | fetch_watch);
  assign next_now       = returned ? returned_next : (fetch_next_known ? fetch_next : fetch_watch_entry);

  // ---------------------------------------------------------------- current descriptor
  logic                          current_finishing;
  logic                          current_from_return;
  logic                          current_from_prefetch;
  logic                          prefetch_from_return;
  logic                          current_watch;
  logic                          cell_is_last;
  logic                          credit_ok;
  logic                          load;

  assign current_finishing     = accepted & (current_left == CELLS_BITS'(1));
  assign current_from_return   = returned & (~current_valid | current_finishing);
  assign prefetch_from_return  = returned & current_valid & ~current_finishing;
  assign current_from_prefetch = current_finishing & prefetch_valid & ~slot_stop;

  assign current_watch = current_relay ? relay_linked & (relay_linked_queue == current_queue)
                                       : voq_linked & (voq_linked_queue == current_queue);
  assign cell_is_last  = current_offset == current_length[11:6];
  assign credit_ok     = (int'(peer) < NUM_VOQ) ? credit_nonzero[peer] : 1'b0;

  // One accepted command in four cycles: the accept is seen one cycle after
  // the edge that took it, and the next command launches two cycles later.
  assign load = active & current_valid & ~out_valid & ~accepted & ~pace & ~stopping & ~slot_stop
              & ((current_kind != KIND_SPRAY) | credit_ok);

  // ---------------------------------------------------------------- fetch request
  logic                          fetch_granted;
  logic                          fetch_continue;
  logic                          fetch_next_ok;
  logic [ENTRY_BITS-1:0]         fetch_next_use;
  logic                          return_stop;
  logic                          return_sure;
  logic [SOURCES-1:0]            started_through;

  // The next read is asked for in the cycle that moves the prefetched
  // descriptor to current, so that it has four cycles to be granted before
  // a one-cell descriptor runs out. The command register knows whether it
  // holds the current descriptor's last cell.
  logic                          prefetch_moving;

  // A read that returns to an idle or finishing current descriptor asks for
  // the next one in the same cycle where its source's fate is known without
  // the returned word: a quota of one ends with this descriptor, and one that
  // passes the descriptor's largest reach goes on. The word itself would
  // reach the fetch port and the appends behind it too late. A successor
  // that an append links in this cycle waits for the next one, because its
  // store write is still pending.
  assign return_stop     = fetch_quota == QUOTA_BITS'(1);
  assign return_sure     = return_stop | fetch_long;
  assign fetch_continue  = returned ? fetch_long : continuing;
  assign fetch_next_ok   = returned ? (fetch_from_relay ? relay_next_known : voq_next_known) : fetch_next_known;
  assign fetch_next_use  = returned ? (fetch_from_relay ? relay_next_entry : voq_next_entry) : fetch_next;

  assign prefetch_moving = accepted & out_last & prefetch_valid;
  assign fetch_valid     = slot_live & ((current_from_return & return_sure) | (~outstanding & (~prefetch_valid | prefetch_moving)))
                         & (fetch_continue ? fetch_next_ok : source_found);
  assign fetch_relay   = fetch_continue ? fetch_from_relay : (source == 2'(SOURCE_RELAY));
  assign fetch_entry   = fetch_continue ? fetch_next_use : source_head[source];
  assign fetch_queue   = fetch_continue ? fetch_source_queue : source_queue[source];
  // A read is urgent once the uplink would go idle without it this cycle,
  // and soon one cycle earlier, while the current descriptor's last cell is
  // being loaded; the fetch port serves the nearest need first.
  assign fetch_urgent  = (~current_valid & ~returned) | (out_valid & out_last & ~prefetch_valid);
  assign fetch_soon    = current_valid & (current_left == CELLS_BITS'(1)) & ~prefetch_valid
                       & ~out_valid & ~accepted & ~pace;
  assign fetch_granted = fetch_valid & fetch_grant;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      started_through[s] = 2'(s) <= source;
    end
  end

  function automatic logic [1:0] kind_of(input logic [1:0] source_index);
    if (source_index == 2'(SOURCE_RELAY)) begin
      kind_of = KIND_RELAY;
    end else if (source_index == 2'(SOURCE_DIRECT)) begin
      kind_of = KIND_DIRECT;
    end else begin
      kind_of = KIND_SPRAY;
    end
  endfunction

  // ---------------------------------------------------------------- next state
  logic                          active_next;
  logic                          current_valid_next;
  logic                          prefetch_valid_next;
  logic                          out_valid_next;
  logic                          accepted_next;
  logic                          outstanding_next;

  assign up_valid       = out_valid & ~reset;
  assign accepted_next  = up_valid & up_ready;
  assign out_valid_next = ~slot_stop & ((out_valid & ~up_ready) | load);

  assign outstanding_next = ~slot_stop & ((outstanding & ~returned) | fetch_granted);

  always_comb begin
    if (slot_stop) begin
      prefetch_valid_next = 1'b0;
    end else if (prefetch_from_return) begin
      prefetch_valid_next = 1'b1;
    end else if (current_finishing) begin
      prefetch_valid_next = 1'b0;
    end else begin
      prefetch_valid_next = prefetch_valid;
    end
  end

  always_comb begin
    if (stopping) begin
      current_valid_next = 1'b0;
    end else if (current_from_return || current_from_prefetch) begin
      current_valid_next = 1'b1;
    end else if (current_finishing) begin
      current_valid_next = 1'b0;
    end else begin
      current_valid_next = current_valid;
    end
  end

  // The slot ends for this uplink once every source is spent and the last command is taken
  assign active_next = slot_live
                     & ~(sources_done & ~outstanding & ~current_valid & ~prefetch_valid & ~out_valid & ~accepted);

  // ---------------------------------------------------------------- clock gates
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= active_next | current_valid_next | prefetch_valid_next | out_valid_next | accepted_next
            | accepted | outstanding_next | slot_stop;
    end
  end

  voqtx_clock_gate u_packer_gate (
    .clk       (clk),
    .enable    (busy | main_ready | reset),
    .test_mode (test_mode),
    .gated_clk (packer_clk)
  );

  voqtx_clock_gate u_current_gate (
    .clk       (packer_clk),
    .enable    (current_from_return | current_from_prefetch | reset),
    .test_mode (test_mode),
    .gated_clk (current_clk)
  );

  voqtx_clock_gate u_prefetch_gate (
    .clk       (packer_clk),
    .enable    (prefetch_from_return | reset),
    .test_mode (test_mode),
    .gated_clk (prefetch_clk)
  );

  voqtx_clock_gate u_out_gate (
    .clk       (packer_clk),
    .enable    (load | reset),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  // ---------------------------------------------------------------- control registers
  always_ff @(posedge packer_clk) begin
    if (reset) begin
      active          <= 1'b0;
      stopping        <= 1'b0;
      sources_known   <= '0;
      sources_started <= '0;
      fetch_loaded    <= 1'b0;
      outstanding     <= 1'b0;
      prefetch_valid  <= 1'b0;
      current_valid   <= 1'b0;
      out_valid       <= 1'b0;
      accepted        <= 1'b0;
      pace            <= 1'b0;
    end else begin
      active         <= active_next;
      stopping       <= slot_stop;
      outstanding    <= outstanding_next;
      prefetch_valid <= prefetch_valid_next;
      current_valid  <= current_valid_next;
      out_valid      <= out_valid_next;
      accepted       <= accepted_next;
      pace           <= accepted;

      if (!active_next) begin
        sources_known   <= '0;
        sources_started <= '0;
        fetch_loaded    <= 1'b0;
      end else begin
        sources_known <= sources_known_now;
        if (fetch_granted && !fetch_continue) begin
          sources_started <= sources_started | started_through;
          fetch_loaded    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge packer_clk) begin
    if (fetch_granted) begin
      outstanding_offset <= fetch_continue ? '0 : source_offset[source];
      outstanding_entry  <= fetch_entry;
    end

    if (fetch_granted && !fetch_continue) begin
      fetch_quota        <= source_quota[source];
      fetch_from_relay   <= source == 2'(SOURCE_RELAY);
      fetch_kind         <= kind_of(source);
      fetch_source_queue <= source_queue[source];
    end else if (returned) begin
      fetch_quota <= quota_short ? '0 : quota_after[QUOTA_BITS-1:0];
    end

    fetch_next       <= next_now;
    fetch_next_known <= next_known_now;

    if (outstanding) begin
      fetch_long <= (QUOTA_BITS+1)'(fetch_quota) + (QUOTA_BITS+1)'(outstanding_offset) > (QUOTA_BITS+1)'(64);
    end
  end

  // ---------------------------------------------------------------- current descriptor registers
  always_ff @(posedge packer_clk) begin
    if (current_from_return) begin
      current_offset     <= outstanding_offset;
      current_left       <= returned_take;
      current_next       <= returned_next;
      current_next_known <= returned_next_known;
    end else if (current_from_prefetch) begin
      current_offset     <= prefetch_offset;
      current_left       <= prefetch_take;
      current_next       <= next_now;
      current_next_known <= next_known_now;
    end else begin
      if (accepted) begin
        current_offset <= current_offset + 1'b1;
        current_left   <= current_left - 1'b1;
      end
      if (current_watch && !current_next_known) begin
        current_next       <= current_relay ? relay_linked_entry : voq_linked_entry;
        current_next_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge current_clk) begin
    if (current_from_return) begin
      current_relay   <= fetch_from_relay;
      current_kind    <= fetch_kind;
      current_queue   <= fetch_source_queue;
      current_entry   <= outstanding_entry;
      current_address <= returned_word[63:0];
      current_length  <= returned_word[DESC_CELLS_MSB:DESC_LENGTH_LSB];
      current_rack    <= returned_word[DESC_RACK_MSB:DESC_RACK_LSB];
      current_tag     <= returned_word[DESC_TAG_MSB:DESC_TAG_LSB];
    end else begin
      current_relay   <= prefetch_relay;
      current_kind    <= prefetch_kind;
      current_queue   <= prefetch_queue;
      current_entry   <= prefetch_entry;
      current_address <= prefetch_address;
      current_length  <= prefetch_length;
      current_rack    <= prefetch_rack;
      current_tag     <= prefetch_tag;
    end
  end

  // ---------------------------------------------------------------- prefetched descriptor registers
  always_ff @(posedge prefetch_clk) begin
    prefetch_offset  <= outstanding_offset;
    prefetch_take    <= returned_take;
    prefetch_relay   <= fetch_from_relay;
    prefetch_kind    <= fetch_kind;
    prefetch_queue   <= fetch_source_queue;
    prefetch_entry   <= outstanding_entry;
    prefetch_address <= returned_word[63:0];
    prefetch_length  <= returned_word[DESC_CELLS_MSB:DESC_LENGTH_LSB];
    prefetch_rack    <= returned_word[DESC_RACK_MSB:DESC_RACK_LSB];
    prefetch_tag     <= returned_word[DESC_TAG_MSB:DESC_TAG_LSB];
  end

  // ---------------------------------------------------------------- output register
  logic [63:0] cell_address;

  assign cell_address = current_address + {52'd0, current_offset, 6'd0};

  always_ff @(posedge out_clk) begin
    out_last <= current_left == CELLS_BITS'(1);
    up_cmd   <= {cell_is_last,
                 current_offset == '0,
                 current_tag,
                 current_kind,
                 current_rack,
                 cell_is_last ? current_length[5:0] : 6'd63,
                 cell_address};
  end

  // ---------------------------------------------------------------- accepted cell
  assign cell_valid = accepted;
  assign cell_relay = current_relay;
  assign cell_kind  = current_kind;
  assign cell_queue = current_queue;
  assign cell_peer  = peer;
  assign cell_last  = cell_is_last;
  assign cell_entry = current_entry;
  assign cell_next  = current_next;
  assign presenting = out_valid;

endmodule
