// ============================================================================
// rcw_track.sv  Per-CTU-row completion scoreboard
// ============================================================================

module rcw_track
  import rcw_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  cfg_t       cfg_set0,
  input  cfg_t       cfg_set1,
  input  logic       pic_start_valid,
  input  logic       pic_start_parity,
  input  logic       ref_done_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  burst_tag_t ref_done_tag,
  input  logic       dsp_done_valid,
  input  burst_tag_t dsp_done_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       pic_done,
  output logic       pic_done_valid,
  output logic       pic_done_parity,
  output logic       busy,
  output logic [7:0] rows_done
);

  localparam int GROUPS = (CTU_ROWS + 7) / 8;

  // --------------------------------------------------------------------------
  // Done events
  // --------------------------------------------------------------------------

  logic       ref_event;
  logic       ref_event_parity;
  logic [6:0] ref_event_row;
  logic       dsp_event;
  logic       dsp_event_parity;
  logic [6:0] dsp_event_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_event        <= 1'b0;
      ref_event_parity <= 1'b0;
      ref_event_row    <= '0;
      dsp_event        <= 1'b0;
      dsp_event_parity <= 1'b0;
      dsp_event_row    <= '0;
    end else begin
      ref_event        <= ref_done_valid & ref_done_tag.ctu_last;
      ref_event_parity <= ref_done_tag.parity;
      ref_event_row    <= ref_done_tag.ctu_row;
      dsp_event        <= dsp_done_valid & dsp_done_tag.ctu_last;
      dsp_event_parity <= dsp_done_tag.parity;
      dsp_event_row    <= dsp_done_tag.ctu_row;
    end
  end

  // --------------------------------------------------------------------------
  // Picture start and done
  // --------------------------------------------------------------------------

  logic [1:0] in_flight;
  logic       head;
  logic [1:0] start;
  logic [1:0] clear;
  wire  [1:0] all_complete;
  logic       done_fire;

  // A pulse never follows another directly, so that two pictures that
  // finish in consecutive cycles still give two separate pulses.
  assign done_fire = in_flight[head] & all_complete[head] & ~pic_done;

  assign start[0] = pic_start_valid & ~pic_start_parity;
  assign start[1] = pic_start_valid & pic_start_parity;
  assign clear[0] = done_fire & ~head;
  assign clear[1] = done_fire & head;

  always_ff @(posedge clk) begin
    if (rst) begin
      pic_done        <= 1'b0;
      pic_done_parity <= 1'b0;
      head            <= 1'b0;
    end else begin
      pic_done <= done_fire;
      if (done_fire) begin
        pic_done_parity <= head;
        head            <= ~head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= (in_flight & ~clear) | start;
    end
  end

  assign busy           = |in_flight;
  assign pic_done_valid = pic_done;

  // --------------------------------------------------------------------------
  // Scoreboard sets
  // --------------------------------------------------------------------------

  // Only the picture size of the set is used here
  /* verilator lint_off UNUSEDSIGNAL */
  cfg_t start_cfg;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [1:0][CTU_ROWS-1:0] row_complete;

  assign start_cfg = pic_start_parity ? cfg_set1 : cfg_set0;

  for (genvar p = 0; p < 2; p++) begin : g_set
    localparam logic PARITY = p[0];

    logic [6:0]          ctu_cols;
    logic [6:0]          ctu_rows;
    logic [CTU_ROWS-1:0] row_valid;
    logic [CTU_ROWS-1:0] row_flag;
    logic                picture_flag;

    // Picture size in CTUs
    always_ff @(posedge clk) begin
      if (rst) begin
        ctu_cols <= '0;
        ctu_rows <= '0;
      end else if (start[p]) begin
        ctu_cols <= start_cfg.width[12:6] + {6'd0, |start_cfg.width[5:0]};
        ctu_rows <= start_cfg.height[12:6] + {6'd0, |start_cfg.height[5:0]};
      end
    end

    // Row counters and row flags
    for (genvar r = 0; r < CTU_ROWS; r++) begin : g_row
      localparam logic [6:0] ROW = r[6:0];

      logic [6:0] ref_count;
      logic [6:0] dsp_count;

      always_ff @(posedge clk) begin
        if (rst || clear[p]) begin
          ref_count <= '0;
        end else if (ref_event && ref_event_parity == PARITY && ref_event_row == ROW) begin
          ref_count <= ref_count + 7'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (rst || clear[p]) begin
          dsp_count <= '0;
        end else if (dsp_event && dsp_event_parity == PARITY && dsp_event_row == ROW) begin
          dsp_count <= dsp_count + 7'd1;
        end
      end

      assign row_valid[r] = ROW < ctu_rows;

      // The flags are also cleared when a picture starts. After reset an
      // empty set reads as complete, and the new size reaches the flags only
      // a cycle later.
      always_ff @(posedge clk) begin
        if (rst || clear[p] || start[p]) begin
          row_flag[r] <= 1'b0;
        end else begin
          row_flag[r] <= row_valid[r] && ref_count == ctu_cols && dsp_count == ctu_cols;
        end
      end
    end

    // Picture complete
    always_ff @(posedge clk) begin
      if (rst || clear[p] || start[p]) begin
        picture_flag <= 1'b0;
      end else begin
        picture_flag <= &(row_flag | ~row_valid);
      end
    end

    assign row_complete[p] = row_flag;
    assign all_complete[p] = picture_flag;
  end

  // --------------------------------------------------------------------------
  // Rows done of the oldest picture
  // --------------------------------------------------------------------------

  function automatic logic [3:0] group_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  logic [GROUPS*8-1:0]    head_rows;
  wire  [GROUPS-1:0][3:0] group_count;
  logic [7:0]             rows_sum;

  assign head_rows = {{(GROUPS * 8 - CTU_ROWS){1'b0}}, head ? row_complete[1] : row_complete[0]};

  // The last group can be short, so its count is narrower
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int ROWS       = (CTU_ROWS - g * 8 < 8) ? CTU_ROWS - g * 8 : 8;
    localparam int COUNT_BITS = $clog2(ROWS + 1);

    logic [COUNT_BITS-1:0] ones;

    always_ff @(posedge clk) begin
      if (rst) begin
        ones <= '0;
      end else begin
        ones <= COUNT_BITS'(group_ones(head_rows[g*8 +: 8]));
      end
    end

    assign group_count[g] = 4'(ones);
  end

  always_comb begin
    rows_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      rows_sum = rows_sum + {4'd0, group_count[g]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_done <= '0;
    end else begin
      rows_done <= rows_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(ref_event && !in_flight[ref_event_parity]))
        else $error("reference done event with no picture of its parity in flight");
      assert (!(dsp_event && !in_flight[dsp_event_parity]))
        else $error("display done event with no picture of its parity in flight");
      assert (!(pic_start_valid && in_flight[pic_start_parity]))
        else $error("picture started on a parity still in flight");
    end
  end

endmodule
