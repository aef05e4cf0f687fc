// ============================================================================
// lecco_key_stage.sv : key queue, verdicts and in-order key reader
// ============================================================================

module lecco_key_stage #(
  parameter int KEY_SLOTS = 256
) (
  input  logic         core_clk,
  input  logic         core_rst_n_sync,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         adm_valid,
  input  logic         adm_slotted,
  output logic         slot_free,

  input  logic         key_wr_valid,
  input  logic [191:0] key_wr_data,
  input  logic         vrd_valid,
  input  logic         vrd_pass,

  output logic         key_valid,
  input  logic         key_ready,
  output logic [63:0]  key_data,
  output logic         key_last,

  output logic         ev_key_sent,
  output logic         ev_mbist_cancel,

  // Memory self-test
  input  logic         mbist_hold,
  input  logic         mbist_select,
  input  logic         mbist_clear,
  input  logic         mbist_key_write,
  input  logic         mbist_verdict_write,
  input  logic         mbist_key_read,
  input  logic         mbist_verdict_read,
  input  logic [$clog2(KEY_SLOTS)-1:0] mbist_address,
  input  logic [31:0]  mbist_data,
  input  logic         mbist_load,
  input  logic         mbist_verdict_load,
  input  logic         mbist_compare,
  input  logic         mbist_verdict_compare,
  input  logic [31:0]  mbist_expected,
  output logic [6:0]   mbist_fail,
  output logic         slots_empty,
  output logic [191:0] read_key,
  output logic [15:0]  read_verdict
);

  // Slot index and pointer widths. Above 256 slots the key macros read in
  // two cycles, and the reader of g_two_cycle drives the reader terms below.
  localparam int  SLOT_BITS = $clog2(KEY_SLOTS);
  localparam int  PW        = SLOT_BITS + 1;
  localparam bit  TWO_CYCLE = KEY_SLOTS > 256;

  // ==========================================================================
  // Write pointers
  // ==========================================================================

  logic [PW-1:0] key_pointer;
  logic [PW-1:0] verdict_pointer;
  logic       key_write_clk;
  logic       verdict_write_clk;

  lecco_clock_gate u_gate_key_write (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (key_wr_valid),
    .scan_en   (scan_en),
    .gated_clk (key_write_clk)
  );

  always_ff @(posedge key_write_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      key_pointer <= '0;
    end else begin
      key_pointer <= key_pointer + PW'(1);
    end
  end

  lecco_clock_gate u_gate_verdict_write (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (vrd_valid),
    .scan_en   (scan_en),
    .gated_clk (verdict_write_clk)
  );

  always_ff @(posedge verdict_write_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      verdict_pointer <= '0;
    end else begin
      verdict_pointer <= verdict_pointer + PW'(1);
    end
  end

  // ==========================================================================
  // Reader control
  // ==========================================================================

  // A slot is read once both write pointers have passed it. The pointers move
  // on the edge that writes, so the read comes at least one edge after both
  // writes and never addresses a slot that port A is writing.
  //
  // The macro output holds a read until the next read of its port, so it
  // serves as the first of two buffers: the macro output and the read flops.
  // The read flops feed the beats while the next slot waits at the output.
  // key_ready reaches only the key bus registers and a skid register next to
  // the east ports. The reader sees it one cycle later, through skid_valid,
  // because the read flops lie along macro rows that span the die.

  logic [PW-1:0] read_pointer;
  logic         output_full;
  logic         held_full;
  logic         held_pass;
  logic [191:0] held_key;
  logic [1:0]   beat;

  logic         skid_valid;
  logic         beat_last;
  logic         send;
  logic         skip;
  logic         held_done;
  logic         move;
  logic         issue;
  logic         issue_clk;
  logic         move_clk;

  // two-cycle reader terms
  logic          two_issue;
  logic          two_skip;
  logic          two_move;
  logic          two_resolve;
  logic          two_load;
  logic          two_copy;
  logic [PW-1:0] two_read_slot;
  logic [191:0]  two_copy_key;
  logic          two_verdict_read;
  logic [PW-1:0] two_verdict_slot;

  assign beat_last = beat == 2'd2;
  assign send      = TWO_CYCLE ? held_full && !skid_valid : held_full && held_pass && !skid_valid;
  assign skip      = TWO_CYCLE ? two_skip : held_full && !held_pass;
  assign held_done = TWO_CYCLE ? send && beat_last : skip || (send && beat_last);
  assign move      = TWO_CYCLE ? two_move : output_full && (!held_full || held_done);
  assign issue     = TWO_CYCLE ? two_issue
                               : (!output_full || move)
                                 && key_pointer != read_pointer
                                 && verdict_pointer != read_pointer;

  lecco_clock_gate u_gate_issue (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (TWO_CYCLE ? two_resolve : issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + PW'(1);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      output_full <= 1'b0;
      held_full   <= 1'b0;
    end else begin
      output_full <= TWO_CYCLE ? two_issue || (output_full && !two_resolve)
                               : issue || (output_full && !move);
      held_full   <= move || (held_full && !held_done);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      beat <= '0;
    end else if (send) begin
      beat <= beat_last ? 2'd0 : beat + 2'd1;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [191:0] key_dout;
  logic         verdict_dout;
  logic [14:0]  verdict_column_dout;

  // Test collar, one multiplexer on each net into port A or port B. Shift
  // and capture see operation through test_mode.
  logic                 collar;
  logic                 key_write_en;
  logic [SLOT_BITS-1:0] key_write_addr;
  logic [191:0]         key_write_data;
  logic                 key_read_en;
  logic [SLOT_BITS-1:0] key_read_addr;
  logic                 verdict_write_en;
  logic [SLOT_BITS-1:0] verdict_write_addr;
  logic [15:0]          verdict_write_data;
  logic                 verdict_read_en;
  logic [SLOT_BITS-1:0] verdict_read_addr;

  assign collar = mbist_select && !test_mode;

  assign key_write_en       = collar ? mbist_key_write : key_wr_valid;
  assign key_write_addr     = collar ? mbist_address : key_pointer[SLOT_BITS-1:0];
  assign key_write_data     = collar ? {6{mbist_data}} : key_wr_data;
  assign key_read_en        = collar ? mbist_key_read : issue;
  assign key_read_addr      = collar ? mbist_address
                                     : (TWO_CYCLE ? two_read_slot[SLOT_BITS-1:0] : read_pointer[SLOT_BITS-1:0]);
  assign verdict_write_en   = collar ? mbist_verdict_write : vrd_valid;
  assign verdict_write_addr = collar ? mbist_address : verdict_pointer[SLOT_BITS-1:0];
  assign verdict_read_en    = collar ? mbist_verdict_read : (TWO_CYCLE ? two_verdict_read : issue);
  assign verdict_read_addr  = collar ? mbist_address
                                     : (TWO_CYCLE ? two_verdict_slot[SLOT_BITS-1:0] : read_pointer[SLOT_BITS-1:0]);

  // Operation writes the verdict columns as 0, so they take an AND
  assign verdict_write_data = {{15{collar}} & mbist_data[15:1], collar ? mbist_data[0] : vrd_pass};

  lecco_sram_2p #(
    .WIDTH (32),
    .DEPTH (KEY_SLOTS)
  ) u_key_ram0 (
    .core_clk   (core_clk),
    .write_en   (key_write_en),
    .write_addr (key_write_addr),
    .write_data (key_write_data[191:160]),
    .read_en    (key_read_en),
    .read_addr  (key_read_addr),
    .read_data  (key_dout[191:160])
  );

  lecco_sram_2p #(
    .WIDTH (32),
    .DEPTH (KEY_SLOTS)
  ) u_key_ram1 (
    .core_clk   (core_clk),
    .write_en   (key_write_en),
    .write_addr (key_write_addr),
    .write_data (key_write_data[159:128]),
    .read_en    (key_read_en),
    .read_addr  (key_read_addr),
    .read_data  (key_dout[159:128])
  );

  lecco_sram_2p #(
    .WIDTH (32),
    .DEPTH (KEY_SLOTS)
  ) u_key_ram2 (
    .core_clk   (core_clk),
    .write_en   (key_write_en),
    .write_addr (key_write_addr),
    .write_data (key_write_data[127:96]),
    .read_en    (key_read_en),
    .read_addr  (key_read_addr),
    .read_data  (key_dout[127:96])
  );

  lecco_sram_2p #(
    .WIDTH (32),
    .DEPTH (KEY_SLOTS)
  ) u_key_ram3 (
    .core_clk   (core_clk),
    .write_en   (key_write_en),
    .write_addr (key_write_addr),
    .write_data (key_write_data[95:64]),
    .read_en    (key_read_en),
    .read_addr  (key_read_addr),
    .read_data  (key_dout[95:64])
  );

  lecco_sram_2p #(
    .WIDTH (32),
    .DEPTH (KEY_SLOTS)
  ) u_key_ram4 (
    .core_clk   (core_clk),
    .write_en   (key_write_en),
    .write_addr (key_write_addr),
    .write_data (key_write_data[63:32]),
    .read_en    (key_read_en),
    .read_addr  (key_read_addr),
    .read_data  (key_dout[63:32])
  );

  lecco_sram_2p #(
    .WIDTH (32),
    .DEPTH (KEY_SLOTS)
  ) u_key_ram5 (
    .core_clk   (core_clk),
    .write_en   (key_write_en),
    .write_addr (key_write_addr),
    .write_data (key_write_data[31:0]),
    .read_en    (key_read_en),
    .read_addr  (key_read_addr),
    .read_data  (key_dout[31:0])
  );

  lecco_sram_2p #(
    .WIDTH (16),
    .DEPTH (KEY_SLOTS)
  ) u_verdict_ram (
    .core_clk   (core_clk),
    .write_en   (verdict_write_en),
    .write_addr (verdict_write_addr),
    .write_data (verdict_write_data),
    .read_en    (verdict_read_en),
    .read_addr  (verdict_read_addr),
    .read_data  ({verdict_column_dout, verdict_dout})
  );

  // ==========================================================================
  // Read flops and compare
  // ==========================================================================

  // Each macro's read flops have a gate of their own, so that a self-test
  // can stop them at the macro's first failing read. The common gate keeps
  // them on one tree, which the layout delays for the key read.
  logic         operation_load;
  logic [14:0]  verdict_column;
  logic [6:0]   mismatch;
  logic [6:0]   read_load;
  logic [6:0]   read_clk;

  assign operation_load = TWO_CYCLE ? two_load : move;

  lecco_clock_gate u_gate_move (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (operation_load || mbist_load || mbist_verdict_load),
    .scan_en   (scan_en),
    .gated_clk (move_clk)
  );

  for (genvar m = 0; m < 6; m++) begin : g_key_read
    assign mismatch[m]  = mbist_compare && held_key[191-32*m -: 32] != mbist_expected;
    assign read_load[m] = operation_load || (mbist_load && !mbist_fail[m] && !mismatch[m]);

    lecco_clock_gate u_gate_read (
      .clk       (move_clk),
      .rst_n     (core_rst_n_sync),
      .enable    (read_load[m]),
      .scan_en   (scan_en),
      .gated_clk (read_clk[m])
    );

    always_ff @(posedge read_clk[m] or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        held_key[191-32*m -: 32] <= '0;
      end else begin
        held_key[191-32*m -: 32] <= key_dout[191-32*m -: 32];
      end
    end
  end

  assign mismatch[6]  = mbist_verdict_compare && {verdict_column, held_pass} != mbist_expected[15:0];
  assign read_load[6] = operation_load || (mbist_verdict_load && !mbist_fail[6] && !mismatch[6]);

  lecco_clock_gate u_gate_read_verdict (
    .clk       (move_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (read_load[6]),
    .scan_en   (scan_en),
    .gated_clk (read_clk[6])
  );

  always_ff @(posedge read_clk[6] or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      held_pass      <= 1'b0;
      verdict_column <= '0;
    end else begin
      held_pass      <= verdict_dout;
      verdict_column <= verdict_column_dout;
    end
  end

  // sticky fail flops, one per macro
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      mbist_fail <= '0;
    end else if (mbist_clear) begin
      mbist_fail <= '0;
    end else begin
      mbist_fail <= mbist_fail | mismatch;
    end
  end

  assign read_key     = held_key;
  assign read_verdict = {verdict_column, held_pass};

  // ==========================================================================
  // Two-cycle reader
  // ==========================================================================

  // The key macros take two cycles to read. Each is read at most every
  // second cycle, and the read flops load no earlier than the second edge
  // after the read. Verdicts are fetched ahead of the keys from the even and
  // odd verdict macros, one slot a cycle, so that a cancelled slot is passed
  // over without its key. read_pointer is the oldest slot not yet sent or
  // passed over, and the macro output holds that slot when output_full.

  if (TWO_CYCLE) begin : g_two_cycle

    logic [PW-1:0] read_ahead;
    logic [PW-1:0] fetch_slot;
    logic [1:0]    known;
    logic [1:0]    passed;
    logic          pending;
    logic          read_last;
    logic          held_copy;
    logic          held_entry;
    logic [191:0]  copy_key0;
    logic [191:0]  copy_key1;
    logic          newest_entry;
    logic          copy_valid;
    logic          copy_pass;
    logic          copy0_clk;
    logic          copy1_clk;

    // verdict queue, entry 0 for read_pointer and entry 1 for the slot after
    logic       resolve;
    logic [1:0] occupied;
    logic       fetch;
    logic       newest;
    logic       take_copy;
    logic       fill;
    logic       fill_entry;
    logic       fill_pass;

    assign occupied   = 2'(known[0]) + 2'(known[1]) + 2'(pending);
    assign fetch      = occupied - 2'(resolve) < 2'd2 && verdict_pointer != fetch_slot;
    assign newest     = verdict_pointer == fetch_slot + PW'(1);
    assign take_copy  = fetch && newest && !pending;
    assign fill       = pending || take_copy;
    assign fill_entry = pending ? known[0] && !resolve : known[0] + known[1] - resolve;
    assign fill_pass  = pending ? verdict_dout : copy_pass;

    always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        known      <= '0;
        passed     <= '0;
        pending    <= 1'b0;
        fetch_slot <= '0;
      end else begin
        if (resolve) begin
          known  <= {1'b0, known[1]};
          passed <= {1'b0, passed[1]};
        end
        if (fill) begin
          known[fill_entry]  <= 1'b1;
          passed[fill_entry] <= fill_pass;
        end
        pending <= fetch && !take_copy;
        if (fetch) fetch_slot <= fetch_slot + PW'(1);
      end
    end

    // slot resolution and key reads
    logic          pass_over;
    logic          output_ready;
    logic          copy_ready;
    logic          held_free;
    logic          enter;
    logic          enter_copy;
    logic [PW-1:0] read_slot;
    logic          read_fails;
    logic          read;

    assign pass_over    = known[0] && !passed[0] && key_pointer != read_pointer;
    assign output_ready = output_full && !read_last;
    assign copy_ready   = copy_valid && key_pointer == read_ahead;
    assign held_free    = !held_full || held_done;
    assign enter        = known[0] && passed[0] && held_free && (output_ready || copy_ready);
    assign enter_copy   = enter && !output_ready;
    assign resolve      = pass_over || enter;
    assign read_slot    = resolve ? read_ahead : read_pointer;
    assign read_fails   = resolve && known[1] && !passed[1];
    assign read         = !read_last && (!output_full || resolve) && key_pointer != read_slot && !read_fails;

    always_ff @(posedge issue_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        read_ahead <= PW'(1);
      end else begin
        read_ahead <= read_ahead + PW'(1);
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        read_last  <= 1'b0;
        held_copy  <= 1'b0;
        held_entry <= 1'b0;
      end else begin
        read_last <= read;
        if (enter) begin
          held_copy  <= enter_copy;
          held_entry <= newest_entry;
        end
      end
    end

    // Copy of the newest key record and verdict. A slot written too recently
    // for its two-cycle read is sent from here. The key record is held twice,
    // because the key bus can stall while it sends from one entry, and the
    // next key must still find a free entry.
    logic copy_busy;
    logic copy_target;

    assign copy_busy   = held_full && held_copy && !held_done;
    assign copy_target = copy_busy ? !held_entry : !newest_entry;

    lecco_clock_gate u_gate_copy0 (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .enable    (key_wr_valid && !copy_target),
      .scan_en   (scan_en),
      .gated_clk (copy0_clk)
    );

    lecco_clock_gate u_gate_copy1 (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .enable    (key_wr_valid && copy_target),
      .scan_en   (scan_en),
      .gated_clk (copy1_clk)
    );

    always_ff @(posedge copy0_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        copy_key0 <= '0;
      end else begin
        copy_key0 <= key_wr_data;
      end
    end

    always_ff @(posedge copy1_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        copy_key1 <= '0;
      end else begin
        copy_key1 <= key_wr_data;
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
      if (!core_rst_n_sync) begin
        newest_entry <= 1'b0;
        copy_valid   <= 1'b0;
        copy_pass    <= 1'b0;
      end else begin
        if (key_wr_valid) begin
          newest_entry <= copy_target;
          copy_valid   <= 1'b1;
        end
        if (vrd_valid) copy_pass <= vrd_pass;
      end
    end

    assign two_issue        = read;
    assign two_skip         = pass_over;
    assign two_move         = enter;
    assign two_resolve      = resolve;
    assign two_load         = enter && output_ready;
    assign two_copy         = held_copy;
    assign two_copy_key     = held_entry ? copy_key1 : copy_key0;
    assign two_read_slot    = read_slot;
    assign two_verdict_read = fetch && !take_copy;
    assign two_verdict_slot = fetch_slot;

`ifndef SYNTHESIS

    // The read flops take the key macros' output on the second edge after
    // their read at the earliest, and the macros are not read in between.
    // Both properties watch the macro pins and the flops' own load enables,
    // so that they hold for operation and self-test alike.
    property load_after_read(logic load_en, logic read_en);
      @(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
        load_en |-> !$past(read_en);
    endproperty

    property read_apart(logic read_en);
      @(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
        read_en |=> !read_en;
    endproperty

    key_ram0_load: assert property (load_after_read(read_load[0], u_key_ram0.read_en));
    key_ram1_load: assert property (load_after_read(read_load[1], u_key_ram1.read_en));
    key_ram2_load: assert property (load_after_read(read_load[2], u_key_ram2.read_en));
    key_ram3_load: assert property (load_after_read(read_load[3], u_key_ram3.read_en));
    key_ram4_load: assert property (load_after_read(read_load[4], u_key_ram4.read_en));
    key_ram5_load: assert property (load_after_read(read_load[5], u_key_ram5.read_en));

    // a key macro is read at most every second cycle
    key_ram0_read_apart: assert property (read_apart(u_key_ram0.read_en));
    key_ram1_read_apart: assert property (read_apart(u_key_ram1.read_en));
    key_ram2_read_apart: assert property (read_apart(u_key_ram2.read_en));
    key_ram3_read_apart: assert property (read_apart(u_key_ram3.read_en));
    key_ram4_read_apart: assert property (read_apart(u_key_ram4.read_en));
    key_ram5_read_apart: assert property (read_apart(u_key_ram5.read_en));

    // reads behind both writers
    logic [PW-1:0] key_lead;
    logic [PW-1:0] verdict_lead;

    assign key_lead     = key_pointer - read_slot;
    assign verdict_lead = verdict_pointer - fetch_slot;

    key_read_behind: assert property (@(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
                                      issue |-> key_lead != '0 && key_lead <= PW'(KEY_SLOTS));
    verdict_read_behind: assert property (@(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
                                          fetch |-> verdict_lead != '0 && verdict_lead <= PW'(KEY_SLOTS));

    // only slots that passed are sent, and the copy serves only the newest key
    sent_passed: assert property (@(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
                                  enter |-> known[0] && passed[0]);
    copy_newest: assert property (@(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
                                  enter_copy |-> copy_valid && key_pointer == read_ahead);
    // The reader model checks the key interval for writers that act as the
    // commit path does: key and verdict on one edge, and commits at least two
    // edges apart.
    writes_together: assert property (@(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
                                      key_wr_valid == vrd_valid);
    commits_apart: assert property (@(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
                                    vrd_valid |=> !vrd_valid);

    copy_kept: assert property (@(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
                                key_wr_valid && held_full && held_copy && !held_done |-> copy_target != held_entry);

`endif

  end else begin : g_one_cycle

    assign two_issue        = 1'b0;
    assign two_skip         = 1'b0;
    assign two_move         = 1'b0;
    assign two_resolve      = 1'b0;
    assign two_load         = 1'b0;
    assign two_copy         = 1'b0;
    assign two_copy_key     = '0;
    assign two_read_slot    = '0;
    assign two_verdict_read = 1'b0;
    assign two_verdict_slot = '0;

  end

  // ==========================================================================
  // Key bus
  // ==========================================================================

  logic [63:0] beat_data;

  always_comb begin
    case (beat)
      2'd0:    beat_data = TWO_CYCLE && two_copy ? two_copy_key[191:128] : held_key[191:128];
      2'd1:    beat_data = TWO_CYCLE && two_copy ? two_copy_key[127:64] : held_key[127:64];
      default: beat_data = TWO_CYCLE && two_copy ? two_copy_key[63:0] : held_key[63:0];
    endcase
  end

  logic        out_free;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        bus_clk;
  logic        skid_clk;

  assign out_free = !key_valid || key_ready;

  // key_ready is a port input, so this enable settles only after the
  // input delay. The gate stays next to the east ports with the bus flops.
  lecco_clock_gate u_gate_bus (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (out_free),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      key_valid <= 1'b0;
      key_last  <= 1'b0;
      key_data  <= '0;
    end else begin
      key_valid <= skid_valid || send;
      key_last  <= skid_valid ? skid_last : send && beat_last;
      key_data  <= skid_valid ? skid_data : (send ? beat_data : '0);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !out_free && (skid_valid || send);
    end
  end

  lecco_clock_gate u_gate_skid (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (send && !out_free),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      skid_last <= 1'b0;
      skid_data <= '0;
    end else begin
      skid_last <= beat_last;
      skid_data <= beat_data;
    end
  end

  // ==========================================================================
  // Slot count
  // ==========================================================================

  logic [PW-1:0] taken;
  logic [PW-1:0] taken_next;

  // A sent key frees its slot one cycle after its last beat, from the
  // registered event. A skip can free another slot in the same cycle.
  assign taken_next = taken + PW'(adm_valid && adm_slotted) - PW'(skip) - PW'(ev_key_sent);

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      taken     <= '0;
      slot_free <= 1'b1;
    end else begin
      taken     <= taken_next;
      slot_free <= !taken_next[PW-1] && !mbist_hold;
    end
  end

  assign slots_empty = taken == '0;

  // A frame admitted while the self-test holds the queue. The admission
  // sampled slot_free one edge before adm_valid, so the hold is taken from
  // the same edge.
  logic slot_held;
  logic admission_held;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      slot_held       <= 1'b0;
      admission_held  <= 1'b0;
      ev_mbist_cancel <= 1'b0;
    end else begin
      slot_held       <= mbist_hold;
      admission_held  <= slot_held;
      ev_mbist_cancel <= adm_valid && !adm_slotted && admission_held;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      ev_key_sent <= 1'b0;
    end else begin
      ev_key_sent <= key_valid && key_ready && key_last;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS

  // The macros have no conflict handling, so port B must never read the slot
  // that port A writes on the same edge.
  property slot_apart(write_en, write_addr, read_en, read_addr);
    @(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
      !(write_en && read_en && write_addr == read_addr);
  endproperty

  // Sampled pointers count only the writes of earlier edges, so a slot that
  // lies behind both was written at least one cycle before its read.
  property read_behind(logic [PW-1:0] write_lead);
    @(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
      issue |-> write_lead != '0 && write_lead <= PW'(KEY_SLOTS);
  endproperty

  property counts_writes(logic write_en, logic [PW-1:0] write_pointer);
    @(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
      1'b1 |=> write_pointer == PW'($past(write_pointer) + PW'($past(write_en)));
  endproperty

  // same slot on ports A and B
  key_ram0_apart:    assert property (slot_apart(u_key_ram0.write_en, u_key_ram0.write_addr,
                                                 u_key_ram0.read_en, u_key_ram0.read_addr));
  key_ram1_apart:    assert property (slot_apart(u_key_ram1.write_en, u_key_ram1.write_addr,
                                                 u_key_ram1.read_en, u_key_ram1.read_addr));
  key_ram2_apart:    assert property (slot_apart(u_key_ram2.write_en, u_key_ram2.write_addr,
                                                 u_key_ram2.read_en, u_key_ram2.read_addr));
  key_ram3_apart:    assert property (slot_apart(u_key_ram3.write_en, u_key_ram3.write_addr,
                                                 u_key_ram3.read_en, u_key_ram3.read_addr));
  key_ram4_apart:    assert property (slot_apart(u_key_ram4.write_en, u_key_ram4.write_addr,
                                                 u_key_ram4.read_en, u_key_ram4.read_addr));
  key_ram5_apart:    assert property (slot_apart(u_key_ram5.write_en, u_key_ram5.write_addr,
                                                 u_key_ram5.read_en, u_key_ram5.read_addr));
  verdict_ram_apart: assert property (slot_apart(u_verdict_ram.write_en, u_verdict_ram.write_addr,
                                                 u_verdict_ram.read_en, u_verdict_ram.read_addr));

  // reads behind both writers
  if (!TWO_CYCLE) begin : g_one_cycle_checks
    logic [PW-1:0] key_lead;
    logic [PW-1:0] verdict_lead;

    assign key_lead     = key_pointer - read_pointer;
    assign verdict_lead = verdict_pointer - read_pointer;

    key_read_behind:     assert property (read_behind(key_lead));
    verdict_read_behind: assert property (read_behind(verdict_lead));
  end

  // write pointers follow port A
  key_pointer_count:     assert property (counts_writes(key_wr_valid, key_pointer));
  verdict_pointer_count: assert property (counts_writes(vrd_valid, verdict_pointer));

  // slot_free lags an admission by one edge, so two admissions in a row
  // could both take the last free slot
  admissions_apart: assert property (@(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
                                     adm_valid |=> !adm_valid);

`endif

endmodule
