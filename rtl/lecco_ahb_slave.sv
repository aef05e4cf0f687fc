// ============================================================================
// lecco_ahb_slave.sv : AHB-Lite slave and configuration registers
// ============================================================================

module lecco_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hresetn_sync,
  input  logic        host_core_active,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Configuration registers
  output logic        reg_descramble,
  output logic [13:0] reg_mru,
  output logic [15:0] reg_mtu,
  output logic        config_written,
  output logic        start_written,
  input  logic        config_loaded,

  // Counter fetch
  output logic        count_start,
  output logic [3:0]  count_index,
  input  logic        count_done,
  input  logic [31:0] count_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4C505258;

  // Word offsets
  localparam logic [9:0] OFFSET_ID      = 10'h000;
  localparam logic [9:0] OFFSET_CONTROL = 10'h001;
  localparam logic [9:0] OFFSET_MRU     = 10'h002;
  localparam logic [9:0] OFFSET_MTU     = 10'h003;
  localparam logic [9:0] OFFSET_STATUS  = 10'h004;
  localparam logic [9:0] OFFSET_COUNT0  = 10'h008;
  localparam logic [9:0] OFFSET_MBIST   = 10'h014;
  localparam logic [9:0] OFFSET_FETCH15 = 10'h017;

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_COUNT  = 2'd1;
  localparam logic [1:0] STATE_ERROR2 = 2'd2;
  localparam logic [1:0] STATE_START  = 2'd3;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic [9:0] offset;
  logic       accept;
  logic       is_counter;
  logic       is_config;
  logic       mapped;
  logic       bad;

  assign offset     = haddr[11:2];
  assign accept     = hsel & hready & htrans[1];
  // MBIST_CONTROL sits among the fetched values and is read in hclk
  assign is_counter = offset >= OFFSET_COUNT0 && offset <= OFFSET_FETCH15 && offset != OFFSET_MBIST;
  assign is_config  = offset == OFFSET_CONTROL || offset == OFFSET_MRU || offset == OFFSET_MTU
                   || offset == OFFSET_MBIST;
  assign mapped     = offset <= OFFSET_STATUS || is_counter || offset == OFFSET_MBIST;
  assign bad        = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped || (hwrite && !is_config);

  // These flops take the raw reset, whose release is synchronous to hclk,
  // so a transfer in the first cycle after reset is not lost.
  logic       data_phase;
  logic       data_write;
  logic       data_bad;
  logic       data_counter;
  logic       data_control;
  logic [4:0] data_offset;
  logic       address_clk;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else if (hready) begin
      data_phase <= accept;
    end
  end

  lecco_clock_gate u_gate_address (
    .clk       (hclk),
    .rst_n     (hresetn),
    .enable    (hready & accept),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge hresetn) begin
    if (!hresetn) begin
      data_write   <= 1'b0;
      data_bad     <= 1'b0;
      data_counter <= 1'b0;
      data_control <= 1'b0;
      data_offset  <= '0;
    end else begin
      data_write   <= hwrite;
      data_bad     <= bad;
      data_counter <= is_counter & ~hwrite;
      data_control <= offset == OFFSET_MBIST & hwrite;
      data_offset  <= offset[4:0];
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  logic       slave_ready;
  logic [1:0] state;
  logic       respond;
  logic       error_start;
  logic       start_hold;
  logic       start_bit;
  logic       write_done;
  logic       read_done;

  // Wait states until the synchronized reset has ended
  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      slave_ready <= 1'b0;
    end else begin
      slave_ready <= 1'b1;
    end
  end

  assign respond     = data_phase & slave_ready;
  // A write to MBIST_CONTROL while the core is in reset waits one cycle, so
  // that START can be answered with ERROR from a registered hwdata[0].
  assign start_hold  = respond & state == STATE_IDLE & ~data_bad & data_control & ~host_core_active;
  // A core reset seen during a counter fetch ends it with ERROR, even in
  // the cycle that the fetched value would complete.
  assign error_start = respond & ((state == STATE_IDLE & (data_bad | (data_counter & ~host_core_active)))
                                | (state == STATE_COUNT & ~host_core_active)
                                | (state == STATE_START & start_bit));
  assign count_start = respond & state == STATE_IDLE & ~data_bad & data_counter & host_core_active;
  assign write_done  = respond & state == STATE_IDLE & ~data_bad & data_write & ~start_hold;
  assign read_done   = respond & ~data_bad & ~data_write
                     & ((state == STATE_IDLE & ~data_counter) | (state == STATE_COUNT & count_done & host_core_active));

  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      state <= STATE_IDLE;
    end else if (error_start) begin
      state <= STATE_ERROR2;
    end else if (count_start) begin
      state <= STATE_COUNT;
    end else if (start_hold) begin
      state <= STATE_START;
    end else if (hreadyout) begin
      state <= STATE_IDLE;
    end
  end

  always_comb begin
    if (!data_phase) begin
      hreadyout = 1'b1;
    end else if (!slave_ready) begin
      hreadyout = 1'b0;
    end else if (state == STATE_ERROR2) begin
      hreadyout = 1'b1;
    end else if (error_start || count_start || start_hold) begin
      hreadyout = 1'b0;
    end else if (state == STATE_COUNT) begin
      hreadyout = count_done;
    end else begin
      hreadyout = 1'b1;
    end
  end

  assign hresp = respond & (error_start | state == STATE_ERROR2);

  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      start_bit <= 1'b0;
    end else if (start_hold) begin
      start_bit <= hwdata[0];
    end
  end

  assign count_index = data_offset[3:0] - OFFSET_COUNT0[3:0];

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      reg_descramble <= 1'b1;
    end else if (write_done && data_offset == OFFSET_CONTROL[4:0]) begin
      reg_descramble <= hwdata[0];
    end
  end

  logic mru_clk;
  logic mtu_clk;

  lecco_clock_gate u_gate_mru (
    .clk       (hclk),
    .rst_n     (hresetn_sync),
    .enable    (write_done && data_offset == OFFSET_MRU[4:0]),
    .scan_en   (scan_en),
    .gated_clk (mru_clk)
  );

  always_ff @(posedge mru_clk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      reg_mru <= 14'd1600;
    end else begin
      reg_mru <= hwdata[13:0];
    end
  end

  lecco_clock_gate u_gate_mtu (
    .clk       (hclk),
    .rst_n     (hresetn_sync),
    .enable    (write_done && data_offset == OFFSET_MTU[4:0]),
    .scan_en   (scan_en),
    .gated_clk (mtu_clk)
  );

  always_ff @(posedge mtu_clk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      reg_mtu <= 16'd1500;
    end else begin
      reg_mtu <= hwdata[15:0];
    end
  end

  // START travels with the configuration, and writing 0 to it does nothing
  assign config_written = write_done && (data_offset != OFFSET_MBIST[4:0] || hwdata[0]);
  assign start_written  = write_done && data_offset == OFFSET_MBIST[4:0] && hwdata[0];

  // Read data, zero outside the last cycle of a read
  always_comb begin
    hrdata = '0;
    if (read_done) begin
      if (state == STATE_COUNT) begin
        hrdata = count_data;
      end else begin
        case (data_offset)
          OFFSET_ID[4:0]:      hrdata = BLOCK_ID;
          OFFSET_CONTROL[4:0]: hrdata = {31'd0, reg_descramble};
          OFFSET_MRU[4:0]:     hrdata = {18'd0, reg_mru};
          OFFSET_MTU[4:0]:     hrdata = {16'd0, reg_mtu};
          OFFSET_STATUS[4:0]:  hrdata = {30'd0, host_core_active, config_loaded};
          default:             hrdata = '0;
        endcase
      end
    end
  end

endmodule
