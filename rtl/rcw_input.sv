// ============================================================================
// rcw_input.sv  Input slice, order check and beat positions
// ============================================================================

module rcw_input
  import rcw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port_n,

  // Reconstruction stream
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_pic_start,
  input  logic        rec_tile,
  input  logic [6:0]  rec_ctu_x,
  input  logic [6:0]  rec_ctu_y,
  input  logic [1:0]  rec_comp,
  input  logic [3:0]  rec_blk_x,
  input  logic [3:0]  rec_blk_y,
  input  logic [1:0]  rec_row,
  input  logic [39:0] rec_data,

  // Configuration
  input  cfg_t        cfg_set0,
  input  cfg_t        cfg_set1,
  input  logic [1:0]  set_ready,
  output logic        pic_start_valid,
  output logic        pic_start_parity,
  input  logic        busy,

  // Datapath
  output logic        dp_enable,
  output beat_t       beat,
  output logic        beat_fire,
  input  logic        cmp_ready,
  input  logic        hsc_ready,

  output logic        err_order
);

  localparam logic [10:0] CTU_LAST_BEAT = 11'd1535;

  typedef struct packed {
    logic        pic_start;
    logic        tile;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
    logic [1:0]  comp;
    logic [3:0]  blk_x;
    logic [3:0]  blk_y;
    logic [1:0]  row;
    logic [39:0] data;
  } rec_beat_t;

  // --------------------------------------------------------------------------
  // Port slice
  // --------------------------------------------------------------------------

  rec_beat_t       slot [2];
  logic [1:0]      slot_count;
  logic            slot_write;
  logic            slot_read;
  logic            accept;
  logic            discard;
  logic            push;
  logic            pop;
  logic [1:0]      slot_count_next;
  rec_beat_t       rec_in;
  rec_beat_t       head;
  logic            head_valid;

  assign rec_in          = {rec_pic_start, rec_tile, rec_ctu_x, rec_ctu_y, rec_comp,
                            rec_blk_x, rec_blk_y, rec_row, rec_data};
  assign accept          = rec_valid & rec_ready;
  assign push            = accept & ~discard;
  assign slot_count_next = slot_count + {1'b0, push} - {1'b0, pop};
  assign head            = slot[slot_read];
  assign head_valid      = slot_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 2'd0;
      slot_write <= 1'b0;
      slot_read  <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      slot_write <= slot_write ^ push;
      slot_read  <= slot_read ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot[slot_write] <= rec_in;
    end
  end

  // --------------------------------------------------------------------------
  // Next picture
  // --------------------------------------------------------------------------

  // The geometry of the next picture is sampled on every cycle from the set
  // of its parity and copied for the picture at its first beat. rec_ready
  // is registered, so that beat arrives no earlier than the second edge
  // after set_ready rises, when the sample already holds the new set.
  logic       port_next;
  logic       commit_ok;

  assign commit_ok = set_ready[port_next];

  logic [12:0] cfg_width;
  logic [12:0] cfg_height;
  logic [7:0]  cfg_cols;
  logic [7:0]  cfg_split;

  assign cfg_width  = port_next ? cfg_set1.width : cfg_set0.width;
  assign cfg_height = port_next ? cfg_set1.height : cfg_set0.height;
  assign cfg_split  = {1'b0, port_next ? cfg_set1.tile_split : cfg_set0.tile_split};
  assign cfg_cols   = 8'((14'(cfg_width) + 14'd63) >> 6);

  logic [7:0] next_cols;
  logic [7:0] next_rows;
  logic [6:0] next_split;
  logic [7:0] next_tile0_end;
  logic       next_tile0_empty;
  logic       next_tile1_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_cols        <= '0;
      next_rows        <= '0;
      next_split       <= '0;
      next_tile0_end   <= '0;
      next_tile0_empty <= 1'b1;
      next_tile1_empty <= 1'b1;
    end else begin
      next_cols        <= cfg_cols;
      next_rows        <= 8'((14'(cfg_height) + 14'd63) >> 6);
      next_split       <= cfg_split[6:0];
      next_tile0_end   <= (cfg_split < cfg_cols) ? cfg_split : cfg_cols;
      next_tile0_empty <= cfg_split == 8'd0;
      next_tile1_empty <= cfg_split >= cfg_cols;
    end
  end

  // --------------------------------------------------------------------------
  // Picture boundaries at the port
  // --------------------------------------------------------------------------

  // The port counts the beats of each picture, so it knows the first beat
  // of the next picture and refuses it until that picture's commit has been
  // taken. After a core reset no position is known. The port then holds
  // rec_ready low for a cycle to see each beat before it takes it, and
  // drops every beat ahead of the first one with rec_pic_start. The three
  // modes are held one-hot, one flop each.
  typedef struct packed {
    logic discard;
    logic run;
    logic wait_commit;
  } port_mode_t;

  port_mode_t  mode;
  port_mode_t  mode_next;
  logic [10:0] port_beat;
  logic [7:0]  port_ctu;
  logic [7:0]  port_row;
  logic        first_accept;
  logic        ctu_wrap;
  logic        row_wrap;
  logic        last_accept;

  // Picture at the port
  logic [7:0] pic_cols;
  logic [7:0] pic_rows;
  logic [6:0] pic_split;
  logic [7:0] pic_tile0_end;
  logic       pic_tile0_empty;
  logic       pic_tile1_empty;

  assign discard      = mode.discard & ~rec_pic_start;
  assign first_accept = push & ~mode.run;
  assign ctu_wrap     = (port_ctu + 8'd1) == pic_cols;
  assign row_wrap     = (port_row + 8'd1) == pic_rows;
  assign last_accept  = push & mode.run & (port_beat == CTU_LAST_BEAT) & ctu_wrap & row_wrap;

  assign mode_next.discard     = mode.discard & ~first_accept;
  assign mode_next.run         = first_accept | (mode.run & ~last_accept);
  assign mode_next.wait_commit = last_accept | (mode.wait_commit & ~first_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode       <= '{discard: 1'b1, run: 1'b0, wait_commit: 1'b0};
      port_next  <= 1'b0;
      port_beat  <= '0;
      port_ctu   <= '0;
      port_row   <= '0;
    end else begin
      mode <= mode_next;
      if (first_accept) begin
        port_next <= ~port_next;
        port_beat <= 11'd1;
        port_ctu  <= '0;
        port_row  <= '0;
      end else if (push) begin
        port_beat <= (port_beat == CTU_LAST_BEAT) ? 11'd0 : port_beat + 11'd1;
        if (port_beat == CTU_LAST_BEAT) begin
          port_ctu <= ctu_wrap ? 8'd0 : port_ctu + 8'd1;
          if (ctu_wrap) begin
            port_row <= port_row + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_accept) begin
      pic_cols        <= next_cols;
      pic_rows        <= next_rows;
      pic_split       <= next_split;
      pic_tile0_end   <= next_tile0_end;
      pic_tile0_empty <= next_tile0_empty;
      pic_tile1_empty <= next_tile1_empty;
    end
  end

  // rec_ready falls at the first edge of the port reset. The core reset
  // ends one edge after the port reset, so a rec_ready set in the last
  // cycle of rst is seen only by logic out of reset.
  logic room;

  assign room = slot_count_next != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      rec_ready <= 1'b0;
    end else if (rst) begin
      rec_ready <= rec_valid & ~rec_pic_start;
    end else begin
      if (mode_next.run) begin
        rec_ready <= room;
      end else if (mode_next.wait_commit) begin
        rec_ready <= room & commit_ok;
      end else begin
        rec_ready <= ~accept & rec_valid & (~rec_pic_start | commit_ok);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Expected position
  // --------------------------------------------------------------------------

  // Running picture
  logic            at_start;
  logic            parity;
  logic [7:0]      ctu_cols;
  logic [7:0]      ctu_rows;
  logic [6:0]      tile_split;
  logic [7:0]      tile0_end;

  logic [6:0]      tile_x   [2];
  logic [6:0]      tile_y   [2];
  logic [1:0]      tile_done;
  logic [6:0]      start_x  [2];
  logic [7:0]      end_x    [2];
  logic [6:0]      expect_x [2];
  logic [6:0]      expect_y [2];
  logic [1:0]      expect_done;
  logic            tile;
  logic            ctu_start;
  logic [1:0]      comp;
  logic [3:0]      blk_x;
  logic [3:0]      blk_y;
  logic [1:0]      row;

  assign start_x[0] = 7'd0;
  assign start_x[1] = tile_split;
  assign end_x[0]   = tile0_end;
  assign end_x[1]   = ctu_cols;

  assign expect_x[0]    = at_start ? 7'd0 : tile_x[0];
  assign expect_x[1]    = at_start ? pic_split : tile_x[1];
  assign expect_y[0]    = at_start ? 7'd0 : tile_y[0];
  assign expect_y[1]    = at_start ? 7'd0 : tile_y[1];
  assign expect_done[0] = at_start ? pic_tile0_empty : tile_done[0];
  assign expect_done[1] = at_start ? pic_tile1_empty : tile_done[1];

  // Tile column of this beat
  logic       beat_tile;
  logic [6:0] beat_x;
  logic [6:0] beat_y;
  logic       blk_x_last;
  logic       blk_y_last;
  logic       ctu_end;

  always_comb begin
    if (ctu_start) begin
      beat_tile = expect_done[head.tile] ? ~head.tile : head.tile;
    end else begin
      beat_tile = tile;
    end
  end

  assign beat_x     = expect_x[beat_tile];
  assign beat_y     = expect_y[beat_tile];
  assign blk_x_last = (comp == 2'd0) ? (blk_x == 4'd15) : (blk_x == 4'd7);
  assign blk_y_last = (comp == 2'd0) ? (blk_y == 4'd15) : (blk_y == 4'd7);
  assign ctu_end    = (comp == 2'd2) && blk_x_last && blk_y_last && (row == 2'd3);

  // Order check
  logic mismatch;

  assign mismatch = (head.pic_start != at_start)
                  | (head.tile != beat_tile)
                  | (head.ctu_x != beat_x)
                  | (head.ctu_y != beat_y)
                  | (head.comp != comp)
                  | (head.blk_x != blk_x)
                  | (head.blk_y != blk_y)
                  | (head.row != row);

  // --------------------------------------------------------------------------
  // Beat acceptance
  // --------------------------------------------------------------------------

  logic out_valid;
  logic take;

  assign beat_fire = out_valid & cmp_ready & hsc_ready;
  assign take      = head_valid & (~out_valid | beat_fire);
  assign pop       = take;

  // --------------------------------------------------------------------------
  // Position counters
  // --------------------------------------------------------------------------

  logic [7:0] next_x;
  logic [7:0] next_y;
  logic       wrap;
  logic       done_now;
  logic       pic_end;

  assign next_x   = {1'b0, beat_x} + 8'd1;
  assign next_y   = {1'b0, beat_y} + 8'd1;
  assign wrap     = next_x == end_x[beat_tile];
  assign done_now = wrap && (next_y == ctu_rows);
  assign pic_end  = ctu_end & done_now & tile_done[~beat_tile];

  always_ff @(posedge clk) begin
    if (rst) begin
      at_start   <= 1'b1;
      parity     <= 1'b0;
      tile       <= 1'b0;
      ctu_start  <= 1'b1;
      comp       <= 2'd0;
      blk_x      <= 4'd0;
      blk_y      <= 4'd0;
      row        <= 2'd0;
      tile_x[0]  <= '0;
      tile_x[1]  <= '0;
      tile_y[0]  <= '0;
      tile_y[1]  <= '0;
      tile_done  <= 2'b11;
      ctu_cols   <= '0;
      ctu_rows   <= '0;
      tile_split <= '0;
      tile0_end  <= '0;
      err_order  <= 1'b0;
    end else if (take) begin
      err_order <= err_order | mismatch;
      tile      <= beat_tile;
      ctu_start <= ctu_end;

      // Block, row and component
      row <= row + 2'd1;
      if (row == 2'd3) begin
        blk_x <= blk_x_last ? 4'd0 : blk_x + 4'd1;
        if (blk_x_last) begin
          blk_y <= blk_y_last ? 4'd0 : blk_y + 4'd1;
          if (blk_y_last) begin
            comp <= (comp == 2'd2) ? 2'd0 : comp + 2'd1;
          end
        end
      end

      // Tile columns
      if (at_start) begin
        at_start   <= 1'b0;
        tile_x[0]  <= 7'd0;
        tile_x[1]  <= pic_split;
        tile_y[0]  <= '0;
        tile_y[1]  <= '0;
        tile_done  <= {pic_tile1_empty, pic_tile0_empty};
        ctu_cols   <= pic_cols;
        ctu_rows   <= pic_rows;
        tile_split <= pic_split;
        tile0_end  <= pic_tile0_end;
      end
      if (ctu_end) begin
        tile_x[beat_tile]    <= wrap ? start_x[beat_tile] : next_x[6:0];
        tile_y[beat_tile]    <= wrap ? next_y[6:0] : beat_y;
        tile_done[beat_tile] <= done_now;
      end
      if (pic_end) begin
        at_start <= 1'b1;
        parity   <= ~parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
    end else if (beat_fire) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat.parity    <= parity;
      beat.pic_first <= at_start;
      beat.tile      <= beat_tile;
      beat.ctu_x     <= beat_x;
      beat.ctu_y     <= beat_y;
      beat.comp      <= comp;
      beat.blk_x     <= blk_x;
      beat.blk_y     <= blk_y;
      beat.row       <= row;
      beat.ctu_first <= ctu_start;
      beat.ctu_last  <= ctu_end;
      beat.data      <= head.data;
    end
  end

  // --------------------------------------------------------------------------
  // Picture start and datapath clock enable
  // --------------------------------------------------------------------------

  // The gated clock passes its first edge one cycle after dp_enable rises.
  // The enable rises at the edge that takes a beat into the port slice, at
  // least one edge before that beat can reach the beat register, so the
  // datapath clock is already running when the beat is offered.
  always_ff @(posedge clk) begin
    if (rst) begin
      pic_start_valid  <= 1'b0;
      pic_start_parity <= 1'b0;
      dp_enable        <= 1'b1;
    end else begin
      pic_start_valid  <= beat_fire & beat.pic_first;
      pic_start_parity <= beat.parity;
      dp_enable        <= ~rst_port_n | busy | push | head_valid | out_valid | ~at_start;
    end
  end

endmodule
