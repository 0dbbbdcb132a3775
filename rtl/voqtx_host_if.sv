// ----------------------------------------------------------------------------
// voqtx_host_if.sv : host descriptor port and asynchronous FIFO
// ----------------------------------------------------------------------------

module voqtx_host_if (
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         host_desc_valid,
  output logic         host_desc_ready,
  input  logic [127:0] host_desc_data,
  output logic         desc_valid,
  output logic [127:0] desc_data,
  input  logic         desc_ready
);

  localparam int DEPTH = 8;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // On entry, the last word offered is read within 2.22 ns of the fall reaching
  // the core-side synchronizer, which the constraints keep within 250 ps of its
  // arrival at the host-side one, before the write pointer or storage can change
  // (3.33 ns at the earliest, as core_clk is the faster clock). A word read at the
  // edge that asserts core_reset is masked off desc_valid. On release both
  // pointers are zero, so only words written after release are read.

  logic fifo_reset_n;
  logic host_reset;
  logic core_reset;

  assign fifo_reset_n = host_rst_n & core_rst_n;

  voqtx_reset_sync u_host_reset_sync (
    .clk        (host_clk),
    .reset_n_in (fifo_reset_n),
    .test_mode  (test_mode),
    .reset      (host_reset)
  );

  voqtx_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (fifo_reset_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  // --------------------------------------------------------------------------
  // Host side
  // --------------------------------------------------------------------------

  logic         ready_q;
  logic         push;
  logic         input_valid;
  logic         input_valid_next;
  logic [127:0] input_data;
  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   write_gray;
  logic [3:0]   write_gray_next;
  logic [3:0]   read_gray;
  logic [3:0]   read_gray_host;
  logic [3:0]   full_gray;
  logic         full;
  logic         full_next;
  logic         write;
  logic         input_clk;

  assign host_desc_ready = ready_q & ~host_reset;
  assign push            = host_desc_valid & host_desc_ready;

  // Full and ready
  // The synchronized read pointer can only be behind the true one, so both tests
  // are conservative. Ready looks one cycle ahead for a full FIFO behind a held word.
  assign full_gray          = {~read_gray_host[3:2], read_gray_host[1:0]};
  assign full               = write_gray == full_gray;
  assign write              = input_valid & ~full;
  assign input_valid_next   = push | (input_valid & full);
  assign write_pointer_next = write_pointer + {3'd0, write};
  assign write_gray_next    = write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
  assign full_next          = write_gray_next == full_gray;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      ready_q       <= 1'b0;
      input_valid   <= 1'b0;
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else begin
      ready_q       <= ~(input_valid_next & full_next);
      input_valid   <= input_valid_next;
      write_pointer <= write_pointer_next;
      write_gray    <= write_gray_next;
    end
  end

  // Input register
  // A push needs host_desc_valid, so the port enables the clock. Its input
  // delay leaves the gate more than half the host period.
  voqtx_clock_gate u_input_gate (
    .clk       (host_clk),
    .enable    (host_desc_valid),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (push) begin
      input_data <= host_desc_data;
    end
  end

  voqtx_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk      (host_clk),
    .reset    (host_reset),
    .data_in  (read_gray),
    .data_out (read_gray_host)
  );

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // A write can only come from a held input word, so its valid bit is the
  // registered enable of the storage gate.

  logic               storage_clk;
  logic [DEPTH-1:0]   entry_clk;
  logic [127:0]       storage [DEPTH];

  voqtx_clock_gate u_storage_gate (
    .clk       (host_clk),
    .enable    (input_valid | host_reset),
    .test_mode (test_mode),
    .gated_clk (storage_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    voqtx_clock_gate u_entry_gate (
      .clk       (storage_clk),
      .enable    ((write & (write_pointer[2:0] == i)) | host_reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk[i])
    );

    logic [127:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= input_data;
    end

    assign storage[i] = word;
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic       output_valid;
  logic [3:0] write_gray_core;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic       empty;
  logic       load;
  logic       output_clk;

  voqtx_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  // Words are read only once the synchronized write pointer shows them
  assign empty             = read_gray == write_gray_core;
  assign load              = ~empty & (~output_valid | desc_ready);
  assign read_pointer_next = read_pointer + {3'd0, load};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      output_valid <= 1'b0;
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else begin
      output_valid <= load | (output_valid & ~desc_ready);
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
    end
  end

  // Output register
  // A load needs a word in the FIFO, and the empty flag comes from registers alone
  voqtx_clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (~empty),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load) begin
      desc_data <= storage[read_pointer[2:0]];
    end
  end

  assign desc_valid = output_valid & ~core_reset;

endmodule
