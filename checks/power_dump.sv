// ----------------------------------------------------------------------------
// power_dump.sv : bench run with the netlist's activity dumped
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module power_dump;

  voqtx_tb bench ();

  // The dump opens at the strobe that starts the measured slots and closes a
  // fixed number of core edges later. The power script compares both times
  // with the window that the bench prints.
  string dump_file;
  int    window_strobe;
  int    window_edges;
  int    strobes = 0;
  int    edges = 0;
  bit    dumping = 0;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file))
      dump_file = "activity.vcd";
    if (!$value$plusargs("window_strobe=%d", window_strobe))
      window_strobe = 0;
    if (!$value$plusargs("window_edges=%d", window_edges))
      window_edges = 0;
    if (window_strobe <= 0 || window_edges <= 0)
      $display("DUMP ERROR: window_strobe and window_edges must be positive");
    $dumpfile(dump_file);
  end

  // Nets of the flat netlist only; cell pins are named after them later.
  always @(posedge bench.slot_strobe) begin
    strobes++;
    if (strobes == window_strobe && !dumping) begin
      dumping = 1;
      $dumpvars(1, bench.dut);
      $display("DUMP window_start_ns %0.3f", $realtime);
    end
  end

  always @(posedge bench.core_clk) begin
    if (dumping && edges < window_edges) begin
      edges++;
      if (edges == window_edges) begin
        $dumpoff;
        $display("DUMP window_end_ns %0.3f edges %0d", $realtime, edges);
      end
    end
  end

endmodule
