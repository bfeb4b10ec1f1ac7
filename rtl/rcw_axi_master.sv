// ============================================================================
// rcw_axi_master.sv  AXI4 write master with in-order response queue
// ============================================================================

module rcw_axi_master
  import rcw_pkg::*;
#(
  parameter bit PARTIAL_STROBES = 1'b1,
  parameter int LEN_BITS        = 4,
  parameter bit MARKERS         = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_port_n,
  input  logic              bready_on,

  // Burst commands
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [ADDR_W-1:4] cmd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        cmd_len,
  input  burst_tag_t        cmd_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // Write data
  input  logic              wd_valid,
  output logic              wd_ready,
  input  logic [127:0]      wd_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       wd_strb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              wd_last,

  // AXI4 write channels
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

  // Retired bursts
  output logic              done_valid,
  output burst_tag_t        done_tag,
  output logic              err_resp,
  output logic              err_stray
);

  localparam int AW_BITS    = ADDR_W - 4 + LEN_BITS;
  localparam int STRB_BITS  = PARTIAL_STROBES ? 16 : 0;
  localparam int W_BITS     = 128 + STRB_BITS + 1;
  localparam int QUEUE_BITS = $clog2(OUTSTANDING);

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  logic [QUEUE_BITS:0] queue_count;
  logic [1:0]          aw_skid_count;
  logic                cmd_fire;
  logic                aw_push;

  // Commands without a burst come only with MARKERS, and then they are
  // exactly the CTU-last markers, so a tag's no_burst bit is not stored
  logic cmd_no_burst;

  assign cmd_no_burst = MARKERS & cmd_tag.ctu_last;
  assign cmd_ready    = (queue_count != (QUEUE_BITS+1)'(OUTSTANDING)) && (aw_skid_count != 2'd2);
  assign cmd_fire     = cmd_valid & cmd_ready;
  assign aw_push      = cmd_fire & ~cmd_no_burst;

  // --------------------------------------------------------------------------
  // AW output register and skid buffer
  // --------------------------------------------------------------------------

  // Each update is prepared from state and the push alone. The ready input
  // arrives late and only chooses between the loading and the holding case.
  // A skid entry that is written but not counted is never read.
  logic                         aw_out_valid;
  logic [AW_BITS-1:0]           aw_out;
  logic [1:0][AW_BITS-1:0]      aw_skid;
  logic [AW_BITS-1:0]           aw_in;
  logic                         aw_load;
  logic [1:0]                   aw_count_load;
  logic [1:0]                   aw_count_hold;
  logic                         aw_fire;

  assign aw_in         = {cmd_addr, cmd_len[LEN_BITS-1:0]};
  assign aw_load       = ~aw_out_valid | axi_awready;
  assign aw_count_load = (aw_skid_count == 2'd2) ? 2'd1 : {1'b0, aw_push & (aw_skid_count == 2'd1)};
  assign aw_count_hold = aw_skid_count + {1'b0, aw_push};
  assign aw_fire       = aw_out_valid & axi_awready & rst_port_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_out_valid  <= 1'b0;
      aw_skid_count <= 2'd0;
    end else if (aw_load) begin
      aw_out_valid  <= (aw_skid_count != 2'd0) | aw_push;
      aw_skid_count <= aw_count_load;
    end else begin
      aw_skid_count <= aw_count_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_out <= (aw_skid_count != 2'd0) ? aw_skid[0] : aw_in;
    end
    if ((aw_skid_count == 2'd0) ? aw_push : aw_load) begin
      aw_skid[0] <= (aw_skid_count == 2'd2) ? aw_skid[1] : aw_in;
    end
    if (aw_push && aw_skid_count == 2'd1) begin
      aw_skid[1] <= aw_in;
    end
  end

  assign axi_awid    = 4'd0;
  assign axi_awaddr  = {aw_out[AW_BITS-1:LEN_BITS], 4'h0};
  assign axi_awlen   = 8'(aw_out[LEN_BITS-1:0]);
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_awlock  = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'd0;
  assign axi_awqos   = 4'd0;
  assign axi_awvalid = aw_out_valid & rst_port_n;

  // --------------------------------------------------------------------------
  // W credit
  // --------------------------------------------------------------------------

  // A burst's data is taken once its command has entered the AW register or
  // skid buffer, so neither WVALID nor AWVALID waits for the other channel's
  // ready (AXI4 write transaction dependencies). Commands without a burst
  // give no credit.
  logic [QUEUE_BITS:0] w_credit;
  logic [1:0]          w_skid_count;
  logic                wd_fire;

  assign wd_ready = (w_credit != '0) && (w_skid_count != 2'd2);
  assign wd_fire  = wd_valid & wd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_credit <= '0;
    end else begin
      w_credit <= w_credit + {{QUEUE_BITS{1'b0}}, aw_push} - {{QUEUE_BITS{1'b0}}, wd_fire & wd_last};
    end
  end

  // --------------------------------------------------------------------------
  // W output register and skid buffer
  // --------------------------------------------------------------------------

  logic                         w_out_valid;
  logic [W_BITS-1:0]            w_out;
  logic [1:0][W_BITS-1:0]       w_skid;
  logic [W_BITS-1:0]            w_in;
  logic                         w_load;
  logic [1:0]                   w_count_load;
  logic [1:0]                   w_count_hold;

  assign w_load       = ~w_out_valid | axi_wready;
  assign w_count_load = (w_skid_count == 2'd2) ? 2'd1 : {1'b0, wd_fire & (w_skid_count == 2'd1)};
  assign w_count_hold = w_skid_count + {1'b0, wd_fire};

  always_ff @(posedge clk) begin
    if (rst) begin
      w_out_valid  <= 1'b0;
      w_skid_count <= 2'd0;
    end else if (w_load) begin
      w_out_valid  <= (w_skid_count != 2'd0) | wd_fire;
      w_skid_count <= w_count_load;
    end else begin
      w_skid_count <= w_count_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_out <= (w_skid_count != 2'd0) ? w_skid[0] : w_in;
    end
    if ((w_skid_count == 2'd0) ? wd_fire : w_load) begin
      w_skid[0] <= (w_skid_count == 2'd2) ? w_skid[1] : w_in;
    end
    if (wd_fire && w_skid_count == 2'd1) begin
      w_skid[1] <= w_in;
    end
  end

  // Without partial strobes the strobes are not stored, and WSTRB is tied
  // high
  if (PARTIAL_STROBES) begin : g_strobes
    assign w_in      = {wd_data, wd_strb, wd_last};
    assign axi_wstrb = w_out[16:1];
  end else begin : g_full_strobes
    assign w_in      = {wd_data, wd_last};
    assign axi_wstrb = 16'hFFFF;
  end

  assign axi_wdata  = w_out[W_BITS-1 -: 128];
  assign axi_wlast  = w_out[0];
  assign axi_wvalid = w_out_valid & rst_port_n;

  // --------------------------------------------------------------------------
  // B capture
  // --------------------------------------------------------------------------

  // Responses never wait, because a retired entry needs only a count of the
  // responses seen for it. BREADY is therefore high whenever out of reset,
  // from a register that both masters share (bready_on).
  // A response is stray when every accepted AW has been answered, counting
  // the response captured in the cycle before, which awaiting does not yet
  // include.
  logic                b_seen;
  logic                b_stray;
  logic                b_error;
  logic                b_counted;
  logic [QUEUE_BITS:0] awaiting;

  assign b_counted = b_seen & ~b_stray;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_seen  <= 1'b0;
      b_stray <= 1'b0;
      b_error <= 1'b0;
    end else begin
      b_seen  <= axi_bvalid & axi_bready;
      b_stray <= axi_bvalid & axi_bready & (awaiting == (QUEUE_BITS+1)'(b_counted));
      b_error <= (axi_bresp != 2'b00) || (axi_bid != 4'd0);
    end
  end

  assign axi_bready = bready_on & rst_port_n;

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       parity;
    logic [6:0] ctu_row;
    logic       ctu_last;
  } entry_t;

  entry_t                       queue [OUTSTANDING];
  entry_t                       head_entry;
  logic [QUEUE_BITS-1:0]        queue_head;
  logic [QUEUE_BITS-1:0]        queue_tail;
  logic [QUEUE_BITS:0]          answered;
  logic                         head_no_burst;
  logic                         retire;
  logic                         retire_burst;

  assign head_entry   = queue[queue_head];
  assign head_no_burst = MARKERS & head_entry.ctu_last;
  assign retire        = (queue_count != '0) && (head_no_burst || answered != '0);
  assign retire_burst  = retire & ~head_no_burst;

  always_ff @(posedge clk) begin
    if (cmd_fire) begin
      queue[queue_tail] <= {cmd_tag.parity, cmd_tag.ctu_row, cmd_tag.ctu_last};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      awaiting    <= '0;
      answered    <= '0;
    end else begin
      queue_head  <= queue_head + QUEUE_BITS'(retire);
      queue_tail  <= queue_tail + QUEUE_BITS'(cmd_fire);
      queue_count <= queue_count + (QUEUE_BITS+1)'(cmd_fire) - (QUEUE_BITS+1)'(retire);
      awaiting    <= awaiting + (QUEUE_BITS+1)'(aw_fire) - (QUEUE_BITS+1)'(b_counted);
      answered    <= answered + (QUEUE_BITS+1)'(b_counted) - (QUEUE_BITS+1)'(retire_burst);
    end
  end

  // --------------------------------------------------------------------------
  // Retire and error pulses
  // --------------------------------------------------------------------------

  entry_t done_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_entry <= '0;
      err_resp   <= 1'b0;
      err_stray  <= 1'b0;
    end else begin
      done_valid <= retire;
      done_entry <= head_entry;
      err_resp   <= b_seen & b_error;
      err_stray  <= b_stray;
    end
  end

  assign done_tag = {done_entry, MARKERS & done_entry.ctu_last};

endmodule
