// ============================================================================
// rcw_trace_axi.sv  Output events of one AXI4 write master
// ============================================================================

module rcw_trace_axi #(
  parameter string NAME = "axi"
) (
  input  int           file,
  input  logic         clk,
  input  longint       cycle,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [3:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  input  logic         bready
);

  bit   started      = 1'b0;
  logic last_awvalid = 1'b0;
  logic last_wvalid  = 1'b0;
  logic last_bready  = 1'b0;

  // Sampled on the edge that the bench's slave takes transfers on
  always @(posedge clk) begin
    if (file != 0) begin
      if (awvalid && awready) begin
        $fdisplay(file, "%0d %s aw id=%h addr=%h len=%0d size=%0d burst=%0d lock=%b cache=%h prot=%h qos=%h",
                  cycle, NAME, awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos);
      end
      if (wvalid && wready) begin
        $fdisplay(file, "%0d %s w data=%h strb=%h last=%b", cycle, NAME, wdata, wstrb, wlast);
      end
      if (bvalid && bready) begin
        $fdisplay(file, "%0d %s b id=%h resp=%0d", cycle, NAME, bid, bresp);
      end

      // Level changes
      if (!started || awvalid !== last_awvalid) begin
        $fdisplay(file, "%0d %s awvalid=%b", cycle, NAME, awvalid);
      end
      if (!started || wvalid !== last_wvalid) begin
        $fdisplay(file, "%0d %s wvalid=%b", cycle, NAME, wvalid);
      end
      if (!started || bready !== last_bready) begin
        $fdisplay(file, "%0d %s bready=%b", cycle, NAME, bready);
      end
      started      <= 1'b1;
      last_awvalid <= awvalid;
      last_wvalid  <= wvalid;
      last_bready  <= bready;
    end
  end

endmodule
