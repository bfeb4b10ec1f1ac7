// ============================================================================
// rcw_config.sv  Active configuration sets, commits and status snapshot
// ============================================================================

module rcw_config
  import rcw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  cfg_t         shadow,
  input  logic         commit_req,
  output logic         commit_ack,
  input  logic         snap_req,
  output logic         snap_ack,
  output logic [127:0] snap_status,
  output cfg_t         cfg_set0,
  output cfg_t         cfg_set1,
  output logic [1:0]   set_ready,
  input  logic         pic_start_valid,
  input  logic         pic_start_parity,
  input  logic         pic_done_valid,
  input  logic         pic_done_parity,
  input  logic [7:0]   rows_done,
  input  logic         err_order,
  input  logic         ref_err_resp,
  input  logic         ref_err_stray,
  input  logic         dsp_err_resp,
  input  logic         dsp_err_stray
);

  // --------------------------------------------------------------------------
  // Ring requests
  // --------------------------------------------------------------------------

  logic commit_seen;
  logic snap_seen;

  rcw_sync u_commit_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_seen)
  );

  rcw_sync u_snap_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_seen)
  );

  // --------------------------------------------------------------------------
  // Window after reset
  // --------------------------------------------------------------------------

  // Counts the first four cycles after reset. A request seen in them may
  // belong to a picture that the reset aborted.
  logic [2:0] settle;
  logic       settled;

  assign settled = settle[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Commit handshake
  // --------------------------------------------------------------------------

  logic [1:0] set_loaded;
  logic [1:0] set_running;
  logic       commit_parity;
  logic       commit_new;
  logic       commit_free;
  logic       commit_take;
  logic       commit_drop;

  assign commit_new  = commit_seen & ~commit_ack;
  assign commit_free = ~set_loaded[commit_parity] & ~set_running[commit_parity];
  assign commit_take = commit_new & settled & commit_free;
  assign commit_drop = commit_new & ~settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else if (commit_take || commit_drop) begin
      commit_ack <= 1'b1;
    end else if (!commit_seen) begin
      commit_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_parity <= 1'b0;
    end else if (commit_take) begin
      commit_parity <= ~commit_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Active sets
  // --------------------------------------------------------------------------

  // The shadow set is held still by the ring while its request is high, so
  // it is copied whole under the synchronized request.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_set0 <= '0;
    end else if (commit_take && !commit_parity) begin
      cfg_set0 <= shadow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_set1 <= '0;
    end else if (commit_take && commit_parity) begin
      cfg_set1 <= shadow;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        set_loaded[p]  <= 1'b0;
        set_running[p] <= 1'b0;
      end else begin
        if (commit_take && commit_parity == p[0]) begin
          set_loaded[p] <= 1'b1;
        end else if (pic_start_valid && pic_start_parity == p[0]) begin
          set_loaded[p] <= 1'b0;
        end

        if (pic_start_valid && pic_start_parity == p[0]) begin
          set_running[p] <= 1'b1;
        end else if (pic_done_valid && pic_done_parity == p[0]) begin
          set_running[p] <= 1'b0;
        end
      end
    end
  end

  assign set_ready = set_loaded;

  // --------------------------------------------------------------------------
  // Counters and sticky errors
  // --------------------------------------------------------------------------

  logic [15:0] pictures_done;
  logic [15:0] commits_taken;
  logic [7:0]  commits_dropped;
  logic        ref_resp_seen;
  logic        dsp_resp_seen;
  logic        ref_stray_seen;
  logic        dsp_stray_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      pictures_done   <= '0;
      commits_taken   <= '0;
      commits_dropped <= '0;
      ref_resp_seen   <= 1'b0;
      dsp_resp_seen   <= 1'b0;
      ref_stray_seen  <= 1'b0;
      dsp_stray_seen  <= 1'b0;
    end else begin
      if (pic_done_valid) begin
        pictures_done <= pictures_done + 16'd1;
      end
      if (commit_take) begin
        commits_taken <= commits_taken + 16'd1;
      end
      if (commit_drop) begin
        commits_dropped <= commits_dropped + 8'd1;
      end
      ref_resp_seen  <= ref_resp_seen | ref_err_resp;
      dsp_resp_seen  <= dsp_resp_seen | dsp_err_resp;
      ref_stray_seen <= ref_stray_seen | ref_err_stray;
      dsp_stray_seen <= dsp_stray_seen | dsp_err_stray;
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------

  logic [31:0] pictures_word;
  logic [31:0] errors_word;
  logic [63:0] snap_hold;

  assign pictures_word = {commits_taken, pictures_done};

  assign errors_word = {8'd0,
                        rows_done,
                        commits_dropped,
                        3'd0,
                        dsp_stray_seen,
                        ref_stray_seen,
                        dsp_resp_seen,
                        ref_resp_seen,
                        err_order};

  // The handshake has no core reset: it follows the ring's request through
  // a reset of the core alone, so the snapshot keeps its age limit and shows
  // the cleared counters while rst_n is low, and snap_hold never changes
  // while snap_ack is high. From any state at power-up it settles within
  // two cycles of the synchronized request, which the ring's reset holds
  // low.
  always_ff @(posedge clk) begin
    if (snap_seen && !snap_ack) begin
      snap_ack  <= 1'b1;
      snap_hold <= {errors_word, pictures_word};
    end else if (!snap_seen) begin
      snap_ack <= 1'b0;
    end
  end

  assign snap_status = {64'd0, snap_hold};

endmodule
