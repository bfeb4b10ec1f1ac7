// ============================================================================
// rcw_scan_tb.sv  Scan shift bench for the netlist
// ============================================================================

`timescale 1ns/1ps

module rcw_scan_tb;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  logic         rec_valid;
  wire          rec_ready;
  logic         rec_pic_start;
  logic         rec_tile;
  logic [6:0]   rec_ctu_x;
  logic [6:0]   rec_ctu_y;
  logic [1:0]   rec_comp;
  logic [3:0]   rec_blk_x;
  logic [3:0]   rec_blk_y;
  logic [1:0]   rec_row;
  logic [39:0]  rec_data;

  wire  [3:0]   ref_axi_awid;
  wire  [39:0]  ref_axi_awaddr;
  wire  [7:0]   ref_axi_awlen;
  wire  [2:0]   ref_axi_awsize;
  wire  [1:0]   ref_axi_awburst;
  wire          ref_axi_awlock;
  wire  [3:0]   ref_axi_awcache;
  wire  [2:0]   ref_axi_awprot;
  wire  [3:0]   ref_axi_awqos;
  wire          ref_axi_awvalid;
  logic         ref_axi_awready;
  wire  [127:0] ref_axi_wdata;
  wire  [15:0]  ref_axi_wstrb;
  wire          ref_axi_wlast;
  wire          ref_axi_wvalid;
  logic         ref_axi_wready;
  logic [3:0]   ref_axi_bid;
  logic [1:0]   ref_axi_bresp;
  logic         ref_axi_bvalid;
  wire          ref_axi_bready;

  wire  [3:0]   dsp_axi_awid;
  wire  [39:0]  dsp_axi_awaddr;
  wire  [7:0]   dsp_axi_awlen;
  wire  [2:0]   dsp_axi_awsize;
  wire  [1:0]   dsp_axi_awburst;
  wire          dsp_axi_awlock;
  wire  [3:0]   dsp_axi_awcache;
  wire  [2:0]   dsp_axi_awprot;
  wire  [3:0]   dsp_axi_awqos;
  wire          dsp_axi_awvalid;
  logic         dsp_axi_awready;
  wire  [127:0] dsp_axi_wdata;
  wire  [15:0]  dsp_axi_wstrb;
  wire          dsp_axi_wlast;
  wire          dsp_axi_wvalid;
  logic         dsp_axi_wready;
  logic [3:0]   dsp_axi_bid;
  logic [1:0]   dsp_axi_bresp;
  logic         dsp_axi_bvalid;
  wire          dsp_axi_bready;

  wire          pic_done;

  logic [7:0]   ring_i_data;
  logic         ring_i_valid;
  logic         ring_i_frame;
  wire  [7:0]   ring_o_data;
  wire          ring_o_valid;
  wire          ring_o_frame;

  rcw dut (.*);

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------

  // Both domains shift at 100 MHz and in phase, since no chain crosses them
  initial begin
    clk      = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #5;
      clk      = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  localparam int MAX_CYCLES = 65536;

  logic [7:0] stimulus [MAX_CYCLES];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         response;

  initial begin
    test_mode       = 1'b1;
    scan_en         = 1'b1;
    rst_n           = 1'b1;
    ring_rst_n      = 1'b1;
    scan_in         = '0;
    rec_valid       = 1'b0;
    rec_pic_start   = 1'b0;
    rec_tile        = 1'b0;
    rec_ctu_x       = '0;
    rec_ctu_y       = '0;
    rec_comp        = '0;
    rec_blk_x       = '0;
    rec_blk_y       = '0;
    rec_row         = '0;
    rec_data        = '0;
    ref_axi_awready = 1'b0;
    ref_axi_wready  = 1'b0;
    ref_axi_bid     = '0;
    ref_axi_bresp   = '0;
    ref_axi_bvalid  = 1'b0;
    dsp_axi_awready = 1'b0;
    dsp_axi_wready  = 1'b0;
    dsp_axi_bid     = '0;
    dsp_axi_bresp   = '0;
    dsp_axi_bvalid  = 1'b0;
    ring_i_data     = '0;
    ring_i_valid    = 1'b0;
    ring_i_frame    = 1'b0;

    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +stimulus=FILE +response=FILE +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d cycles is more than %0d", cycles, MAX_CYCLES);
    end

    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // Each cycle records the output and then applies the next input, both at
    // the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end

    $fclose(response);
    $finish;
  end

endmodule
