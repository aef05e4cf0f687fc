// ============================================================================
// lecco_header_lane.sv : header window of one frame
// ============================================================================

module lecco_header_lane #(
  parameter int WORDS      = 13,
  parameter int COUNT_BITS = 4,
  parameter int ENTRY_BITS = 4
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n_sync,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic                  take,
  input  logic [1:0]            start_lane,
  input  logic [31:0]           cw_data,

  input  logic                  adm_load,
  input  logic [15:0]           adm_seq,
  input  logic                  adm_slotted,

  output logic [WORDS*32-1:0]   window,
  output logic [1:0]            first_lane,
  output logic [COUNT_BITS-1:0] word_count,
  output logic                  bottom_found,
  output logic [ENTRY_BITS-1:0] bottom_entry,
  output logic [15:0]           seq,
  output logic                  slotted
);

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = COUNT_BITS'(WORDS + 1);

  logic [COUNT_BITS-1:0] word_index;
  logic [1:0]            first_now;

  assign word_index = start ? '0 : word_count;
  assign first_now  = start ? start_lane : first_lane;

  // word position in the frame
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      first_lane <= '0;
    end else if (start) begin
      first_lane <= start_lane;
    end
  end

  logic count_clk;

  lecco_clock_gate u_gate_count (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (take && word_index != COUNT_MAX),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      word_count <= '0;
    end else begin
      word_count <= word_index + 1'b1;
    end
  end

  // The line word reaches every window register of both lanes. Outside the
  // lane's own header words it is held at zero, so that payload words do
  // not toggle the data inputs of registers that are not loading.
  logic        capture;
  logic [31:0] capture_data;

  assign capture      = take && word_index < COUNT_BITS'(WORDS);
  assign capture_data = cw_data & {32{capture}};

  // window words at their arrival lanes
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic word_clk;

    lecco_clock_gate u_gate_word (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .enable    (take && word_index == COUNT_BITS'(w)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        window[w*32 +: 32] <= '0;
      end else begin
        window[w*32 +: 32] <= capture_data;
      end
    end
  end

  // ==========================================================================
  // Bottom of the label stack
  // ==========================================================================

  // Entry i ends with its bottom-of-stack byte at position first + 6 + 4i,
  // so every word holds at most one, always in lane first + 2. The search
  // result includes the word taken in this cycle, for the frame end. An
  // entry past the window needs no exclusion here: it gives the same key as
  // a stack without a bottom, because the IPv4 header would start beyond the
  // window.
  int                    entry_here;
  logic                  entry_valid;
  logic [1:0]            stack_lane;
  logic                  bottom_here;
  logic                  found;
  logic [ENTRY_BITS-1:0] entry;

  assign entry_here  = int'(word_index) - 1 - int'(first_now[1]);
  assign entry_valid = entry_here >= 0;
  assign stack_lane  = first_now + 2'd2;
  assign bottom_here = take && entry_valid && cw_data[24 - 8*stack_lane];

  logic entry_clk;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      found <= 1'b0;
    end else if (start) begin
      found <= 1'b0;
    end else if (bottom_here) begin
      found <= 1'b1;
    end
  end

  lecco_clock_gate u_gate_entry (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (bottom_here && !found && !start),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      entry <= '0;
    end else begin
      entry <= ENTRY_BITS'(entry_here);
    end
  end

  assign bottom_found = found || bottom_here;
  assign bottom_entry = found ? entry : ENTRY_BITS'(entry_here);

  // admission
  logic admit_clk;

  lecco_clock_gate u_gate_admit (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (adm_load),
    .scan_en   (scan_en),
    .gated_clk (admit_clk)
  );

  always_ff @(posedge admit_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      seq     <= '0;
      slotted <= 1'b0;
    end else begin
      seq     <= adm_seq;
      slotted <= adm_slotted;
    end
  end

endmodule
