// ----------------------------------------------------------------------------
// voqtx_gate_probes.sv : probes bound into the clock gate and SRAM cells
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module voqtx_gate_probe (
  input wire GCLK
);

  import voqtx_model_pkg::*;

  int id = -1;

  initial
    id = voqtx_gate_log::enroll($sformatf("%m"), 0);

  always @(posedge GCLK)
    if (id >= 0)
      voqtx_gate_log::pulses[id]++;

endmodule

module voqtx_sram_probe (
  input wire clk,
  input wire ce_in,
  input wire we_in
);

  import voqtx_model_pkg::*;

  int id = -1;

  initial
    id = voqtx_gate_log::enroll($sformatf("%m"), 1);

  always @(posedge clk)
    if (id >= 0)
      voqtx_gate_log::pulses[id]++;

  always @(id, ce_in, we_in)
    if (id >= 0) begin
      voqtx_gate_log::enable[id] = ce_in;
      voqtx_gate_log::write[id]  = we_in;
    end

endmodule

bind ICGx1_ASAP7_75t_L voqtx_gate_probe u_gate_probe (.GCLK(GCLK));
bind fakeram_256x64 voqtx_sram_probe u_sram_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_64x28 voqtx_sram_probe u_sram_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
