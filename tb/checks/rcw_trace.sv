// ============================================================================
// rcw_trace.sv  Output event trace of the bench's design
// ============================================================================

// A second top level beside rcw_tb that reads the ports of rcw_tb.dut. Every
// line starts with the bench's core cycle.
module rcw_trace;

  string  path = "";
  int     file = 0;

  initial begin
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "trace: no +trace=FILE given");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "trace: cannot write %s", path);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

  // --------------------------------------------------------------------------
  // AXI4 write masters
  // --------------------------------------------------------------------------

  rcw_trace_axi #(.NAME("ref")) u_ref (
    .file    (file),
    .clk     (rcw_tb.clk),
    .cycle   (rcw_tb.cycle),
    .awid    (rcw_tb.dut.ref_axi_awid),
    .awaddr  (rcw_tb.dut.ref_axi_awaddr),
    .awlen   (rcw_tb.dut.ref_axi_awlen),
    .awsize  (rcw_tb.dut.ref_axi_awsize),
    .awburst (rcw_tb.dut.ref_axi_awburst),
    .awlock  (rcw_tb.dut.ref_axi_awlock),
    .awcache (rcw_tb.dut.ref_axi_awcache),
    .awprot  (rcw_tb.dut.ref_axi_awprot),
    .awqos   (rcw_tb.dut.ref_axi_awqos),
    .awvalid (rcw_tb.dut.ref_axi_awvalid),
    .awready (rcw_tb.dut.ref_axi_awready),
    .wdata   (rcw_tb.dut.ref_axi_wdata),
    .wstrb   (rcw_tb.dut.ref_axi_wstrb),
    .wlast   (rcw_tb.dut.ref_axi_wlast),
    .wvalid  (rcw_tb.dut.ref_axi_wvalid),
    .wready  (rcw_tb.dut.ref_axi_wready),
    .bid     (rcw_tb.dut.ref_axi_bid),
    .bresp   (rcw_tb.dut.ref_axi_bresp),
    .bvalid  (rcw_tb.dut.ref_axi_bvalid),
    .bready  (rcw_tb.dut.ref_axi_bready)
  );

  rcw_trace_axi #(.NAME("dsp")) u_dsp (
    .file    (file),
    .clk     (rcw_tb.clk),
    .cycle   (rcw_tb.cycle),
    .awid    (rcw_tb.dut.dsp_axi_awid),
    .awaddr  (rcw_tb.dut.dsp_axi_awaddr),
    .awlen   (rcw_tb.dut.dsp_axi_awlen),
    .awsize  (rcw_tb.dut.dsp_axi_awsize),
    .awburst (rcw_tb.dut.dsp_axi_awburst),
    .awlock  (rcw_tb.dut.dsp_axi_awlock),
    .awcache (rcw_tb.dut.dsp_axi_awcache),
    .awprot  (rcw_tb.dut.dsp_axi_awprot),
    .awqos   (rcw_tb.dut.dsp_axi_awqos),
    .awvalid (rcw_tb.dut.dsp_axi_awvalid),
    .awready (rcw_tb.dut.dsp_axi_awready),
    .wdata   (rcw_tb.dut.dsp_axi_wdata),
    .wstrb   (rcw_tb.dut.dsp_axi_wstrb),
    .wlast   (rcw_tb.dut.dsp_axi_wlast),
    .wvalid  (rcw_tb.dut.dsp_axi_wvalid),
    .wready  (rcw_tb.dut.dsp_axi_wready),
    .bid     (rcw_tb.dut.dsp_axi_bid),
    .bresp   (rcw_tb.dut.dsp_axi_bresp),
    .bvalid  (rcw_tb.dut.dsp_axi_bvalid),
    .bready  (rcw_tb.dut.dsp_axi_bready)
  );

  // --------------------------------------------------------------------------
  // Core outputs
  // --------------------------------------------------------------------------

  bit         started    = 1'b0;
  logic       last_ready = 1'b0;
  logic [7:0] last_scan  = 8'h00;

  always @(posedge rcw_tb.clk) begin
    if (file != 0) begin
      if (rcw_tb.dut.pic_done) begin
        $fdisplay(file, "%0d pic_done", rcw_tb.cycle);
      end
      if (!started || rcw_tb.dut.rec_ready !== last_ready) begin
        $fdisplay(file, "%0d rec ready=%b", rcw_tb.cycle, rcw_tb.dut.rec_ready);
      end
      if (!started || rcw_tb.dut.scan_out !== last_scan) begin
        $fdisplay(file, "%0d scan_out=%h", rcw_tb.cycle, rcw_tb.dut.scan_out);
      end
      started    <= 1'b1;
      last_ready <= rcw_tb.dut.rec_ready;
      last_scan  <= rcw_tb.dut.scan_out;
    end
  end

  // --------------------------------------------------------------------------
  // Register ring output
  // --------------------------------------------------------------------------

  // The ring line also carries the count of ring_clk edges, since its bytes
  // are timed on that clock
  longint ring_cycle = 0;

  always @(posedge rcw_tb.ring_clk) begin
    if (file != 0 && rcw_tb.dut.ring_o_valid) begin
      $fdisplay(file, "%0d ring edge=%0d data=%h frame=%b",
                rcw_tb.cycle, ring_cycle, rcw_tb.dut.ring_o_data, rcw_tb.dut.ring_o_frame);
    end
    ring_cycle <= ring_cycle + 1;
  end

endmodule
