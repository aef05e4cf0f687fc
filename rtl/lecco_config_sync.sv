// ============================================================================
// lecco_config_sync.sv : four-phase configuration transfer to core_clk
// ============================================================================

module lecco_config_sync (
  // hclk side
  input  logic        hclk,
  input  logic        hresetn_sync,
  input  logic        host_core_active,
  input  logic        scan_en,
  input  logic        reg_descramble,
  input  logic [13:0] reg_mru,
  input  logic [15:0] reg_mtu,
  input  logic        config_written,
  input  logic        start_written,
  output logic        config_loaded,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        core_host_active,
  output logic        cfg_descramble,
  output logic [13:0] cfg_mru,
  output logic [15:0] cfg_mtu,
  output logic        cfg_start
);

  logic        request;
  logic        acknowledge_host;
  logic        dirty;
  logic        start;
  logic        start_pending;
  logic        start_taken;
  logic [31:0] snapshot;

  logic        acknowledge;
  logic        request_core;
  logic [31:0] staging;
  logic        pending;
  logic [1:0]  stable_count;
  logic        snapshot_clk;
  logic        handshake_clk;
  logic        staging_clk;
  logic        apply_clk;

  // ==========================================================================
  // hclk side
  // ==========================================================================

  lecco_sync_bit u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn_sync),
    .d     (acknowledge),
    .q     (acknowledge_host)
  );

  assign start = dirty & ~request & ~acknowledge_host & host_core_active;

  // Once the core has acknowledged a transfer that carries START, START is
  // cleared and the configuration is sent again, so that the core holds it
  // at 1 only until then and starts on its rising edge alone.
  assign start_taken = request & acknowledge_host & snapshot[31];

  // A reset of either side leaves the registers to be sent again, and a
  // START still waiting for the core is dropped.
  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      dirty         <= 1'b1;
      request       <= 1'b0;
      start_pending <= 1'b0;
    end else if (!host_core_active) begin
      dirty         <= 1'b1;
      request       <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      dirty         <= config_written | start_taken | (dirty & ~start);
      request       <= start | (request & ~acknowledge_host);
      start_pending <= (start_pending | start_written) & ~start_taken;
    end
  end

  // Held still while the request is up
  lecco_clock_gate u_gate_snapshot (
    .clk       (hclk),
    .rst_n     (hresetn_sync),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      snapshot <= {1'b0, 1'b1, 14'd1600, 16'd1500};
    end else begin
      snapshot <= {start_pending, reg_descramble, reg_mru, reg_mtu};
    end
  end

  assign config_loaded = ~dirty & ~request & host_core_active;

  // ==========================================================================
  // core_clk side
  // ==========================================================================

  lecco_sync_bit u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (request),
    .q     (request_core)
  );

  // The snapshot is taken on the request and applied only after the
  // request has stayed up three more cycles: an hclk reset changes the
  // snapshot at once but reaches request_core two to three cycles later.
  lecco_clock_gate u_gate_handshake (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (!core_host_active || !request_core || !acknowledge || pending),
    .scan_en   (scan_en),
    .gated_clk (handshake_clk)
  );

  always_ff @(posedge handshake_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      acknowledge  <= 1'b0;
      pending      <= 1'b0;
      stable_count <= '0;
    end else if (!core_host_active || !request_core) begin
      acknowledge  <= 1'b0;
      pending      <= 1'b0;
      stable_count <= '0;
    end else if (!acknowledge) begin
      acknowledge  <= 1'b1;
      pending      <= 1'b1;
      stable_count <= '0;
    end else begin
      pending      <= stable_count != 2'd2;
      stable_count <= stable_count + 2'd1;
    end
  end

  lecco_clock_gate u_gate_staging (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (request_core & ~acknowledge),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      staging <= {1'b0, 1'b1, 14'd1600, 16'd1500};
    end else begin
      staging <= snapshot;
    end
  end

  lecco_clock_gate u_gate_apply (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .enable    (core_host_active && request_core && pending && stable_count == 2'd2),
    .scan_en   (scan_en),
    .gated_clk (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      cfg_start      <= 1'b0;
      cfg_descramble <= 1'b1;
      cfg_mru        <= 14'd1600;
      cfg_mtu        <= 16'd1500;
    end else begin
      {cfg_start, cfg_descramble, cfg_mru, cfg_mtu} <= staging;
    end
  end

endmodule
