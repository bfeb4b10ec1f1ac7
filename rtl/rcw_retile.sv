// ============================================================================
// rcw_retile.sv  Display line staging, retile banks and drain
// ============================================================================

module rcw_retile
  import rcw_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  cfg_t              cfg_set0,
  input  cfg_t              cfg_set1,

  input  vpiece_t           vp,
  input  logic              vp_valid,
  output logic              vp_ready,

  output logic              seg_valid,
  input  logic              seg_ready,
  output logic [ADDR_W-1:0] seg_addr,
  output logic [6:0]        seg_bytes,
  output burst_tag_t        seg_tag,

  output logic              rw_valid,
  input  logic              rw_ready,
  output logic [127:0]      rw_data
);

  localparam int BANK_ROWS   = 256;
  localparam int LUMA_ROWS   = 6;
  localparam int CHROMA_ROWS = 4;
  localparam int READY_ROOM  = 3 * LUMA_ROWS;
  localparam int DONE_DEPTH  = 16;
  localparam int DESC_DEPTH  = 4;
  localparam int WORD_DEPTH  = 4;

  // Segment that has received its last piece, in completion order
  typedef struct packed {
    logic        parity;
    logic [6:0]  ctu_y;
    logic        marker;
    logic        segment;
    logic [1:0]  comp;
    logic [7:0]  base;
    logic [2:0]  words;
    logic [6:0]  bytes;
    logic [12:0] line;
    logic [12:0] col;
  } done_t;

  // Descriptor on its way to the seg stream
  typedef struct packed {
    logic        parity;
    logic [6:0]  ctu_y;
    logic        marker;
    logic        segment;
    logic [6:0]  bytes;
    logic [12:0] col;
  } desc_info_t;

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic              parity;
    logic [6:0]        ctu_y;
    logic              marker;
    logic              segment;
    logic [6:0]        bytes;
  } desc_t;

  // --------------------------------------------------------------------------
  // Piece register
  // --------------------------------------------------------------------------

  vpiece_t piece;
  logic    piece_valid;
  logic    ready_reg;

  assign vp_ready = ready_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= vp_valid & ready_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (vp_valid && ready_reg) begin
      piece <= vp;
    end
  end

  // --------------------------------------------------------------------------
  // Staging words, one per line in flight
  // --------------------------------------------------------------------------

  logic [127:0] stage_word  [8];
  logic         stage_dirty [8];
  logic [6:0]   stage_bytes [8];
  logic [12:0]  stage_col   [8];
  logic [2:0]   stage_words [8];
  logic [7:0]   stage_base  [8];
  logic [7:1]   alloc_ptr   [4];

  logic [2:0]   slot;
  logic [1:0]   piece_bank;
  logic [2:0]   piece_rows;
  logic         fresh;
  logic [127:0] staged;
  logic         staged_dirty;
  logic [6:0]   staged_bytes;
  logic [12:0]  staged_col;
  logic [2:0]   staged_words;
  logic [7:0]   staged_base;

  assign slot         = piece.line[2:0];
  assign piece_bank   = piece.line[1:0];
  assign piece_rows   = (piece.comp == 2'd0) ? 3'(LUMA_ROWS) : 3'(CHROMA_ROWS);
  assign fresh        = piece.seg_first;
  assign staged       = fresh ? '0 : stage_word[slot];
  assign staged_dirty = ~fresh & stage_dirty[slot];
  assign staged_bytes = fresh ? '0 : stage_bytes[slot];
  assign staged_words = fresh ? '0 : stage_words[slot];
  assign staged_base  = fresh ? {alloc_ptr[piece_bank], 1'b0} : stage_base[slot];
  assign staged_col   = (staged_bytes == '0) ? piece.col : stage_col[slot];

  // Byte lane of column c is c mod 16, because plane bases and strides are
  // multiples of 16. A piece can run past lane 15 into the next word.
  logic [127:0] merged;
  logic [23:0]  spill;
  logic [31:0]  piece_bytes;

  assign piece_bytes = piece.data;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [4:0] offset;
    logic       in_piece;
    logic       taken;

    assign offset = 5'(lane) - {1'b0, piece.col[3:0]};
    assign in_piece = ({1'b0, offset[3:0]} < {2'b00, piece.count});
    assign taken  = in_piece & ~offset[4];

    assign merged[lane*8 +: 8] = taken ? piece_bytes[offset[1:0]*8 +: 8] : staged[lane*8 +: 8];

    if (lane < 3) begin : g_spill
      assign spill[lane*8 +: 8] = (in_piece & offset[4]) ? piece_bytes[offset[1:0]*8 +: 8] : 8'h00;
    end
  end

  // Word completion and segment end
  logic [4:0] end_lane;
  logic       complete;
  logic       spills;
  logic       has_bytes;
  logic       write_first;
  logic       write_second;
  logic [2:0] words_next;
  logic [6:0] bytes_next;

  assign end_lane     = {1'b0, piece.col[3:0]} + {2'b00, piece.count};
  assign complete     = end_lane[4] & (piece.count != 3'd0);
  assign spills       = end_lane[4] & (end_lane[3:0] != 4'd0);
  assign has_bytes    = staged_dirty | (piece.count != 3'd0);
  assign write_first  = complete | (piece.seg_last & has_bytes);
  assign write_second = piece.seg_last & spills;
  assign words_next   = staged_words + 3'(write_first) + 3'(write_second);
  assign bytes_next   = staged_bytes + 7'(piece.count);

  always_ff @(posedge clk) begin
    if (piece_valid) begin
      stage_word[slot]  <= complete ? {104'h0, spill} : merged;
      stage_dirty[slot] <= complete ? spills : has_bytes;
      stage_bytes[slot] <= bytes_next;
      stage_col[slot]   <= staged_col;
      stage_words[slot] <= words_next;
      stage_base[slot]  <= staged_base;
    end
  end

  // --------------------------------------------------------------------------
  // Row allocation
  // --------------------------------------------------------------------------

  // Each segment takes the most rows that it can touch (6 luma, 4 chroma)
  // from its bank's circular pointer at its first piece. Rows come back in
  // the same order when the drain has read them. Both row counts are even,
  // so pointers and counts keep no bit 0.
  logic [8:1] used       [4];
  logic [8:0] used_next  [4];
  logic [2:0] alloc_rows [4];
  logic [2:1] free_rows  [4];
  logic [2:1] freed_rows [4];
  logic [3:0] bank_room;

  for (genvar bank = 0; bank < 4; bank++) begin : g_alloc
    assign alloc_rows[bank] = (piece_valid && piece.seg_first && piece_bank == 2'(bank)) ? piece_rows : 3'd0;
    assign used_next[bank]  = {used[bank], 1'b0} + 9'(alloc_rows[bank]) - 9'({freed_rows[bank], 1'b0});
    assign bank_room[bank]  = ({used[bank], 1'b0} <= 9'(BANK_ROWS - READY_ROOM));

    // Returned rows are counted a cycle late, to keep the drain's read
    // grant out of the occupancy adder
    always_ff @(posedge clk) begin
      if (rst) begin
        alloc_ptr[bank]  <= '0;
        used[bank]       <= '0;
        freed_rows[bank] <= '0;
      end else begin
        alloc_ptr[bank]  <= alloc_ptr[bank] + 7'(alloc_rows[bank][2:1]);
        used[bank]       <= used_next[bank][8:1];
        freed_rows[bank] <= free_rows[bank];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write requests
  // --------------------------------------------------------------------------

  done_t        done_in;
  logic         first_valid;
  logic [1:0]   first_bank;
  logic [7:0]   first_row;
  logic [127:0] first_data;
  logic         second_valid;
  logic [7:0]   second_row;
  logic [23:0]  second_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= piece_valid & write_first;
      second_valid <= piece_valid & write_second;
    end
  end

  always_ff @(posedge clk) begin
    first_row   <= staged_base + 8'(staged_words);
    first_data  <= merged;
    second_row  <= staged_base + 8'(staged_words) + 8'd1;
    second_data <= spill;
  end

  // The bank is the low line bits of the queue entry register, which is
  // loaded in the same cycle
  assign first_bank = done_in.line[1:0];

  // A piece that ends a segment across a word boundary makes two writes to
  // one bank. The second waits one cycle in the holding register, as does a
  // new write that meets it in the same bank.
  logic         hold_valid;
  logic [1:0]   hold_bank;
  logic [7:0]   hold_row;
  logic [127:0] hold_data;
  logic         first_blocked;

  assign first_blocked = first_valid & hold_valid & (hold_bank == first_bank);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= first_blocked | second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_blocked) begin
      hold_bank <= first_bank;
      hold_row  <= first_row;
      hold_data <= first_data;
    end else if (second_valid) begin
      hold_bank <= first_bank;
      hold_row  <= second_row;
      hold_data <= {104'h0, second_data};
    end
  end

  // --------------------------------------------------------------------------
  // Retile banks
  // --------------------------------------------------------------------------

  logic         cur_valid;
  logic [1:0]   cur_bank;
  logic [7:0]   cur_row;
  logic [2:0]   cur_left;
  logic         cur_luma;
  logic [2:1]   cur_rows;
  logic [2:0]   word_pending;
  logic         read_grant;

  logic [3:0]   hold_hit;
  logic [3:0]   first_hit;
  logic [3:0]   write_busy;
  logic [3:0]   ram_ce;
  logic [3:0]   ram_we;
  logic [7:0]   ram_addr  [4];
  logic [127:0] ram_wdata [4];
  logic [127:0] ram_rdata [4];

  // Writes go first, the holding register ahead of new writes
  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    assign hold_hit[bank]   = hold_valid & (hold_bank == 2'(bank));
    assign first_hit[bank]  = first_valid & (first_bank == 2'(bank));
    assign write_busy[bank] = hold_hit[bank] | first_hit[bank];
    assign ram_ce[bank]     = write_busy[bank] | (read_grant & (cur_bank == 2'(bank)));
    assign ram_we[bank]     = write_busy[bank];
    assign ram_addr[bank]   = hold_hit[bank] ? hold_row : (first_hit[bank] ? first_row : cur_row);
    assign ram_wdata[bank]  = hold_hit[bank] ? hold_data : first_data;
  end

  rcw_sram_256x128 rt_bank_0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  rcw_sram_256x128 rt_bank_1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  rcw_sram_256x128 rt_bank_2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  rcw_sram_256x128 rt_bank_3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Completed segments
  // --------------------------------------------------------------------------

  done_t       done_head;
  logic        done_push;
  logic        done_take;
  logic        done_empty;
  logic        done_full;
  logic [4:0]  done_count;

  // The entry is registered once before it is queued
  always_ff @(posedge clk) begin
    if (rst) begin
      done_push <= 1'b0;
    end else begin
      done_push <= piece_valid & (piece.seg_last | piece.marker);
    end
  end

  always_ff @(posedge clk) begin
    done_in.parity  <= piece.parity;
    done_in.ctu_y   <= piece.ctu_y;
    done_in.marker  <= piece.marker;
    done_in.segment <= piece.seg_last;
    done_in.comp    <= piece.comp;
    done_in.base    <= staged_base;
    done_in.words   <= piece.seg_last ? words_next : 3'd0;
    done_in.bytes   <= piece.seg_last ? bytes_next : 7'd0;
    done_in.line    <= piece.line;
    done_in.col     <= staged_col;
  end

  rcw_retile_fifo #(
    .WIDTH ($bits(done_t)),
    .DEPTH (DONE_DEPTH)
  ) u_done_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (done_push),
    .push_data (done_in),
    .pop       (done_take),
    .head      (done_head),
    .empty     (done_empty),
    .full      (done_full),
    .count     (done_count)
  );

  // vp_ready is formed from registered occupancy alone, to keep the drain
  // out of its path. It leaves room for every piece that can be in flight
  // (the next accepted, the piece register, the piece being staged and, for
  // the queue, the entry register) and counts no rows returned.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= (&bank_room) && (done_count <= 5'(DONE_DEPTH - 4));
    end
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  logic       last_read;
  logic       needs_desc;
  logic [2:0] desc_pending;
  logic       take_reads;
  logic [2:1] head_rows;

  assign read_grant = cur_valid & ~write_busy[cur_bank] & (word_pending < 3'(WORD_DEPTH));
  assign last_read  = read_grant & (cur_left == 3'd1);
  assign needs_desc = (done_head.bytes != 7'd0) | done_head.marker;
  assign done_take  = ~done_empty & (~cur_valid | last_read) & (~needs_desc | (desc_pending < 3'(DESC_DEPTH)));
  assign take_reads = done_take & (done_head.words != 3'd0);
  assign head_rows  = (done_head.comp == 2'd0) ? 2'(LUMA_ROWS / 2) : 2'(CHROMA_ROWS / 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (done_take) begin
      cur_valid <= take_reads;
    end else if (last_read) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_take) begin
      cur_bank <= done_head.line[1:0];
      cur_row  <= done_head.base;
      cur_left <= done_head.words;
      cur_luma <= done_head.comp == 2'd0;
    end else if (read_grant) begin
      cur_row  <= cur_row + 8'd1;
      cur_left <= cur_left - 3'd1;
    end
  end

  assign cur_rows = cur_luma ? 2'(LUMA_ROWS / 2) : 2'(CHROMA_ROWS / 2);

  // Rows return at the segment's last read, or at once for an empty one
  for (genvar bank = 0; bank < 4; bank++) begin : g_free
    logic [2:1] read_done;
    logic [2:1] empty_done;

    assign read_done  = (last_read && cur_bank == 2'(bank)) ? cur_rows : 2'd0;
    assign empty_done = (done_take && !take_reads && done_head.segment && done_head.line[1:0] == 2'(bank)) ? head_rows : 2'd0;
    assign free_rows[bank] = read_done + empty_done;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Read data is valid only in the cycle after the read, so it is registered
  // at once behind the bank select and queued a cycle later.
  logic         read_issued;
  logic [1:0]   read_bank;
  logic         word_loaded;
  logic [127:0] word_data;
  logic         word_empty;
  logic [2:0]   word_count;
  logic         word_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      word_loaded <= 1'b0;
    end else begin
      read_issued <= read_grant;
      word_loaded <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= cur_bank;
    word_data <= ram_rdata[read_bank];
  end

  rcw_retile_fifo #(
    .WIDTH (128),
    .DEPTH (WORD_DEPTH)
  ) u_word_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (word_loaded),
    .push_data (word_data),
    .pop       (word_pop),
    .head      (rw_data),
    .empty     (word_empty),
    .full      (),
    .count     (word_count)
  );

  assign rw_valid = ~word_empty;
  assign word_pop = rw_valid & rw_ready;

  // Reads in flight count against the queue, so a read never lacks a place
  assign word_pending = word_count + 3'(read_issued) + 3'(word_loaded);

  // --------------------------------------------------------------------------
  // Segment address
  // --------------------------------------------------------------------------

  // byte address = plane base + line * stride + first column, over three
  // stages. Bases and strides are multiples of 16, so the product is formed
  // on stride bits 15:4, from four partial products of 4 line bits each.
  logic [2:0][ADDR_W-1:0] head_bases;
  logic [2:0][15:0]       head_strides;
  logic [ADDR_W-1:4]      head_base;
  logic [15:4]            head_stride;

  assign head_bases   = done_head.parity ? cfg_set1.plane_base : cfg_set0.plane_base;
  assign head_strides = done_head.parity ? cfg_set1.plane_stride : cfg_set0.plane_stride;

  always_comb begin
    case (done_head.comp)
      2'd1:    head_base = head_bases[1][ADDR_W-1:4];
      2'd2:    head_base = head_bases[2][ADDR_W-1:4];
      default: head_base = head_bases[0][ADDR_W-1:4];
    endcase
    case (done_head.comp)
      2'd1:    head_stride = head_strides[1][15:4];
      2'd2:    head_stride = head_strides[2][15:4];
      default: head_stride = head_strides[0][15:4];
    endcase
  end

  // Operand stage
  logic              op_valid;
  logic [ADDR_W-1:4] op_base;
  logic [15:4]       op_stride;
  logic [12:0]       op_line;
  desc_info_t        op_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= done_take & needs_desc;
    end
  end

  always_ff @(posedge clk) begin
    op_base           <= head_base;
    op_stride         <= head_stride;
    op_line           <= done_head.line;
    op_info.parity    <= done_head.parity;
    op_info.ctu_y     <= done_head.ctu_y;
    op_info.marker    <= done_head.marker;
    op_info.segment   <= (done_head.bytes != 7'd0);
    op_info.bytes     <= done_head.bytes;
    op_info.col       <= done_head.col;
  end

  // Partial products
  logic              part_valid;
  logic [ADDR_W-1:4] part_base;
  logic [2:0][15:0]  part;
  logic [11:0]       part_top;
  desc_info_t        part_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_base <= op_base;
    part[0]   <= op_line[3:0] * op_stride;
    part[1]   <= op_line[7:4] * op_stride;
    part[2]   <= op_line[11:8] * op_stride;
    part_top  <= op_line[12] ? op_stride : 12'h000;
    part_info <= op_info;
  end

  // Offset of the first word from the plane base, in 16-byte words
  logic              sum_valid;
  logic [ADDR_W-1:4] sum_base;
  logic [24:0]       sum_offset;
  desc_info_t        sum_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_base   <= part_base;
    sum_offset <= 25'(part[0]) + 25'({part[1], 4'h0}) + 25'({part[2], 8'h00}) + 25'({part_top, 12'h000})
                + 25'(part_info.col[12:4]);
    sum_info   <= part_info;
  end

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------

  desc_t      desc_in;
  desc_t      desc_head;
  logic       desc_empty;
  logic [2:0] desc_count;
  logic       desc_pop;
  logic       seg_sent;
  logic       send_marker;

  assign desc_in.addr    = {sum_base + 36'(sum_offset), sum_info.col[3:0]};
  assign desc_in.parity  = sum_info.parity;
  assign desc_in.ctu_y   = sum_info.ctu_y;
  assign desc_in.marker  = sum_info.marker;
  assign desc_in.segment = sum_info.segment;
  assign desc_in.bytes   = sum_info.bytes;

  rcw_retile_fifo #(
    .WIDTH ($bits(desc_t)),
    .DEPTH (DESC_DEPTH)
  ) u_desc_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (sum_valid),
    .push_data (desc_in),
    .pop       (desc_pop),
    .head      (desc_head),
    .empty     (desc_empty),
    .full      (),
    .count     (desc_count)
  );

  // A segment that ends its CTU sends its own descriptor, then the marker
  assign send_marker = ~desc_head.segment | seg_sent;
  assign seg_valid   = ~desc_empty;
  assign seg_addr    = desc_head.addr;
  assign seg_bytes   = send_marker ? 7'd0 : desc_head.bytes;
  assign seg_tag     = {desc_head.parity, desc_head.ctu_y, send_marker, send_marker};
  assign desc_pop    = seg_valid & seg_ready & (send_marker | ~desc_head.marker);

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_sent <= 1'b0;
    end else if (desc_pop) begin
      seg_sent <= 1'b0;
    end else if (seg_valid && seg_ready) begin
      seg_sent <= 1'b1;
    end
  end

  // Descriptors in the address stages count against the queue
  assign desc_pending = desc_count + 3'(op_valid) + 3'(part_valid) + 3'(sum_valid);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(first_blocked && second_valid))
        else $error("rcw_retile: two writes left for one bank");
      assert (!(piece_valid && piece.seg_last && words_next > piece_rows))
        else $error("rcw_retile: segment longer than its rows");
      assert (!(piece_valid && piece.count != 3'd0 && staged_bytes != 7'd0 && piece.col != stage_col[slot] + 13'(staged_bytes)))
        else $error("rcw_retile: piece not contiguous with its line");
      assert (!(done_push && done_full))
        else $error("rcw_retile: completion queue overflow");
      for (int bank = 0; bank < 4; bank++) begin
        assert (used_next[bank] <= 9'(BANK_ROWS))
          else $error("rcw_retile: rows of bank %0d freed twice", bank);
      end
    end
  end

endmodule
