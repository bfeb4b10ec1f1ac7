// ============================================================================
// rcw_tb_backend.sv  Decoder back end model driving the beat stream
// ============================================================================

module rcw_tb_backend (
  input  logic        clk,
  input  longint      cycle,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_pic_start,
  output logic        rec_tile,
  output logic [6:0]  rec_ctu_x,
  output logic [6:0]  rec_ctu_y,
  output logic [1:0]  rec_comp,
  output logic [3:0]  rec_blk_x,
  output logic [3:0]  rec_blk_y,
  output logic [1:0]  rec_row,
  output logic [39:0] rec_data
);

  localparam int          CAPACITY = 192 * 1536;
  localparam logic [67:0] UNUSED   = '1;

  // --------------------------------------------------------------------------
  // Beats and their acceptance times
  // --------------------------------------------------------------------------

  logic [67:0] beats [0:CAPACITY-1];
  longint      stamp [0:CAPACITY-1];
  int          count       = 0;
  int          next        = 0;
  int          limit       = 0;
  int          gap_percent = 0;
  int          gap         = 0;
  logic [67:0] beat        = '0;

  // Sideband bits to invert, by beat
  logic [67:0] corrupt_mask [int];

  initial begin
    rec_valid     = 1'b0;
    rec_pic_start = 1'b0;
    rec_tile      = 1'b0;
    rec_ctu_x     = '0;
    rec_ctu_y     = '0;
    rec_comp      = '0;
    rec_blk_x     = '0;
    rec_blk_y     = '0;
    rec_row       = '0;
    rec_data      = '0;
  end

  task automatic fail(input string why);
    $display("BENCH FAIL back end: %s", why);
    $error("back end: %s", why);
    $finish;
  endtask

  // Unused entries keep a marker, so a file of the wrong length is caught
  task automatic load(input string path, input int expected);
    for (int index = 0; index < CAPACITY; index++) begin
      beats[index] = UNUSED;
      stamp[index] = -1;
    end
    if (expected < 1 || expected > CAPACITY) begin
      fail($sformatf("%0d beats do not fit the back end's %0d", expected, CAPACITY));
    end
    $readmemh(path, beats);
    if (beats[expected-1] === UNUSED || (expected < CAPACITY && beats[expected] !== UNUSED)) begin
      fail($sformatf("%s does not hold exactly %0d beats", path, expected));
    end
    count = expected;
  endtask

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  // A gap is drawn only after a handshake, so valid never falls under a beat
  always @(posedge clk) begin
    if (rec_valid && rec_ready === 1'b1) begin
      stamp[next] = cycle;
      next = next + 1;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        gap = $urandom_range(12, 1);
      end
    end
  end

  always @(negedge clk) begin
    if (gap > 0) begin
      gap = gap - 1;
      rec_valid <= 1'b0;
    end else if (next < limit && next < count) begin
      beat = beats[next];
      if (corrupt_mask.exists(next)) begin
        beat = beat ^ corrupt_mask[next];
      end
      rec_valid     <= 1'b1;
      rec_pic_start <= beat[67];
      rec_tile      <= beat[66];
      rec_ctu_x     <= beat[65:59];
      rec_ctu_y     <= beat[58:52];
      rec_comp      <= beat[51:50];
      rec_blk_x     <= beat[49:46];
      rec_blk_y     <= beat[45:42];
      rec_row       <= beat[41:40];
      rec_data      <= beat[39:0];
    end else begin
      rec_valid <= 1'b0;
    end
  end

endmodule
