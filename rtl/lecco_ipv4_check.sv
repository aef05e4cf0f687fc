// ============================================================================
// lecco_ipv4_check.sv : two-lane streaming IPv4 header checker
// ============================================================================

module lecco_ipv4_check (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,

  input  logic        cw_valid,
  input  logic [31:0] cw_data,
  input  logic [3:0]  cw_sof,
  input  logic [3:0]  cw_eof,

  output logic        v4_end,
  output logic        v4_good
);

  logic       sof_here;
  logic       eof_here;
  logic       last_lane;
  logic [1:0] sof_lane;
  logic [1:0] eof_lane;

  assign sof_here = cw_valid && |cw_sof;
  assign eof_here = cw_valid && |cw_eof;

  always_comb begin
    sof_lane = 2'd0;
    eof_lane = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (cw_sof[3-i]) begin
        sof_lane = 2'(i);
      end
      if (cw_eof[3-i]) begin
        eof_lane = 2'(i);
      end
    end
  end

  // lanes take frames in turn
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      last_lane <= 1'b1;
    end else if (sof_here) begin
      last_lane <= !last_lane;
    end
  end

  logic [31:0] held_data;
  logic        word_clk;

  lecco_clock_gate u_gate_word (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (cw_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      held_data <= '0;
    end else begin
      held_data <= cw_data;
    end
  end

  logic verdict_valid [2];
  logic verdict_good  [2];

  for (genvar i = 0; i < 2; i++) begin : g_lane
    logic start;
    logic take;

    assign start = sof_here && last_lane != 1'(i);
    assign take  = start || (cw_valid && last_lane == 1'(i));

    lecco_ipv4_lane u_lane (
      .core_clk      (core_clk),
      .core_rst_n_sync (core_rst_n_sync),
      .scan_en       (scan_en),
      .start         (start),
      .take          (take),
      .start_lane    (sof_lane),
      .ending        (eof_here && last_lane == 1'(i)),
      .end_lane      (eof_lane),
      .cw_data       (cw_data),
      .held_data     (held_data),
      .verdict_valid (verdict_valid[i]),
      .verdict_good  (verdict_good[i])
    );
  end

  // verdict two cycles after the frame's end word
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      v4_end  <= 1'b0;
      v4_good <= 1'b0;
    end else begin
      v4_end  <= verdict_valid[0] || verdict_valid[1];
      v4_good <= verdict_valid[0] ? verdict_good[0] : verdict_good[1];
    end
  end

endmodule
