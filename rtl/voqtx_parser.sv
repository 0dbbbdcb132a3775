// ----------------------------------------------------------------------------
// voqtx_parser.sv : receive-stream packet parser
// ----------------------------------------------------------------------------

module voqtx_parser (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [63:0]  rx_data,
  input  logic         rx_first,
  input  logic         rx_last,
  output logic         rx_relay_ready,
  input  logic         relay_space,
  output logic         table_write_valid,
  output logic [5:0]   table_write_index,
  output logic [27:0]  table_write_entry,
  input  logic         table_write_ready,
  output logic [5:0]   own_rack,
  output logic [10:0]  slot_cells,
  output logic [17:0]  spray_threshold,
  output logic [3:0]   uplink_off,
  output logic         offer_valid,
  output logic [5:0]   offer_peer,
  output logic [15:0]  offer_credit,
  output logic         relay_valid,
  output logic [127:0] relay_desc,
  input  logic         relay_ready
);

  localparam logic [3:0] TYPE_TABLE    = 4'd1;
  localparam logic [3:0] TYPE_REGISTER = 4'd2;
  localparam logic [3:0] TYPE_OFFER    = 4'd3;
  localparam logic [3:0] TYPE_RELAY    = 4'd4;

  localparam logic [3:0] REGISTER_OWN_RACK        = 4'd0;
  localparam logic [3:0] REGISTER_SLOT_CELLS      = 4'd1;
  localparam logic [3:0] REGISTER_SPRAY_THRESHOLD = 4'd2;
  localparam logic [3:0] REGISTER_UPLINK_OFF      = 4'd3;

  logic        ready_q;
  logic        relay_ready_q;
  logic        hold;
  logic        push;
  logic        violation;
  logic        hold_next;

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_first;
  logic        head_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_first;
  logic        skid_last;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        head_load;
  logic        skid_load;

  logic [3:0]  head_type;
  logic        head_single;
  logic        is_table;
  logic        is_register;
  logic        is_offer;
  logic        is_relay_start;
  logic        is_relay_end;
  logic        relay_open;
  logic        stall;
  logic        pop;

  logic        beat_clk;
  logic        packet_clk;
  logic [33:0] relay_upper;
  logic [97:0] relay_word;

  // Port handshake
  assign rx_ready       = ready_q & ~reset;
  assign rx_relay_ready = relay_ready_q & ~reset;
  assign push           = rx_valid & rx_ready;

  // A relay packet started against a low rx_relay_ready stops the stream until the store has room
  assign violation = push & rx_first & (rx_data[63:60] == TYPE_RELAY) & ~rx_relay_ready;
  assign hold_next = (hold | violation) & ~relay_space;

  // Head decode
  assign head_type      = head_data[63:60];
  assign head_single    = head_first & head_last;
  assign is_table       = head_single & (head_type == TYPE_TABLE);
  assign is_register    = head_single & (head_type == TYPE_REGISTER);
  assign is_offer       = head_single & (head_type == TYPE_OFFER);
  assign is_relay_start = head_first & ~head_last & (head_type == TYPE_RELAY);
  assign is_relay_end   = ~head_first & head_last & relay_open;

  assign stall = (is_table & table_write_valid & ~table_write_ready)
               | (is_relay_end & relay_valid & ~relay_ready);
  assign pop   = head_valid & ~stall;

  // Beat buffer
  // rx_ready is registered, so it falls only once the skid register is taken; a beat
  // accepted while the head waits lands there.
  assign head_valid_next = skid_valid | push | (head_valid & ~pop);
  assign skid_valid_next = (skid_valid | (push & head_valid)) & ~pop;
  assign head_load       = skid_valid ? pop : push & (~head_valid | pop);
  assign skid_load       = push & head_valid & ~pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q       <= 1'b0;
      relay_ready_q <= 1'b0;
      hold          <= 1'b0;
      head_valid    <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      ready_q       <= ~skid_valid_next & ~hold_next;
      relay_ready_q <= relay_space;
      hold          <= hold_next;
      head_valid    <= head_valid_next;
      skid_valid    <= skid_valid_next;
    end
  end

  // Head register
  // A load takes the skid beat or a beat offered on the port, so the clock
  // runs only while either is present.
  voqtx_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (skid_valid | rx_valid),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (head_load) begin
      head_data  <= skid_valid ? skid_data : rx_data;
      head_first <= skid_valid ? skid_first : rx_first;
      head_last  <= skid_valid ? skid_last : rx_last;
    end
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      relay_open        <= 1'b0;
      table_write_valid <= 1'b0;
      relay_valid       <= 1'b0;
      offer_valid       <= 1'b0;
    end else begin
      if (pop) begin
        relay_open <= is_relay_start;
      end
      table_write_valid <= (pop & is_table) | (table_write_valid & ~table_write_ready);
      relay_valid       <= (pop & is_relay_end) | (relay_valid & ~relay_ready);
      offer_valid       <= pop & is_offer;
    end
  end

  // Packet registers
  // Every load below needs a head beat, so the head's valid bit is the registered enable.
  voqtx_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (head_valid | reset),
    .test_mode (test_mode),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (skid_load) begin
      skid_data  <= rx_data;
      skid_first <= rx_first;
      skid_last  <= rx_last;
    end
  end

  always_ff @(posedge packet_clk) begin
    if (pop & is_table) begin
      table_write_index <= head_data[53:48];
      table_write_entry <= head_data[27:0];
    end
    if (pop & is_offer) begin
      offer_peer   <= head_data[53:48];
      offer_credit <= head_data[15:0];
    end
    if (pop & is_relay_start) begin
      relay_upper <= head_data[33:0];
    end
    if (pop & is_relay_end) begin
      relay_word <= {relay_upper, head_data};
    end
  end

  assign relay_desc = {30'd0, relay_word};

  // Configuration registers
  always_ff @(posedge packet_clk) begin
    if (reset) begin
      own_rack        <= 6'd0;
      slot_cells      <= 11'd512;
      spray_threshold <= 18'd16;
    end else if (pop & is_register) begin
      if (head_data[51:48] == REGISTER_OWN_RACK) begin
        own_rack <= head_data[5:0];
      end
      if (head_data[51:48] == REGISTER_SLOT_CELLS) begin
        slot_cells <= head_data[10:0];
      end
      if (head_data[51:48] == REGISTER_SPRAY_THRESHOLD) begin
        spray_threshold <= head_data[17:0];
      end
    end
  end

  // Uplink-off register, added in metal on spare cells of the layout: its own
  // clock gate opens only on its write and in reset.
  logic uplink_off_write;
  logic uplink_off_clk;

  assign uplink_off_write = pop & is_register & (head_data[51:48] == REGISTER_UPLINK_OFF);

  voqtx_clock_gate u_uplink_off_gate (
    .clk       (clk),
    .enable    (uplink_off_write | reset),
    .test_mode (test_mode),
    .gated_clk (uplink_off_clk)
  );

  always_ff @(posedge uplink_off_clk) begin
    if (reset) begin
      uplink_off <= '0;
    end else begin
      uplink_off <= head_data[3:0];
    end
  end

endmodule
