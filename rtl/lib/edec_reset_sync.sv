// ============================================================================
// edec_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module edec_reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  input  logic scan_mode,
  output logic reset_n,
  output logic port_enable
);

  logic reset_stage1_reg;
  logic reset_stage2_reg;
  logic port_enable_reg;

  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      reset_stage1_reg <= 1'b0;
      reset_stage2_reg <= 1'b0;
    end else begin
      reset_stage1_reg <= 1'b1;
      reset_stage2_reg <= reset_stage1_reg;
    end
  end

  // In scan mode the raw pin drives the reset, so the tester controls it
  assign reset_n = scan_mode ? reset_n_async : reset_stage2_reg;

  // --------------------------------------------------------------------------
  // Port enable
  // --------------------------------------------------------------------------
  // A third stage gates the handshake outputs. The pin clears it at once, so
  // the outputs fall as the reset asserts, and it rises at the first edge
  // after the synchronized reset releases, with the port registers' first load.
  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      port_enable_reg <= 1'b0;
    end else begin
      port_enable_reg <= reset_stage2_reg;
    end
  end

  assign port_enable = scan_mode ? reset_n_async : port_enable_reg;

endmodule
