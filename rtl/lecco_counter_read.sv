// ============================================================================
// lecco_counter_read.sv : counter fetch from core_clk to hclk
// ============================================================================

module lecco_counter_read (
  // hclk side
  input  logic        hclk,
  input  logic        hresetn_sync,
  input  logic        host_core_active,
  input  logic        scan_en,
  input  logic        count_start,
  input  logic [3:0]  count_index,
  output logic        count_done,
  output logic [31:0] count_data,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        core_host_active,
  output logic [3:0]  counter_select,
  input  logic [31:0] counter_value
);

  logic        waiting;
  logic        request;
  logic        acknowledge_host;
  logic        capture;
  logic [1:0]  settle;
  logic [3:0]  index;
  logic        index_clk;
  logic        capture_clk;

  logic        request_core;
  logic        acknowledge;
  logic [31:0] holding;
  logic        holding_clk;

  // ==========================================================================
  // hclk side
  // ==========================================================================

  lecco_sync_bit u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn_sync),
    .d     (acknowledge),
    .q     (acknowledge_host)
  );

  // A new request waits for the previous acknowledge to fall
  assign capture = request & acknowledge_host;

  // A core reset clears the holding register at any time, so a capture
  // near its assertion can take a mixed value. The read completes two
  // cycles after the capture, once such a reset has reached
  // host_core_active, and the slave then answers ERROR instead.
  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      waiting    <= 1'b0;
      request    <= 1'b0;
      settle     <= '0;
      count_done <= 1'b0;
    end else if (!host_core_active) begin
      waiting    <= 1'b0;
      request    <= 1'b0;
      settle     <= '0;
      count_done <= 1'b0;
    end else begin
      waiting    <= (waiting | count_start) & acknowledge_host & ~request;
      request    <= ((waiting | count_start) & ~acknowledge_host) | (request & ~acknowledge_host);
      settle     <= {settle[0], capture};
      count_done <= settle[1];
    end
  end

  // Held still while the request is up
  lecco_clock_gate u_gate_index (
    .clk       (hclk),
    .rst_n     (hresetn_sync),
    .enable    (count_start),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      index <= '0;
    end else begin
      index <= count_index;
    end
  end

  // Holding register is stable from acknowledge until the request falls
  lecco_clock_gate u_gate_capture (
    .clk       (hclk),
    .rst_n     (hresetn_sync),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      count_data <= '0;
    end else begin
      count_data <= holding;
    end
  end

  // ==========================================================================
  // core_clk side
  // ==========================================================================

  lecco_sync_bit u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (request),
    .q     (request_core)
  );

  assign counter_select = index;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      acknowledge <= 1'b0;
    end else if (!core_host_active) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  lecco_clock_gate u_gate_holding (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (request_core & ~acknowledge),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge holding_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      holding <= '0;
    end else begin
      holding <= counter_value;
    end
  end

endmodule
