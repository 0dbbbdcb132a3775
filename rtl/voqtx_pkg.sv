// ----------------------------------------------------------------------------
// voqtx_pkg.sv : shared widths, kinds and field positions
// ----------------------------------------------------------------------------

package voqtx_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int UPLINKS      = 4;
  localparam int ENTRY_BITS   = 9;
  localparam int OFFSET_BITS  = 6;
  localparam int QUOTA_BITS   = 11;
  localparam int BACKLOG_BITS = 18;
  localparam int CREDIT_BITS  = 16;
  localparam int CELLS_BITS   = 7;
  localparam int RACK_BITS    = 6;
  localparam int PLACES       = 16;

  // ---------------------------------------------------------------- cell kinds
  localparam logic [1:0] KIND_DIRECT = 2'd0;
  localparam logic [1:0] KIND_SPRAY  = 2'd1;
  localparam logic [1:0] KIND_RELAY  = 2'd2;

  // ---------------------------------------------------------------- sources
  // Order in which a packer takes the sources of its slot
  localparam int SOURCES       = 4;
  localparam int SOURCE_RELAY  = 0;
  localparam int SOURCE_DIRECT = 1;
  localparam int SOURCE_SPRAY1 = 2;
  localparam int SOURCE_SPRAY2 = 3;

  // ---------------------------------------------------------------- descriptor fields
  localparam int DESC_LENGTH_LSB = 64;
  localparam int DESC_CELLS_LSB  = 70;
  localparam int DESC_CELLS_MSB  = 75;
  localparam int DESC_RACK_LSB   = 76;
  localparam int DESC_RACK_MSB   = 81;
  localparam int DESC_TAG_LSB    = 82;
  localparam int DESC_TAG_MSB    = 97;

endpackage
