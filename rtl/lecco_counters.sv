// ============================================================================
// lecco_counters.sv : 32-bit error and traffic counters
// ============================================================================

module lecco_counters (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,

  // Events
  input  logic        ev_commit,
  input  logic        ev_cancel,
  input  logic        ev_crc_error,
  input  logic        ev_ipv4_error,
  input  logic [1:0]  ev_abort,
  input  logic [1:0]  ev_runt,
  input  logic        ev_mru_cut,
  input  logic        ev_parity_error,
  input  logic        ev_fifo_overflow,
  input  logic        ev_queue_full,
  input  logic        ev_key_sent,
  input  logic        ev_mbist_cancel,

  // Self-test results
  input  logic [31:0] mbist_status,
  input  logic [31:0] mbist_fail,
  input  logic [31:0] mbist_fail_bits,

  // Read port, index 0 is FRAMES_COMMITTED at 0x020
  input  logic [3:0]  counter_select,
  output logic [31:0] counter_value
);

  localparam int COUNTERS = 12;

  logic [1:0]  increment [COUNTERS];
  logic [31:0] count     [COUNTERS];

  // Register map order
  assign increment[0]  = {1'b0, ev_commit};
  assign increment[1]  = {1'b0, ev_cancel};
  assign increment[2]  = {1'b0, ev_crc_error};
  assign increment[3]  = {1'b0, ev_ipv4_error};
  assign increment[4]  = ev_abort;
  assign increment[5]  = ev_runt;
  assign increment[6]  = {1'b0, ev_mru_cut};
  assign increment[7]  = {1'b0, ev_parity_error};
  assign increment[8]  = {1'b0, ev_fifo_overflow};
  assign increment[9]  = {1'b0, ev_queue_full};
  assign increment[10] = {1'b0, ev_key_sent};
  assign increment[11] = {1'b0, ev_mbist_cancel};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic count_clk;

    lecco_clock_gate u_gate_count (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .enable    (increment[i] != 2'd0),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + {30'd0, increment[i]};
      end
    end
  end

  // Index 12 is MBIST_CONTROL, which hclk answers itself
  always_comb begin
    counter_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_select == i[3:0]) begin
        counter_value = count[i];
      end
    end
    case (counter_select)
      4'd13:   counter_value = mbist_status;
      4'd14:   counter_value = mbist_fail;
      4'd15:   counter_value = mbist_fail_bits;
      default: ;
    endcase
  end

endmodule
