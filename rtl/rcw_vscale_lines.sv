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
  logic [18:0] a_ratio3;
  logic [19:0] a_ratio5;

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
      a_ratio3      <= '0;
      a_ratio5      <= '0;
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
        a_ratio3      <= derived_in.ratio3;
        a_ratio5      <= derived_in.ratio5;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: lines of the block row and the next state
  // --------------------------------------------------------------------------

  logic [5:0][19:0] candidate;
  logic [3:0]       fits;
  logic [2:0]       fit_count;
  logic             flush;
  logic             beyond;
  logic [2:0]       lines;
  logic [19:0]      after;
  vstate_t          next_state;

  assign candidate[0] = a_state.position;
  assign candidate[1] = a_state.position + {3'b000, a_ratio};
  assign candidate[2] = a_state.position + {2'b00, a_ratio, 1'b0};
  assign candidate[3] = a_state.position + {1'b0, a_ratio3};
  assign candidate[4] = a_state.position + {1'b0, a_ratio, 2'b00};
  assign candidate[5] = a_state.position + a_ratio5;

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

  // The block row of line Hc-1 also takes every line left
  assign flush  = a_row + 11'd1 == a_rows_high;
  assign beyond = a_row >= a_rows_high;

  always_comb begin
    if (beyond) begin
      lines = 3'd0;
    end else if (flush) begin
      lines = (a_state.left > 13'd6) ? 3'd6 : a_state.left[2:0];
    end else if ({10'd0, fit_count} > a_state.left) begin
      lines = a_state.left[2:0];
    end else begin
      lines = fit_count;
    end
  end

  always_comb begin
    case (lines)
      3'd0:    after = candidate[0];
      3'd1:    after = candidate[1];
      3'd2:    after = candidate[2];
      3'd3:    after = candidate[3];
      default: after = candidate[4];
    endcase
  end

  assign next_state.position = after - 20'h10000;
  assign next_state.left     = a_state.left - {10'd0, lines};

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= '0;
      for (int tile_index = 0; tile_index < 2; tile_index++) begin
        for (int class_index = 0; class_index < 2; class_index++) begin
          row_start[tile_index][class_index] <= '0;
          row_next[tile_index][class_index]  <= '0;
        end
      end
      count      <= '0;
      first_line <= '0;
      offset     <= '0;
      phase      <= '0;
    end else if (a_valid) begin
      running    <= next_state;
      count      <= lines;
      first_line <= a_out_height - a_state.left;
      for (int index = 0; index < 6; index++) begin
        offset[index] <= (candidate[index][19:14] > 6'd5) ? 3'd5 : candidate[index][16:14];
        phase[index]  <= candidate[index][13 -: PHASE_BITS];
      end
      if (a_store_start) begin
        row_start[a_tile][a_chroma] <= a_state;
      end
      if (a_save) begin
        row_next[a_tile][a_chroma] <= next_state;
      end
    end
  end

endmodule
