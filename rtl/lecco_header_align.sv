// ============================================================================
// lecco_header_align.sv : two-lane header window and key record writer
// ============================================================================

module lecco_header_align #(
  parameter int HDR_WINDOW_BYTES = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n_sync,
  input  logic         scan_en,

  input  logic         cw_valid,
  input  logic [31:0]  cw_data,
  input  logic [3:0]   cw_sof,
  input  logic [3:0]   cw_eof,
  input  logic         cw_drop,
  input  logic         cw_admit,

  input  logic         adm_valid,
  input  logic [15:0]  adm_seq,
  input  logic         adm_slotted,

  input  logic [15:0]  cfg_mtu,

  output logic         key_wr_valid,
  output logic [191:0] key_wr_data
);

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  // A frame's byte k sits at window position first_lane + k. The word count
  // stops one word past the window, so that the payload length computed from
  // it still covers every window byte. A bottom entry found past the window
  // can hold an entry number up to WORDS.
  localparam int WORDS       = (HDR_WINDOW_BYTES + 2) / 4 + 1;
  localparam int COUNT_BITS  = bits_for(WORDS + 1);
  localparam int PAY_BITS    = COUNT_BITS + 2;
  localparam int ENTRY_BITS  = bits_for(WORDS);
  localparam int HEADER_BITS = bits_for(8 + 4 * WORDS);

  // ==========================================================================
  // Lane assignment
  // ==========================================================================

  // Lanes take frames in turn. Extraction reads a lane's window in the
  // frame's end cycle and the next one. The lane's next frame starts one word
  // after that end word at the earliest, so it writes only after both reads.
  logic       sof_here;
  logic       eof_here;
  logic       last_lane;
  logic       admit_lane;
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

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      last_lane <= 1'b1;
    end else if (sof_here) begin
      last_lane <= !last_lane;
    end
  end

  // admission belongs to the frame open at lane 0
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      admit_lane <= 1'b0;
    end else if (cw_valid && cw_admit) begin
      admit_lane <= last_lane;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [WORDS*32-1:0]   window     [2];
  logic [1:0]            first_lane [2];
  logic [COUNT_BITS-1:0] word_count [2];
  logic                  found      [2];
  logic [ENTRY_BITS-1:0] entry      [2];
  logic [15:0]           seq        [2];
  logic                  slotted    [2];

  for (genvar i = 0; i < 2; i++) begin : g_lane
    logic start;
    logic take;

    // The lane of the last frame also stores the next frame's first word,
    // after its own end. Those bytes lie past its payload and are masked.
    assign start = sof_here && last_lane != 1'(i);
    assign take  = start || (cw_valid && last_lane == 1'(i));

    lecco_header_lane #(
      .WORDS      (WORDS),
      .COUNT_BITS (COUNT_BITS),
      .ENTRY_BITS (ENTRY_BITS)
    ) u_lane (
      .core_clk        (core_clk),
      .core_rst_n_sync (core_rst_n_sync),
      .scan_en         (scan_en),
      .start           (start),
      .take            (take),
      .start_lane      (sof_lane),
      .cw_data         (cw_data),
      .adm_load        (adm_valid && admit_lane == 1'(i)),
      .adm_seq         (adm_seq),
      .adm_slotted     (adm_slotted),
      .window          (window[i]),
      .first_lane      (first_lane[i]),
      .word_count      (word_count[i]),
      .bottom_found    (found[i]),
      .bottom_entry    (entry[i]),
      .seq             (seq[i]),
      .slotted         (slotted[i])
    );
  end

  // ==========================================================================
  // Frame end
  // ==========================================================================

  // payload length: last byte position less the first lane and the FCS
  logic                end_valid;
  logic [PAY_BITS-1:0] end_payload;

  assign end_valid   = eof_here && !cw_drop;
  assign end_payload = {word_count[last_lane], eof_lane} - PAY_BITS'(first_lane[last_lane]) - PAY_BITS'(3);

  lecco_key_extract #(
    .WINDOW_BYTES (HDR_WINDOW_BYTES),
    .WORDS        (WORDS),
    .PAY_BITS     (PAY_BITS),
    .ENTRY_BITS   (ENTRY_BITS),
    .HEADER_BITS  (HEADER_BITS)
  ) u_extract (
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .end_valid       (end_valid),
    .end_lane        (last_lane),
    .end_head        (window[last_lane][63:0]),
    .end_first       (first_lane[last_lane]),
    .end_payload     (end_payload),
    .end_found       (found[last_lane]),
    .end_entry       (entry[last_lane]),
    .window0         (window[0]),
    .window1         (window[1]),
    .seq0            (seq[0]),
    .seq1            (seq[1]),
    .slotted0        (slotted[0]),
    .slotted1        (slotted[1]),
    .cfg_mtu         (cfg_mtu),
    .key_wr_valid    (key_wr_valid),
    .key_wr_data     (key_wr_data)
  );

endmodule
