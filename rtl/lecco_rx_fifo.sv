// ============================================================================
// lecco_rx_fifo.sv : eight-entry Gray-pointer FIFO, rx_clk to core_clk
// ============================================================================

module lecco_rx_fifo (
  // Write side
  input  logic        rx_clk,
  input  logic        rx_rst_n_sync,
  input  logic        rx_core_active,
  input  logic        scan_en,
  input  logic        cap_valid,
  input  logic [31:0] cap_data,
  input  logic        cap_parity_error,

  // Read side
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        core_line_active,
  output logic        fifo_valid,
  output logic [31:0] fifo_data,
  output logic        fifo_parity_error,
  output logic        fifo_overflow
);

  localparam int DEPTH = 8;

  // Entry: data, parity error, overflow mark. Packed, so that the entries,
  // which take no reset, are read as flops and not as a memory.
  logic [DEPTH-1:0][33:0] entry;

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_rx;
  logic       dropped;
  logic       full;
  logic       write;
  logic [3:0] wr_bin_next;
  logic       wr_step;
  logic       wr_clk;

  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_core;
  logic       empty;
  logic       read;
  logic [3:0] rd_bin_next;
  logic       rd_step;
  logic       rd_clk;
  logic       read_clk;

  // ==========================================================================
  // Write side
  // ==========================================================================

  lecco_sync_bus #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n_sync),
    .d     (rd_gray),
    .q     (rd_gray_rx)
  );

  assign full        = wr_gray == {~rd_gray_rx[3:2], rd_gray_rx[1:0]};
  assign write       = cap_valid & ~full & rx_core_active;
  assign wr_bin_next = wr_bin + 4'd1;

  // Pointers, cleared while the core is in reset
  assign wr_step = write | ~rx_core_active;

  lecco_clock_gate u_gate_write (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n_sync),
    .enable    (wr_step),
    .scan_en   (scan_en),
    .gated_clk (wr_clk)
  );

  always_ff @(posedge wr_clk or negedge rx_rst_n_sync) begin
    if (!rx_rst_n_sync) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (!rx_core_active) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n_sync) begin
    if (!rx_rst_n_sync) begin
      dropped <= 1'b0;
    end else if (!rx_core_active || write) begin
      dropped <= 1'b0;
    end else if (cap_valid) begin
      dropped <= 1'b1;
    end
  end

  // Storage. The entries take no reset, and their gates are not opened by
  // it: the read side goes on reading for up to three core_clk edges after
  // rx_rst_n is asserted, before its flag of the line's reset falls, and
  // must then find the words written before.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    lecco_clock_gate u_gate_entry (
      .clk       (rx_clk),
      .rst_n     (1'b1),
      .enable    (write && wr_bin[2:0] == i[2:0]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= {cap_data, cap_parity_error, dropped};
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  lecco_sync_bus #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (wr_gray),
    .q     (wr_gray_core)
  );

  assign empty       = rd_gray == wr_gray_core;
  assign read        = ~empty & core_line_active;
  assign rd_bin_next = rd_bin + 4'd1;

  // Pointers, cleared while the line side is in reset
  assign rd_step = read | ~core_line_active;

  lecco_clock_gate u_gate_read_pointer (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (rd_step),
    .scan_en   (scan_en),
    .gated_clk (rd_clk)
  );

  always_ff @(posedge rd_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!core_line_active) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      fifo_valid <= 1'b0;
    end else begin
      fifo_valid <= read;
    end
  end

  // Read data register
  lecco_clock_gate u_gate_read_data (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      fifo_data         <= '0;
      fifo_parity_error <= 1'b0;
      fifo_overflow     <= 1'b0;
    end else begin
      {fifo_data, fifo_parity_error, fifo_overflow} <= entry[rd_bin[2:0]];
    end
  end

endmodule
