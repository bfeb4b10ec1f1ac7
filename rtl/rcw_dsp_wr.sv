// ============================================================================
// rcw_dsp_wr.sv  Display burst split, strobes and AXI4 master
// ============================================================================

module rcw_dsp_wr
  import rcw_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_port_n,
  input  logic              bready_on,

  input  logic              seg_valid,
  output logic              seg_ready,
  input  logic [ADDR_W-1:0] seg_addr,
  input  logic [6:0]        seg_bytes,
  input  burst_tag_t        seg_tag,

  input  logic              rw_valid,
  output logic              rw_ready,
  input  logic [127:0]      rw_data,

  output logic [3:0]        axi_awid,
  output logic [ADDR_W-1:0] axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_awlock,
  output logic [3:0]        axi_awcache,
  output logic [2:0]        axi_awprot,
  output logic [3:0]        axi_awqos,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [127:0]      axi_wdata,
  output logic [15:0]       axi_wstrb,
  output logic              axi_wlast,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  input  logic [3:0]        axi_bid,
  input  logic [1:0]        axi_bresp,
  input  logic              axi_bvalid,
  output logic              axi_bready,

  output logic              done_valid,
  output burst_tag_t        done_tag,
  output logic              err_resp,
  output logic              err_stray
);

  localparam int PLAN_DEPTH = 4;

  // A display tag's ctu_last and no_burst are the same end-of-CTU marker,
  // so only the marker is kept
  typedef struct packed {
    logic       parity;
    logic [6:0] ctu_row;
    logic       marker;
  } mark_t;

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [6:0]        bytes;
    mark_t             tag;
  } seg_t;

  // Length and edge strobes of one burst, for the data side. The first
  // beat always writes byte 15 and the last beat byte 0, so those strobe
  // bits are not stored.
  typedef struct packed {
    logic [2:0]  len;
    logic [14:0] strb_first;
    logic [15:1] strb_last;
  } plan_t;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] strb_first_in;
  logic [15:0] strb_last_in;
  /* verilator lint_on UNUSEDSIGNAL */

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } word_t;

  // --------------------------------------------------------------------------
  // Segment queue
  // --------------------------------------------------------------------------

  seg_t       seg_in;
  seg_t       seg_head;
  logic       seg_empty;
  logic       seg_full;
  logic       seg_pop;

  assign seg_in.addr  = seg_addr;
  assign seg_in.bytes = seg_bytes;
  assign seg_in.tag   = {seg_tag.parity, seg_tag.ctu_row, seg_tag.no_burst};
  assign seg_ready    = ~seg_full;

  rcw_retile_fifo #(
    .WIDTH ($bits(seg_t)),
    .DEPTH (2)
  ) u_seg_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (seg_valid & ~seg_full),
    .push_data (seg_in),
    .pop       (seg_pop),
    .head      (seg_head),
    .empty     (seg_empty),
    .full      (seg_full),
    .count     ()
  );

  // --------------------------------------------------------------------------
  // Burst split
  // --------------------------------------------------------------------------

  // A segment is at most 6 words, so only a 4 KiB page boundary can split
  // it. seg_page_end is set when its last byte lies in the next page, and
  // seg_end holds the low bits of that byte's page offset.
  logic [12:0]       head_end;
  logic              seg_live;
  logic [ADDR_W-1:4] seg_word;
  logic [3:0]        seg_lane;
  logic              seg_page_end;
  logic [6:0]        seg_end;
  mark_t             seg_held_tag;
  logic              seg_second;

  logic              cmd_valid;
  logic              cmd_ready;
  logic [ADDR_W-1:4] cmd_addr;
  logic [2:0]        cmd_len;
  mark_t             cmd_tag;

  plan_t             plan_in;
  plan_t             plan_head;
  logic              plan_empty;
  logic              plan_full;
  logic              plan_pop;

  logic              crosses;
  logic              cmd_free;
  logic              issue;
  logic              seg_finished;
  logic [ADDR_W-1:4] burst_addr;
  logic [2:0]        burst_len;

  assign head_end     = {1'b0, seg_head.addr[11:0]} + 13'(seg_head.bytes) - 13'd1;
  assign crosses      = seg_page_end & ~seg_held_tag.marker;
  assign cmd_free     = ~cmd_valid | cmd_ready;
  assign issue        = seg_live & cmd_free & (seg_held_tag.marker | ~plan_full);
  assign seg_finished = issue & (~crosses | seg_second);
  assign seg_pop      = ~seg_empty & (~seg_live | seg_finished);

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_live <= 1'b0;
    end else if (seg_pop) begin
      seg_live <= 1'b1;
    end else if (seg_finished) begin
      seg_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_pop) begin
      seg_word     <= seg_head.addr[ADDR_W-1:4];
      seg_lane     <= seg_head.addr[3:0];
      seg_page_end <= head_end[12];
      seg_end      <= head_end[6:0];
      seg_held_tag <= seg_head.tag;
      seg_second   <= 1'b0;
    end else if (issue) begin
      seg_second   <= 1'b1;
    end
  end

  // Burst lengths are below 6, so 3-bit differences of word offsets suffice
  always_comb begin
    if (seg_second) begin
      burst_addr = {seg_word[ADDR_W-1:12] + 28'd1, 8'h00};
      burst_len  = seg_end[6:4];
    end else if (crosses) begin
      burst_addr = seg_word;
      burst_len  = ~seg_word[6:4];
    end else begin
      burst_addr = seg_word;
      burst_len  = seg_end[6:4] - seg_word[6:4];
    end
  end

  assign plan_in.len        = burst_len;
  assign strb_first_in      = seg_second ? 16'hFFFF : (16'hFFFF << seg_lane);
  assign strb_last_in       = (crosses && !seg_second) ? 16'hFFFF : (16'hFFFF >> (4'd15 - seg_end[3:0]));
  assign plan_in.strb_first = strb_first_in[14:0];
  assign plan_in.strb_last  = strb_last_in[15:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (cmd_free) begin
      cmd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_addr <= burst_addr;
      cmd_len  <= burst_len;
      cmd_tag  <= seg_held_tag;
    end
  end

  rcw_retile_fifo #(
    .WIDTH ($bits(plan_t)),
    .DEPTH (PLAN_DEPTH)
  ) u_plan_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (issue & ~seg_held_tag.marker),
    .push_data (plan_in),
    .pop       (plan_pop),
    .head      (plan_head),
    .empty     (plan_empty),
    .full      (plan_full),
    .count     ()
  );

  // --------------------------------------------------------------------------
  // Write data and strobes
  // --------------------------------------------------------------------------

  word_t      beat_in;
  word_t      beat_head;
  logic       beat_empty;
  logic       beat_full;
  logic       beat_pop;
  logic [3:0] beat_index;
  logic       beat_final;
  logic       rw_fire;
  logic       wd_valid;
  logic       wd_ready;

  assign rw_ready   = ~plan_empty & ~beat_full;
  assign rw_fire    = rw_valid & rw_ready;
  assign beat_final = (beat_index == {1'b0, plan_head.len});
  assign plan_pop   = rw_fire & beat_final;

  assign beat_in.data = rw_data;
  assign beat_in.strb = ((beat_index == 4'd0) ? {1'b1, plan_head.strb_first} : 16'hFFFF)
                      & (beat_final ? {plan_head.strb_last, 1'b1} : 16'hFFFF);
  assign beat_in.last = beat_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= '0;
    end else if (plan_pop) begin
      beat_index <= '0;
    end else if (rw_fire) begin
      beat_index <= beat_index + 4'd1;
    end
  end

  rcw_retile_fifo #(
    .WIDTH ($bits(word_t)),
    .DEPTH (2)
  ) u_beat_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (rw_fire),
    .push_data (beat_in),
    .pop       (beat_pop),
    .head      (beat_head),
    .empty     (beat_empty),
    .full      (beat_full),
    .count     ()
  );

  assign wd_valid = ~beat_empty;
  assign beat_pop = wd_valid & wd_ready;

  // --------------------------------------------------------------------------
  // AXI4 master
  // --------------------------------------------------------------------------

  rcw_axi_master #(
    .LEN_BITS (3),
    .MARKERS  (1'b1)
  ) u_master (
    .clk          (clk),
    .rst          (rst),
    .rst_port_n   (rst_port_n),
    .bready_on    (bready_on),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_addr     (cmd_addr),
    .cmd_len      ({1'b0, cmd_len}),
    .cmd_tag      ({cmd_tag.parity, cmd_tag.ctu_row, cmd_tag.marker, cmd_tag.marker}),
    .wd_valid     (wd_valid),
    .wd_ready     (wd_ready),
    .wd_data      (beat_head.data),
    .wd_strb      (beat_head.strb),
    .wd_last      (beat_head.last),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awlock   (axi_awlock),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_awqos    (axi_awqos),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .err_resp     (err_resp),
    .err_stray    (err_stray)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(seg_valid && seg_ready && !seg_tag.no_burst && (seg_bytes == 7'd0 || seg_bytes > 7'd66)))
        else $error("rcw_dsp_wr: segment of %0d bytes", seg_bytes);
      assert (!(seg_valid && seg_tag.ctu_last != seg_tag.no_burst))
        else $error("rcw_dsp_wr: segment tag with ctu_last unlike no_burst");
    end
  end

endmodule
