// ============================================================================
// rcw_vscale.sv  Vertical scaler with line context
// ============================================================================

module rcw_vscale
  import rcw_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  cfg_t    cfg_set0,
  input  cfg_t    cfg_set1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  hpiece_t hp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic    hp_valid,
  output logic    hp_ready,
  output vpiece_t vp,
  output logic    vp_valid,
  input  logic    vp_ready
);

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  // The line-context group of the block's first output column is
  // {group_high, col[5:2]}, since the base of each component's groups is a
  // multiple of 16
  typedef struct packed {
    logic        parity;
    logic [1:0]  comp;
    logic [6:0]  ctu_y;
    logic [3:0]  blk_x;
    logic [12:0] col;
    logic [2:0]  count0;
    logic [2:0]  count1;
    logic        two_pass;
    logic        ctu_last;
    logic        top;
    logic [9:4]  group_high;
  } block_t;

  typedef struct packed {
    logic [2:0]                 count;
    logic [12:0]                first_line;
    logic [5:0][2:0]            offset;
    logic [5:0][PHASE_BITS-1:0] phase;
  } lines_t;

  typedef struct packed {
    logic        parity;
    logic [1:0]  comp;
    logic [6:0]  ctu_y;
    logic        marker;
    logic        seg_first;
    logic        seg_last;
    logic [12:0] line;
    logic [12:0] col;
    logic [2:0]  count;
  } tag_t;

  // A context word holds lines y0-3 to y0-1 of four output columns
  typedef logic [3:0][2:0][9:0] word_t;

  // --------------------------------------------------------------------------
  // Tile buffer
  // --------------------------------------------------------------------------

  // Two slots, so one block fills while the other is processed
  logic [3:0][7:0][9:0] tile_data  [2];
  block_t               block_info [2];
  lines_t               line_info  [2];
  word_t                words      [2][3];

  logic       fill_slot;
  logic       filling;
  logic [1:0] busy;
  logic [1:0] full;
  logic       release_slot;
  logic       work_slot;

  logic       hp_take;
  logic       first_in;
  logic       last_in;
  logic [9:0] group_in;

  assign hp_take  = hp_valid && hp_ready;
  assign first_in = hp_take && !filling;
  assign last_in  = hp_take && hp.blk_last;

  always_comb begin
    case (hp.comp)
      2'd0:    group_in = {1'b0, hp.col[10:2]};
      2'd1:    group_in = 10'd480 + {2'b00, hp.col[9:2]};
      default: group_in = 10'd720 + {2'b00, hp.col[9:2]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (hp_take) begin
      for (int lane = 0; lane < 4; lane++) begin
        tile_data[fill_slot][hp.row][4*hp.pass+lane] <= hp.data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_info[0] <= '0;
      block_info[1] <= '0;
    end else if (first_in) begin
      block_info[fill_slot].parity     <= hp.parity;
      block_info[fill_slot].comp       <= hp.comp;
      block_info[fill_slot].ctu_y      <= hp.ctu_y;
      block_info[fill_slot].blk_x      <= hp.blk_x;
      block_info[fill_slot].col        <= hp.col;
      block_info[fill_slot].count0     <= hp.count;
      block_info[fill_slot].count1     <= 3'd0;
      block_info[fill_slot].two_pass   <= !hp.beat_last;
      block_info[fill_slot].ctu_last   <= hp.comp == 2'd2 && hp.blk_x == 4'd7 && hp.blk_y == 4'd7;
      block_info[fill_slot].top        <= hp.ctu_y == 7'd0 && hp.blk_y == 4'd0;
      block_info[fill_slot].group_high <= group_in[9:4];
    end else if (hp_take && hp.pass && hp.row == 2'd0) begin
      block_info[fill_slot].count1     <= hp.count;
    end
  end

  // Slot states
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot <= 1'b0;
      filling   <= 1'b0;
      busy      <= 2'b00;
      full      <= 2'b00;
      hp_ready  <= 1'b1;
    end else begin
      logic       fill_slot_next;
      logic       filling_next;
      logic [1:0] busy_next;
      logic [1:0] full_next;
      fill_slot_next = fill_slot;
      filling_next   = filling;
      busy_next      = busy;
      full_next      = full;
      if (release_slot) begin
        busy_next[work_slot] = 1'b0;
        full_next[work_slot] = 1'b0;
      end
      if (first_in) begin
        busy_next[fill_slot] = 1'b1;
        filling_next         = 1'b1;
      end
      if (last_in) begin
        full_next[fill_slot] = 1'b1;
        filling_next         = 1'b0;
        fill_slot_next       = !fill_slot;
      end
      fill_slot <= fill_slot_next;
      filling   <= filling_next;
      busy      <= busy_next;
      full      <= full_next;
      hp_ready  <= filling_next || !busy_next[fill_slot_next];
    end
  end

  // --------------------------------------------------------------------------
  // Output lines of each block row
  // --------------------------------------------------------------------------

  lines_t row_lines;

  rcw_vscale_lines u_lines (
    .clk        (clk),
    .rst        (rst),
    .cfg_set0   (cfg_set0),
    .cfg_set1   (cfg_set1),
    .step       (first_in && hp.blk_x == 4'd0),
    .parity     (hp.parity),
    .tile       (hp.tile),
    .comp       (hp.comp),
    .ctu_x      (hp.ctu_x),
    .ctu_y      (hp.ctu_y),
    .blk_y      (hp.blk_y),
    .count      (row_lines.count),
    .first_line (row_lines.first_line),
    .offset     (row_lines.offset),
    .phase      (row_lines.phase)
  );

  // The fill slot and the block starts of the last three cycles. The first
  // delay reads the context words, the second captures them, and the third
  // copies the lines, which are ready three cycles after a block's first
  // piece. The block's last piece comes three cycles after its first at the
  // earliest, so the copy is in place before the work of the block starts.
  logic [2:0] start_delay;
  logic [2:0] slot_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= 3'b000;
      slot_delay  <= 3'b000;
    end else begin
      start_delay <= {start_delay[1:0], first_in};
      slot_delay  <= {slot_delay[1:0], fill_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_info[0] <= '0;
      line_info[1] <= '0;
    end else if (start_delay[2]) begin
      line_info[slot_delay[2]] <= row_lines;
    end
  end

  // --------------------------------------------------------------------------
  // Line-context store
  // --------------------------------------------------------------------------

  // A block reads its context words in the cycle after its first piece and
  // writes them back in the cycle after its last piece. The next block
  // reads no earlier than the cycle after that write, so every read sees
  // the words that earlier blocks wrote and no bypass is needed.
  logic       read_pending;
  logic       read_slot;
  logic       capture_pending;
  logic       capture_slot;
  logic [2:0] capture_words;
  logic [1:0] capture_bank;
  /* verilator lint_off UNUSEDSIGNAL */
  block_t     read_block;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] read_words;
  logic [3:0] read_span;
  logic [9:0] read_group;

  assign read_pending    = start_delay[0];
  assign read_slot       = slot_delay[0];
  assign capture_pending = start_delay[1];
  assign capture_slot    = slot_delay[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_words <= 3'b000;
      capture_bank  <= 2'b00;
    end else begin
      capture_words <= read_words;
      capture_bank  <= read_group[1:0];
    end
  end

  // Words read for a block
  assign read_block = block_info[read_slot];
  assign read_group = {read_block.group_high, read_block.col[5:2]};
  assign read_span  = {2'b00, read_block.col[1:0]} + {1'b0, read_block.count0};

  assign read_words[0] = read_pending && read_block.count0 != 3'd0;
  assign read_words[1] = read_words[0] && (read_block.two_pass || read_span > 4'd4);
  assign read_words[2] = read_words[0] && read_block.two_pass;

  // Entry of the write slot in the next cycle. It is the fill slot's entry
  // as this cycle's piece leaves it, so the banks can decode their write
  // selects a cycle early.
  logic       write_pending_next;
  logic [1:0] write_col_next;
  logic [3:0] write_total_next;
  logic [9:0] write_group_next;

  always_comb begin
    write_pending_next = last_in;
    write_col_next     = block_info[fill_slot].col[1:0];
    write_total_next   = {1'b0, block_info[fill_slot].count0} + {1'b0, block_info[fill_slot].count1};
    write_group_next   = {block_info[fill_slot].group_high, block_info[fill_slot].col[5:2]};
    if (first_in) begin
      write_col_next   = hp.col[1:0];
      write_total_next = {1'b0, hp.count};
      write_group_next = group_in;
    end else if (hp_take && hp.pass && hp.row == 2'd0) begin
      write_total_next = {1'b0, block_info[fill_slot].count0} + {1'b0, hp.count};
    end
    if (rst) begin
      write_pending_next = 1'b0;
      write_col_next     = 2'd0;
      write_total_next   = 4'd0;
      write_group_next   = 10'd0;
    end
  end

  // Write selects of the next cycle. Word w starts 4w columns on, so its
  // column offsets are those of word 0 plus 4 modulo 8.
  logic [3:0][2:0]      column_next;
  logic [2:0][3:0]      taken_next;
  logic [3:0]           word_next;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      column_next[position] = 3'(position) - {1'b0, write_col_next};
    end
    for (int word = 0; word < 3; word++) begin
      for (int position = 0; position < 4; position++) begin
        logic [4:0] column;
        column = 5'(4 * word + position) - {3'b000, write_col_next};
        taken_next[word][position] = !column[4] && column[3:0] < write_total_next;
      end
      word_next[word] = taken_next[word] != 4'd0;
    end
    word_next[3] = 1'b0;
  end

  // The block in the write slot is the one whose last piece came in the
  // cycle before, held in slot_delay[0]. Of the offsets p - c, only the
  // distinct bits are registered: bit 0 alternates with p, bits 1 and 2 of
  // 1 - c are both c[1], and 3 - c never reaches 4.
  logic                 write_slot;
  logic [1:0]           column_bit0;
  logic [2:0]           column_bit1;
  logic [2:0]           column_bit2;
  logic [3:0][2:0]      write_column;
  logic [2:0][3:0]      write_taken;
  logic [2:0][3:0][2:0] word_column;

  assign write_slot = slot_delay[0];

  always_ff @(posedge clk) begin
    column_bit0 <= {column_next[1][0], column_next[0][0]};
    column_bit1 <= {column_next[3][1], column_next[2][1], column_next[0][1]};
    column_bit2 <= {column_next[2][2], column_next[1][2], column_next[0][2]};
    write_taken <= taken_next;
  end

  assign write_column[0] = {column_bit2[0], column_bit1[0], column_bit0[0]};
  assign write_column[1] = {column_bit2[1], column_bit2[1], column_bit0[1]};
  assign write_column[2] = {column_bit2[2], column_bit1[1], column_bit0[0]};
  assign write_column[3] = {1'b0,           column_bit1[2], column_bit0[1]};

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      word_column[0][position] = write_column[position];
      word_column[1][position] = {~write_column[position][2], write_column[position][1:0]};
      word_column[2][position] = write_column[position];
    end
  end

  // Words written back, with the columns of the block replaced
  word_t merged [3];

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      for (int position = 0; position < 4; position++) begin
        for (int line = 0; line < 3; line++) begin
          merged[word][position][line] = write_taken[word][position]
                                       ? tile_data[write_slot][line+1][word_column[word][position]]
                                       : words[write_slot][word][position][line];
        end
      end
    end
  end

  logic [3:0][127:0] bank_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] read_index;
    logic [7:0] read_row;
    logic       bank_read;

    assign read_index = 2'(bank) - read_group[1:0];
    assign read_row   = 8'((read_group + {8'd0, read_index}) >> 2);
    assign bank_read  = read_index != 2'd3 && read_words[read_index];

    // Word index, row and enable of the next write, registered at the bank
    logic [1:0] index_next;
    logic       bank_write;
    logic [1:0] write_index;
    logic [7:0] write_row;

    assign index_next = 2'(bank) - write_group_next[1:0];

    (* keep *)
    always_ff @(posedge clk) begin
      bank_write  <= write_pending_next && word_next[index_next];
      write_index <= index_next;
      write_row   <= 8'((write_group_next + {8'd0, index_next}) >> 2);
    end

    rcw_sram_256x128 lc_bank (
      .clk   (clk),
      .ce    (bank_read || bank_write),
      .we    (bank_write),
      .addr  (bank_write ? write_row : read_row),
      .wdata ({8'd0, merged[write_index]}),
      .rdata (bank_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (capture_pending) begin
      for (int word = 0; word < 3; word++) begin
        if (capture_words[word]) begin
          words[capture_slot][word] <= bank_rdata[2'(word) + capture_bank][119:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vertical work
  // --------------------------------------------------------------------------

  // Every stage of the work holds while the output waits
  logic work_advance;

  assign work_advance = !(vp_valid && !vp_ready);

  /* verilator lint_off UNUSEDSIGNAL */
  block_t     work_block;
  cfg_t       cfg_work;
  /* verilator lint_on UNUSEDSIGNAL */
  lines_t     work_lines;
  logic [2:0] line_index;
  logic       pass_index;
  logic       marker_only;
  logic       skip;
  logic       issue;
  logic       last_item;

  assign work_block   = block_info[work_slot];
  assign work_lines   = line_info[work_slot];
  assign marker_only  = work_lines.count == 3'd0 && work_block.ctu_last;
  assign skip         = work_lines.count == 3'd0 && !work_block.ctu_last;
  assign issue        = work_advance && full[work_slot] && !skip;
  assign last_item    = marker_only
                     || ((!work_block.two_pass || pass_index) && line_index == work_lines.count - 3'd1);
  assign release_slot = work_advance && full[work_slot] && (skip || last_item);

  always_ff @(posedge clk) begin
    if (rst) begin
      work_slot  <= 1'b0;
      line_index <= 3'd0;
      pass_index <= 1'b0;
    end else if (release_slot) begin
      work_slot  <= !work_slot;
      line_index <= 3'd0;
      pass_index <= 1'b0;
    end else if (issue) begin
      if (work_block.two_pass && !pass_index) begin
        pass_index <= 1'b1;
      end else begin
        pass_index <= 1'b0;
        line_index <= line_index + 3'd1;
      end
    end
  end

  // Tap selection, lines above the picture take line 0
  logic [2:0]               work_offset;
  logic [PHASE_BITS-1:0]    work_phase;
  logic [3:0][9:0]          lane_result;

  assign cfg_work    = work_block.parity ? cfg_set1 : cfg_set0;
  assign work_offset = work_lines.offset[line_index];
  assign work_phase  = work_lines.phase[line_index];

  // One phase serves all four lanes
  logic [3:0][3:0] coef_negative;
  logic [3:0][3:0] coef_single;
  logic [3:0][3:0] coef_double;
  logic [2:0]      coef_sign_count;

  rcw_filter_coef u_coef (
    .clk        (clk),
    .enable     (work_advance),
    .coef       (cfg_work.v_coef[work_phase]),
    .negative   (coef_negative),
    .single     (coef_single),
    .double     (coef_double),
    .sign_count (coef_sign_count)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [2:0]      column;
    logic [3:0]      span;
    logic [8:0][9:0] window;
    logic [3:0][9:0] taps;

    assign column = {pass_index, 2'(lane)};
    assign span   = {2'b00, work_block.col[1:0]} + {1'b0, column};

    always_comb begin
      for (int line = 0; line < 3; line++) begin
        window[line] = work_block.top ? tile_data[work_slot][0][column]
                                      : words[work_slot][span[3:2]][span[1:0]][line];
      end
      for (int row = 0; row < 4; row++) begin
        window[3+row] = tile_data[work_slot][row][column];
      end
      window[7] = tile_data[work_slot][3][column];
      window[8] = tile_data[work_slot][3][column];
    end

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      assign taps[tap] = window[{1'b0, work_offset} + 4'(tap)];
    end

    rcw_filter_lane u_lane (
      .clk          (clk),
      .enable       (work_advance),
      .taps         (taps),
      .negative_q   (coef_negative),
      .single_q     (coef_single),
      .double_q     (coef_double),
      .sign_count_q (coef_sign_count),
      .result       (lane_result[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Piece tags and output
  // --------------------------------------------------------------------------

  tag_t    item;
  tag_t    t1;
  tag_t    t2;
  tag_t    t3;
  logic    t1_valid;
  logic    t2_valid;
  logic    t3_valid;
  logic    last_column;

  assign last_column = (work_block.comp == 2'd0) ? work_block.blk_x == 4'd15 : work_block.blk_x == 4'd7;

  always_comb begin
    item.parity    = work_block.parity;
    item.comp      = work_block.comp;
    item.ctu_y     = work_block.ctu_y;
    item.marker    = work_block.ctu_last && last_item;
    item.seg_first = !marker_only && !pass_index && work_block.blk_x == 4'd0;
    item.seg_last  = !marker_only && last_column && (!work_block.two_pass || pass_index);
    item.line      = work_lines.first_line + {10'd0, line_index};
    item.col       = work_block.col + {10'd0, pass_index, 2'b00};
    item.count     = marker_only ? 3'd0 : pass_index ? work_block.count1 : work_block.count0;
  end

  // Reduction to 8 bits, min((v + 2) >> 2, 255)
  logic [3:0][7:0] reduced;

  for (genvar lane = 0; lane < 4; lane++) begin : g_reduce
    assign reduced[lane] = (lane_result[lane] > 10'd1021) ? 8'd255 : 8'((lane_result[lane] + 10'd2) >> 2);
  end

  always_ff @(posedge clk) begin
    if (work_advance) begin
      t1 <= item;
      t2 <= t1;
      t3 <= t2;
      vp <= {t3, reduced};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      vp_valid <= 1'b0;
    end else if (work_advance) begin
      t1_valid <= issue;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      vp_valid <= t3_valid;
    end
  end

endmodule
