// ============================================================================
// rcw_sync.sv  Two-flop synchronizer
// ============================================================================

module rcw_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset and no logic on the crossing. A reset would only delay the
  // first sample, and the receiver resets its own handshake state.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
