// ----------------------------------------------------------------------------
// voqtx_desc_store.sv : 512 x 128 descriptor store on four macros
// ----------------------------------------------------------------------------

module voqtx_desc_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         read_enable,
  input  logic [8:0]   read_address,
  input  logic         write_enable,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_data,
  output logic [97:0]  read_data
);

  logic        bank0_read;
  logic        bank1_read;
  logic        bank0_write;
  logic        bank1_write;
  logic        bank0_enable;
  logic        bank1_enable;
  logic        bank0_clk;
  logic        bank1_clk;
  logic [7:0]  bank0_address;
  logic [7:0]  bank1_address;
  logic [63:0] bank0_low;
  logic [63:0] bank1_low;
  // Reserved descriptor bits are written with the word, because the macro has
  // no write mask, and are never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bank0_high;
  logic [63:0] bank1_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_pending;
  logic        read_bank;
  logic        data_clk;

  // ---------------------------------------------------------------- bank ports
  assign bank0_read    = read_enable & ~read_address[8];
  assign bank1_read    = read_enable & read_address[8];
  assign bank0_write   = write_enable & ~write_address[8];
  assign bank1_write   = write_enable & write_address[8];
  assign bank0_address = bank0_write ? write_address[7:0] : read_address[7:0];
  assign bank1_address = bank1_write ? write_address[7:0] : read_address[7:0];
  assign bank0_enable  = bank0_read | bank0_write;
  assign bank1_enable  = bank1_read | bank1_write;

  // The macro clock stops while its pair is idle. The macro then holds its
  // last output, which nothing reads, since read data is taken only in the
  // cycle after a read.
  voqtx_clock_gate u_b0_gate (
    .clk       (clk),
    .enable    (bank0_enable),
    .test_mode (test_mode),
    .gated_clk (bank0_clk)
  );

  voqtx_clock_gate u_b1_gate (
    .clk       (clk),
    .enable    (bank1_enable),
    .test_mode (test_mode),
    .gated_clk (bank1_clk)
  );

  voqtx_sram_256x64 u_b0_lo (
    .clk          (bank0_clk),
    .chip_enable  (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (write_data[63:0]),
    .read_data    (bank0_low)
  );

  voqtx_sram_256x64 u_b0_hi (
    .clk          (bank0_clk),
    .chip_enable  (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (write_data[127:64]),
    .read_data    (bank0_high)
  );

  voqtx_sram_256x64 u_b1_lo (
    .clk          (bank1_clk),
    .chip_enable  (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (write_data[63:0]),
    .read_data    (bank1_low)
  );

  voqtx_sram_256x64 u_b1_hi (
    .clk          (bank1_clk),
    .chip_enable  (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (write_data[127:64]),
    .read_data    (bank1_high)
  );

  // ---------------------------------------------------------------- read register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_address[8];
  end

  // The macro output is unknown one cycle after the read, so the word is taken
  // in the cycle after the address and held here.
  voqtx_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_pending | reset),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= read_bank ? {bank1_high[33:0], bank1_low} : {bank0_high[33:0], bank0_low};
  end

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_enable && write_enable && read_address[8] == write_address[8]))
        else $error("read and write on one bank");
    end
  end

endmodule
