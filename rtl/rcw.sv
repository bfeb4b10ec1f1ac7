// ============================================================================
// rcw.sv  Reconstruction writer top level
// ============================================================================

module rcw
  import rcw_pkg::*;
(
  // Clocks, resets and test
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,

  // Reconstruction stream
  input  logic              rec_valid,
  output logic              rec_ready,
  input  logic              rec_pic_start,
  input  logic              rec_tile,
  input  logic [6:0]        rec_ctu_x,
  input  logic [6:0]        rec_ctu_y,
  input  logic [1:0]        rec_comp,
  input  logic [3:0]        rec_blk_x,
  input  logic [3:0]        rec_blk_y,
  input  logic [1:0]        rec_row,
  input  logic [39:0]       rec_data,

  // Reference AXI4 write master
  output logic [3:0]        ref_axi_awid,
  output logic [ADDR_W-1:0] ref_axi_awaddr,
  output logic [7:0]        ref_axi_awlen,
  output logic [2:0]        ref_axi_awsize,
  output logic [1:0]        ref_axi_awburst,
  output logic              ref_axi_awlock,
  output logic [3:0]        ref_axi_awcache,
  output logic [2:0]        ref_axi_awprot,
  output logic [3:0]        ref_axi_awqos,
  output logic              ref_axi_awvalid,
  input  logic              ref_axi_awready,
  output logic [127:0]      ref_axi_wdata,
  output logic [15:0]       ref_axi_wstrb,
  output logic              ref_axi_wlast,
  output logic              ref_axi_wvalid,
  input  logic              ref_axi_wready,
  input  logic [3:0]        ref_axi_bid,
  input  logic [1:0]        ref_axi_bresp,
  input  logic              ref_axi_bvalid,
  output logic              ref_axi_bready,

  // Display AXI4 write master
  output logic [3:0]        dsp_axi_awid,
  output logic [ADDR_W-1:0] dsp_axi_awaddr,
  output logic [7:0]        dsp_axi_awlen,
  output logic [2:0]        dsp_axi_awsize,
  output logic [1:0]        dsp_axi_awburst,
  output logic              dsp_axi_awlock,
  output logic [3:0]        dsp_axi_awcache,
  output logic [2:0]        dsp_axi_awprot,
  output logic [3:0]        dsp_axi_awqos,
  output logic              dsp_axi_awvalid,
  input  logic              dsp_axi_awready,
  output logic [127:0]      dsp_axi_wdata,
  output logic [15:0]       dsp_axi_wstrb,
  output logic              dsp_axi_wlast,
  output logic              dsp_axi_wvalid,
  input  logic              dsp_axi_wready,
  input  logic [3:0]        dsp_axi_bid,
  input  logic [1:0]        dsp_axi_bresp,
  input  logic              dsp_axi_bvalid,
  output logic              dsp_axi_bready,

  // Picture done
  output logic              pic_done,

  // Register ring
  input  logic [7:0]        ring_i_data,
  input  logic              ring_i_valid,
  input  logic              ring_i_frame,
  output logic [7:0]        ring_o_data,
  output logic              ring_o_valid,
  output logic              ring_o_frame
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // rst_port_n falls asynchronously and clears the port handshake registers
  // at the first edge. rst is the core's synchronous reset and starts one
  // edge later, so no port accepts a transfer while its logic is in reset.
  logic rst_port_n;
  logic rst;
  logic ring_rst_port_n;
  logic ring_rst;

  rcw_reset_sync u_core_reset (
    .clk         (clk),
    .test_mode   (test_mode),
    .rst_in_n    (rst_n),
    .rst_port_n  (rst_port_n),
    .rst         (rst)
  );

  // BREADY of both AXI4 masters, high from the edge after the core reset
  logic bready_on;

  always_ff @(posedge clk) begin
    if (rst) begin
      bready_on <= 1'b0;
    end else begin
      bready_on <= 1'b1;
    end
  end

  rcw_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .test_mode   (test_mode),
    .rst_in_n    (ring_rst_n),
    .rst_port_n  (ring_rst_port_n),
    .rst         (ring_rst)
  );

  // --------------------------------------------------------------------------
  // Datapath clock
  // --------------------------------------------------------------------------

  logic dp_enable;
  logic dp_clk;

  rcw_clock_gate u_dp_gate (
    .clk         (clk),
    .enable      (dp_enable),
    .test_enable (scan_en),
    .gclk        (dp_clk)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  cfg_t       shadow;
  cfg_t       cfg_set0;
  cfg_t       cfg_set1;
  logic       commit_req;
  logic       commit_ack;
  logic       snap_req;
  logic       snap_ack;
  logic [127:0] snap_status;
  logic [1:0] set_ready;
  logic       pic_start_valid;
  logic       pic_start_parity;
  logic       pic_done_valid;
  logic       pic_done_parity;
  logic       busy;
  logic [7:0] rows_done;

  logic       err_order;
  logic       ref_err_resp;
  logic       ref_err_stray;
  logic       dsp_err_resp;
  logic       dsp_err_stray;

  rcw_ring u_ring (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .rst_port_n      (ring_rst_port_n),
    .ring_i_data     (ring_i_data),
    .ring_i_valid    (ring_i_valid),
    .ring_i_frame    (ring_i_frame),
    .ring_o_data     (ring_o_data),
    .ring_o_valid    (ring_o_valid),
    .ring_o_frame    (ring_o_frame),
    .shadow          (shadow),
    .commit_req      (commit_req),
    .commit_ack      (commit_ack),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .snap_status     (snap_status)
  );

  rcw_config u_config (
    .clk              (clk),
    .rst              (rst),
    .shadow           (shadow),
    .commit_req       (commit_req),
    .commit_ack       (commit_ack),
    .snap_req         (snap_req),
    .snap_ack         (snap_ack),
    .snap_status      (snap_status),
    .cfg_set0         (cfg_set0),
    .cfg_set1         (cfg_set1),
    .set_ready        (set_ready),
    .pic_start_valid  (pic_start_valid),
    .pic_start_parity (pic_start_parity),
    .pic_done_valid   (pic_done_valid),
    .pic_done_parity  (pic_done_parity),
    .rows_done        (rows_done),
    .err_order        (err_order),
    .ref_err_resp     (ref_err_resp),
    .ref_err_stray    (ref_err_stray),
    .dsp_err_resp     (dsp_err_resp),
    .dsp_err_stray    (dsp_err_stray)
  );

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------

  beat_t beat;
  logic  beat_fire;
  logic  cmp_ready;
  logic  hsc_ready;

  rcw_input u_input (
    .clk              (clk),
    .rst              (rst),
    .rst_port_n       (rst_port_n),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_pic_start    (rec_pic_start),
    .rec_tile         (rec_tile),
    .rec_ctu_x        (rec_ctu_x),
    .rec_ctu_y        (rec_ctu_y),
    .rec_comp         (rec_comp),
    .rec_blk_x        (rec_blk_x),
    .rec_blk_y        (rec_blk_y),
    .rec_row          (rec_row),
    .rec_data         (rec_data),
    .cfg_set0         (cfg_set0),
    .cfg_set1         (cfg_set1),
    .set_ready        (set_ready),
    .pic_start_valid  (pic_start_valid),
    .pic_start_parity (pic_start_parity),
    .busy             (busy),
    .dp_enable        (dp_enable),
    .beat             (beat),
    .beat_fire        (beat_fire),
    .cmp_ready        (cmp_ready),
    .hsc_ready        (hsc_ready),
    .err_order        (err_order)
  );

  // --------------------------------------------------------------------------
  // Reference copy
  // --------------------------------------------------------------------------

  logic         word_valid;
  logic         word_ready;
  logic [127:0] word_data;
  logic         word_header;
  logic         word_parity;
  logic [6:0]   word_ctu_x;
  logic [6:0]   word_ctu_y;

  logic [3:0][29:0] row_tail;

  rcw_compress u_compress (
    .clk         (dp_clk),
    .rst         (rst),
    .beat        (beat),
    .beat_fire   (beat_fire),
    .beat_ready  (cmp_ready),
    .row_tail    (row_tail),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .word_header (word_header),
    .word_parity (word_parity),
    .word_ctu_x  (word_ctu_x),
    .word_ctu_y  (word_ctu_y)
  );

  logic       ref_done_valid;
  burst_tag_t ref_done_tag;

  rcw_ref_wr u_ref_wr (
    .clk           (clk),
    .rst           (rst),
    .rst_port_n    (rst_port_n),
    .bready_on     (bready_on),
    .cfg_set0      (cfg_set0),
    .cfg_set1      (cfg_set1),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_header   (word_header),
    .word_parity   (word_parity),
    .word_ctu_x    (word_ctu_x),
    .word_ctu_y    (word_ctu_y),
    .axi_awid      (ref_axi_awid),
    .axi_awaddr    (ref_axi_awaddr),
    .axi_awlen     (ref_axi_awlen),
    .axi_awsize    (ref_axi_awsize),
    .axi_awburst   (ref_axi_awburst),
    .axi_awlock    (ref_axi_awlock),
    .axi_awcache   (ref_axi_awcache),
    .axi_awprot    (ref_axi_awprot),
    .axi_awqos     (ref_axi_awqos),
    .axi_awvalid   (ref_axi_awvalid),
    .axi_awready   (ref_axi_awready),
    .axi_wdata     (ref_axi_wdata),
    .axi_wstrb     (ref_axi_wstrb),
    .axi_wlast     (ref_axi_wlast),
    .axi_wvalid    (ref_axi_wvalid),
    .axi_wready    (ref_axi_wready),
    .axi_bid       (ref_axi_bid),
    .axi_bresp     (ref_axi_bresp),
    .axi_bvalid    (ref_axi_bvalid),
    .axi_bready    (ref_axi_bready),
    .done_valid    (ref_done_valid),
    .done_tag      (ref_done_tag),
    .err_resp      (ref_err_resp),
    .err_stray     (ref_err_stray)
  );

  // --------------------------------------------------------------------------
  // Display copy
  // --------------------------------------------------------------------------

  hpiece_t hp;
  logic    hp_valid;
  logic    hp_ready;

  rcw_hscale u_hscale (
    .clk        (dp_clk),
    .rst        (rst),
    .cfg_set0   (cfg_set0),
    .cfg_set1   (cfg_set1),
    .beat       (beat),
    .beat_fire  (beat_fire),
    .beat_ready (hsc_ready),
    .row_tail   (row_tail),
    .hp         (hp),
    .hp_valid   (hp_valid),
    .hp_ready   (hp_ready)
  );

  vpiece_t vp;
  logic    vp_valid;
  logic    vp_ready;

  rcw_vscale u_vscale (
    .clk        (dp_clk),
    .rst        (rst),
    .cfg_set0   (cfg_set0),
    .cfg_set1   (cfg_set1),
    .hp         (hp),
    .hp_valid   (hp_valid),
    .hp_ready   (hp_ready),
    .vp         (vp),
    .vp_valid   (vp_valid),
    .vp_ready   (vp_ready)
  );

  logic              seg_valid;
  logic              seg_ready;
  logic [ADDR_W-1:0] seg_addr;
  logic [6:0]        seg_bytes;
  burst_tag_t        seg_tag;
  logic              rw_valid;
  logic              rw_ready;
  logic [127:0]      rw_data;

  rcw_retile u_retile (
    .clk        (dp_clk),
    .rst        (rst),
    .cfg_set0   (cfg_set0),
    .cfg_set1   (cfg_set1),
    .vp         (vp),
    .vp_valid   (vp_valid),
    .vp_ready   (vp_ready),
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_addr   (seg_addr),
    .seg_bytes  (seg_bytes),
    .seg_tag    (seg_tag),
    .rw_valid   (rw_valid),
    .rw_ready   (rw_ready),
    .rw_data    (rw_data)
  );

  logic       dsp_done_valid;
  burst_tag_t dsp_done_tag;

  rcw_dsp_wr u_dsp_wr (
    .clk           (clk),
    .rst           (rst),
    .rst_port_n    (rst_port_n),
    .bready_on     (bready_on),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_addr      (seg_addr),
    .seg_bytes     (seg_bytes),
    .seg_tag       (seg_tag),
    .rw_valid      (rw_valid),
    .rw_ready      (rw_ready),
    .rw_data       (rw_data),
    .axi_awid      (dsp_axi_awid),
    .axi_awaddr    (dsp_axi_awaddr),
    .axi_awlen     (dsp_axi_awlen),
    .axi_awsize    (dsp_axi_awsize),
    .axi_awburst   (dsp_axi_awburst),
    .axi_awlock    (dsp_axi_awlock),
    .axi_awcache   (dsp_axi_awcache),
    .axi_awprot    (dsp_axi_awprot),
    .axi_awqos     (dsp_axi_awqos),
    .axi_awvalid   (dsp_axi_awvalid),
    .axi_awready   (dsp_axi_awready),
    .axi_wdata     (dsp_axi_wdata),
    .axi_wstrb     (dsp_axi_wstrb),
    .axi_wlast     (dsp_axi_wlast),
    .axi_wvalid    (dsp_axi_wvalid),
    .axi_wready    (dsp_axi_wready),
    .axi_bid       (dsp_axi_bid),
    .axi_bresp     (dsp_axi_bresp),
    .axi_bvalid    (dsp_axi_bvalid),
    .axi_bready    (dsp_axi_bready),
    .done_valid    (dsp_done_valid),
    .done_tag      (dsp_done_tag),
    .err_resp      (dsp_err_resp),
    .err_stray     (dsp_err_stray)
  );

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  rcw_track u_track (
    .clk              (clk),
    .rst              (rst),
    .cfg_set0         (cfg_set0),
    .cfg_set1         (cfg_set1),
    .pic_start_valid  (pic_start_valid),
    .pic_start_parity (pic_start_parity),
    .ref_done_valid   (ref_done_valid),
    .ref_done_tag     (ref_done_tag),
    .dsp_done_valid   (dsp_done_valid),
    .dsp_done_tag     (dsp_done_tag),
    .pic_done         (pic_done),
    .pic_done_valid   (pic_done_valid),
    .pic_done_parity  (pic_done_parity),
    .busy             (busy),
    .rows_done        (rows_done)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched after placement. Until then each scan output is
  // held low.
  assign scan_out = 8'h00;

endmodule
