// ============================================================================
// lecco_key_stage.sv : key queue, verdicts and in-order key reader
// ============================================================================

module lecco_key_stage (
  input  logic         core_clk,
  input  logic         core_rst_n_sync,
  input  logic         scan_en,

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

  output logic         ev_key_sent
);

  // ==========================================================================
  // Write pointers
  // ==========================================================================

  logic [8:0] key_pointer;
  logic [8:0] verdict_pointer;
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
      key_pointer <= key_pointer + 9'd1;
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
      verdict_pointer <= verdict_pointer + 9'd1;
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

  logic [8:0]   read_pointer;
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

  assign beat_last = beat == 2'd2;
  assign send      = held_full && held_pass && !skid_valid;
  assign skip      = held_full && !held_pass;
  assign held_done = skip || (send && beat_last);
  assign move      = output_full && (!held_full || held_done);
  assign issue     = (!output_full || move)
                     && key_pointer != read_pointer
                     && verdict_pointer != read_pointer;

  lecco_clock_gate u_gate_issue (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      output_full <= 1'b0;
      held_full   <= 1'b0;
    end else begin
      output_full <= issue || (output_full && !move);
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
  logic [14:0]  verdict_spare_unused;

  lecco_sram_2p #(
    .WIDTH (32)
  ) u_key_ram0 (
    .core_clk   (core_clk),
    .write_en   (key_wr_valid),
    .write_addr (key_pointer[7:0]),
    .write_data (key_wr_data[191:160]),
    .read_en    (issue),
    .read_addr  (read_pointer[7:0]),
    .read_data  (key_dout[191:160])
  );

  lecco_sram_2p #(
    .WIDTH (32)
  ) u_key_ram1 (
    .core_clk   (core_clk),
    .write_en   (key_wr_valid),
    .write_addr (key_pointer[7:0]),
    .write_data (key_wr_data[159:128]),
    .read_en    (issue),
    .read_addr  (read_pointer[7:0]),
    .read_data  (key_dout[159:128])
  );

  lecco_sram_2p #(
    .WIDTH (32)
  ) u_key_ram2 (
    .core_clk   (core_clk),
    .write_en   (key_wr_valid),
    .write_addr (key_pointer[7:0]),
    .write_data (key_wr_data[127:96]),
    .read_en    (issue),
    .read_addr  (read_pointer[7:0]),
    .read_data  (key_dout[127:96])
  );

  lecco_sram_2p #(
    .WIDTH (32)
  ) u_key_ram3 (
    .core_clk   (core_clk),
    .write_en   (key_wr_valid),
    .write_addr (key_pointer[7:0]),
    .write_data (key_wr_data[95:64]),
    .read_en    (issue),
    .read_addr  (read_pointer[7:0]),
    .read_data  (key_dout[95:64])
  );

  lecco_sram_2p #(
    .WIDTH (32)
  ) u_key_ram4 (
    .core_clk   (core_clk),
    .write_en   (key_wr_valid),
    .write_addr (key_pointer[7:0]),
    .write_data (key_wr_data[63:32]),
    .read_en    (issue),
    .read_addr  (read_pointer[7:0]),
    .read_data  (key_dout[63:32])
  );

  lecco_sram_2p #(
    .WIDTH (32)
  ) u_key_ram5 (
    .core_clk   (core_clk),
    .write_en   (key_wr_valid),
    .write_addr (key_pointer[7:0]),
    .write_data (key_wr_data[31:0]),
    .read_en    (issue),
    .read_addr  (read_pointer[7:0]),
    .read_data  (key_dout[31:0])
  );

  lecco_sram_2p #(
    .WIDTH (16)
  ) u_verdict_ram (
    .core_clk   (core_clk),
    .write_en   (vrd_valid),
    .write_addr (verdict_pointer[7:0]),
    .write_data ({15'd0, vrd_pass}),
    .read_en    (issue),
    .read_addr  (read_pointer[7:0]),
    .read_data  ({verdict_spare_unused, verdict_dout})
  );

  // read flops, loaded straight from the macro outputs
  lecco_clock_gate u_gate_move (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (move_clk)
  );

  always_ff @(posedge move_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      held_key  <= '0;
      held_pass <= 1'b0;
    end else begin
      held_key  <= key_dout;
      held_pass <= verdict_dout;
    end
  end

  // ==========================================================================
  // Key bus
  // ==========================================================================

  logic [63:0] beat_data;

  always_comb begin
    case (beat)
      2'd0:    beat_data = held_key[191:128];
      2'd1:    beat_data = held_key[127:64];
      default: beat_data = held_key[63:0];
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

  logic [8:0] taken;
  logic [8:0] taken_next;

  // A sent key frees its slot one cycle after its last beat, from the
  // registered event. A skip can free another slot in the same cycle.
  assign taken_next = taken + 9'(adm_valid && adm_slotted) - 9'(skip) - 9'(ev_key_sent);

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      taken     <= '0;
      slot_free <= 1'b1;
    end else begin
      taken     <= taken_next;
      slot_free <= !taken_next[8];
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
  property read_behind(logic [8:0] write_pointer);
    @(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
      issue |-> 9'(write_pointer - read_pointer) inside {[9'd1 : 9'd256]};
  endproperty

  property counts_writes(logic write_en, logic [8:0] write_pointer);
    @(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
      1'b1 |=> write_pointer == 9'($past(write_pointer) + 9'($past(write_en)));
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
  key_read_behind:     assert property (read_behind(key_pointer));
  verdict_read_behind: assert property (read_behind(verdict_pointer));

  // write pointers follow port A
  key_pointer_count:     assert property (counts_writes(key_wr_valid, key_pointer));
  verdict_pointer_count: assert property (counts_writes(vrd_valid, verdict_pointer));

  // slot_free lags an admission by one edge, so two admissions in a row
  // could both take the last free slot
  admissions_apart: assert property (@(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
                                     adm_valid |=> !adm_valid);

`endif

endmodule
