// ============================================================================
// lecco_mbist.sv : March C- self-test controller of the SRAM macros
// ============================================================================

module lecco_mbist #(
  parameter int KEY_SLOTS = 256
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n_sync,
  input  logic                         scan_en,

  // Start and key queue
  input  logic                         cfg_start,
  input  logic                         slots_empty,
  output logic                         hold,
  output logic                         select,
  output logic                         clear,

  // Macro operations
  output logic                         key_write,
  output logic                         verdict_write,
  output logic                         key_read,
  output logic                         verdict_read,
  output logic [$clog2(KEY_SLOTS)-1:0] address,
  output logic [31:0]                  data,

  // Read flops and compare
  output logic                         load,
  output logic                         verdict_load,
  output logic                         compare,
  output logic                         verdict_compare,
  output logic [31:0]                  expected,
  input  logic [6:0]                   fail,
  input  logic [191:0]                 read_key,
  input  logic [15:0]                  read_verdict,

  // Registers
  output logic [31:0]                  status,
  output logic [31:0]                  fail_record,
  output logic [31:0]                  fail_bits
);

  // Above 256 slots the key macros read in two cycles: the read flops load
  // on the second edge after the read, and a read-write word takes three.
  localparam int SLOT_BITS = $clog2(KEY_SLOTS);
  localparam bit TWO_CYCLE = KEY_SLOTS > 256;
  localparam int TAG_BITS  = 6 + SLOT_BITS;

  function automatic logic [31:0] pattern(logic [2:0] background);
    case (background)
      3'd0:    pattern = 32'h00000000;
      3'd1:    pattern = 32'h55555555;
      3'd2:    pattern = 32'h33333333;
      3'd3:    pattern = 32'h0F0F0F0F;
      3'd4:    pattern = 32'h00FF00FF;
      default: pattern = 32'h0000FFFF;
    endcase
  endfunction

  // elements 2 and 4 read the inverse, elements 1 and 3 write it
  function automatic logic [31:0] read_word(logic [2:0] background, logic [2:0] element);
    read_word = pattern(background) ^ {32{element == 3'd2 || element == 3'd4}};
  endfunction

  // ==========================================================================
  // Start, hold and end
  // ==========================================================================

  logic       start_last;
  logic       start_rise;
  logic       waiting;
  logic [1:0] wait_count;
  logic       decide;
  logic       go;
  logic       running;
  logic       last_operation;
  logic       draining;
  logic [2:0] drain_count;
  logic       finish;

  logic       busy;
  logic       done;
  logic       pass;
  logic       refused;
  logic [7:0] failed;

  // A START that arrives while the queue is held is ignored
  assign start_rise = cfg_start && !start_last && !hold;

  // Admissions that sampled slot_free before the hold reach the slot count
  // within three cycles, so the queue is looked at on the fourth.
  assign decide = waiting && wait_count == 2'd0;
  assign go     = decide && slots_empty;
  assign finish = draining && drain_count == 3'd0;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      start_last <= 1'b0;
    end else begin
      start_last <= cfg_start;
    end
  end

  // Everything else stands still between runs
  logic run_clk;

  lecco_clock_gate u_gate_run (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (start_rise || hold || clear),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      hold        <= 1'b0;
      select      <= 1'b0;
      clear       <= 1'b0;
      waiting     <= 1'b0;
      wait_count  <= '0;
      running     <= 1'b0;
      draining    <= 1'b0;
      drain_count <= '0;
    end else begin
      clear <= start_rise;

      if (start_rise) begin
        hold       <= 1'b1;
        waiting    <= 1'b1;
        wait_count <= 2'd3;
      end else if (waiting) begin
        wait_count <= wait_count - 2'd1;
      end

      if (decide) begin
        waiting <= 1'b0;
        running <= slots_empty;
        select  <= slots_empty;
        hold    <= slots_empty;
      end

      // last read, its load, the compare and the controller's copy of it
      if (running && last_operation) begin
        running     <= 1'b0;
        draining    <= 1'b1;
        drain_count <= 3'd4;
      end else if (draining) begin
        drain_count <= drain_count - 3'd1;
      end

      if (finish) begin
        draining <= 1'b0;
        select   <= 1'b0;
        hold     <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                 active;
  logic [2:0]           background;
  logic [2:0]           element;
  logic [SLOT_BITS-1:0] word;
  logic [1:0]           step;
  logic [1:0]           last_step;
  logic                 down;
  logic                 word_done;
  logic                 element_done;
  logic [2:0]           next_element;
  logic                 read_now;
  logic                 write_now;
  logic                 verdict_on;

  assign active = running || go;
  assign down   = element == 3'd3 || element == 3'd4;

  always_comb begin
    case (element)
      3'd0:    last_step = 2'd0;
      3'd5:    last_step = TWO_CYCLE ? 2'd1 : 2'd0;
      default: last_step = TWO_CYCLE ? 2'd2 : 2'd1;
    endcase
  end

  assign word_done      = step == last_step;
  assign element_done   = word_done && word == (down ? '0 : '1);
  assign next_element   = element == 3'd5 ? 3'd0 : element + 3'd1;
  assign last_operation = element_done && element == 3'd5 && background == 3'd5;

  assign read_now   = element != 3'd0 && step == 2'd0;
  assign write_now  = element != 3'd5 && word_done;
  assign verdict_on = background != 3'd5;

  always_ff @(posedge run_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      background <= '0;
      element    <= '0;
      word       <= '0;
      step       <= '0;
    end else if (active) begin
      if (!word_done) begin
        step <= step + 2'd1;
      end else begin
        step <= '0;
        if (!element_done) begin
          word <= down ? word - SLOT_BITS'(1) : word + SLOT_BITS'(1);
        end else begin
          element <= next_element;
          word    <= next_element == 3'd3 || next_element == 3'd4 ? '1 : '0;
          if (element == 3'd5) background <= background == 3'd5 ? 3'd0 : background + 3'd1;
        end
      end
    end
  end

  // Operation registers in front of the collar. The words go out as a
  // background and a polarity, decoded after the registers.
  logic [TAG_BITS-1:0] read_tag;
  logic [2:0]          write_background;
  logic                write_inverse;

  always_ff @(posedge run_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      key_write        <= 1'b0;
      verdict_write    <= 1'b0;
      key_read         <= 1'b0;
      verdict_read     <= 1'b0;
      address          <= '0;
      write_background <= '0;
      write_inverse    <= 1'b0;
      read_tag         <= '0;
    end else begin
      key_write        <= active && write_now;
      verdict_write    <= active && write_now && verdict_on;
      key_read         <= active && read_now;
      verdict_read     <= active && read_now && verdict_on;
      address          <= word;
      write_background <= background;
      write_inverse    <= element == 3'd1 || element == 3'd3;
      read_tag         <= {background, element, word};
    end
  end

  assign data = pattern(write_background) ^ {32{write_inverse}};

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // key_read and verdict_read go to the macros on edge E. The read flops
  // load on E+1 (E+2 in two-cycle reads), the compare sets the fail flops
  // one edge later, and the controller takes them one edge after that.
  logic                key_loading;
  logic                verdict_loading;
  logic [TAG_BITS-1:0] load_tag;
  logic [TAG_BITS-1:0] compare_tag;
  logic [TAG_BITS-1:0] check_tag;
  logic [2:0]          expected_background;
  logic [2:0]          expected_element;

  if (TWO_CYCLE) begin : g_two_cycle
    logic                key_waiting;
    logic                verdict_waiting;
    logic [TAG_BITS-1:0] wait_tag;

    always_ff @(posedge run_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        key_waiting     <= 1'b0;
        verdict_waiting <= 1'b0;
        wait_tag        <= '0;
      end else begin
        key_waiting     <= key_read;
        verdict_waiting <= verdict_read;
        wait_tag        <= read_tag;
      end
    end

    assign key_loading     = key_waiting;
    assign verdict_loading = verdict_waiting;
    assign load_tag        = wait_tag;
  end else begin : g_one_cycle
    assign key_loading     = key_read;
    assign verdict_loading = verdict_read;
    assign load_tag        = read_tag;
  end

  always_ff @(posedge run_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      load                <= 1'b0;
      verdict_load        <= 1'b0;
      compare             <= 1'b0;
      verdict_compare     <= 1'b0;
      compare_tag         <= '0;
      check_tag           <= '0;
      expected_background <= '0;
      expected_element    <= '0;
    end else begin
      load                <= key_loading;
      verdict_load        <= verdict_loading;
      compare             <= load;
      verdict_compare     <= verdict_load;
      compare_tag         <= load_tag;
      check_tag           <= compare_tag;
      if (key_loading) begin
        expected_background <= load_tag[TAG_BITS-1 -: 3];
        expected_element    <= load_tag[TAG_BITS-4 -: 3];
      end
    end
  end

  assign expected = read_word(expected_background, expected_element);

  // ==========================================================================
  // Result
  // ==========================================================================

  logic [6:0]           fail_seen;
  logic [6:0]           fail_new;
  logic [7:0]           macro_new;
  logic [2:0]           first_macro;
  logic                 fail_valid;
  logic [3:0]           fail_macro;
  logic [2:0]           fail_background;
  logic [2:0]           fail_element;
  logic [SLOT_BITS-1:0] fail_address;
  logic                 check_odd;
  logic                 tracking;

  // In two-cycle reads the verdict pair's even and odd slots are macros 6
  // and 7, told apart by the parity of the failing read.
  // The fail flops clear two edges after a start, and the copy one later,
  // so results count only from the run on.
  assign tracking  = running || draining;
  assign check_odd = TWO_CYCLE && check_tag[0];
  assign fail_new  = tracking ? fail & ~fail_seen : '0;
  assign macro_new = {fail_new[6] && check_odd, fail_new[6] && !check_odd, fail_new[5:0]};

  always_comb begin
    first_macro = 3'd0;
    for (int m = 5; m >= 0; m--) begin
      if (fail_new[m]) first_macro = 3'(m);
    end
  end

  always_ff @(posedge run_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      fail_seen       <= '0;
      failed          <= '0;
      fail_valid      <= 1'b0;
      fail_macro      <= '0;
      fail_background <= '0;
      fail_element    <= '0;
      fail_address    <= '0;
    end else if (start_rise) begin
      fail_seen       <= '0;
      failed          <= '0;
      fail_valid      <= 1'b0;
      fail_macro      <= '0;
      fail_background <= '0;
      fail_element    <= '0;
      fail_address    <= '0;
    end else begin
      fail_seen <= fail;
      failed    <= failed | macro_new;
      if (!fail_valid && fail_new != '0) begin
        fail_valid      <= 1'b1;
        fail_macro      <= fail_new[5:0] != '0 ? {1'b0, first_macro} : {3'b011, check_odd};
        fail_background <= check_tag[TAG_BITS-1 -: 3];
        fail_element    <= check_tag[TAG_BITS-4 -: 3];
        fail_address    <= check_tag[SLOT_BITS-1:0];
      end
    end
  end

  // The failing macro's read flops stopped at its first failing read, so
  // its bits are taken at the end of the run.
  logic [31:0] fail_word;
  logic [31:0] fail_expected;

  always_comb begin
    case (fail_macro)
      4'd0:    fail_word = read_key[191:160];
      4'd1:    fail_word = read_key[159:128];
      4'd2:    fail_word = read_key[127:96];
      4'd3:    fail_word = read_key[95:64];
      4'd4:    fail_word = read_key[63:32];
      4'd5:    fail_word = read_key[31:0];
      default: fail_word = {16'd0, read_verdict};
    endcase
    fail_expected = read_word(fail_background, fail_element);
    if (fail_macro[3] || fail_macro[2:1] == 2'b11) fail_expected[31:16] = '0;
  end

  always_ff @(posedge run_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      pass      <= 1'b0;
      refused   <= 1'b0;
      fail_bits <= '0;
    end else if (start_rise) begin
      done      <= 1'b0;
      pass      <= 1'b0;
      refused   <= 1'b0;
      fail_bits <= '0;
    end else begin
      if (decide) begin
        busy    <= slots_empty;
        refused <= !slots_empty;
      end
      if (finish) begin
        busy      <= 1'b0;
        done      <= 1'b1;
        pass      <= failed == '0;
        fail_bits <= fail_valid ? fail_word ^ fail_expected : '0;
      end
    end
  end

  assign status = {16'd0, failed, 4'd0, refused, pass, done, busy};

  always_comb begin
    fail_record               = '0;
    fail_record[31]           = fail_valid;
    fail_record[23:20]        = fail_macro;
    fail_record[18:16]        = fail_background;
    fail_record[14:12]        = fail_element;
    fail_record[SLOT_BITS-1:0] = fail_address;
  end

endmodule
