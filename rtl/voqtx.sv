// ----------------------------------------------------------------------------
// voqtx.sv : rotor-schedule VOQ transmit engine
// ----------------------------------------------------------------------------

module voqtx
  import voqtx_pkg::*;
#(
  parameter int NUM_VOQ = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  input  logic         host_desc_valid,
  output logic         host_desc_ready,
  input  logic [127:0] host_desc_data,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [63:0]  rx_data,
  input  logic         rx_first,
  input  logic         rx_last,
  output logic         rx_relay_ready,

  input  logic         slot_strobe,
  input  logic [5:0]   slot_index,

  output logic         up0_valid,
  input  logic         up0_ready,
  output logic [95:0]  up0_cmd,
  output logic         up1_valid,
  input  logic         up1_ready,
  output logic [95:0]  up1_cmd,
  output logic         up2_valid,
  input  logic         up2_ready,
  output logic [95:0]  up2_cmd,
  output logic         up3_valid,
  input  logic         up3_ready,
  output logic [95:0]  up3_cmd,

  // Scan chains are stitched after placement, so scan_en and scan_in have no
  // load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // ---------------------------------------------------------------- core reset
  logic core_reset;

  voqtx_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  // ---------------------------------------------------------------- host front end
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         desc_ready;

  voqtx_host_if u_host_if (
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .host_desc_valid (host_desc_valid),
    .host_desc_ready (host_desc_ready),
    .host_desc_data  (host_desc_data),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready)
  );

  // ---------------------------------------------------------------- receive parser
  logic                     relay_space;
  logic                     table_write_valid;
  logic [5:0]               table_write_index;
  logic [27:0]              table_write_entry;
  logic                     table_write_ready;
  logic [RACK_BITS-1:0]     own_rack;
  logic [QUOTA_BITS-1:0]    slot_cells;
  logic [BACKLOG_BITS-1:0]  spray_threshold;
  logic [UPLINKS-1:0]       uplink_off;
  logic                     offer_valid;
  logic [RACK_BITS-1:0]     offer_peer;
  logic [CREDIT_BITS-1:0]   offer_credit;
  logic                     relay_valid;
  logic [127:0]             relay_desc;
  logic                     relay_ready;

  voqtx_parser u_parser (
    .clk               (core_clk),
    .reset             (core_reset),
    .test_mode         (test_mode),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_last           (rx_last),
    .rx_relay_ready    (rx_relay_ready),
    .relay_space       (relay_space),
    .table_write_valid (table_write_valid),
    .table_write_index (table_write_index),
    .table_write_entry (table_write_entry),
    .table_write_ready (table_write_ready),
    .own_rack          (own_rack),
    .slot_cells        (slot_cells),
    .spray_threshold   (spray_threshold),
    .uplink_off        (uplink_off),
    .offer_valid       (offer_valid),
    .offer_peer        (offer_peer),
    .offer_credit      (offer_credit),
    .relay_valid       (relay_valid),
    .relay_desc        (relay_desc),
    .relay_ready       (relay_ready)
  );

  // ---------------------------------------------------------------- matching table
  logic         table_read_enable;
  logic [5:0]   table_read_index;
  logic [27:0]  table_read_entry;

  voqtx_match_table u_match_table (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .uplink_off  (uplink_off),
    .read_enable (table_read_enable),
    .read_index  (table_read_index),
    .read_entry  (table_read_entry),
    .write_valid (table_write_valid),
    .write_index (table_write_index),
    .write_entry (table_write_entry),
    .write_ready (table_write_ready)
  );

  // ---------------------------------------------------------------- uplink signals
  logic [UPLINKS-1:0]                           packer_busy;
  logic [UPLINKS-1:0]                           presenting;
  logic [UPLINKS-1:0]                           up_valid;
  logic [UPLINKS-1:0]                           up_ready;
  logic [UPLINKS-1:0][95:0]                     up_cmd;

  logic [UPLINKS-1:0]                           fetch_valid;
  logic [UPLINKS-1:0]                           fetch_relay;
  logic [UPLINKS-1:0]                           fetch_urgent;
  logic [UPLINKS-1:0]                           fetch_soon;
  logic [UPLINKS-1:0][ENTRY_BITS-1:0]           fetch_entry;
  logic [UPLINKS-1:0][RACK_BITS-1:0]            fetch_queue;
  logic [UPLINKS-1:0]                           voq_fetch_grant;
  logic [UPLINKS-1:0]                           relay_fetch_grant;
  logic [UPLINKS-1:0]                           voq_return_valid;
  logic [UPLINKS-1:0]                           relay_return_valid;
  logic                                         voq_next_known;
  logic [ENTRY_BITS-1:0]                        voq_next_entry;
  logic                                         relay_next_known;
  logic [ENTRY_BITS-1:0]                        relay_next_entry;

  logic [UPLINKS-1:0]                           cell_valid;
  logic [UPLINKS-1:0]                           cell_relay;
  logic [UPLINKS-1:0][1:0]                      cell_kind;
  logic [UPLINKS-1:0][RACK_BITS-1:0]            cell_queue;
  logic [UPLINKS-1:0][RACK_BITS-1:0]            cell_peer;
  logic [UPLINKS-1:0]                           cell_last;
  logic [UPLINKS-1:0][ENTRY_BITS-1:0]           cell_entry;
  logic [UPLINKS-1:0][ENTRY_BITS-1:0]           cell_next;

  assign up_ready  = {up3_ready, up2_ready, up1_ready, up0_ready};
  assign up0_valid = up_valid[0];
  assign up1_valid = up_valid[1];
  assign up2_valid = up_valid[2];
  assign up3_valid = up_valid[3];
  assign up0_cmd   = up_cmd[0];
  assign up1_cmd   = up_cmd[1];
  assign up2_cmd   = up_cmd[2];
  assign up3_cmd   = up_cmd[3];

  // ---------------------------------------------------------------- VOQ queues and store
  logic                                 voq_append_ready;
  logic                                 voq_append_fire;
  logic [ENTRY_BITS-1:0]                voq_append_entry;
  logic                                 voq_linked;
  logic                                 voq_read_enable;
  logic [ENTRY_BITS-1:0]                voq_read_address;
  logic                                 voq_write_enable;
  logic [ENTRY_BITS-1:0]                voq_write_address;
  logic [DESC_TAG_MSB:0]                voq_read_data;
  logic [NUM_VOQ-1:0][ENTRY_BITS-1:0]   voq_head;
  logic [NUM_VOQ-1:0][OFFSET_BITS-1:0]  voq_offset;
  logic [RACK_BITS-1:0]                 desc_rack;

  assign desc_rack  = desc_data[DESC_RACK_MSB:DESC_RACK_LSB];
  assign desc_ready = voq_append_ready;

  // Host descriptors wait on append_ready alone, so the space flag of the VOQ
  // store has no reader.
  /* verilator lint_off PINCONNECTEMPTY */
  voqtx_queue_mgr #(
    .NUM_VOQ (NUM_VOQ)
  ) u_voq_queue (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_mode           (test_mode),
    .append_valid        (desc_valid),
    .append_rack         (desc_rack),
    .append_ready        (voq_append_ready),
    .append_fire         (voq_append_fire),
    .append_entry        (voq_append_entry),
    .append_linked       (voq_linked),
    .store_read_enable   (voq_read_enable),
    .store_read_address  (voq_read_address),
    .store_write_enable  (voq_write_enable),
    .store_write_address (voq_write_address),
    .fetch_valid         (fetch_valid & ~fetch_relay),
    .fetch_urgent        (fetch_urgent),
    .fetch_soon          (fetch_soon),
    .fetch_entry         (fetch_entry),
    .fetch_queue         (fetch_queue),
    .fetch_grant         (voq_fetch_grant),
    .return_valid        (voq_return_valid),
    .return_next_known   (voq_next_known),
    .return_next_entry   (voq_next_entry),
    .uplink_busy         (presenting),
    .cell_valid          (cell_valid & ~cell_relay),
    .cell_last           (cell_last),
    .cell_queue          (cell_queue),
    .cell_entry          (cell_entry),
    .cell_next           (cell_next),
    .queue_head          (voq_head),
    .queue_offset        (voq_offset),
    .space               ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  voqtx_desc_store u_voq_store (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .read_enable   (voq_read_enable),
    .read_address  (voq_read_address),
    .write_enable  (voq_write_enable),
    .write_address (voq_write_address),
    .write_data    (desc_data),
    .read_data     (voq_read_data)
  );

  // ---------------------------------------------------------------- relay queues and store
  logic                                 relay_append_fire;
  logic [ENTRY_BITS-1:0]                relay_append_entry;
  logic                                 relay_linked;
  logic                                 relay_read_enable;
  logic [ENTRY_BITS-1:0]                relay_read_address;
  logic                                 relay_write_enable;
  logic [ENTRY_BITS-1:0]                relay_write_address;
  logic [DESC_TAG_MSB:0]                relay_read_data;
  logic [NUM_VOQ-1:0][ENTRY_BITS-1:0]   relay_head;
  logic [NUM_VOQ-1:0][OFFSET_BITS-1:0]  relay_offset;
  logic [RACK_BITS-1:0]                 relay_rack;

  assign relay_rack = relay_desc[DESC_RACK_MSB:DESC_RACK_LSB];

  voqtx_queue_mgr #(
    .NUM_VOQ (NUM_VOQ)
  ) u_relay_queue (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_mode           (test_mode),
    .append_valid        (relay_valid),
    .append_rack         (relay_rack),
    .append_ready        (relay_ready),
    .append_fire         (relay_append_fire),
    .append_entry        (relay_append_entry),
    .append_linked       (relay_linked),
    .store_read_enable   (relay_read_enable),
    .store_read_address  (relay_read_address),
    .store_write_enable  (relay_write_enable),
    .store_write_address (relay_write_address),
    .fetch_valid         (fetch_valid & fetch_relay),
    .fetch_urgent        (fetch_urgent),
    .fetch_soon          (fetch_soon),
    .fetch_entry         (fetch_entry),
    .fetch_queue         (fetch_queue),
    .fetch_grant         (relay_fetch_grant),
    .return_valid        (relay_return_valid),
    .return_next_known   (relay_next_known),
    .return_next_entry   (relay_next_entry),
    .uplink_busy         (presenting),
    .cell_valid          (cell_valid & cell_relay),
    .cell_last           (cell_last),
    .cell_queue          (cell_queue),
    .cell_entry          (cell_entry),
    .cell_next           (cell_next),
    .queue_head          (relay_head),
    .queue_offset        (relay_offset),
    .space               (relay_space)
  );

  voqtx_desc_store u_relay_store (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .read_enable   (relay_read_enable),
    .read_address  (relay_read_address),
    .write_enable  (relay_write_enable),
    .write_address (relay_write_address),
    .write_data    (relay_desc),
    .read_data     (relay_read_data)
  );

  // ---------------------------------------------------------------- rack tables
  logic [NUM_VOQ-1:0][BACKLOG_BITS-1:0]  voq_backlog;
  logic [NUM_VOQ-1:0][BACKLOG_BITS-1:0]  relay_backlog;
  logic [NUM_VOQ-1:0][CREDIT_BITS-1:0]   credit;
  logic [NUM_VOQ-1:0]                    credit_nonzero;
  logic                                  voq_changed;

  voqtx_rack_tables #(
    .NUM_VOQ (NUM_VOQ)
  ) u_rack_tables (
    .clk                (core_clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .voq_append_valid   (voq_append_fire),
    .voq_append_rack    (desc_rack),
    .voq_append_cells   (CELLS_BITS'(desc_data[DESC_CELLS_MSB:DESC_CELLS_LSB]) + 1'b1),
    .relay_append_valid (relay_append_fire),
    .relay_append_rack  (relay_rack),
    .relay_append_cells (CELLS_BITS'(relay_desc[DESC_CELLS_MSB:DESC_CELLS_LSB]) + 1'b1),
    .offer_valid        (offer_valid),
    .offer_peer         (offer_peer),
    .offer_credit       (offer_credit),
    .uplink_busy        (presenting),
    .cell_valid         (cell_valid),
    .cell_kind          (cell_kind),
    .cell_queue         (cell_queue),
    .cell_peer          (cell_peer),
    .voq_backlog        (voq_backlog),
    .relay_backlog      (relay_backlog),
    .credit             (credit),
    .credit_nonzero     (credit_nonzero),
    .voq_changed        (voq_changed)
  );

  // ---------------------------------------------------------------- ranker
  logic [PLACES-1:0][RACK_BITS-1:0]  top_voq;
  logic [PLACES-1:0]                 top_eligible;

  voqtx_ranker #(
    .NUM_VOQ (NUM_VOQ)
  ) u_ranker (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .voq_backlog     (voq_backlog),
    .voq_changed     (voq_changed),
    .own_rack        (own_rack),
    .spray_threshold (spray_threshold),
    .top_voq         (top_voq),
    .top_eligible    (top_eligible)
  );

  // ---------------------------------------------------------------- slot decision
  logic                                               slot_stop;
  logic                                               decide_run;
  logic [UPLINKS-1:0]                                 main_ready;
  logic [UPLINKS-1:0]                                 spray1_ready;
  logic [UPLINKS-1:0]                                 spray2_ready;
  logic [UPLINKS-1:0][RACK_BITS-1:0]                  uplink_peer;
  logic [UPLINKS-1:0][SOURCES-1:0][ENTRY_BITS-1:0]    source_head;
  logic [UPLINKS-1:0][SOURCES-1:0][OFFSET_BITS-1:0]   source_offset;
  logic [UPLINKS-1:0][SOURCES-1:0][QUOTA_BITS-1:0]    source_quota;
  logic [UPLINKS-1:0][SOURCES-1:0][RACK_BITS-1:0]     source_queue;

  voqtx_slot_decide #(
    .NUM_VOQ (NUM_VOQ)
  ) u_slot_decide (
    .clk               (core_clk),
    .reset             (core_reset),
    .test_mode         (test_mode),
    .slot_strobe       (slot_strobe),
    .slot_index        (slot_index),
    .own_rack          (own_rack),
    .slot_cells        (slot_cells),
    .table_read_enable (table_read_enable),
    .table_read_index  (table_read_index),
    .table_read_entry  (table_read_entry),
    .top_voq           (top_voq),
    .top_eligible      (top_eligible),
    .voq_backlog       (voq_backlog),
    .relay_backlog     (relay_backlog),
    .credit            (credit),
    .voq_head          (voq_head),
    .voq_offset        (voq_offset),
    .relay_head        (relay_head),
    .relay_offset      (relay_offset),
    .slot_stop         (slot_stop),
    .decide_run        (decide_run),
    .main_ready        (main_ready),
    .spray1_ready      (spray1_ready),
    .spray2_ready      (spray2_ready),
    .uplink_peer       (uplink_peer),
    .source_head       (source_head),
    .source_offset     (source_offset),
    .source_quota      (source_quota),
    .source_queue      (source_queue)
  );

  // ---------------------------------------------------------------- packers
  // The gate above the packers opens for a slot decision and stays open while
  // any packer has work.
  logic packers_run;
  logic packers_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      packers_run <= 1'b0;
    end else begin
      packers_run <= decide_run | (|packer_busy);
    end
  end

  voqtx_clock_gate u_packers_gate (
    .clk       (core_clk),
    .enable    (packers_run | core_reset),
    .test_mode (test_mode),
    .gated_clk (packers_clk)
  );

  voqtx_packer #(
    .NUM_VOQ (NUM_VOQ)
  ) u_packer0 (
    .clk                (packers_clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .slot_stop          (slot_stop),
    .main_ready         (main_ready[0]),
    .spray1_ready       (spray1_ready[0]),
    .spray2_ready       (spray2_ready[0]),
    .peer               (uplink_peer[0]),
    .source_head        (source_head[0]),
    .source_offset      (source_offset[0]),
    .source_quota       (source_quota[0]),
    .source_queue       (source_queue[0]),
    .credit_nonzero     (credit_nonzero),
    .fetch_valid        (fetch_valid[0]),
    .fetch_relay        (fetch_relay[0]),
    .fetch_urgent       (fetch_urgent[0]),
    .fetch_soon         (fetch_soon[0]),
    .fetch_entry        (fetch_entry[0]),
    .fetch_queue        (fetch_queue[0]),
    .fetch_grant        (voq_fetch_grant[0] | relay_fetch_grant[0]),
    .return_valid       (voq_return_valid[0] | relay_return_valid[0]),
    .voq_next_known     (voq_next_known),
    .voq_next_entry     (voq_next_entry),
    .relay_next_known   (relay_next_known),
    .relay_next_entry   (relay_next_entry),
    .voq_read_data      (voq_read_data),
    .relay_read_data    (relay_read_data),
    .voq_linked         (voq_linked),
    .voq_linked_queue   (desc_rack),
    .voq_linked_entry   (voq_append_entry),
    .relay_linked       (relay_linked),
    .relay_linked_queue (relay_rack),
    .relay_linked_entry (relay_append_entry),
    .up_valid           (up_valid[0]),
    .up_ready           (up_ready[0]),
    .up_cmd             (up_cmd[0]),
    .cell_valid         (cell_valid[0]),
    .cell_relay         (cell_relay[0]),
    .cell_kind          (cell_kind[0]),
    .cell_queue         (cell_queue[0]),
    .cell_peer          (cell_peer[0]),
    .cell_last          (cell_last[0]),
    .cell_entry         (cell_entry[0]),
    .cell_next          (cell_next[0]),
    .presenting         (presenting[0]),
    .busy               (packer_busy[0])
  );

  voqtx_packer #(
    .NUM_VOQ (NUM_VOQ)
  ) u_packer1 (
    .clk                (packers_clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .slot_stop          (slot_stop),
    .main_ready         (main_ready[1]),
    .spray1_ready       (spray1_ready[1]),
    .spray2_ready       (spray2_ready[1]),
    .peer               (uplink_peer[1]),
    .source_head        (source_head[1]),
    .source_offset      (source_offset[1]),
    .source_quota       (source_quota[1]),
    .source_queue       (source_queue[1]),
    .credit_nonzero     (credit_nonzero),
    .fetch_valid        (fetch_valid[1]),
    .fetch_relay        (fetch_relay[1]),
    .fetch_urgent       (fetch_urgent[1]),
    .fetch_soon         (fetch_soon[1]),
    .fetch_entry        (fetch_entry[1]),
    .fetch_queue        (fetch_queue[1]),
    .fetch_grant        (voq_fetch_grant[1] | relay_fetch_grant[1]),
    .return_valid       (voq_return_valid[1] | relay_return_valid[1]),
    .voq_next_known     (voq_next_known),
    .voq_next_entry     (voq_next_entry),
    .relay_next_known   (relay_next_known),
    .relay_next_entry   (relay_next_entry),
    .voq_read_data      (voq_read_data),
    .relay_read_data    (relay_read_data),
    .voq_linked         (voq_linked),
    .voq_linked_queue   (desc_rack),
    .voq_linked_entry   (voq_append_entry),
    .relay_linked       (relay_linked),
    .relay_linked_queue (relay_rack),
    .relay_linked_entry (relay_append_entry),
    .up_valid           (up_valid[1]),
    .up_ready           (up_ready[1]),
    .up_cmd             (up_cmd[1]),
    .cell_valid         (cell_valid[1]),
    .cell_relay         (cell_relay[1]),
    .cell_kind          (cell_kind[1]),
    .cell_queue         (cell_queue[1]),
    .cell_peer          (cell_peer[1]),
    .cell_last          (cell_last[1]),
    .cell_entry         (cell_entry[1]),
    .cell_next          (cell_next[1]),
    .presenting         (presenting[1]),
    .busy               (packer_busy[1])
  );

  voqtx_packer #(
    .NUM_VOQ (NUM_VOQ)
  ) u_packer2 (
    .clk                (packers_clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .slot_stop          (slot_stop),
    .main_ready         (main_ready[2]),
    .spray1_ready       (spray1_ready[2]),
    .spray2_ready       (spray2_ready[2]),
    .peer               (uplink_peer[2]),
    .source_head        (source_head[2]),
    .source_offset      (source_offset[2]),
    .source_quota       (source_quota[2]),
    .source_queue       (source_queue[2]),
    .credit_nonzero     (credit_nonzero),
    .fetch_valid        (fetch_valid[2]),
    .fetch_relay        (fetch_relay[2]),
    .fetch_urgent       (fetch_urgent[2]),
    .fetch_soon         (fetch_soon[2]),
    .fetch_entry        (fetch_entry[2]),
    .fetch_queue        (fetch_queue[2]),
    .fetch_grant        (voq_fetch_grant[2] | relay_fetch_grant[2]),
    .return_valid       (voq_return_valid[2] | relay_return_valid[2]),
    .voq_next_known     (voq_next_known),
    .voq_next_entry     (voq_next_entry),
    .relay_next_known   (relay_next_known),
    .relay_next_entry   (relay_next_entry),
    .voq_read_data      (voq_read_data),
    .relay_read_data    (relay_read_data),
    .voq_linked         (voq_linked),
    .voq_linked_queue   (desc_rack),
    .voq_linked_entry   (voq_append_entry),
    .relay_linked       (relay_linked),
    .relay_linked_queue (relay_rack),
    .relay_linked_entry (relay_append_entry),
    .up_valid           (up_valid[2]),
    .up_ready           (up_ready[2]),
    .up_cmd             (up_cmd[2]),
    .cell_valid         (cell_valid[2]),
    .cell_relay         (cell_relay[2]),
    .cell_kind          (cell_kind[2]),
    .cell_queue         (cell_queue[2]),
    .cell_peer          (cell_peer[2]),
    .cell_last          (cell_last[2]),
    .cell_entry         (cell_entry[2]),
    .cell_next          (cell_next[2]),
    .presenting         (presenting[2]),
    .busy               (packer_busy[2])
  );

  voqtx_packer #(
    .NUM_VOQ (NUM_VOQ)
  ) u_packer3 (
    .clk                (packers_clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .slot_stop          (slot_stop),
    .main_ready         (main_ready[3]),
    .spray1_ready       (spray1_ready[3]),
    .spray2_ready       (spray2_ready[3]),
    .peer               (uplink_peer[3]),
    .source_head        (source_head[3]),
    .source_offset      (source_offset[3]),
    .source_quota       (source_quota[3]),
    .source_queue       (source_queue[3]),
    .credit_nonzero     (credit_nonzero),
    .fetch_valid        (fetch_valid[3]),
    .fetch_relay        (fetch_relay[3]),
    .fetch_urgent       (fetch_urgent[3]),
    .fetch_soon         (fetch_soon[3]),
    .fetch_entry        (fetch_entry[3]),
    .fetch_queue        (fetch_queue[3]),
    .fetch_grant        (voq_fetch_grant[3] | relay_fetch_grant[3]),
    .return_valid       (voq_return_valid[3] | relay_return_valid[3]),
    .voq_next_known     (voq_next_known),
    .voq_next_entry     (voq_next_entry),
    .relay_next_known   (relay_next_known),
    .relay_next_entry   (relay_next_entry),
    .voq_read_data      (voq_read_data),
    .relay_read_data    (relay_read_data),
    .voq_linked         (voq_linked),
    .voq_linked_queue   (desc_rack),
    .voq_linked_entry   (voq_append_entry),
    .relay_linked       (relay_linked),
    .relay_linked_queue (relay_rack),
    .relay_linked_entry (relay_append_entry),
    .up_valid           (up_valid[3]),
    .up_ready           (up_ready[3]),
    .up_cmd             (up_cmd[3]),
    .cell_valid         (cell_valid[3]),
    .cell_relay         (cell_relay[3]),
    .cell_kind          (cell_kind[3]),
    .cell_queue         (cell_queue[3]),
    .cell_peer          (cell_peer[3]),
    .cell_last          (cell_last[3]),
    .cell_entry         (cell_entry[3]),
    .cell_next          (cell_next[3]),
    .presenting         (presenting[3]),
    .busy               (packer_busy[3])
  );

endmodule
