// ============================================================================
// rcw_compress.sv  Lossless block coder and CTU word packer
// ============================================================================

module rcw_compress
  import rcw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Beats
  input  beat_t        beat,
  input  logic         beat_fire,
  output logic         beat_ready,
  output logic [3:0][29:0] row_tail,

  // Words
  output logic         word_valid,
  input  logic         word_ready,
  output logic [127:0] word_data,
  output logic         word_header,
  output logic         word_parity,
  output logic [6:0]   word_ctu_x,
  output logic [6:0]   word_ctu_y
);

  // A block starts at window bit 127 at most, so its last bit is at most 290
  localparam int BLOCK_BITS  = 164;
  localparam int COARSE_BITS = BLOCK_BITS + 112;
  localparam int WINDOW_BITS = 127 + BLOCK_BITS;

  typedef struct packed {
    logic       last;
    logic       parity;
    logic [6:0] ctu_x;
    logic [6:0] ctu_y;
  } block_tag_t;

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  logic rows_valid;
  logic code_valid;
  logic coarse_valid;
  logic fine_valid;
  logic merge;
  logic fine_move;
  logic coarse_move;
  logic code_move;
  logic rows_move;
  logic block_done;

  assign fine_move   = fine_valid & merge;
  assign coarse_move = coarse_valid & (~fine_valid | fine_move);
  assign code_move   = code_valid & (~coarse_valid | coarse_move);
  assign rows_move   = rows_valid & (~code_valid | code_move);
  assign block_done  = beat_fire & (beat.row == 2'd3);

  // Beats go straight into the row registers, so a new block may start only
  // once the finished block there is sure to move on. The ready is
  // registered and therefore looks at the state after this edge.
  logic rows_valid_next;
  logic code_valid_next;
  logic coarse_valid_next;
  logic fine_valid_next;

  assign rows_valid_next   = block_done | (rows_valid & ~rows_move);
  assign code_valid_next   = rows_move | (code_valid & ~code_move);
  assign coarse_valid_next = code_move | (coarse_valid & ~coarse_move);
  assign fine_valid_next   = coarse_move | (fine_valid & ~fine_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_valid   <= 1'b0;
      code_valid   <= 1'b0;
      coarse_valid <= 1'b0;
      fine_valid   <= 1'b0;
      beat_ready   <= 1'b0;
    end else begin
      rows_valid   <= rows_valid_next;
      code_valid   <= code_valid_next;
      coarse_valid <= coarse_valid_next;
      fine_valid   <= fine_valid_next;
      beat_ready   <= ~(rows_valid_next & code_valid_next & coarse_valid_next & fine_valid_next);
    end
  end

  // --------------------------------------------------------------------------
  // Residuals
  // --------------------------------------------------------------------------

  logic [9:0]  sample      [4][4];
  logic [8:0]  residual    [4][4];
  logic [9:0]  magnitude_or;
  logic        nonzero;
  logic        rows_first;
  block_tag_t  rows_tag;

  logic [9:0]  beat_sample [4];
  logic [9:0]  left        [4];
  logic [10:0] difference  [4];
  logic [9:0]  beat_magnitude;
  logic        beat_nonzero;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      beat_sample[c] = 10'(beat.data >> (10 * c));
    end
  end

  // Column 0 is coded against the sample above it, except in row 0
  always_comb begin
    left[0] = (beat.row == 2'd0) ? beat_sample[0] : sample[beat.row - 2'd1][0];
    for (int c = 1; c < 4; c++) begin
      left[c] = beat_sample[c - 1];
    end
  end

  always_comb begin
    beat_magnitude = '0;
    beat_nonzero   = 1'b0;
    for (int c = 0; c < 4; c++) begin
      difference[c]  = {1'b0, beat_sample[c]} - {1'b0, left[c]};
      beat_magnitude = beat_magnitude | (difference[c][10] ? ~difference[c][9:0] : difference[c][9:0]);
      beat_nonzero   = beat_nonzero | (difference[c] != 11'd0);
    end
  end

  // Samples 1 to 3 of each row are the horizontal scaler's left context
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_tail[r] = {sample[r][3], sample[r][2], sample[r][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire) begin
      for (int c = 0; c < 4; c++) begin
        sample[beat.row][c]   <= beat_sample[c];
        residual[beat.row][c] <= difference[c][8:0];
      end
      if (beat.row == 2'd0) begin
        magnitude_or    <= beat_magnitude;
        nonzero         <= beat_nonzero;
        rows_first      <= beat.ctu_first;
        rows_tag.last   <= 1'b0;
        rows_tag.parity <= beat.parity;
        rows_tag.ctu_x  <= beat.ctu_x;
        rows_tag.ctu_y  <= beat.ctu_y;
      end else begin
        magnitude_or <= magnitude_or | beat_magnitude;
        nonzero      <= nonzero | beat_nonzero;
      end
      if (beat.row == 2'd3) begin
        rows_tag.last <= beat.ctu_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Width code and block assembly
  // --------------------------------------------------------------------------

  // A magnitude with its top set bit at k needs k + 2 bits. Width 1 holds
  // only 0 and -1, whose magnitudes are both 0.
  logic [9:0]  above;
  logic [10:0] width_select;
  logic [3:0]  code;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      above[k] = (magnitude_or >> k) != 10'd0;
    end
    width_select[0] = ~nonzero;
    width_select[1] = nonzero & ~above[0];
    for (int w = 2; w < 10; w++) begin
      width_select[w] = magnitude_or[w - 2] & ~above[w - 1];
    end
    width_select[10] = above[8];
    code = '0;
    for (int w = 1; w <= 10; w++) begin
      code = code | ({4{width_select[w]}} & 4'(w));
    end
  end

  logic [9:0] field_sample   [15];
  logic [8:0] field_residual [15];

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      field_sample[i]   = sample[(i + 1) / 4][(i + 1) % 4];
      field_residual[i] = residual[(i + 1) / 4][(i + 1) % 4];
    end
  end

  logic [BLOCK_BITS-1:0] assembled;

  always_comb begin
    assembled        = '0;
    assembled[9:0]   = sample[0][0];
    assembled[13:10] = code;
    for (int w = 1; w < 10; w++) begin
      for (int i = 0; i < 15; i++) begin
        for (int k = 0; k < 9; k++) begin
          if (k < w) begin
            assembled[14 + i * w + k] = assembled[14 + i * w + k] | (width_select[w] & field_residual[i][k]);
          end
        end
      end
    end
    for (int i = 0; i < 15; i++) begin
      for (int k = 0; k < 10; k++) begin
        assembled[14 + i * 10 + k] = assembled[14 + i * 10 + k] | (width_select[10] & field_sample[i][k]);
      end
    end
  end

  // A block of width code w is 14 + 15 * w bits long, which is {w, 14 - w}.
  // Bits 7:4 of a length are the code and bit 0 equals bit 4, so lengths
  // are kept as bits 7:1 and the code stage registers only bits 3:1.
  logic [3:1] assembled_length;

  always_comb begin
    assembled_length = '0;
    for (int w = 0; w <= 10; w++) begin
      assembled_length = assembled_length | ({3{width_select[w]}} & 3'((14 + 15 * w) >> 1));
    end
  end

  logic [BLOCK_BITS-1:0] code_bits;
  logic [3:1]            code_length_middle;
  logic                  code_first;
  block_tag_t            code_tag;
  logic [7:1]            code_length;

  always_ff @(posedge clk) begin
    if (rows_move) begin
      code_bits          <= assembled;
      code_length_middle <= assembled_length;
      code_first         <= rows_first;
      code_tag           <= rows_tag;
    end
  end

  assign code_length = {code_bits[13:10], code_length_middle};

  // --------------------------------------------------------------------------
  // Shift into place
  // --------------------------------------------------------------------------

  // The fill of the last word is known before the block reaches the window,
  // because it depends only on the lengths. The shift by that fill is split
  // into steps of 16 bits and of 1 bit.
  logic [6:0] fill;
  logic [6:0] offset;

  assign offset = code_first ? 7'd0 : fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else if (code_move) begin
      fill <= offset + {code_length[6:1], code_length[4]};
    end
  end

  logic [COARSE_BITS-1:0] coarse_bits;
  logic [3:0]             coarse_offset;
  logic [7:1]             coarse_length;
  block_tag_t             coarse_tag;

  always_ff @(posedge clk) begin
    if (code_move) begin
      coarse_bits   <= COARSE_BITS'(code_bits) << {offset[6:4], 4'd0};
      coarse_offset <= offset[3:0];
      coarse_length <= code_length;
      coarse_tag    <= code_tag;
    end
  end

  logic [WINDOW_BITS-1:0] fine_bits;
  logic [7:1]             fine_length;
  block_tag_t             fine_tag;
  logic [7:0]             merge_length;

  always_ff @(posedge clk) begin
    if (coarse_move) begin
      fine_bits   <= WINDOW_BITS'(coarse_bits) << coarse_offset;
      fine_length <= coarse_length;
      fine_tag    <= coarse_tag;
    end
  end

  assign merge_length = {fine_length, fine_length[4]};

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  logic [WINDOW_BITS-1:0] window;
  logic [8:0]             window_bits;
  logic                   flush;
  logic [15:0]            ctu_words;
  logic [15:0]            ctu_bits;
  logic                   ctu_parity;
  logic [6:0]             ctu_x;
  logic [6:0]             ctu_y;
  logic                   out_free;
  logic                   full_word;
  logic                   emit_data;
  logic                   emit_header;

  assign out_free    = ~word_valid | word_ready;
  assign full_word   = window_bits[8] | window_bits[7];
  assign emit_data   = out_free & (full_word | (flush & (window_bits != 9'd0)));
  assign emit_header = out_free & flush & (window_bits == 9'd0);
  assign merge       = ~full_word & ~flush & fine_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      window      <= '0;
      window_bits <= '0;
      flush       <= 1'b0;
      ctu_words   <= '0;
      ctu_bits    <= '0;
      ctu_parity  <= 1'b0;
      ctu_x       <= '0;
      ctu_y       <= '0;
    end else if (emit_data) begin
      window      <= window >> 128;
      window_bits <= full_word ? window_bits - 9'd128 : 9'd0;
      ctu_words   <= ctu_words + 16'd1;
    end else if (emit_header) begin
      flush     <= 1'b0;
      ctu_words <= '0;
      ctu_bits  <= '0;
    end else if (merge) begin
      window      <= {{(WINDOW_BITS-128){1'b0}}, window[127:0]} | fine_bits;
      window_bits <= window_bits + {1'b0, merge_length};
      flush       <= fine_tag.last;
      ctu_bits    <= ctu_bits + {8'd0, merge_length};
      ctu_parity  <= fine_tag.parity;
      ctu_x       <= fine_tag.ctu_x;
      ctu_y       <= fine_tag.ctu_y;
    end
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (out_free) begin
      word_valid <= emit_data | emit_header;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_data || emit_header) begin
      word_data   <= emit_header ? {96'd0, ctu_bits, ctu_words} : window[127:0];
      word_header <= emit_header;
      word_parity <= ctu_parity;
      word_ctu_x  <= ctu_x;
      word_ctu_y  <= ctu_y;
    end
  end

endmodule
