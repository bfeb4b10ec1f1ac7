// ============================================================================
// rcw_filter_lane.sv  Four-tap filter lane in three stages
// ============================================================================

module rcw_filter_lane (
  input  logic            clk,
  input  logic            enable,
  input  logic [3:0][9:0] taps,
  input  logic [3:0][3:0] negative_q,
  input  logic [3:0][3:0] single_q,
  input  logic [3:0][3:0] double_q,
  input  logic [2:0]      sign_count_q,
  output logic [9:0]      result
);

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  localparam int WIDTH = 20;
  localparam int ROWS  = 17;

  function automatic int rows_after(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // --------------------------------------------------------------------------
  // Stage 1: taps
  // --------------------------------------------------------------------------

  // The Booth digits of the coefficients arrive registered in the same
  // stage (rcw_filter_coef), so lanes that share coefficients share them.
  logic [3:0][9:0] tap_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      tap_q <= taps;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: partial products and carry-save tree
  // --------------------------------------------------------------------------

  // A negative digit is added as its inverted magnitude plus one at its own
  // weight. The one of digits 0 to 2 goes into a free low bit of the next
  // digit's row, and the ones of digit 3 are counted into the constant row.
  // Each row carries its sign as an inverted top bit, and the constant row
  // holds the sum of the -2^(2k+11) terms that this leaves (0x56000 modulo
  // 2^20) together with the rounding term.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 20'h56000;

  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      for (int digit = 0; digit < 4; digit++) begin
        logic [10:0]      magnitude;
        logic [11:0]      field;
        logic [WIDTH-1:0] row;
        magnitude = double_q[tap][digit] ? {tap_q[tap], 1'b0}
                  : single_q[tap][digit] ? {1'b0, tap_q[tap]}
                  : 11'd0;
        field = {~negative_q[tap][digit], magnitude ^ {11{negative_q[tap][digit]}}};
        row   = {{(WIDTH-12){1'b0}}, field} << (2 * digit);
        if (digit > 0) begin
          row[2*digit-2] = negative_q[tap][digit-1];
        end
        rows[4*tap+digit] = row;
      end
    end
    rows[16] = SIGN_CONSTANT | {{(WIDTH-9){1'b0}}, sign_count_q, 6'b100000};
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] level_in  [COUNT];
    logic [WIDTH-1:0] level_out [rows_after(level + 1)];

    if (level == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_later
      assign level_in = g_level[level-1].level_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a        = level_in[3*group];
      assign b        = level_in[3*group+1];
      assign c        = level_in[3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                      | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level_out[2*group]   = a ^ b ^ c;
      assign level_out[2*group+1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign level_out[2*GROUPS+rest] = level_in[3*GROUPS+rest];
    end
  end

  // Bits 2:0 of the tree's carry row are always zero, so bits 2:0 of its
  // sum row never reach the result. Neither is registered.
  localparam int LOW = 3;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]   tree_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0]   tree_carry;
  logic [WIDTH-1:LOW] sum_q;
  logic [WIDTH-1:LOW] carry_q;

  assign tree_sum   = g_level[LEVELS-1].level_out[0];
  assign tree_carry = g_level[LEVELS-1].level_out[1];

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_q   <= tree_sum[WIDTH-1:LOW];
      carry_q <= tree_carry[WIDTH-1:LOW];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: carry-propagate add, shift and clamp
  // --------------------------------------------------------------------------

  logic [WIDTH-1:LOW] total;
  logic [9:0]         clamped;

  assign total = sum_q + carry_q;

  always_comb begin
    if (total[WIDTH-1]) begin
      clamped = 10'd0;
    end else if (|total[WIDTH-2:16]) begin
      clamped = 10'd1023;
    end else begin
      clamped = total[15:6];
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      result <= clamped;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (enable) begin
      assert (tree_carry[LOW-1:0] == '0) else $error("rcw_filter_lane: carry in the dropped low bits");
    end
  end

endmodule
