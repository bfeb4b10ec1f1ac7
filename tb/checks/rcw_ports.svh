// ============================================================================
// rcw_ports.svh  Top-level ports and instance for the netlist benches
// ============================================================================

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

