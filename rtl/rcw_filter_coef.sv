// ============================================================================
// rcw_filter_coef.sv  Registered Booth digits of four filter coefficients
// ============================================================================

module rcw_filter_coef (
  input  logic            clk,
  input  logic            enable,
  input  logic [3:0][7:0] coef,
  output logic [3:0][3:0] negative,
  output logic [3:0][3:0] single,
  output logic [3:0][3:0] double,
  output logic [2:0]      sign_count
);

  logic [3:0][3:0] negative_next;
  logic [3:0][3:0] single_next;
  logic [3:0][3:0] double_next;
  logic [2:0]      sign_count_next;

  always_comb begin
    sign_count_next = 3'd0;
    for (int tap = 0; tap < 4; tap++) begin
      for (int digit = 0; digit < 4; digit++) begin
        logic high;
        logic middle;
        logic low;
        high                      = coef[tap][2*digit+1];
        middle                    = coef[tap][2*digit];
        low                       = (digit == 0) ? 1'b0 : coef[tap][2*digit-1];
        negative_next[tap][digit] = high;
        single_next[tap][digit]   = middle ^ low;
        double_next[tap][digit]   = (high & ~middle & ~low) | (~high & middle & low);
      end
      sign_count_next = sign_count_next + {2'b00, coef[tap][7]};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      negative   <= negative_next;
      single     <= single_next;
      double     <= double_next;
      sign_count <= sign_count_next;
    end
  end

endmodule
