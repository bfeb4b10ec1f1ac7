// ============================================================================
// rcw_tb.sv  Self-checking top-level testbench of the writer
// ============================================================================

module rcw_tb;

  import rcw_pkg::ADDR_W;

  localparam int  MAX_PICTURES    = 4;
  localparam int  CTU_BEATS       = 1536;
  localparam int  WATCHDOG_CYCLES = 200000;
  localparam int  RUN_CYCLES      = 4000000;
  localparam real RING_HALF_NS    = 5.013;
  localparam real RING_PHASE_NS   = 3.71;

  // Ring edges between the release of ring_rst_n and the first byte of the
  // next frame. The node acts on bytes from the fourth edge after the
  // release (specification, section 7), so the first byte of the frame falls
  // on exactly that edge.
  localparam int  RING_RECOVERY_EDGES = 3;

  // clk edges from the release of rst_n until the core leaves reset
  localparam int  CORE_RECOVERY_EDGES = 3;

  // Ring register addresses
  localparam logic [13:0] ID        = 14'h000;
  localparam logic [13:0] COMMIT    = 14'h001;
  localparam logic [13:0] PICTURES  = 14'h002;
  localparam logic [13:0] ERRORS    = 14'h003;
  localparam logic [13:0] PIC_SIZE  = 14'h010;
  localparam logic [13:0] REF_BASE  = 14'h012;
  localparam logic [13:0] PLANE     = 14'h020;
  localparam logic [13:0] STRIDE    = 14'h026;
  localparam logic [13:0] H_COEF    = 14'h040;
  localparam logic [13:0] UNMAPPED  = 14'h030;
  localparam logic [31:0] ID_VALUE  = 32'h5243_5701;

  // ERRORS without the row progress field
  localparam logic [31:0] ERRORS_MASK = 32'hFF00_FFFF;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real    period_ns  = 1.0;
  logic   clk        = 1'b0;
  logic   ring_clk   = 1'b0;
  logic   rst_n      = 1'b1;
  logic   ring_rst_n = 1'b1;
  longint cycle      = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock runs slightly off 10 ns so that its phase to clk drifts
  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_HALF_NS);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic              rec_valid;
  logic              rec_ready;
  logic              rec_pic_start;
  logic              rec_tile;
  logic [6:0]        rec_ctu_x;
  logic [6:0]        rec_ctu_y;
  logic [1:0]        rec_comp;
  logic [3:0]        rec_blk_x;
  logic [3:0]        rec_blk_y;
  logic [1:0]        rec_row;
  logic [39:0]       rec_data;

  logic [3:0]        ref_axi_awid;
  logic [ADDR_W-1:0] ref_axi_awaddr;
  logic [7:0]        ref_axi_awlen;
  logic [2:0]        ref_axi_awsize;
  logic [1:0]        ref_axi_awburst;
  logic              ref_axi_awlock;
  logic [3:0]        ref_axi_awcache;
  logic [2:0]        ref_axi_awprot;
  logic [3:0]        ref_axi_awqos;
  logic              ref_axi_awvalid;
  logic              ref_axi_awready;
  logic [127:0]      ref_axi_wdata;
  logic [15:0]       ref_axi_wstrb;
  logic              ref_axi_wlast;
  logic              ref_axi_wvalid;
  logic              ref_axi_wready;
  logic [3:0]        ref_axi_bid;
  logic [1:0]        ref_axi_bresp;
  logic              ref_axi_bvalid;
  logic              ref_axi_bready;

  logic [3:0]        dsp_axi_awid;
  logic [ADDR_W-1:0] dsp_axi_awaddr;
  logic [7:0]        dsp_axi_awlen;
  logic [2:0]        dsp_axi_awsize;
  logic [1:0]        dsp_axi_awburst;
  logic              dsp_axi_awlock;
  logic [3:0]        dsp_axi_awcache;
  logic [2:0]        dsp_axi_awprot;
  logic [3:0]        dsp_axi_awqos;
  logic              dsp_axi_awvalid;
  logic              dsp_axi_awready;
  logic [127:0]      dsp_axi_wdata;
  logic [15:0]       dsp_axi_wstrb;
  logic              dsp_axi_wlast;
  logic              dsp_axi_wvalid;
  logic              dsp_axi_wready;
  logic [3:0]        dsp_axi_bid;
  logic [1:0]        dsp_axi_bresp;
  logic              dsp_axi_bvalid;
  logic              dsp_axi_bready;

  logic              pic_done;
  logic [7:0]        ring_i_data;
  logic              ring_i_valid;
  logic              ring_i_frame;
  logic [7:0]        ring_o_data;
  logic              ring_o_valid;
  logic              ring_o_frame;
  logic [7:0]        scan_out;

  rcw dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_pic_start   (rec_pic_start),
    .rec_tile        (rec_tile),
    .rec_ctu_x       (rec_ctu_x),
    .rec_ctu_y       (rec_ctu_y),
    .rec_comp        (rec_comp),
    .rec_blk_x       (rec_blk_x),
    .rec_blk_y       (rec_blk_y),
    .rec_row         (rec_row),
    .rec_data        (rec_data),
    .ref_axi_awid    (ref_axi_awid),
    .ref_axi_awaddr  (ref_axi_awaddr),
    .ref_axi_awlen   (ref_axi_awlen),
    .ref_axi_awsize  (ref_axi_awsize),
    .ref_axi_awburst (ref_axi_awburst),
    .ref_axi_awlock  (ref_axi_awlock),
    .ref_axi_awcache (ref_axi_awcache),
    .ref_axi_awprot  (ref_axi_awprot),
    .ref_axi_awqos   (ref_axi_awqos),
    .ref_axi_awvalid (ref_axi_awvalid),
    .ref_axi_awready (ref_axi_awready),
    .ref_axi_wdata   (ref_axi_wdata),
    .ref_axi_wstrb   (ref_axi_wstrb),
    .ref_axi_wlast   (ref_axi_wlast),
    .ref_axi_wvalid  (ref_axi_wvalid),
    .ref_axi_wready  (ref_axi_wready),
    .ref_axi_bid     (ref_axi_bid),
    .ref_axi_bresp   (ref_axi_bresp),
    .ref_axi_bvalid  (ref_axi_bvalid),
    .ref_axi_bready  (ref_axi_bready),
    .dsp_axi_awid    (dsp_axi_awid),
    .dsp_axi_awaddr  (dsp_axi_awaddr),
    .dsp_axi_awlen   (dsp_axi_awlen),
    .dsp_axi_awsize  (dsp_axi_awsize),
    .dsp_axi_awburst (dsp_axi_awburst),
    .dsp_axi_awlock  (dsp_axi_awlock),
    .dsp_axi_awcache (dsp_axi_awcache),
    .dsp_axi_awprot  (dsp_axi_awprot),
    .dsp_axi_awqos   (dsp_axi_awqos),
    .dsp_axi_awvalid (dsp_axi_awvalid),
    .dsp_axi_awready (dsp_axi_awready),
    .dsp_axi_wdata   (dsp_axi_wdata),
    .dsp_axi_wstrb   (dsp_axi_wstrb),
    .dsp_axi_wlast   (dsp_axi_wlast),
    .dsp_axi_wvalid  (dsp_axi_wvalid),
    .dsp_axi_wready  (dsp_axi_wready),
    .dsp_axi_bid     (dsp_axi_bid),
    .dsp_axi_bresp   (dsp_axi_bresp),
    .dsp_axi_bvalid  (dsp_axi_bvalid),
    .dsp_axi_bready  (dsp_axi_bready),
    .pic_done        (pic_done),
    .ring_i_data     (ring_i_data),
    .ring_i_valid    (ring_i_valid),
    .ring_i_frame    (ring_i_frame),
    .ring_o_data     (ring_o_data),
    .ring_o_valid    (ring_o_valid),
    .ring_o_frame    (ring_o_frame)
  );

  // --------------------------------------------------------------------------
  // Models around the design
  // --------------------------------------------------------------------------

  rcw_tb_backend u_backend (
    .clk           (clk),
    .cycle         (cycle),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_pic_start (rec_pic_start),
    .rec_tile      (rec_tile),
    .rec_ctu_x     (rec_ctu_x),
    .rec_ctu_y     (rec_ctu_y),
    .rec_comp      (rec_comp),
    .rec_blk_x     (rec_blk_x),
    .rec_blk_y     (rec_blk_y),
    .rec_row       (rec_row),
    .rec_data      (rec_data)
  );

  rcw_tb_axi_slave u_ref (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .awid    (ref_axi_awid),
    .awaddr  (ref_axi_awaddr),
    .awlen   (ref_axi_awlen),
    .awsize  (ref_axi_awsize),
    .awburst (ref_axi_awburst),
    .awlock  (ref_axi_awlock),
    .awcache (ref_axi_awcache),
    .awprot  (ref_axi_awprot),
    .awqos   (ref_axi_awqos),
    .awvalid (ref_axi_awvalid),
    .awready (ref_axi_awready),
    .wdata   (ref_axi_wdata),
    .wstrb   (ref_axi_wstrb),
    .wlast   (ref_axi_wlast),
    .wvalid  (ref_axi_wvalid),
    .wready  (ref_axi_wready),
    .bid     (ref_axi_bid),
    .bresp   (ref_axi_bresp),
    .bvalid  (ref_axi_bvalid),
    .bready  (ref_axi_bready)
  );

  rcw_tb_axi_slave u_dsp (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .awid    (dsp_axi_awid),
    .awaddr  (dsp_axi_awaddr),
    .awlen   (dsp_axi_awlen),
    .awsize  (dsp_axi_awsize),
    .awburst (dsp_axi_awburst),
    .awlock  (dsp_axi_awlock),
    .awcache (dsp_axi_awcache),
    .awprot  (dsp_axi_awprot),
    .awqos   (dsp_axi_awqos),
    .awvalid (dsp_axi_awvalid),
    .awready (dsp_axi_awready),
    .wdata   (dsp_axi_wdata),
    .wstrb   (dsp_axi_wstrb),
    .wlast   (dsp_axi_wlast),
    .wvalid  (dsp_axi_wvalid),
    .wready  (dsp_axi_wready),
    .bid     (dsp_axi_bid),
    .bresp   (dsp_axi_bresp),
    .bvalid  (dsp_axi_bvalid),
    .bready  (dsp_axi_bready)
  );

  rcw_tb_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_i_data  (ring_i_data),
    .ring_i_valid (ring_i_valid),
    .ring_i_frame (ring_i_frame),
    .ring_o_data  (ring_o_data),
    .ring_o_valid (ring_o_valid),
    .ring_o_frame (ring_o_frame)
  );

  task automatic fail(input string why);
    $display("BENCH FAIL %s", why);
    $error("%s", why);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  string       test   = "workload";
  string       folder = "";

  int          pictures       = 0;
  int          beats          = 0;
  int          ctus           = 0;
  int          ref_words      = 0;
  int          dsp_bytes      = 0;
  longint      ctu_cycles     = 0;
  int          first_expected = 0;
  longint      ctu_time  [int];

  // Register writes of each picture, in file order
  int          write_picture [$];
  logic [13:0] write_address [$];
  logic [31:0] write_data    [$];
  logic [31:0] setting       [0:MAX_PICTURES-1][0:127] = '{default: '{default: '0}};

  // Input order of CTUs and the first beat of each picture
  int          ctu_picture [$];
  int          ctu_x_of    [$];
  int          ctu_y_of    [$];
  int          ctu_tile_of [$];
  int          picture_first_beat [0:MAX_PICTURES] = '{default: 0};

  task automatic read_meta(input string path);
    int     file;
    string  text;
    string  key;
    string  kind;
    int     index;
    longint value;
    int     picture;
    logic [39:0] low;
    logic [39:0] high;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text[0] == "#") begin
        continue;
      end
      void'($sscanf(text, "%s", key));
      if (key == "ctu_time") begin
        if ($sscanf(text, "%s %d %d", key, index, value) != 3) begin
          fail($sformatf("unreadable line in %s: %s", path, text));
        end
        ctu_time[index] = value;
      end else if (key == "region") begin
        if ($sscanf(text, "%s %d %s %h %h", key, picture, kind, low, high) != 5) begin
          fail($sformatf("unreadable line in %s: %s", path, text));
        end
        if (kind == "ref") begin
          u_ref.add_region(picture, 0, low, high);
        end else if (kind == "y") begin
          u_dsp.add_region(picture, 0, low, high);
        end else if (kind == "cb") begin
          u_dsp.add_region(picture, 1, low, high);
        end else if (kind == "cr") begin
          u_dsp.add_region(picture, 2, low, high);
        end else begin
          fail($sformatf("unknown region kind %s in %s", kind, path));
        end
      end else begin
        if ($sscanf(text, "%s %d", key, value) != 2) begin
          fail($sformatf("unreadable line in %s: %s", path, text));
        end
        case (key)
          "pictures":            pictures       = int'(value);
          "beats":               beats          = int'(value);
          "ctus":                ctus           = int'(value);
          "ref_words":           ref_words      = int'(value);
          "dsp_bytes":           dsp_bytes      = int'(value);
          "ctu_cycles":          ctu_cycles     = value;
          "expect_from_picture": first_expected = int'(value);
          default:               fail($sformatf("unknown key %s in %s", key, path));
        endcase
      end
    end
    $fclose(file);
    if (pictures < 1 || pictures > MAX_PICTURES) begin
      fail($sformatf("%s gives %0d pictures", path, pictures));
    end
    if (ctus * CTU_BEATS != beats) begin
      fail($sformatf("%s gives %0d beats for %0d CTUs", path, beats, ctus));
    end
  endtask

  task automatic read_ring(input string path);
    int          file;
    string       text;
    int          picture;
    logic [13:0] address;
    logic [31:0] data;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text[0] == "#") begin
        continue;
      end
      if ($sscanf(text, "%d %h %h", picture, address, data) != 3 || picture >= pictures || address > 14'h07F) begin
        fail($sformatf("unreadable line in %s: %s", path, text));
      end
      write_picture.push_back(picture);
      write_address.push_back(address);
      write_data.push_back(data);
      setting[picture][address] = data;
    end
    $fclose(file);
  endtask

  // Picture and CTU order, from the first beat of each CTU
  task automatic read_order();
    logic [67:0] beat;
    int          picture;
    picture = -1;
    for (int index = 0; index < beats; index++) begin
      beat = u_backend.beats[index];
      if (beat[67]) begin
        picture = picture + 1;
        if (index % CTU_BEATS != 0 || picture >= pictures) begin
          fail($sformatf("picture start on beat %0d", index));
        end
        picture_first_beat[picture] = index;
      end
      if (index % CTU_BEATS == 0) begin
        if (picture < 0 || beat[51:40] != 12'h000) begin
          fail($sformatf("beat %0d does not start a CTU", index));
        end
        ctu_picture.push_back(picture);
        ctu_tile_of.push_back(int'(beat[66]));
        ctu_x_of.push_back(int'(beat[65:59]));
        ctu_y_of.push_back(int'(beat[58:52]));
      end
    end
    if (picture != pictures - 1) begin
      fail($sformatf("%0d picture starts for %0d pictures", picture + 1, pictures));
    end
    picture_first_beat[pictures] = beats;
  endtask

  task automatic load_case();
    int          lines;
    int          width;
    int          columns;
    logic [39:0] ref_base;
    folder = {"tests/cases/", test};
    read_meta({folder, "/meta.txt"});
    read_ring({folder, "/ring.txt"});
    u_backend.load({folder, "/beats.hex"}, beats);
    read_order();

    u_ref.name           = "reference";
    u_ref.display        = 1'b0;
    u_ref.pictures       = pictures;
    u_ref.first_expected = first_expected;
    u_dsp.name           = "display";
    u_dsp.display        = 1'b1;
    u_dsp.pictures       = pictures;
    u_dsp.first_expected = first_expected;
    for (int picture = 0; picture < pictures; picture++) begin
      if (u_ref.region_count[picture] != 1 || u_dsp.region_count[picture] != 3) begin
        fail($sformatf("regions of picture %0d are incomplete", picture));
      end
      for (int plane = 0; plane < 3; plane++) begin
        u_dsp.plane_base[picture][plane]   = {setting[picture][PLANE + 2 * plane + 1][7:0],
                                              setting[picture][PLANE + 2 * plane]};
        u_dsp.plane_stride[picture][plane] = 40'(setting[picture][STRIDE + plane][15:0]);
      end
    end

    u_ref.load_reference({folder, "/ref.hex"}, lines);
    if (lines != ref_words) begin
      fail($sformatf("ref.hex has %0d words where meta.txt gives %0d", lines, ref_words));
    end
    u_dsp.load_display({folder, "/dsp.hex"}, lines);
    if (lines != dsp_bytes) begin
      fail($sformatf("dsp.hex has %0d bytes where meta.txt gives %0d", lines, dsp_bytes));
    end

    for (int index = 0; index < ctus; index++) begin
      width    = int'(setting[ctu_picture[index]][PIC_SIZE][12:0]);
      columns  = (width + 63) / 64;
      ref_base = {setting[ctu_picture[index]][REF_BASE + 1][7:0], setting[ctu_picture[index]][REF_BASE]};
      u_ref.add_slot(ctu_picture[index], ref_base + 40'((ctu_y_of[index] * columns + ctu_x_of[index]) * 8192));
    end
    $display("case %s: %0d pictures, %0d CTUs, %0d beats, %0d reference words, %0d display bytes",
             test, pictures, ctus, beats, ref_words, dsp_bytes);
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  function automatic logic [31:0] read_mask(input logic [13:0] address);
    case (address)
      14'h010, 14'h016, 14'h017:                   return 32'h1FFF_1FFF;
      14'h011:                                     return 32'h0000_007F;
      14'h012, 14'h020, 14'h022, 14'h024:          return 32'hFFFF_FFFF;
      14'h013, 14'h021, 14'h023, 14'h025:          return 32'h0000_00FF;
      14'h014, 14'h015, 14'h018, 14'h019:          return 32'h0001_FFFF;
      14'h01A, 14'h01B, 14'h01C, 14'h01D:          return 32'h07FF_FFFF;
      14'h01E, 14'h01F:                            return 32'h0000_1FFF;
      14'h026, 14'h027, 14'h028:                   return 32'h0000_FFFF;
      default:                                     return (address >= 14'h040) ? 32'hFFFF_FFFF : 32'h0000_0000;
    endcase
  endfunction

  // Writes a picture's settings and, unless told not to, its commit
  task automatic program_picture(input int picture, input bit readback, input bit commit);
    logic [31:0] data;
    bit          committed;
    u_ring.wait_commit_free(2000);
    committed = 1'b0;
    for (int index = 0; index < write_picture.size(); index++) begin
      if (write_picture[index] == picture) begin
        if (committed) begin
          fail($sformatf("ring.txt has writes after the commit of picture %0d", picture));
        end
        if (write_address[index] == COMMIT) begin
          if (write_data[index] != 32'h1) begin
            fail($sformatf("ring.txt writes %08h to COMMIT", write_data[index]));
          end
          committed = 1'b1;
          if (readback) begin
            check_settings(picture);
          end
          if (commit) begin
            u_ring.write(COMMIT, 32'h1);
          end
        end else begin
          u_ring.write(write_address[index], write_data[index]);
        end
      end
    end
    if (!committed) begin
      fail($sformatf("ring.txt has no commit for picture %0d", picture));
    end
  endtask

  task automatic check_settings(input int picture);
    for (int index = 0; index < write_picture.size(); index++) begin
      if (write_picture[index] == picture && write_address[index] != COMMIT) begin
        u_ring.expect_read(write_address[index], 32'hFFFF_FFFF,
                           write_data[index] & read_mask(write_address[index]));
      end
    end
  endtask

  // Frames for other nodes, the ID and an unmapped address
  task automatic ring_basics();
    logic        ack;
    logic [31:0] data;
    u_ring.expect_read(ID, 32'hFFFF_FFFF, ID_VALUE);
    u_ring.access(8'h02, 1'b1, COMMIT, 32'h0000_0001, ack, data);
    if (ack !== 1'b0) begin
      fail("a write for another node came back acknowledged");
    end
    u_ring.access(8'h01, 1'b0, ID, 32'hA5C3_0F96, ack, data);
    if (ack !== 1'b0) begin
      fail("a read for another node came back acknowledged");
    end
    u_ring.access(8'h00, 1'b0, UNMAPPED, 32'h1234_5678, ack, data);
    if (ack !== 1'b0) begin
      fail("a read of an unmapped address came back acknowledged");
    end
    u_ring.access(8'h00, 1'b1, UNMAPPED, 32'h8765_4321, ack, data);
    if (ack !== 1'b0) begin
      fail("a write to an unmapped address came back acknowledged");
    end
    u_ring.expect_read(COMMIT, 32'hFFFF_FFFF, 32'h0);

    // Every status field, row progress included, reads 0 out of reset
    #(1100.0);
    u_ring.expect_read(PICTURES, 32'hFFFF_FFFF, 32'h0);
    u_ring.expect_read(ERRORS, 32'hFFFF_FFFF, 32'h0);
  endtask

  // Status is a snapshot that can be 1 us old, so it is read after a wait
  task automatic check_status(input int done, input int commits, input logic [31:0] errors);
    #(1100.0);
    u_ring.expect_read(PICTURES, 32'hFFFF_FFFF, {16'(commits), 16'(done)});
    u_ring.expect_read(ERRORS, ERRORS_MASK, errors);
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  bit     armed           = 1'b0;
  bit     core_reset      = 1'b0;
  int     reset_edges     = 0;
  bit     writes_barred   = 1'b0;
  bit     done_barred     = 1'b0;
  int     done_base       = 0;
  int     done_count      = 0;
  longint done_cycle      [0:MAX_PICTURES-1] = '{default: 0};
  bit     done_last       = 1'b0;
  longint progress        = 0;
  int     ring_frames     = 0;

  always @(posedge clk) begin
    if (armed) begin
      if ((rec_valid && rec_ready) || (ref_axi_awvalid && ref_axi_awready) || (ref_axi_wvalid && ref_axi_wready)
          || (ref_axi_bvalid && ref_axi_bready) || (dsp_axi_awvalid && dsp_axi_awready)
          || (dsp_axi_wvalid && dsp_axi_wready) || (dsp_axi_bvalid && dsp_axi_bready)
          || u_ring.frames != ring_frames) begin
        progress    = cycle;
        ring_frames = u_ring.frames;
      end

      if (!rst_n) begin
        reset_edges = reset_edges + 1;
        if (core_reset) begin
          check_reset_outputs(reset_edges > 1);
        end
      end else begin
        reset_edges = 0;
        if ($isunknown({rec_ready, pic_done})) begin
          fail("rec_ready or pic_done unknown");
        end
        if (writes_barred && (ref_axi_awvalid || ref_axi_wvalid || dsp_axi_awvalid || dsp_axi_wvalid)) begin
          fail("write issued after the core reset and before a new commit");
        end
        if (pic_done) begin
          check_pic_done();
        end
        done_last = pic_done;
      end
    end
  end

  // After the first edge in reset no port may take a transfer
  task automatic check_reset_outputs(input bit settled);
    if (ref_axi_awvalid || ref_axi_wvalid || ref_axi_bready || dsp_axi_awvalid || dsp_axi_wvalid || dsp_axi_bready) begin
      fail("AXI valid or ready output high during rst_n");
    end
    if (settled && rec_ready) begin
      fail("rec_ready high after the first edge of rst_n");
    end
    if (settled && pic_done) begin
      fail("pic_done high during rst_n");
    end
  endtask

  // Release of rst_n, checked from the power-on reset on. No AXI4 valid or
  // ready output may be high at an edge at which the core is still in
  // reset, up to the third. BREADY is a registered output, so it rises at
  // the first edge out of reset and must be high from the edge after.
  bit reset_applied = 1'b0;
  int release_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_applied = 1'b1;
      release_edges = 0;
    end else if (reset_applied) begin
      if (release_edges <= CORE_RECOVERY_EDGES + 1) begin
        release_edges = release_edges + 1;
      end
      check_release_outputs();
    end
  end

  task automatic check_release_outputs();
    if (release_edges <= CORE_RECOVERY_EDGES
        && (ref_axi_awvalid !== 1'b0 || ref_axi_wvalid !== 1'b0 || ref_axi_bready !== 1'b0
            || dsp_axi_awvalid !== 1'b0 || dsp_axi_wvalid !== 1'b0 || dsp_axi_bready !== 1'b0)) begin
      fail($sformatf("AXI valid or ready output not low at edge %0d after rst_n rose, with the core in reset",
                     release_edges));
    end
    if (release_edges > CORE_RECOVERY_EDGES + 1 && (ref_axi_bready !== 1'b1 || dsp_axi_bready !== 1'b1)) begin
      fail($sformatf("BREADY not high at cycle %0d with the core out of reset (reference %b, display %b)",
                     cycle, ref_axi_bready, dsp_axi_bready));
    end
  endtask

  always @(negedge clk) begin
    if (armed && core_reset && !rst_n && reset_edges > 0 && rec_ready) begin
      fail("rec_ready still high after the first edge of rst_n");
    end
  end

  task automatic check_pic_done();
    int picture;
    picture = done_base + done_count;
    if (done_last) begin
      fail("pic_done high for more than one cycle");
    end
    if (done_barred || picture >= pictures) begin
      fail($sformatf("pic_done pulse %0d not expected", done_count));
    end
    if (!u_ref.complete[picture] || !u_dsp.complete[picture]) begin
      fail($sformatf("pic_done for picture %0d before its image is complete (reference %b, display %b)",
                     picture, u_ref.complete[picture], u_dsp.complete[picture]));
    end
    if (!u_ref.acknowledged[picture] || !u_dsp.acknowledged[picture]
        || u_ref.ack_cycle[picture] >= cycle || u_dsp.ack_cycle[picture] >= cycle) begin
      fail($sformatf("pic_done for picture %0d before the response to its last burst", picture));
    end
    done_cycle[picture] = cycle;
    done_count = done_count + 1;
  endtask

  // Watchdog
  initial begin
    forever begin
      #(4096.0 * period_ns);
      if (armed && cycle - progress > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d cycles (%0d beats taken, %0d pictures done, %0d reference and %0d display bytes not written)",
                       WATCHDOG_CYCLES, u_backend.next, done_count, u_ref.bytes_left(), u_dsp.bytes_left()));
      end
      if (cycle > RUN_CYCLES) begin
        fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLES));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Both resets are asserted once away from time 0, so that every register
  // with an asynchronous reset sees a falling edge
  task automatic power_on_reset();
    #(2.3);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(8);
    progress     = cycle;
    armed        = 1'b1;
    u_ref.armed  = 1'b1;
    u_dsp.armed  = 1'b1;
    u_ring.armed = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic set_slaves(input int ready_percent, input int latency_min, input int latency_max,
                            input int hold_chance, input int hold_max);
    u_ref.ready_percent = ready_percent;
    u_ref.latency_min   = latency_min;
    u_ref.latency_max   = latency_max;
    u_ref.hold_chance   = hold_chance;
    u_ref.hold_max      = hold_max;
    u_dsp.ready_percent = ready_percent;
    u_dsp.latency_min   = latency_min;
    u_dsp.latency_max   = latency_max;
    u_dsp.hold_chance   = hold_chance;
    u_dsp.hold_max      = hold_max;
  endtask

  task automatic stream(input int limit);
    u_backend.limit = limit;
  endtask

  task automatic wait_beats(input int count);
    while (u_backend.next < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_pictures();
    while (done_count < pictures - done_base) begin
      @(posedge clk);
    end
  endtask

  // Memory images, idle ports and status at the end of every run
  task automatic finish_run(input int done, input int commits, input logic [31:0] errors);
    wait_pictures();
    wait_cycles(2000);
    if (u_backend.next != beats) begin
      fail($sformatf("%0d of %0d beats taken", u_backend.next, beats));
    end
    u_ref.check_complete();
    u_dsp.check_complete();
    check_status(done, commits, errors);
    u_ref.check_complete();
    u_dsp.check_complete();
  endtask

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  function automatic longint measured_ctu_time(input int index);
    if (index == ctus - 1) begin
      return u_backend.stamp[beats - 1] + 1 - u_backend.stamp[index * CTU_BEATS];
    end
    return u_backend.stamp[(index + 1) * CTU_BEATS] - u_backend.stamp[index * CTU_BEATS];
  endfunction

  // The first idle cycle between two beats of a CTU, for the failure report
  function automatic string first_gap(input int index);
    int first;
    first = index * CTU_BEATS;
    for (int beat = first + 1; beat < first + CTU_BEATS; beat++) begin
      if (u_backend.stamp[beat] - u_backend.stamp[beat - 1] != 1) begin
        return $sformatf("beat %0d of the CTU taken %0d cycles after the one before, at cycle %0d",
                         beat - first, u_backend.stamp[beat] - u_backend.stamp[beat - 1], u_backend.stamp[beat]);
      end
    end
    return "no idle cycle inside the CTU";
  endfunction

  task automatic check_ctu_times();
    longint measured;
    for (int index = 0; index < ctus; index++) begin
      if (!ctu_time.exists(index)) begin
        fail($sformatf("meta.txt has no ctu_time for CTU %0d", index));
      end
      measured = measured_ctu_time(index);
      if (measured != ctu_time[index]) begin
        fail($sformatf("CTU %0d (x %0d, y %0d, tile %0d) took %0d cycles, the pacing rule gives %0d (%s)",
                       index, ctu_x_of[index], ctu_y_of[index], ctu_tile_of[index], measured, ctu_time[index],
                       first_gap(index)));
      end
    end
    $display("timing: all %0d CTU times match the pacing rule", ctus);
  endtask

  task automatic report_figure();
    longint span;
    longint figure;
    span   = u_backend.stamp[beats - 1] - u_backend.stamp[0] + 1;
    figure = (span + ctus - 1) / ctus;
    $display("FIGURE ctu_cycles %0d", figure);
    if (figure != ctu_cycles) begin
      fail($sformatf("ctu_cycles %0d, the pacing rule gives %0d", figure, ctu_cycles));
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Whole pictures at full rate, every commit in place before the stream
  task automatic run_full_rate(input bit figure, input bit held_row);
    set_slaves(100, 16, 16, 0, 0);
    if (held_row) begin
      hold_last_row();
    end
    program_picture(0, 1'b1, 1'b1);
    for (int picture = 1; picture < pictures && picture < 2; picture++) begin
      program_picture(picture, 1'b0, 1'b1);
    end
    u_ring.wait_commit_free(2000);
    stream(beats);
    for (int picture = 2; picture < pictures; picture++) begin
      program_picture(picture, 1'b0, 1'b1);
    end
    if (held_row) begin
      check_row_progress();
    end
    finish_run(pictures, pictures, 32'h0);
    if (figure) begin
      report_figure();
    end
    check_ctu_times();
  endtask

  // Rows above the held bottom row of the last picture
  int rows_above = 0;

  // The responses to the reference bursts of the last picture's bottom CTU
  // row are held, so that every row above it is complete and that row is not
  task automatic hold_last_row();
    int          last;
    bit          bottom_seen;
    logic [39:0] lowest;
    last        = pictures - 1;
    rows_above  = ctu_y_of[ctus - 1];
    bottom_seen = 1'b0;
    lowest      = '1;
    for (int index = 0; index < ctus; index++) begin
      if (ctu_picture[index] == last) begin
        if (ctu_y_of[index] > rows_above || (bottom_seen && ctu_y_of[index] < rows_above)) begin
          fail("the bottom CTU row of the last picture does not come last");
        end
        if (ctu_y_of[index] == rows_above) begin
          bottom_seen = 1'b1;
          if (u_ref.slot_base[index] < lowest) begin
            lowest = u_ref.slot_base[index];
          end
        end
      end
    end
    if (rows_above == 0) begin
      fail("the last picture has one CTU row, so no row is complete under the hold");
    end
    u_ref.hold_address = lowest;
    u_ref.hold_upper   = 1'b1;
  endtask

  // ERRORS must give the rows above the held row as complete once the
  // display copy is in memory. The field is read in eight snapshots, because
  // a row flag that toggles shows in only some of them.
  task automatic check_row_progress();
    int last;
    last = pictures - 1;
    while (!(u_backend.next == beats && done_count == last && u_dsp.complete[last] && u_dsp.idle())) begin
      @(posedge clk);
    end
    wait_cycles(100);
    if (u_ref.outstanding == 0) begin
      fail("no reference response held in the bottom CTU row");
    end
    for (int read = 0; read < 8; read++) begin
      #(1100.0 + 7.3 * read);
      u_ring.expect_read(ERRORS, 32'hFFFF_FFFF, {8'h00, 8'(rows_above), 16'h0000});
    end
    u_ring.expect_read(PICTURES, 32'hFFFF_FFFF, {16'(pictures), 16'(last)});
    $display("%s: %0d rows complete under %0d held reference responses", test, rows_above, u_ref.outstanding);
    u_ref.hold_upper = 1'b0;
  endtask

  // Some CTU row must start with tile column 1
  task automatic check_tile_order();
    bit seen_row [int];
    bit crossed;
    crossed = 1'b0;
    for (int index = 0; index < ctus; index++) begin
      if (!seen_row.exists(ctu_picture[index] * 256 + ctu_y_of[index])) begin
        seen_row[ctu_picture[index] * 256 + ctu_y_of[index]] = 1'b1;
        crossed = crossed | (ctu_tile_of[index] == 1);
      end
    end
    if (!crossed) begin
      fail("no CTU row of the case starts with tile column 1");
    end
  endtask

  task automatic run_backpressure();
    int bottom_first;

    // First beat of the bottom CTU row, which comes last
    bottom_first = beats;
    for (int index = ctus - 1; index >= 0 && ctu_y_of[index] == ctu_y_of[ctus - 1]; index--) begin
      bottom_first = index * CTU_BEATS;
    end

    u_backend.gap_percent = 20;
    set_slaves(60, 1, 80, 3000, 1500);
    program_picture(0, 1'b1, 1'b1);
    stream(beats);
    for (int picture = 1; picture < pictures; picture++) begin
      program_picture(picture, 1'b0, 1'b1);
    end

    // The bottom CTU row comes without gaps. Its flush at ratio 1.0 has six
    // output lines a block row, so the vertical work paces the input and the
    // line segments of consecutive blocks follow each other without a gap,
    // the last Cr segment of CTU 0 and the first luma segment of CTU 1 among
    // them.
    fork
      begin
        wait_beats(bottom_first);
        u_backend.gap_percent = 0;
      end
    join_none

    // Each master in turn meets its limit of bursts without a response. The
    // display master is held long enough, three times, for the stall to
    // reach the input.
    u_ref.hold_at_limit(20000, 400);
    for (int round = 0; round < 3; round++) begin
      u_dsp.hold_at_limit(20000, 3000);
      wait_cycles(200);
    end

    finish_run(pictures, pictures, 32'h0);
    $display("backpressure: at most %0d reference and %0d display bursts waited for a response",
             u_ref.most_waiting, u_dsp.most_waiting);
    if (u_ref.most_waiting < 4 || u_dsp.most_waiting < 4) begin
      fail("responses held back but no bursts piled up");
    end
  endtask

  // Picture 1 is committed only after the last beat of picture 0, and its
  // first beat must wait for that commit
  task automatic run_two_pictures();
    longint commit_cycle;
    int     second;
    set_slaves(100, 200, 200, 0, 0);
    second = picture_first_beat[1];
    program_picture(0, 1'b1, 1'b1);
    u_ring.wait_commit_free(2000);
    stream(beats);
    program_picture(1, 1'b0, 1'b0);
    wait_beats(second);
    wait_cycles(100);
    if (u_backend.next != second || !rec_valid) begin
      fail("first beat of picture 1 taken before its commit");
    end
    commit_cycle = cycle;
    u_ring.write(COMMIT, 32'h1);
    finish_run(2, 2, 32'h0);
    if (u_backend.stamp[second] <= commit_cycle) begin
      fail("first beat of picture 1 taken before its commit");
    end
    $display("two_pictures: picture 1 started %0d cycles after its commit was sent and %0d cycles before pic_done of picture 0",
             u_backend.stamp[second] - commit_cycle, done_cycle[0] - u_backend.stamp[second]);
  endtask

  // Asserted between edges, held for six cycles and released on a falling
  // edge. The fabric ports of both slaves are reset with it.
  task automatic pulse_core_reset();
    #(0.37 * period_ns);
    core_reset = 1'b1;
    rst_n      = 1'b0;
    #(0.01);
    check_reset_outputs(1'b0);
    wait_cycles(6);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A core reset in picture 0, with picture 1 committed and picture 2's
  // commit pending, then pictures 1 and 2 committed again. A second reset
  // comes between pictures 1 and 2, and picture 2's first beat is offered
  // from the first cycle after it.
  task automatic run_reset();
    int second;
    int third;
    int waited;
    second = picture_first_beat[1];
    third  = picture_first_beat[2];
    if (first_expected != 1 || pictures != 3) begin
      fail("reset case must have three pictures and expect pictures from 1");
    end
    set_slaves(45, 4, 40, 0, 0);
    u_ref.error_kind   = 1;
    u_ref.error_first  = 0;
    u_dsp.error_kind   = 2;
    u_dsp.error_first  = 0;
    u_ref.aborted_open = 1'b1;
    u_dsp.aborted_open = 1'b1;

    program_picture(0, 1'b1, 1'b1);
    program_picture(1, 1'b0, 1'b1);
    program_picture(2, 1'b0, 1'b1);
    u_ring.expect_read(COMMIT, 32'h1, 32'h1);

    // Errors before the reset, seen in ERRORS
    done_barred = 1'b1;
    stream(CTU_BEATS + 256);
    waited = 0;
    while (u_ref.responses < 1 || u_dsp.responses < 1) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 50000) begin
        fail("no response on both masters in the first CTU");
      end
    end
    check_status(0, 2, 32'h0000_0006);

    // First reset in CTU 1, with a burst open on each master
    stream(beats);
    while (!(u_backend.next > CTU_BEATS + 256 && u_ref.mid_burst() && u_dsp.mid_burst())) begin
      @(posedge clk);
      if (u_backend.next >= second - 32) begin
        fail("no point in CTU 1 with both masters inside a burst");
      end
    end
    $display("reset: first rst_n at cycle %0d, beat %0d", cycle, u_backend.next);
    pulse_core_reset();
    writes_barred = 1'b1;
    done_barred   = 1'b0;
    done_base     = first_expected;

    // The old picture's beats are taken and dropped, then picture 1 waits
    // for a commit. The commit pending at the reset is counted as dropped.
    wait_beats(second);
    wait_cycles(500);
    if (u_backend.next != second) begin
      fail("first beat of picture 1 taken with no commit after the reset");
    end
    check_status(0, 0, 32'h0000_0100);
    u_ring.expect_read(COMMIT, 32'h1, 32'h0);
    stream(third);
    program_picture(1, 1'b1, 1'b0);
    writes_barred = 1'b0;
    u_ring.write(COMMIT, 32'h1);
    while (done_count < 1) begin
      @(posedge clk);
    end
    wait_cycles(200);

    // Second reset with nothing in flight
    $display("reset: second rst_n at cycle %0d, beat %0d", cycle, u_backend.next);
    fork
      pulse_core_reset();
      begin
        wait_cycles(2);
        stream(beats);
      end
    join
    writes_barred = 1'b1;
    done_base     = 2;
    done_count    = 0;
    check_status(0, 0, 32'h0000_0000);
    if (u_backend.next != third) begin
      fail("first beat of picture 2 taken with no commit after the second reset");
    end
    program_picture(2, 1'b0, 1'b0);
    writes_barred = 1'b0;
    u_ring.write(COMMIT, 32'h1);
    finish_run(1, 1, 32'h0000_0000);
  endtask

  // Ring reset while the frame that commits picture 1 is coming back. Both
  // slaves hold AWREADY low until they see WVALID, and raise WREADY only once
  // they hold an address, so a master whose W beats wait for AWREADY never
  // writes.
  task automatic run_ring_reset();
    logic [31:0] data;
    set_slaves(100, 10, 10, 0, 0);
    u_ref.aw_waits_w = 1'b1;
    u_dsp.aw_waits_w = 1'b1;
    program_picture(0, 1'b1, 1'b1);
    u_ring.wait_commit_free(2000);
    stream(beats);
    program_picture(1, 1'b0, 1'b0);
    ring_reset(1'b1, COMMIT, 32'h1);
    u_ring.expect_read(COMMIT, 32'hFFFF_FFFF, 32'h0);
    u_ring.expect_read(PIC_SIZE, 32'hFFFF_FFFF, setting[1][PIC_SIZE] & read_mask(PIC_SIZE));
    #(1100.0);
    u_ring.read(PICTURES, data);
    if (data[31:16] == 16'd1) begin
      $display("ring_reset: commit of picture 1 was lost, committing again");
      u_ring.write(COMMIT, 32'h1);
    end else if (data[31:16] == 16'd2) begin
      $display("ring_reset: commit of picture 1 was taken before the ring reset");
    end else begin
      fail($sformatf("PICTURES reads %08h after the ring reset", data));
    end
    finish_run(2, 2, 32'h0);
    $display("ring_reset: %0d reference and %0d display bursts through slaves that wait for WVALID",
             u_ref.responses, u_dsp.responses);
  endtask

  // rst_n alone, held for 8 us with the status of a finished run. Every read
  // of PICTURES and ERRORS during the reset returns the value from before it
  // or 0, never a mixture, and 0 once it starts 1 us or more after rst_n
  // fell. Both clocks run and ring_rst_n stays high.
  task automatic check_status_through_reset();
    logic [31:0] before_pictures;
    logic [31:0] before_errors;
    logic [31:0] data_pictures;
    logic [31:0] data_errors;
    realtime     fell;
    realtime     started;
    int          late_reads;
    u_ring.read(PICTURES, before_pictures);
    u_ring.read(ERRORS, before_errors);
    if (before_pictures == 32'h0 || before_errors == 32'h0) begin
      fail("status is 0 before the reset, so its clearing cannot show");
    end

    #(0.37 * period_ns);
    core_reset = 1'b1;
    rst_n      = 1'b0;
    fell       = $realtime;
    late_reads = 0;
    while ($realtime - fell < 8000.0) begin
      started = $realtime;
      u_ring.read(PICTURES, data_pictures);
      u_ring.read(ERRORS, data_errors);
      if (started - fell >= 1000.0) begin
        late_reads = late_reads + 1;
        if (data_pictures !== 32'h0 || data_errors !== 32'h0) begin
          fail($sformatf("%0.1f ns into rst_n PICTURES reads %08h and ERRORS %08h, expected 0",
                         started - fell, data_pictures, data_errors));
        end
      end else if ((data_pictures !== 32'h0 && data_pictures !== before_pictures)
                   || (data_errors !== 32'h0 && data_errors !== before_errors)) begin
        fail($sformatf("%0.1f ns into rst_n PICTURES reads %08h and ERRORS %08h, neither the values before (%08h, %08h) nor 0",
                       started - fell, data_pictures, data_errors, before_pictures, before_errors));
      end
      #(290.0);
    end
    if (late_reads < 10) begin
      fail($sformatf("only %0d status reads from 1 us into rst_n", late_reads));
    end
    @(negedge clk);
    rst_n         = 1'b1;
    writes_barred = 1'b1;
    done_base     = pictures;
    done_count    = 0;
    check_status(0, 0, 32'h0);
    $display("%s: %0d reads from 1 us into an 8 us rst_n returned 0, after %08h and %08h",
             test, late_reads, before_pictures, before_errors);
  endtask

  // Asserted between edges once the node has taken the whole frame and five
  // bytes have come back. It is released one nanosecond after an edge, so the
  // caller's next access starts on the first edge that sees it released.
  task automatic ring_reset(input logic write, input logic [13:0] address, input logic [31:0] data);
    u_ring.launch(8'h00, write, address, data);
    while (u_ring.seen_count < 5) begin
      @(posedge ring_clk);
    end
    #(2.9);
    ring_rst_n = 1'b0;
    #(0.01);
    if (ring_o_valid) begin
      fail("ring_o_valid high after ring_rst_n fell");
    end
    repeat (3) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    repeat (RING_RECOVERY_EDGES) @(posedge ring_clk);
  endtask

  // Error responses, a stray response on each master, a CTU of a tile column
  // without CTUs, a beat with a wrong block column, refused writes while a
  // commit is pending, and a ring reset that clears that commit
  task automatic run_errors();
    logic [31:0] data;
    logic [31:0] refused;
    int          waited;
    set_slaves(100, 4, 30, 0, 0);
    u_ref.error_kind   = 2;
    u_ref.error_first  = 1;
    u_ref.error_period = 7;
    u_dsp.error_kind   = 1;
    u_dsp.error_first  = 2;
    u_dsp.error_period = 5;
    u_backend.corrupt_mask[CTU_BEATS]       = 68'h1 << 66;
    u_backend.corrupt_mask[CTU_BEATS + 777] = 68'h1 << 46;

    // Commits 1 and 2 are for pictures that never come. Commit 2 needs set 0,
    // which stays busy until picture 0 is done.
    program_picture(0, 1'b1, 1'b1);
    u_ring.wait_commit_free(2000);
    u_ring.write(COMMIT, 32'h1);
    u_ring.wait_commit_free(2000);
    u_ring.write(COMMIT, 32'h1);
    wait_cycles(200);
    u_ring.expect_read(COMMIT, 32'hFFFF_FFFF, 32'h1);
    refused = setting[0][PIC_SIZE] ^ 32'h0008_0008;
    u_ring.write_refused(PIC_SIZE, refused);
    u_ring.write_refused(H_COEF, 32'h0000_4000);
    u_ring.write_refused(COMMIT, 32'h1);
    u_ring.expect_read(PIC_SIZE, 32'hFFFF_FFFF, setting[0][PIC_SIZE] & read_mask(PIC_SIZE));
    u_ring.expect_read(H_COEF, 32'hFFFF_FFFF, setting[0][H_COEF]);

    ring_reset(1'b0, ID, 32'h0);
    u_ring.expect_read(COMMIT, 32'hFFFF_FFFF, 32'h0);
    #(1100.0);
    u_ring.read(PICTURES, data);
    if (data != {16'd2, 16'd0}) begin
      fail($sformatf("PICTURES reads %08h after the ring reset, expected two commits taken", data));
    end

    // The refused write goes through once nothing is pending. The commit
    // made with it is for a picture that never comes.
    u_ring.write(PIC_SIZE, refused);
    u_ring.expect_read(PIC_SIZE, 32'hFFFF_FFFF, refused & read_mask(PIC_SIZE));
    u_ring.write(COMMIT, 32'h1);

    // CTU 1 names tile column 1, which has no CTUs. It is still taken as the
    // next CTU of tile column 0, and it sets ERR_ORDER.
    stream(CTU_BEATS);
    wait_beats(CTU_BEATS);
    #(1100.0);
    u_ring.expect_read(ERRORS, 32'h0000_0001, 32'h0000_0000);
    stream(CTU_BEATS + 256);
    wait_beats(CTU_BEATS + 256);
    #(1100.0);
    u_ring.expect_read(ERRORS, 32'h0000_0001, 32'h0000_0001);

    stream(beats);
    waited = 0;
    while (u_ref.bad_responses < 1 || u_dsp.bad_responses < 1) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 100000) begin
        fail("no error response on both masters");
      end
    end
    #(1100.0);
    u_ring.expect_read(ERRORS, 32'h0000_0006, 32'h0000_0006);
    wait_pictures();
    wait_cycles(200);
    u_ref.send_stray(1000);
    u_dsp.send_stray(1000);
    finish_run(1, 3, 32'h0000_001F);
    $display("errors: %0d bad reference and %0d bad display responses", u_ref.bad_responses, u_dsp.bad_responses);
    check_status_through_reset();
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test));
    load_case();
    power_on_reset();
    ring_basics();

    case (test)
      "workload": begin
        check_tile_order();
        run_full_rate(1'b1, 1'b0);
      end
      "ratio1", "phases", "edges", "packer", "empty_flush": begin
        run_full_rate(1'b0, 1'b0);
      end
      "tall": begin
        run_full_rate(1'b0, 1'b1);
      end
      "backpressure": begin
        run_backpressure();
      end
      "two_pictures": begin
        run_two_pictures();
      end
      "reset": begin
        run_reset();
      end
      "ring_reset": begin
        run_ring_reset();
      end
      "errors": begin
        run_errors();
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    $display("%s: %0d pictures done at cycle %0d, %0d ring frames", test, done_count, cycle, u_ring.frames);
    $display("BENCH PASS");
    $finish;
  end

endmodule
