// ============================================================================
// rcw_reset_sync.sv  Reset synchronizer with port and core outputs
// ============================================================================

module rcw_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_port_n,
  output logic rst
);

  // --------------------------------------------------------------------------
  // Asynchronous assertion, synchronous release
  // --------------------------------------------------------------------------

  // The second stage is cleared through SETN rather than RESETN. Its QN
  // output is then low in reset and follows the first stage's QN after
  // release, so the chain needs no inverter between or after the stages.
  logic stage1_qn;
  logic stage2_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage2_qn)
  );

  // --------------------------------------------------------------------------
  // Core reset, one edge behind the port reset
  // --------------------------------------------------------------------------

  logic core_reset;

  always_ff @(posedge clk) begin
    core_reset <= ~stage2_qn;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // These flops are not on a scan chain, so test mode takes both resets
  // straight from the pin.
  assign rst_port_n = test_mode ? rst_in_n : stage2_qn;
  assign rst        = test_mode ? ~rst_in_n : core_reset;

endmodule
