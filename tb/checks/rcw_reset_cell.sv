// ============================================================================
// rcw_reset_cell.sv  Verilator model of the kit's asynchronous set/reset flop
// ============================================================================

// Stands in for the kit's model of this cell under Verilator. The kit's
// model updates through a UDP in the active region, so the second stage of
// rcw_reset_sync takes the first stage's new output on the same edge and
// the core leaves reset one edge early, which the bench's release check
// rejects. SETN wins when both inputs are low, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule
