// ============================================================================
// rcw_vscale_lines.sv  Output lines of each block row
// ============================================================================

module rcw_vscale_lines
  import rcw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  cfg_t                       cfg_set0,
  input  cfg_t                       cfg_set1,
  input  logic                       step,
  input  logic                       parity,
  input  logic                       tile,
  input  logic [1:0]                 comp,
  input  logic [6:0]                 ctu_x,
  input  logic [6:0]                 ctu_y,
  input  logic [3:0]                 blk_y,
  output logic [2:0]                 count,
  output logic [12:0]                first_line,
  output logic [5:0][2:0]            offset,
  output logic [5:0][PHASE_BITS-1:0] phase
);

  // --------------------------------------------------------------------------
  // Vertical state
  // --------------------------------------------------------------------------

  // position is q_j - (y0 - 2) * 2^14 for the next output line j and the
  // first input line y0 of the block row, left is OHc - j.
  typedef struct packed {
    logic [19:0] position;
    logic [12:0] left;
  } vstate_t;

  // Settings of one configuration set, worked out before the parity select
  typedef struct packed {
    logic [1:0][19:0] init_position;
    logic [18:0]      ratio3;
    logic [19:0]      ratio5;
  } derived_t;

  localparam logic [1:0] FROM_INIT  = 2'd0;
  localparam logic [1:0] FROM_NEXT  = 2'd1;
  localparam logic [1:0] FROM_START = 2'd2;
  localparam logic [1:0] FROM_RUN   = 2'd3;

  vstate_t row_start [2][2];
  vstate_t row_next  [2][2];
  vstate_t running;

  // --------------------------------------------------------------------------
  // Stage A: source of the block row
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic derived_t derived_of(input cfg_t set);
    derived_t derived;
    for (int class_index = 0; class_index < 2; class_index++) begin
      derived.init_position[class_index] = {3'b000, set.v_offset[class_index]} + 20'h08000;
    end
    derived.ratio3 = {2'b00, set.v_ratio} + {1'b0, set.v_ratio, 1'b0};
    derived.ratio5 = {3'b000, set.v_ratio} + {1'b0, set.v_ratio, 2'b00};
    return derived;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  derived_t derived0;
  derived_t derived1;
  derived_t derived_in;

  assign derived0   = derived_of(cfg_set0);
  assign derived1   = derived_of(cfg_set1);
  assign derived_in = parity ? derived1 : derived0;

  // Only the vertical settings and the picture size are used here
  /* verilator lint_off UNUSEDSIGNAL */
  cfg_t        cfg_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        chroma_in;
  logic [6:0]  tile_start_in;
  logic        first_ctu_in;
  logic [1:0]  source_in;
  vstate_t     init_in;
  vstate_t     source_state;

  assign cfg_in        = parity ? cfg_set1 : cfg_set0;
  assign chroma_in     = comp != 2'd0;
  assign tile_start_in = tile ? cfg_in.tile_split : 7'd0;
  assign first_ctu_in  = ctu_x == tile_start_in;

  assign init_in.position = derived_in.init_position[chroma_in];
  assign init_in.left     = cfg_in.out_height[chroma_in];

  always_comb begin
    if (blk_y != 4'd0) begin
      source_in = FROM_RUN;
    end else if (ctu_y == 7'd0) begin
      source_in = FROM_INIT;
    end else if (first_ctu_in && comp != 2'd2) begin
      source_in = FROM_NEXT;
    end else begin
      source_in = FROM_START;
    end
  end

  always_comb begin
    case (source_in)
      FROM_INIT:  source_state = init_in;
      FROM_NEXT:  source_state = row_next[tile][chroma_in];
      FROM_START: source_state = row_start[tile][chroma_in];
      default:    source_state = running;
    endcase
  end

  logic        a_valid;
  vstate_t     a_state;
  logic        a_tile;
  logic        a_chroma;
  logic        a_store_start;
  logic        a_save;
  logic [10:0] a_row;
  logic [10:0] a_rows_high;
  logic [12:0] a_out_height;
  logic [16:0] a_ratio;
  logic [18:1] a_ratio3_high;
  logic [19:2] a_ratio5_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid       <= 1'b0;
      a_state       <= '0;
      a_tile        <= 1'b0;
      a_chroma      <= 1'b0;
      a_store_start <= 1'b0;
      a_save        <= 1'b0;
      a_row         <= '0;
      a_rows_high   <= '0;
      a_out_height  <= '0;
      a_ratio       <= '0;
      a_ratio3_high <= '0;
      a_ratio5_high <= '0;
    end else begin
      a_valid <= step;
      if (step) begin
        a_state       <= source_state;
        a_tile        <= tile;
        a_chroma      <= chroma_in;
        a_store_start <= blk_y == 4'd0 && comp != 2'd2;
        a_save        <= chroma_in ? blk_y == 4'd7 : blk_y == 4'd15;
        a_row         <= chroma_in ? {1'b0, ctu_y, blk_y[2:0]} : {ctu_y, blk_y};
        a_rows_high   <= chroma_in ? {1'b0, cfg_in.height[12:3]} : cfg_in.height[12:2];
        a_out_height  <= cfg_in.out_height[chroma_in];
        a_ratio       <= cfg_in.v_ratio;
        a_ratio3_high <= derived_in.ratio3[18:1];
        a_ratio5_high <= derived_in.ratio5[19:2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: positions of the next six lines
  // --------------------------------------------------------------------------

  // Stages C and D read the stage A registers as well, because the next step
  // comes at least four cycles later and leaves them unchanged until then.
  // Each position is added in two halves, and the upper half is kept both
  // with and without the carry of the lower one. A whole 20-bit ripple add
  // does not fit in one cycle, so stage C picks the upper half.
  logic [5:1][19:0] distance;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:1][9:0]  high_sum_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  // The low bits of three and five times the ratio are the ratio's own
  assign distance[1] = {3'b000, a_ratio};
  assign distance[2] = {2'b00, a_ratio, 1'b0};
  assign distance[3] = {1'b0, a_ratio3_high, a_ratio[0]};
  assign distance[4] = {1'b0, a_ratio, 2'b00};
  assign distance[5] = {a_ratio5_high, a_ratio[1:0]};

  for (genvar index = 1; index < 6; index++) begin : g_high
    assign high_sum_carry[index] = {a_state.position[19:11], 1'b1} + {distance[index][19:11], 1'b1};
  end

  // Bit 0 of a position is the start's bit 0 plus the ratio's for odd steps
  // and the start's own for even ones, so it is registered once for each
  logic             b_valid;
  logic [5:1][11:1] b_low;
  logic             b_odd_bit0;
  logic             b_even_bit0;
  logic [5:1][8:0]  b_high;
  logic [5:1][8:0]  b_high_carry;
  logic [7:0]       b_done_low;
  logic             b_flush;
  logic             b_beyond;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid      <= 1'b0;
      b_low        <= '0;
      b_odd_bit0   <= 1'b0;
      b_even_bit0  <= 1'b0;
      b_high       <= '0;
      b_high_carry <= '0;
      b_done_low   <= '0;
      b_flush      <= 1'b0;
      b_beyond     <= 1'b0;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        b_odd_bit0  <= a_state.position[0] ^ a_ratio[0];
        b_even_bit0 <= a_state.position[0];
        for (int index = 1; index < 6; index++) begin
          b_low[index]        <= 11'(({1'b0, a_state.position[10:0]} + {1'b0, distance[index][10:0]}) >> 1);
          b_high[index]       <= a_state.position[19:11] + distance[index][19:11];
          b_high_carry[index] <= high_sum_carry[index][9:1];
        end
        b_done_low <= {1'b0, a_out_height[6:0]} - {1'b0, a_state.left[6:0]};
        b_flush    <= a_row + 11'd1 == a_rows_high;
        b_beyond   <= a_row >= a_rows_high;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: lines of the block row
  // --------------------------------------------------------------------------

  logic [5:0][19:0] candidate;
  logic [3:0]       fits;
  logic [2:0]       fit_count;
  logic [2:0]       cap;
  logic [2:0]       lines;

  assign candidate[0] = a_state.position;

  for (genvar index = 1; index < 6; index++) begin : g_candidate
    assign candidate[index] = {b_low[index][11] ? b_high_carry[index] : b_high[index], b_low[index][10:1],
                               (index % 2 == 1) ? b_odd_bit0 : b_even_bit0};
  end

  for (genvar index = 0; index < 4; index++) begin : g_fits
    assign fits[index] = candidate[index][19:16] == 4'd0;
  end

  // Positions rise, so the lines that fit are always the first ones
  always_comb begin
    casez (fits)
      4'b1111: fit_count = 3'd4;
      4'b0111: fit_count = 3'd3;
      4'b0011: fit_count = 3'd2;
      4'b0001: fit_count = 3'd1;
      default: fit_count = 3'd0;
    endcase
  end

  assign cap = (a_state.left > 13'd4) ? 3'd4 : a_state.left[2:0];

  // The block row of line Hc-1 also takes every line left
  always_comb begin
    if (b_beyond) begin
      lines = 3'd0;
    end else if (b_flush) begin
      lines = (a_state.left > 13'd6) ? 3'd6 : a_state.left[2:0];
    end else if (fit_count > cap) begin
      lines = cap;
    end else begin
      lines = fit_count;
    end
  end

  logic c_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid    <= 1'b0;
      count      <= '0;
      first_line <= '0;
      offset     <= '0;
      phase      <= '0;
    end else begin
      c_valid <= b_valid;
      if (b_valid) begin
        count      <= lines;
        first_line <= {a_out_height[12:7] - a_state.left[12:7] - {5'd0, b_done_low[7]}, b_done_low[6:0]};
        for (int index = 0; index < 6; index++) begin
          offset[index] <= (candidate[index][19:14] > 6'd5) ? 3'd5 : candidate[index][16:14];
          phase[index]  <= candidate[index][13 -: PHASE_BITS];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage D: state of the next block row
  // --------------------------------------------------------------------------

  logic [19:0] after;
  vstate_t     next_state;

  always_comb begin
    case (count)
      3'd0:    after = candidate[0];
      3'd1:    after = candidate[1];
      3'd2:    after = candidate[2];
      3'd3:    after = candidate[3];
      default: after = candidate[4];
    endcase
  end

  assign next_state.position = after - 20'h10000;
  assign next_state.left     = a_state.left - {10'd0, count};

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= '0;
      for (int tile_index = 0; tile_index < 2; tile_index++) begin
        for (int class_index = 0; class_index < 2; class_index++) begin
          row_start[tile_index][class_index] <= '0;
          row_next[tile_index][class_index]  <= '0;
        end
      end
    end else begin
      if (a_valid && a_store_start) begin
        row_start[a_tile][a_chroma] <= a_state;
      end
      if (c_valid) begin
        running <= next_state;
        if (a_save) begin
          row_next[a_tile][a_chroma] <= next_state;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(step && (a_valid || b_valid || c_valid)))
        else $error("rcw_vscale_lines: step before the last block row is done");
    end
  end

endmodule
