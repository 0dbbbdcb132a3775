// ----------------------------------------------------------------------------
// voqtx_match_table.sv : matching table with written flags
// ----------------------------------------------------------------------------

module voqtx_match_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [3:0]  uplink_off,
  input  logic        read_enable,
  input  logic [5:0]  read_index,
  output logic [27:0] read_entry,
  input  logic        write_valid,
  input  logic [5:0]  write_index,
  input  logic [27:0] write_entry,
  output logic        write_ready
);

  logic        write_accept;
  logic        macro_enable;
  logic        macro_clk;
  logic [27:0] macro_data;
  logic        flag_clk;
  logic [63:0] written;
  logic        read_written;

  // Slot read has priority
  assign write_ready  = ~read_enable;
  assign write_accept = write_valid & ~read_enable;
  assign macro_enable = read_enable | write_valid;

  // Macro clock, stopped between slot reads and table writes
  voqtx_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (macro_enable),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  voqtx_sram_64x28 u_sram (
    .clk          (macro_clk),
    .chip_enable  (macro_enable),
    .write_enable (write_accept),
    .address      (read_enable ? read_index : write_index),
    .write_data   (write_entry),
    .read_data    (macro_data)
  );

  // Written flags
  voqtx_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (write_accept | reset),
    .test_mode (test_mode),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (reset) begin
      written <= '0;
    end else begin
      written[write_index] <= 1'b1;
    end
  end

  // Entry qualification
  always_ff @(posedge clk) begin
    if (reset) begin
      read_written <= 1'b0;
    end else begin
      read_written <= read_enable & written[read_index];
    end
  end

  // Each uplink's field counts only while its uplink is in service. The
  // uplink-off bit joins the written flag, which comes from a register, and
  // not the macro's read data, which is the late side of these gates.
  logic [3:0] field_written;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      field_written[u] = read_written & ~uplink_off[u];
    end
  end

  always_comb begin
    read_entry = macro_data & {28{read_written}};
    for (int u = 0; u < 4; u++) begin
      read_entry[7*u+6] = macro_data[7*u+6] & field_written[u];
    end
  end

endmodule
