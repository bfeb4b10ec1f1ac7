// ============================================================================
// rcw_hscale.sv  Horizontal scaler with edge context
// ============================================================================

module rcw_hscale
  import rcw_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  cfg_t    cfg_set0,
  input  cfg_t    cfg_set1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_t   beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic    beat_fire,
  output logic    beat_ready,
  input  logic [3:0][29:0] row_tail,
  output hpiece_t hp,
  output logic    hp_valid,
  input  logic    hp_ready
);

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  // position is p_k - (c0 - 2) * 2^14 for the next output column k and the
  // first input column c0 of the block, left is the number of outputs of the
  // tile column still to come and wide says that left is above 4.
  typedef struct packed {
    logic [26:0] position;
    logic [12:0] column;
    logic [12:0] left;
    logic        wide;
  } hstate_t;

  // Limits of one configuration set, per [tile][class] or [class]. The
  // position of the first output of a tile line is h_pos + 2^15 - X_t * 2^14,
  // and only its bits 26:15 differ from h_pos.
  typedef struct packed {
    logic [1:0][10:0]      last_column;
    logic [1:0][10:0]      rows_high;
    logic [6:0]            split_last;
    logic                  split_inside;
    logic [1:0][1:0][11:0] init_high;
    logic [1:0][1:0][12:0] init_left;
  } limits_t;

  typedef struct packed {
    logic        parity;
    logic [1:0]  comp;
    logic        tile;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
    logic [3:0]  blk_x;
    logic [3:0]  blk_y;
    logic [1:0]  row;
    logic        ctu_last;
    logic        in_picture;
    logic        edge_block;
    logic        two_pass;
    logic        replicate;
    logic [1:0]  source;
    logic        save;
    logic [39:0] data;
    logic [29:0] left_context;
  } entry_t;

  typedef struct packed {
    logic        parity;
    logic [1:0]  comp;
    logic        tile;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
    logic [3:0]  blk_x;
    logic [3:0]  blk_y;
    logic [1:0]  row;
    logic        pass;
    logic        beat_last;
    logic        blk_last;
    logic        ctu_last;
    logic [2:0]  count;
    logic [12:0] col;
  } tag_t;

  localparam logic [1:0] FROM_INIT  = 2'd0;
  localparam logic [1:0] FROM_SAVED = 2'd1;
  localparam logic [1:0] FROM_CTU   = 2'd2;
  localparam logic [1:0] FROM_RUN   = 2'd3;

  // --------------------------------------------------------------------------
  // Pipeline advance
  // --------------------------------------------------------------------------

  // Every stage after the input holds while the output waits. A beat taken
  // in such a cycle goes into the skid entry, and beat_ready stays low until
  // the skid entry has moved on.
  logic advance;

  assign advance = !(hp_valid && !hp_ready);

  // --------------------------------------------------------------------------
  // Horizontal state
  // --------------------------------------------------------------------------

  hstate_t saved [2][2];
  hstate_t ctu_state;
  hstate_t run_state;

  // --------------------------------------------------------------------------
  // Limits of each set
  // --------------------------------------------------------------------------

  // Worked out on each set before the parity select, so that the arithmetic
  // on the static settings stays off the paths from the beat.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic limits_t limits_of(input cfg_t set);
    limits_t limits;
    limits.last_column[0] = set.width[12:2] - 11'd1;
    limits.last_column[1] = {1'b0, set.width[12:3]} - 11'd1;
    limits.rows_high[0]   = set.height[12:2];
    limits.rows_high[1]   = {1'b0, set.height[12:3]};
    limits.split_last     = set.tile_split - 7'd1;
    limits.split_inside   = {set.tile_split, 6'd0} < set.width;
    for (int class_index = 0; class_index < 2; class_index++) begin
      logic [11:0] origin;
      origin = (class_index == 0) ? {set.tile_split, 5'd0} : {1'b0, set.tile_split, 4'd0};
      limits.init_high[0][class_index] = set.h_pos[0][class_index][26:15] + 12'd1;
      limits.init_high[1][class_index] = set.h_pos[1][class_index][26:15] + 12'd1 - origin;
      limits.init_left[0][class_index] = limits.split_inside ? set.h_col[class_index]
                                                             : set.out_width[class_index];
      limits.init_left[1][class_index] = set.out_width[class_index] - set.h_col[class_index];
    end
    return limits;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  limits_t limits0;
  limits_t limits1;

  assign limits0 = limits_of(cfg_set0);
  assign limits1 = limits_of(cfg_set1);

  // --------------------------------------------------------------------------
  // Input beat
  // --------------------------------------------------------------------------

  // Each stage reads only the settings it needs
  /* verilator lint_off UNUSEDSIGNAL */
  cfg_t        cfg_in;
  cfg_t        cfg_s2;
  logic [33:0] ec_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  limits_t     limits_in;
  logic        chroma_in;
  logic [6:0]  tile_start_in;
  logic        first_ctu_in;
  logic        first_block_in;
  logic        last_block_in;
  logic        last_block_row_in;
  logic [10:0] block_column_in;
  logic [10:0] block_row_in;
  logic        picture_edge_in;
  logic        tile_edge_in;
  logic        edge_in;
  logic        inside_in;
  logic [1:0]  source_in;
  logic        wide_in;
  logic        block_two_pass;
  logic        two_pass_in;

  assign cfg_in            = beat.parity ? cfg_set1 : cfg_set0;
  assign limits_in         = beat.parity ? limits1 : limits0;
  assign chroma_in         = beat.comp != 2'd0;
  assign tile_start_in     = beat.tile ? cfg_in.tile_split : 7'd0;
  assign first_ctu_in      = beat.ctu_x == tile_start_in;
  assign first_block_in    = beat.blk_x == 4'd0;
  assign last_block_in     = chroma_in ? beat.blk_x == 4'd7 : beat.blk_x == 4'd15;
  assign last_block_row_in = chroma_in ? beat.blk_y == 4'd7 : beat.blk_y == 4'd15;

  // Picture and tile-column edges in units of 4 columns
  assign block_column_in = chroma_in ? {1'b0, beat.ctu_x, beat.blk_x[2:0]} : {beat.ctu_x, beat.blk_x};
  assign block_row_in    = chroma_in ? {1'b0, beat.ctu_y, beat.blk_y[2:0]} : {beat.ctu_y, beat.blk_y};
  assign picture_edge_in = block_column_in == limits_in.last_column[chroma_in];
  assign tile_edge_in    = !beat.tile && last_block_in && limits_in.split_inside
                        && beat.ctu_x == limits_in.split_last;
  assign edge_in         = picture_edge_in || tile_edge_in;
  assign inside_in       = block_row_in < limits_in.rows_high[chroma_in];

  always_comb begin
    if (!first_block_in) begin
      source_in = FROM_RUN;
    end else if (beat.blk_y != 4'd0) begin
      source_in = FROM_CTU;
    end else if (first_ctu_in) begin
      source_in = FROM_INIT;
    end else begin
      source_in = FROM_SAVED;
    end
  end

  // The start state of a block is chosen as its first beat is taken. Stage 1
  // and the skid entry hold consecutive beats, so that beat has left stage 1
  // before the next first beat is taken, and the state it chose from was
  // last written by the previous block's first beat at least three cycles
  // earlier.
  hstate_t     init_in;
  hstate_t     state_in;
  hstate_t     start_state;

  assign init_in.position = {limits_in.init_high[beat.tile][chroma_in], cfg_in.h_pos[beat.tile][chroma_in][14:0]};
  assign init_in.column   = beat.tile ? cfg_in.h_col[chroma_in] : 13'd0;
  assign init_in.left     = limits_in.init_left[beat.tile][chroma_in];
  assign init_in.wide     = 1'b0;

  always_comb begin
    case (source_in)
      FROM_INIT:  state_in = init_in;
      FROM_SAVED: state_in = saved[beat.tile][chroma_in];
      FROM_CTU:   state_in = ctu_state;
      default:    state_in = run_state;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_state <= '0;
    end else if (beat_fire && beat.row == 2'd0) begin
      start_state <= state_in;
    end
  end

  // A tile line that starts in its edge block has at most four outputs
  assign wide_in = state_in.wide;

  assign two_pass_in = (beat.row == 2'd0) ? inside_in && edge_in && wide_in : block_two_pass;

  entry_t      entry_in;

  assign entry_in.parity       = beat.parity;
  assign entry_in.comp         = beat.comp;
  assign entry_in.tile         = beat.tile;
  assign entry_in.ctu_x        = beat.ctu_x;
  assign entry_in.ctu_y        = beat.ctu_y;
  assign entry_in.blk_x        = beat.blk_x;
  assign entry_in.blk_y        = beat.blk_y;
  assign entry_in.row          = beat.row;
  assign entry_in.ctu_last     = beat.ctu_last;
  assign entry_in.in_picture   = inside_in;
  assign entry_in.edge_block   = edge_in;
  assign entry_in.two_pass     = two_pass_in;
  assign entry_in.replicate    = first_block_in && first_ctu_in;
  assign entry_in.source       = source_in;
  assign entry_in.save         = last_block_in && last_block_row_in && beat.comp != 2'd1;
  assign entry_in.data         = beat.data;
  assign entry_in.left_context = row_tail[beat.row];

  // --------------------------------------------------------------------------
  // Left context
  // --------------------------------------------------------------------------

  // The last three samples of each line of the block row are held between
  // blocks by the block coder's sample store (row_tail), and go through
  // ec_ram between the CTUs of a tile column.

  logic        ec_read;
  logic        ec_write;
  logic [7:0]  ec_address;
  logic        ec_pending;

  assign ec_read    = beat_fire && first_block_in && !first_ctu_in;
  assign ec_write   = beat_fire && last_block_in;
  assign ec_address = (beat.comp == 2'd0) ? {beat.tile, 1'b0, beat.blk_y, beat.row}
                                          : {beat.tile, 1'b1, beat.comp[1], beat.blk_y[2:0], beat.row};

  rcw_sram_256x34 ec_ram (
    .clk   (clk),
    .ce    (ec_read || ec_write),
    .we    (ec_write),
    .addr  (ec_address),
    .wdata ({4'd0, beat.data[39:10]}),
    .rdata (ec_rdata)
  );

  // Read data belongs to the beat taken in the previous cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ec_pending <= 1'b0;
    end else begin
      ec_pending <= ec_read;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: beat entry and skid entry
  // --------------------------------------------------------------------------

  entry_t s1;
  logic   s1_valid;
  logic   s1_pass;
  entry_t skid;
  logic   skid_valid;

  logic   s1_moves;
  logic   s1_repeats;
  logic   s1_open;
  logic   load_from_skid;
  logic   load_from_beat;
  logic   load_skid;
  logic   ec_to_s1;
  logic   ec_to_skid;

  assign s1_moves       = advance && s1_valid;
  assign s1_repeats     = s1_moves && s1.two_pass && !s1_pass;
  assign s1_open        = !s1_valid || (s1_moves && !s1_repeats);
  assign load_from_skid = s1_open && skid_valid;
  assign load_from_beat = s1_open && !skid_valid && beat_fire;
  assign load_skid      = beat_fire && !load_from_beat;
  assign ec_to_skid     = ec_pending && skid_valid;
  assign ec_to_s1       = ec_pending && !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_pass  <= 1'b0;
    end else if (s1_open) begin
      s1_valid <= skid_valid || beat_fire;
      s1_pass  <= 1'b0;
    end else if (s1_repeats) begin
      s1_pass  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_skid) begin
      s1              <= skid;
      s1.left_context <= ec_to_skid ? ec_rdata[29:0] : skid.left_context;
    end else if (load_from_beat) begin
      s1              <= entry_in;
    end else if (ec_to_s1) begin
      s1.left_context <= ec_rdata[29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (load_skid) begin
      skid_valid <= 1'b1;
    end else if (load_from_skid) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid              <= entry_in;
    end else if (ec_to_skid) begin
      skid.left_context <= ec_rdata[29:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: ratio of the entry
  // --------------------------------------------------------------------------

  // Taken from the set of the entry's own parity as it enters
  logic        load;
  logic [16:0] load_ratio;
  logic [16:0] ratio;
  logic [18:0] ratio3;
  logic [18:1] ratio3_high;

  assign load       = s1_open && (skid_valid || beat_fire);
  assign load_ratio = (skid_valid ? skid.parity : beat.parity) ? cfg_set1.h_ratio : cfg_set0.h_ratio;

  always_ff @(posedge clk) begin
    if (rst) begin
      ratio       <= '0;
      ratio3_high <= '0;
    end else if (load) begin
      ratio       <= load_ratio;
      ratio3_high <= 18'(({2'b00, load_ratio} + {1'b0, load_ratio, 1'b0}) >> 1);
    end
  end

  // Bit 0 of three times the ratio is the ratio's own
  assign ratio3 = {ratio3_high, ratio[0]};

  // --------------------------------------------------------------------------
  // Stage 1: phase accumulator
  // --------------------------------------------------------------------------

  logic             s1_chroma;
  logic             first_piece;
  logic [4:0][19:0] candidate;
  logic             far;
  logic [3:0]       fits;
  logic [2:0]       fit_count;
  logic [2:0]       interior_count;
  logic [2:0]       count0;
  logic [2:0]       count1;
  logic [4:0][12:0] column_plus;
  logic [4:0][12:0] left_minus;
  logic [4:0]       wide_after;
  logic [19:0]      after;
  hstate_t          next_state;

  assign s1_chroma   = s1.comp != 2'd0;
  assign first_piece = !s1_pass && s1.row == 2'd0;

  assign candidate[0] = start_state.position[19:0];
  assign candidate[1] = start_state.position[19:0] + {3'b000, ratio};
  assign candidate[2] = start_state.position[19:0] + {2'b00, ratio, 1'b0};
  assign candidate[3] = start_state.position[19:0] + {1'b0, ratio3};
  assign candidate[4] = start_state.position[19:0] + {1'b0, ratio, 2'b00};

  // A start position 8 or more columns ahead produces nothing in this block
  assign far = |start_state.position[26:17];

  for (genvar lane = 0; lane < 4; lane++) begin : g_fits
    assign fits[lane] = !far && candidate[lane][19:16] == 4'd0;
  end

  // Positions rise, so the outputs that fit are always the first ones
  always_comb begin
    casez (fits)
      4'b1111: fit_count = 3'd4;
      4'b0111: fit_count = 3'd3;
      4'b0011: fit_count = 3'd2;
      4'b0001: fit_count = 3'd1;
      default: fit_count = 3'd0;
    endcase
  end

  assign interior_count = (start_state.left[12:3] == 10'd0 && start_state.left[2:0] < fit_count)
                        ? start_state.left[2:0] : fit_count;

  // The edge block of a tile line produces every output left
  always_comb begin
    if (!s1.in_picture) begin
      count0 = 3'd0;
      count1 = 3'd0;
    end else if (s1.edge_block) begin
      count0 = start_state.wide ? 3'd4 : start_state.left[2:0];
      count1 = !s1.two_pass             ? 3'd0
             : (start_state.left > 13'd8) ? 3'd4
             :                             start_state.left[2:0] - 3'd4;
    end else begin
      count0 = interior_count;
      count1 = 3'd0;
    end
  end

  for (genvar step = 0; step < 5; step++) begin : g_step
    assign column_plus[step] = start_state.column + 13'(step);
    assign left_minus[step]  = start_state.left - 13'(step);
    assign wide_after[step]  = start_state.left > 13'(4 + step);
  end

  always_comb begin
    case (interior_count)
      3'd0:    after = candidate[0];
      3'd1:    after = candidate[1];
      3'd2:    after = candidate[2];
      3'd3:    after = candidate[3];
      default: after = candidate[4];
    endcase
  end

  // Moving to the next block takes 4 columns, 2^16, off the position
  always_comb begin
    if (far) begin
      next_state.position = {start_state.position[26:16] - 11'd1, start_state.position[15:0]};
    end else begin
      next_state.position = {7'd0, after[19:16] - 4'd1, after[15:0]};
    end
    if (s1.edge_block) begin
      next_state.column = start_state.column + start_state.left;
      next_state.left   = 13'd0;
      next_state.wide   = 1'b0;
    end else begin
      next_state.column = column_plus[interior_count];
      next_state.left   = left_minus[interior_count];
      next_state.wide   = wide_after[interior_count];
    end
  end

  // Lane settings of the block and the base of pass 1
  logic [3:0][2:0]            block_offset;
  logic [3:0][PHASE_BITS-1:0] block_phase;
  logic [19:0]                block_position4;
  logic [12:0]                block_column;
  logic [2:0]                 block_count0;
  logic [2:0]                 block_count1;
  logic [3:0][19:0]           pass1_position;
  logic [3:0][19:0]           lane_position;
  logic [3:0][2:0]            lane_offset;
  logic [3:0][PHASE_BITS-1:0] lane_phase;

  assign pass1_position[0] = block_position4;
  assign pass1_position[1] = block_position4 + {3'b000, ratio};
  assign pass1_position[2] = block_position4 + {2'b00, ratio, 1'b0};
  assign pass1_position[3] = block_position4 + {1'b0, ratio3};

  assign lane_position = first_piece ? candidate[3:0] : pass1_position;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_setting
    assign lane_offset[lane] = (lane_position[lane][19:14] > 6'd5) ? 3'd5 : lane_position[lane][16:14];
    assign lane_phase[lane]  = lane_position[lane][13 -: PHASE_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int tile_index = 0; tile_index < 2; tile_index++) begin
        for (int class_index = 0; class_index < 2; class_index++) begin
          saved[tile_index][class_index] <= '0;
        end
      end
      ctu_state       <= '0;
      run_state       <= '0;
      block_offset    <= '0;
      block_phase     <= '0;
      block_position4 <= '0;
      block_column    <= '0;
      block_count0    <= '0;
      block_count1    <= '0;
    end else if (s1_moves && first_piece) begin
      run_state       <= next_state;
      block_offset    <= lane_offset;
      block_phase     <= lane_phase;
      block_position4 <= candidate[4];
      block_column    <= start_state.column;
      block_count0    <= count0;
      block_count1    <= count1;
      if (s1.source == FROM_INIT || s1.source == FROM_SAVED) begin
        ctu_state <= start_state;
      end
      if (s1.save) begin
        saved[s1.tile][s1_chroma] <= next_state;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: window, lane settings and piece tags
  // --------------------------------------------------------------------------

  logic [2:0]  piece_count;
  logic [12:0] piece_column;
  logic        piece_beat_last;

  assign piece_count     = first_piece ? count0
                         : s1_pass     ? block_count1
                         :               block_count0;
  assign piece_column    = first_piece ? start_state.column
                         : s1_pass     ? block_column + 13'd4
                         :               block_column;
  assign piece_beat_last = !s1.two_pass || s1_pass;

  logic [6:0][9:0]            window;
  logic [3:0][2:0]            s2_offset;
  logic [3:0][PHASE_BITS-1:0] s2_phase;
  logic                       s2_valid;
  tag_t                       s2;

  // Samples left of the tile column repeat its first sample
  always_ff @(posedge clk) begin
    if (s1_moves && !s1_pass) begin
      window[6:3] <= s1.data;
      if (s1.replicate) begin
        window[2:0] <= {3{s1.data[9:0]}};
      end else if (ec_to_s1) begin
        window[2:0] <= ec_rdata[29:0];
      end else begin
        window[2:0] <= s1.left_context;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (first_piece || s1_pass) begin
        s2_offset <= lane_offset;
        s2_phase  <= lane_phase;
      end else begin
        s2_offset <= block_offset;
        s2_phase  <= block_phase;
      end
      s2.parity    <= s1.parity;
      s2.comp      <= s1.comp;
      s2.tile      <= s1.tile;
      s2.ctu_x     <= s1.ctu_x;
      s2.ctu_y     <= s1.ctu_y;
      s2.blk_x     <= s1.blk_x;
      s2.blk_y     <= s1.blk_y;
      s2.row       <= s1.row;
      s2.pass      <= s1_pass;
      s2.beat_last <= piece_beat_last;
      s2.blk_last  <= piece_beat_last && s1.row == 2'd3;
      s2.ctu_last  <= piece_beat_last && s1.ctu_last;
      s2.count     <= piece_count;
      s2.col       <= piece_column;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 3 to 5: filter lanes
  // --------------------------------------------------------------------------

  logic [8:0][9:0]   extended;
  logic [3:0][9:0]   lane_result;

  assign cfg_s2   = s2.parity ? cfg_set1 : cfg_set0;
  assign extended = {window[6], window[6], window};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0][9:0] taps;
    logic [3:0][3:0] coef_negative;
    logic [3:0][3:0] coef_single;
    logic [3:0][3:0] coef_double;
    logic [2:0]      coef_sign_count;

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      assign taps[tap] = extended[{1'b0, s2_offset[lane]} + 4'(tap)];
    end

    rcw_filter_coef u_coef (
      .clk        (clk),
      .enable     (advance),
      .coef       (cfg_s2.h_coef[s2_phase[lane]]),
      .negative   (coef_negative),
      .single     (coef_single),
      .double     (coef_double),
      .sign_count (coef_sign_count)
    );

    rcw_filter_lane u_lane (
      .clk          (clk),
      .enable       (advance),
      .taps         (taps),
      .negative_q   (coef_negative),
      .single_q     (coef_single),
      .double_q     (coef_double),
      .sign_count_q (coef_sign_count),
      .result       (lane_result[lane])
    );
  end

  tag_t    s3;
  tag_t    s4;
  tag_t    s5;
  logic    s3_valid;
  logic    s4_valid;
  logic    s5_valid;

  always_ff @(posedge clk) begin
    if (advance) begin
      s3 <= s2;
      s4 <= s3;
      s5 <= s4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  assign hp = {s5, lane_result};

  assign hp_valid = s5_valid;

  // --------------------------------------------------------------------------
  // Input pacing
  // --------------------------------------------------------------------------

  // The first beat of block b+1 is taken once every piece of block b is in
  // and the vertical work of block b-1 is done (section 8.1). older_left and
  // newer_left count the cycles until the vertical work of blocks b-1 and b
  // ends, as the vertical scaler will run it with no back-pressure.
  logic       fire_first;
  logic       pass_slot;
  logic       pass_slot_row3;
  logic       last_piece;
  logic       block_open;
  logic       block_ctu_last;
  logic [4:0] older_left;
  logic [4:0] newer_left;
  logic [4:0] older_next;
  logic [4:0] newer_next;
  logic       block_open_next;
  logic [2:0] row_lines;
  logic [4:0] block_work;

  assign fire_first = beat_fire && beat.row == 2'd0;
  assign last_piece = (beat_fire && beat.row == 2'd3 && !two_pass_in) || (pass_slot && pass_slot_row3);

  assign block_work = (row_lines == 3'd0) ? {4'd0, block_ctu_last}
                    : block_two_pass     ? {1'b0, row_lines, 1'b0}
                    :                      {2'b00, row_lines};

  assign older_next      = fire_first ? ((newer_left == 5'd0) ? 5'd0 : newer_left - 5'd1)
                         :              ((older_left == 5'd0) ? 5'd0 : older_left - 5'd1);
  assign newer_next      = last_piece ? ((older_left == 5'd0) ? 5'd0 : older_left - 5'd1) + block_work
                         :              ((newer_left == 5'd0) ? 5'd0 : newer_left - 5'd1);
  assign block_open_next = fire_first || (block_open && !last_piece);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_slot      <= 1'b0;
      pass_slot_row3 <= 1'b0;
      block_open     <= 1'b0;
      block_two_pass <= 1'b0;
      block_ctu_last <= 1'b0;
      older_left     <= '0;
      newer_left     <= '0;
      beat_ready     <= 1'b1;
    end else begin
      pass_slot      <= beat_fire && two_pass_in;
      pass_slot_row3 <= beat_fire && two_pass_in && beat.row == 2'd3;
      block_open     <= block_open_next;
      older_left     <= older_next;
      newer_left     <= newer_next;
      if (fire_first) begin
        block_two_pass <= two_pass_in;
        block_ctu_last <= beat.comp == 2'd2 && beat.blk_x == 4'd7 && beat.blk_y == 4'd7;
      end
      beat_ready <= !(beat_fire && two_pass_in)
                 && (block_open_next || older_next == 5'd0)
                 && !(load_skid || (skid_valid && !load_from_skid));
    end
  end

  // Output lines of the block row, for the vertical work of each block
  /* verilator lint_off PINCONNECTEMPTY */
  rcw_vscale_lines u_lines (
    .clk        (clk),
    .rst        (rst),
    .cfg_set0   (cfg_set0),
    .cfg_set1   (cfg_set1),
    .step       (fire_first && first_block_in),
    .parity     (beat.parity),
    .tile       (beat.tile),
    .comp       (beat.comp),
    .ctu_x      (beat.ctu_x),
    .ctu_y      (beat.ctu_y),
    .blk_y      (beat.blk_y),
    .count      (row_lines),
    .first_line (),
    .offset     (),
    .phase      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
