// ============================================================================
// rcw_tb_axi_slave.sv  AXI4 write slave and memory checker
// ============================================================================

module rcw_tb_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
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
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int MAX_PICTURES    = 4;
  localparam int MAX_REGIONS     = 3;
  localparam int MAX_OUTSTANDING = 32;

  // --------------------------------------------------------------------------
  // Settings, written by the testbench before traffic starts
  // --------------------------------------------------------------------------

  string name          = "slave";
  bit    display       = 1'b0;
  int    ready_percent = 100;
  int    latency_min   = 8;
  int    latency_max   = 8;
  int    hold_chance   = 0;
  int    hold_max      = 0;
  int    error_kind    = 0;
  int    error_first   = 0;
  int    error_period  = 0;
  bit    aborted_open  = 1'b0;
  bit    armed         = 1'b0;

  // A slave that holds AWREADY low until it sees WVALID, and raises WREADY
  // only while it holds an address, which AXI4 allows (AMBA AXI protocol
  // specification, section A3.3.1)
  bit    aw_waits_w    = 1'b0;

  // Responses to bursts at or above hold_address wait while hold_upper is set
  bit          hold_upper   = 1'b0;
  logic [39:0] hold_address = '0;

  localparam int ERROR_SLVERR = 1;
  localparam int ERROR_BID    = 2;

  // --------------------------------------------------------------------------
  // Expected image
  // --------------------------------------------------------------------------

  // One entry per 16-byte word of a picture, keyed by picture and word address
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  expect_mask;
    logic [15:0]  written;
  } word_t;

  word_t       image [longint];
  int          pictures       = 0;
  int          first_expected = 0;
  logic [39:0] region_lo      [0:MAX_PICTURES-1][0:MAX_REGIONS-1] = '{default: '{default: '1}};
  logic [39:0] region_hi      [0:MAX_PICTURES-1][0:MAX_REGIONS-1] = '{default: '{default: '0}};
  int          region_count   [0:MAX_PICTURES-1]                  = '{default: 0};
  logic [39:0] plane_base     [0:MAX_PICTURES-1][0:MAX_REGIONS-1] = '{default: '{default: '0}};
  logic [39:0] plane_stride   [0:MAX_PICTURES-1][0:MAX_REGIONS-1] = '{default: '{default: '0}};
  longint      remaining      [0:MAX_PICTURES-1]                  = '{default: 0};
  bit          complete       [0:MAX_PICTURES-1]                  = '{default: 1'b0};
  bit          acknowledged   [0:MAX_PICTURES-1]                  = '{default: 1'b0};
  longint      ack_cycle      [0:MAX_PICTURES-1]                  = '{default: 0};
  int          oldest_open    = 0;

  // Reference slots in input order, with the data words each must receive
  logic [39:0] slot_base  [$];
  int          slot_pic   [$];
  int          slot_words [$];
  int          slot_index = 0;
  logic [12:0] slot_end   = 13'd16;

  // --------------------------------------------------------------------------
  // Bursts
  // --------------------------------------------------------------------------

  // Bursts with their address taken, and bursts waiting for a response
  logic [39:0] aw_address   [$];
  int          aw_length    [$];
  longint      b_due        [$];
  int          b_completes  [$];
  logic [39:0] b_address    [$];
  int          w_beat        = 0;
  int          w_completes   = 0;
  int          responses     = 0;
  int          bad_responses = 0;
  int          most_waiting  = 0;
  int          stray_sent    = 0;
  bit          stray_pending = 1'b0;
  bit          b_drive       = 1'b0;
  longint      hold_until    = 0;
  logic [39:0] burst_first   = '0;
  logic [39:0] burst_next    = '0;
  bit          burst_started = 1'b0;
  bit          burst_gap     = 1'b0;

  // Bursts issued without a response
  int          issued          = 0;
  int          outstanding     = 0;
  bit          responses_held  = 1'b0;
  bit          let_one_through = 1'b0;

  // Payload seen with valid high and ready low at the last edge
  bit          aw_waiting = 1'b0;
  logic [68:0] aw_saved   = '0;
  bit          w_waiting  = 1'b0;
  logic [144:0] w_saved   = '0;

  // W beats taken before the AW of their burst, in order, applied once the
  // address arrives
  logic [144:0] w_early [$];
  int           w_early_most = 0;

  logic [3:0]  b_id   = 4'h0;
  logic [1:0]  b_resp = 2'b00;

  assign bvalid = b_drive && rst_n;
  assign bid    = b_id;
  assign bresp  = b_resp;

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
  end

  task automatic fail(input string why);
    $display("BENCH FAIL %s master: %s", name, why);
    $error("%s master: %s", name, why);
    $finish;
  endtask

  function automatic longint key_of(input int picture, input logic [39:0] address);
    return (longint'(picture) << 36) | longint'(address[39:4]);
  endfunction

  function automatic bit in_region(input int picture, input logic [39:0] address);
    for (int region = 0; region < region_count[picture]; region++) begin
      if (address >= region_lo[picture][region] && address <= region_hi[picture][region]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int region_of(input int picture, input logic [39:0] address);
    for (int region = 0; region < region_count[picture]; region++) begin
      if (address >= region_lo[picture][region] && address <= region_hi[picture][region]) begin
        return region;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Loading
  // --------------------------------------------------------------------------

  task automatic add_region(input int picture, input int region, input logic [39:0] low, input logic [39:0] high);
    if (picture >= MAX_PICTURES || region >= MAX_REGIONS) begin
      fail($sformatf("region %0d of picture %0d is beyond the model's tables", region, picture));
    end
    region_lo[picture][region] = low;
    region_hi[picture][region] = high;
    if (region_count[picture] < region + 1) begin
      region_count[picture] = region + 1;
    end
  endtask

  // Adds expected bytes in file order. A line goes to the earliest picture,
  // not before the last line's, whose region holds it and that does not
  // already expect those bytes.
  int load_picture = 0;

  task automatic expect_bytes(input logic [39:0] address, input logic [39:0] probe, input logic [127:0] data,
                              input logic [15:0] mask);
    int     picture;
    longint key;
    word_t  word;
    picture = (load_picture > first_expected) ? load_picture : first_expected;
    while (picture < pictures) begin
      key = key_of(picture, address);
      // Read in one expression, image[key] is fetched ahead of exists() and
      // the entry is added with the simulator's start value, so the test is split
      if (in_region(picture, probe)) begin
        if (!image.exists(key)) begin
          break;
        end
        if ((image[key].expect_mask & mask) == 0) begin
          break;
        end
      end
      picture = picture + 1;
    end
    if (picture >= pictures) begin
      fail($sformatf("expected bytes at %010h fit no picture's region", probe));
    end
    load_picture = picture;
    if (image.exists(key)) begin
      word = image[key];
    end else begin
      word = '0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (mask[lane]) begin
        word.data[lane*8 +: 8] = data[lane*8 +: 8];
      end
    end
    word.expect_mask = word.expect_mask | mask;
    image[key] = word;
    remaining[picture] = remaining[picture] + $countones(mask);
  endtask

  task automatic load_reference(input string path, output int lines);
    int          file;
    string       text;
    logic [39:0] address;
    logic [127:0] data;
    lines = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//" || text[0] == "#") begin
        continue;
      end
      if ($sscanf(text, "%h %h", address, data) != 2) begin
        fail($sformatf("unreadable line in %s: %s", path, text));
      end
      if (address[3:0] != 4'h0) begin
        fail($sformatf("%s lists a word at %010h", path, address));
      end
      expect_bytes(address, address, data, 16'hFFFF);
      lines = lines + 1;
    end
    $fclose(file);
  endtask

  task automatic load_display(input string path, output int lines);
    int          file;
    string       text;
    logic [39:0] address;
    logic [7:0]  value;
    lines = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//" || text[0] == "#") begin
        continue;
      end
      if ($sscanf(text, "%h %h", address, value) != 2) begin
        fail($sformatf("unreadable line in %s: %s", path, text));
      end
      expect_bytes({address[39:4], 4'h0}, address, {16{value}}, 16'h0001 << address[3:0]);
      lines = lines + 1;
    end
    $fclose(file);
  endtask

  // Counts the data words that each reference slot expects
  task automatic add_slot(input int picture, input logic [39:0] base);
    int words;
    words = 0;
    if (picture >= first_expected) begin
      for (int offset = 16; offset < 8192; offset += 16) begin
        if (image.exists(key_of(picture, base + offset))) begin
          words = offset / 16;
        end
      end
      if (!image.exists(key_of(picture, base))) begin
        fail($sformatf("no header expected for the slot at %010h", base));
      end
    end
    slot_base.push_back(base);
    slot_pic.push_back(picture);
    slot_words.push_back(words);
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // The fabric port is reset with the core, so every burst in flight is lost.
  // Reference order restarts at the first CTU of the first expected picture.
  task automatic reset_port();
    aw_address.delete();
    aw_length.delete();
    b_due.delete();
    b_completes.delete();
    b_address.delete();
    w_early.delete();
    w_beat        = 0;
    w_completes   = 0;
    outstanding   = 0;
    aw_waiting    = 1'b0;
    w_waiting     = 1'b0;
    burst_started = 1'b0;
    b_drive       = 1'b0;
    if (aborted_open && armed) begin
      aborted_open = 1'b0;
      oldest_open  = first_expected;
      slot_end     = 13'd16;
      while (slot_index < slot_base.size() && slot_pic[slot_index] < first_expected) begin
        slot_index = slot_index + 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Address channel
  // --------------------------------------------------------------------------

  task automatic take_address();
    logic [39:0] offset;
    if ($isunknown({awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos})) begin
      fail("AW payload has unknown bits");
    end
    if (awid != 4'h0) begin
      fail($sformatf("AWID %0h", awid));
    end
    if (awsize != 3'd4) begin
      fail($sformatf("AWSIZE %0d at %010h", awsize, awaddr));
    end
    if (awburst != 2'b01) begin
      fail($sformatf("AWBURST %0d at %010h", awburst, awaddr));
    end
    if (awlock != 1'b0 || awcache != 4'b0011 || awprot != 3'd0 || awqos != 4'd0) begin
      fail($sformatf("AWLOCK %0d, AWCACHE %04b, AWPROT %0d, AWQOS %0d at %010h", awlock, awcache, awprot, awqos, awaddr));
    end
    if (awlen > 8'd15) begin
      fail($sformatf("AWLEN %0d at %010h", awlen, awaddr));
    end
    if (awaddr[3:0] != 4'h0) begin
      fail($sformatf("burst address %010h is not on the 16-byte grid", awaddr));
    end
    if (32'(awaddr[11:0]) + 16 * (32'(awlen) + 1) > 4096) begin
      fail($sformatf("burst at %010h of %0d beats crosses 4 KiB", awaddr, awlen + 1));
    end

    if (!display) begin
      if (slot_index >= slot_base.size()) begin
        fail($sformatf("burst at %010h after the last CTU", awaddr));
      end
      offset = awaddr - slot_base[slot_index];
      if (awaddr < slot_base[slot_index] || offset >= 40'd8192) begin
        fail($sformatf("burst at %010h is not in the slot of CTU %0d at %010h, which is next in input order",
                       awaddr, slot_index, slot_base[slot_index]));
      end
      if (offset == 40'd0) begin
        if (awlen != 8'd0) begin
          fail($sformatf("header burst at %010h has %0d beats", awaddr, awlen + 1));
        end
        if (slot_pic[slot_index] >= first_expected && 32'(slot_end) != 16 * (slot_words[slot_index] + 1)) begin
          fail($sformatf("header at %010h written before data word %0d", awaddr, 32'(slot_end) / 16 - 1));
        end
        slot_index = slot_index + 1;
        slot_end   = 13'd16;
      end else begin
        if (offset[12:0] != slot_end) begin
          fail($sformatf("data burst at slot offset %0d where %0d is next", offset, slot_end));
        end
        slot_end = slot_end + 13'(16 * (32'(awlen) + 1));
      end
    end

    // Bursts issued and not yet answered
    if (outstanding >= MAX_OUTSTANDING) begin
      fail($sformatf("burst at %010h issued with %0d bursts already waiting for a response", awaddr, outstanding));
    end
    issued      = issued + 1;
    outstanding = outstanding + 1;

    aw_address.push_back(awaddr);
    aw_length.push_back(32'(awlen) + 1);
  endtask

  // --------------------------------------------------------------------------
  // Data channel
  // --------------------------------------------------------------------------

  task automatic store_word(input logic [39:0] address, input logic [127:0] data, input logic [15:0] strobes);
    int     picture;
    longint key;
    word_t  word;
    bit     in_any;
    bit     twice;

    if (aborted_open) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (strobes[lane]) begin
          in_any = 1'b0;
          for (int old = 0; old < first_expected; old++) begin
            in_any = in_any | in_region(old, address + lane);
          end
          if (!in_any) begin
            fail($sformatf("byte %010h of the aborted picture is outside its regions", address + lane));
          end
        end
      end
      return;
    end

    picture = -1;
    in_any  = 1'b0;
    twice   = 1'b0;
    for (int candidate = oldest_open; candidate < pictures && picture < 0; candidate++) begin
      key = key_of(candidate, address);
      if (in_region(candidate, address) || in_region(candidate, address + 15)) begin
        in_any = 1'b1;
        if (image.exists(key)) begin
          if ((strobes & ~image[key].expect_mask) == 0 && (strobes & image[key].written) == 0) begin
            picture = candidate;
          end else if ((strobes & image[key].written) != 0) begin
            twice = 1'b1;
          end
        end
      end
    end
    if (picture < 0) begin
      if (!in_any) begin
        fail($sformatf("write to %010h (strobes %04h) is outside the regions of every picture not yet complete",
                       address, strobes));
      end else if (twice) begin
        fail($sformatf("bytes of %010h (strobes %04h) written a second time", address, strobes));
      end else begin
        fail($sformatf("write to %010h (strobes %04h) covers bytes outside the expected image", address, strobes));
      end
    end

    key  = key_of(picture, address);
    word = image[key];
    for (int lane = 0; lane < 16; lane++) begin
      if (strobes[lane] && data[lane*8 +: 8] !== word.data[lane*8 +: 8]) begin
        fail($sformatf("picture %0d byte %010h written as %02h, expected %02h",
                       picture, address + lane, data[lane*8 +: 8], word.data[lane*8 +: 8]));
      end
    end
    word.written = word.written | strobes;
    image[key] = word;
    remaining[picture] = remaining[picture] - $countones(strobes);
    if (remaining[picture] == 0) begin
      complete[picture] = 1'b1;
      w_completes = w_completes | (1 << picture);
      while (oldest_open < pictures && complete[oldest_open]) begin
        oldest_open = oldest_open + 1;
      end
    end
  endtask

  // Display bursts write one contiguous run of bytes within one output line
  task automatic check_run(input logic [39:0] address, input logic [15:0] strobes, input bit first, input bit last);
    int region;
    for (int lane = 0; lane < 16; lane++) begin
      if (strobes[lane]) begin
        if (burst_started && (burst_gap || address + lane != burst_next)) begin
          fail($sformatf("burst strobes are not one contiguous run at %010h", address + lane));
        end
        if (!burst_started) begin
          burst_first = address + lane;
        end
        burst_started = 1'b1;
        burst_next    = address + lane + 1;
      end else if (burst_started) begin
        burst_gap = 1'b1;
      end
    end
    if (first && strobes == 16'h0000) begin
      fail($sformatf("first beat of the burst at %010h has no strobes", address));
    end
    if (last && strobes == 16'h0000) begin
      fail($sformatf("last beat of the burst ending at %010h has no strobes", address));
    end
    if (last && !aborted_open) begin
      for (int picture = oldest_open; picture < pictures; picture++) begin
        region = region_of(picture, burst_first);
        if (region >= 0 && plane_stride[picture][region] != 0) begin
          if ((burst_first - plane_base[picture][region]) / plane_stride[picture][region]
              != (burst_next - 1 - plane_base[picture][region]) / plane_stride[picture][region]) begin
            fail($sformatf("burst from %010h to %010h spans two output lines", burst_first, burst_next - 1));
          end
          break;
        end
      end
    end
  endtask

  // A W beat is taken whether or not the AW of its burst has arrived. Beats
  // that lead their AW wait in w_early.
  task automatic take_data();
    if (aw_address.size() == 0 || w_early.size() > 0) begin
      w_early.push_back({wdata, wstrb, wlast});
      if (w_early.size() > w_early_most) begin
        w_early_most = w_early.size();
      end
      if (w_early.size() > 2 * MAX_OUTSTANDING * 16) begin
        fail("W beats far ahead of their AW");
      end
    end else begin
      apply_data(wdata, wstrb, wlast);
    end
  endtask

  task automatic apply_early();
    logic [144:0] beat;
    while (aw_address.size() > 0 && w_early.size() > 0) begin
      beat = w_early.pop_front();
      apply_data(beat[144:17], beat[16:1], beat[0]);
    end
  endtask

  task automatic apply_data(input logic [127:0] wdata, input logic [15:0] wstrb, input logic wlast);
    logic [39:0] address;
    int          length;
    if ($isunknown({wstrb, wlast})) begin
      fail("W strobes or WLAST unknown");
    end
    length  = aw_length[0];
    address = aw_address[0] + 40'(16 * w_beat);
    if (wlast !== (w_beat == length - 1)) begin
      fail($sformatf("WLAST %b on beat %0d of a %0d-beat burst at %010h", wlast, w_beat, length, aw_address[0]));
    end
    if (!display && wstrb != 16'hFFFF) begin
      fail($sformatf("strobes %04h at %010h", wstrb, address));
    end
    if ($isunknown(wdata)) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (wstrb[lane] && $isunknown(wdata[lane*8 +: 8])) begin
          fail($sformatf("unknown data written at %010h", address + lane));
        end
      end
    end
    if (display) begin
      if (w_beat == 0) begin
        burst_started = 1'b0;
        burst_gap     = 1'b0;
      end
      check_run(address, wstrb, w_beat == 0, wlast);
    end
    if (wstrb != 16'h0000) begin
      store_word(address, wdata, wstrb);
    end
    w_beat = w_beat + 1;
    if (w_beat == length) begin
      b_address.push_back(aw_address.pop_front());
      void'(aw_length.pop_front());
      b_due.push_back(cycle + $urandom_range(latency_max, latency_min));
      b_completes.push_back(w_completes);
      if (b_due.size() > most_waiting) begin
        most_waiting = b_due.size();
      end
      w_beat      = 0;
      w_completes = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Response channel
  // --------------------------------------------------------------------------

  task automatic take_response();
    int completes;
    if (b_due.size() == 0) begin
      stray_pending = 1'b0;
      stray_sent    = stray_sent + 1;
    end else begin
      void'(b_due.pop_front());
      void'(b_address.pop_front());
      completes = b_completes.pop_front();
      for (int picture = 0; picture < MAX_PICTURES; picture++) begin
        if (completes[picture]) begin
          acknowledged[picture] = 1'b1;
          ack_cycle[picture]    = cycle;
        end
      end
      responses   = responses + 1;
      outstanding = outstanding - 1;
    end
    b_drive = 1'b0;
  endtask

  function automatic bit response_is_bad(input int number);
    if (error_kind == 0 || number < error_first) begin
      return 1'b0;
    end
    if (error_period == 0) begin
      return number == error_first;
    end
    return (number - error_first) % error_period == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Sampling edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n || !armed) begin
      reset_port();
    end else begin
      if (aw_waiting && (awvalid !== 1'b1 || {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos} !== aw_saved)) begin
        fail("AW valid or payload changed before AWREADY");
      end
      if (w_waiting && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== w_saved)) begin
        fail("W valid or payload changed before WREADY");
      end
      if ($isunknown({awvalid, wvalid, bready})) begin
        fail("AWVALID, WVALID or BREADY unknown");
      end

      if (awvalid && awready) begin
        take_address();
        apply_early();
      end
      if (wvalid && wready) begin
        take_data();
      end
      if (bvalid && bready) begin
        take_response();
      end

      aw_waiting = awvalid && !awready;
      aw_saved   = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
      w_waiting  = wvalid && !wready;
      w_saved    = {wdata, wstrb, wlast};
    end
  end

  // --------------------------------------------------------------------------
  // Driving edge
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (aw_waits_w) begin
      awready <= (wvalid === 1'b1) && aw_address.size() == 0;
      wready  <= aw_address.size() > 0;
    end else begin
      awready <= (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
      wready  <= (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
    end

    if (hold_chance > 0 && cycle >= hold_until && $urandom_range(hold_chance - 1) == 0) begin
      hold_until = cycle + $urandom_range(hold_max, hold_max / 4);
    end

    if (!rst_n || !armed) begin
      b_drive = 1'b0;
    end else if (!b_drive) begin
      if (b_due.size() > 0 && cycle >= b_due[0] && cycle >= hold_until && (!responses_held || let_one_through)
          && !(hold_upper && b_address[0] >= hold_address)) begin
        let_one_through = 1'b0;
        b_drive = 1'b1;
        b_id    = 4'h0;
        b_resp  = 2'b00;
        if (response_is_bad(responses)) begin
          bad_responses = bad_responses + 1;
          if (error_kind == ERROR_SLVERR) begin
            b_resp = 2'b10;
          end
          if (error_kind == ERROR_BID) begin
            b_id = 4'h1;
          end
        end
      end else if (stray_pending && b_due.size() == 0 && aw_address.size() == 0) begin
        b_drive = 1'b1;
        b_id    = 4'h0;
        b_resp  = 2'b00;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queries from the testbench
  // --------------------------------------------------------------------------

  function automatic longint bytes_left();
    longint total;
    total = 0;
    for (int picture = first_expected; picture < pictures; picture++) begin
      total = total + remaining[picture];
    end
    return total;
  endfunction

  function automatic bit mid_burst();
    return aw_address.size() > 0 && w_beat > 0;
  endfunction

  function automatic bit idle();
    return aw_address.size() == 0 && w_early.size() == 0 && b_due.size() == 0 && !b_drive;
  endfunction

  task automatic check_complete();
    for (int picture = first_expected; picture < pictures; picture++) begin
      if (remaining[picture] != 0) begin
        fail($sformatf("picture %0d is missing %0d bytes", picture, remaining[picture]));
      end
      if (!acknowledged[picture]) begin
        fail($sformatf("picture %0d has no response to its last burst", picture));
      end
    end
    if (!idle()) begin
      fail($sformatf("%0d bursts without data, %0d W beats without a burst and %0d bursts without response at the end",
                     aw_address.size(), w_early.size(), b_due.size()));
    end
    if (!display && slot_index != slot_base.size()) begin
      fail($sformatf("headers written for %0d of %0d CTUs", slot_index, slot_base.size()));
    end
  endtask

  // Holds every response back until the master has the most bursts allowed
  // without a response, and then for a while longer, in which it must issue
  // no further burst
  task automatic hold_at_limit(input int limit, input int extra);
    int waited;
    int quiet;
    int seen;
    responses_held = 1'b1;
    waited = 0;
    quiet  = 0;
    seen   = issued;
    while (outstanding < MAX_OUTSTANDING) begin
      @(posedge clk);
      waited = waited + 1;
      quiet  = (issued == seen) ? quiet + 1 : 0;
      seen   = issued;

      // A master may stop short of the limit, which the specification allows,
      // so one response is let through after every 100 cycles without a burst
      if (quiet == 100) begin
        let_one_through = 1'b1;
        quiet           = 0;
      end

      if (waited > limit) begin
        fail($sformatf("%0d bursts waiting for a response after %0d cycles of held responses", outstanding, limit));
      end
    end
    repeat (extra) @(posedge clk);
    responses_held  = 1'b0;
    let_one_through = 1'b0;
    $display("%s master: stopped at %0d bursts without a response", name, outstanding);
  endtask

  // Offers one response with nothing outstanding
  task automatic send_stray(input int limit);
    int waited;
    int sent;
    sent = stray_sent;
    stray_pending = 1'b1;
    waited = 0;
    while (stray_sent == sent) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail("stray response not taken");
      end
    end
  endtask

endmodule
