// ============================================================================
// rcw_ref_wr.sv  Reference copy slot writer and AXI4 master
// ============================================================================

module rcw_ref_wr
  import rcw_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_port_n,
  input  logic              bready_on,

  // Configuration
  input  cfg_t              cfg_set0,
  input  cfg_t              cfg_set1,

  // Words
  input  logic              word_valid,
  output logic              word_ready,
  input  logic [127:0]      word_data,
  input  logic              word_header,
  input  logic              word_parity,
  input  logic [6:0]        word_ctu_x,
  input  logic [6:0]        word_ctu_y,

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

  localparam int FIFO_DEPTH = 32;
  localparam int FIFO_BITS  = $clog2(FIFO_DEPTH);
  localparam int CMD_DEPTH  = 4;
  localparam int CMD_BITS   = $clog2(CMD_DEPTH);

  // Word n of a CTU is at slot offset 16 * (n + 1), so word 255 starts the
  // second 4 KiB page of the slot and no burst may run from 254 into it.
  localparam logic [8:0] PAGE_LAST_WORD = 9'd254;

  // Every command is a burst, so a tag's no_burst bit is not stored
  typedef struct packed {
    logic [ADDR_W-1:4] addr;
    logic [3:0]        len;
    logic              parity;
    logic [6:0]        ctu_row;
    logic              ctu_last;
  } command_t;

  logic word_fire;
  logic data_fire;
  logic header_fire;

  assign word_fire   = word_valid & word_ready;
  assign data_fire   = word_fire & ~word_header;
  assign header_fire = word_fire & word_header;

  // --------------------------------------------------------------------------
  // Slot address
  // --------------------------------------------------------------------------

  // A CTU's first burst closes no earlier than its 16th word, which leaves
  // two cycles for the slot multiply and add.
  logic              ctu_open;
  logic              ctu_parity;
  logic [6:0]        ctu_x;
  logic [6:0]        ctu_y;
  logic [7:0]        ctu_cols;
  logic [26:0]       ctu_ref_base;
  logic [14:0]       row_start;
  logic [26:0]       slot;

  logic [12:0]       cfg_width;
  logic [26:0]       cfg_ref_base;

  assign cfg_width    = word_parity ? cfg_set1.width : cfg_set0.width;
  assign cfg_ref_base = word_parity ? cfg_set1.ref_base[ADDR_W-1:13] : cfg_set0.ref_base[ADDR_W-1:13];

  always_ff @(posedge clk) begin
    if (data_fire && !ctu_open) begin
      ctu_parity   <= word_parity;
      ctu_x        <= word_ctu_x;
      ctu_y        <= word_ctu_y;
      ctu_cols     <= 8'((14'(cfg_width) + 14'd63) >> 6);
      ctu_ref_base <= cfg_ref_base;
    end
    row_start <= ctu_y * ctu_cols;
    slot      <= ctu_ref_base + 27'(row_start) + 27'(ctu_x);
  end

  // --------------------------------------------------------------------------
  // Burst formation
  // --------------------------------------------------------------------------

  logic [8:0] word_index;
  logic [8:0] burst_start;
  logic [4:0] burst_count;
  logic [8:0] index_now;
  logic [8:0] start_now;
  logic [4:0] count_now;
  logic       close_data;
  logic       close_open;

  assign index_now  = ctu_open ? word_index : 9'd0;
  assign start_now  = (burst_count == 5'd0) ? index_now : burst_start;
  assign count_now  = burst_count + 5'd1;
  assign close_data = data_fire & ((count_now == 5'd16) | (index_now == PAGE_LAST_WORD));
  assign close_open = header_fire & (burst_count != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_open    <= 1'b0;
      word_index  <= '0;
      burst_start <= '0;
      burst_count <= '0;
    end else if (data_fire) begin
      ctu_open    <= 1'b1;
      word_index  <= index_now + 9'd1;
      burst_start <= start_now;
      burst_count <= close_data ? 5'd0 : count_now;
    end else if (header_fire) begin
      ctu_open    <= 1'b0;
      burst_count <= '0;
    end
  end

  // Commands of a data burst and of the header
  // The held header keeps only its slot, parity and row, since the rest of
  // a header command is fixed
  command_t    data_command;
  command_t    header_command;
  command_t    held_command;
  logic [26:0] held_slot;
  logic        held_parity;
  logic [6:0]  held_row;
  logic        header_held;

  assign data_command.addr     = {slot, 9'({1'b0, close_open ? burst_start : start_now} + 10'd1)};
  assign data_command.len      = close_open ? 4'(burst_count - 5'd1) : 4'(count_now - 5'd1);
  assign data_command.parity   = ctu_parity;
  assign data_command.ctu_row  = ctu_y;
  assign data_command.ctu_last = 1'b0;

  assign header_command.addr     = {slot, 9'd0};
  assign header_command.len      = 4'd0;
  assign header_command.parity   = ctu_parity;
  assign header_command.ctu_row  = ctu_y;
  assign header_command.ctu_last = 1'b1;

  assign held_command.addr     = {held_slot, 9'd0};
  assign held_command.len      = 4'd0;
  assign held_command.parity   = held_parity;
  assign held_command.ctu_row  = held_row;
  assign held_command.ctu_last = 1'b1;

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------

  // A header that closes an open data burst needs two commands, so the
  // header's own command waits one cycle in a holding register.
  command_t                 cmd_queue [CMD_DEPTH];
  logic [CMD_BITS-1:0]      cmd_head;
  logic [CMD_BITS-1:0]      cmd_tail;
  logic [CMD_BITS:0]        cmd_count;
  logic                     cmd_push;
  command_t                 cmd_in;
  command_t                 cmd_out;
  logic                     cmd_valid;
  logic                     cmd_ready;
  logic                     cmd_pop;
  logic                     held_push;
  logic [CMD_BITS:0]        cmd_count_next;

  assign held_push      = header_held & (cmd_count != (CMD_BITS+1)'(CMD_DEPTH));
  assign cmd_push       = close_data | header_fire | held_push;
  assign cmd_valid      = cmd_count != '0;
  assign cmd_out        = cmd_queue[cmd_head];
  assign cmd_pop        = cmd_valid & cmd_ready;
  assign cmd_count_next = cmd_count + (CMD_BITS+1)'(cmd_push) - (CMD_BITS+1)'(cmd_pop);

  always_comb begin
    if (held_push) begin
      cmd_in = held_command;
    end else if (close_data || close_open) begin
      cmd_in = data_command;
    end else begin
      cmd_in = header_command;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_push) begin
      cmd_queue[cmd_tail] <= cmd_in;
    end
    if (header_fire) begin
      held_slot   <= slot;
      held_parity <= ctu_parity;
      held_row    <= ctu_y;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_head    <= '0;
      cmd_tail    <= '0;
      cmd_count   <= '0;
      header_held <= 1'b0;
    end else begin
      cmd_head    <= cmd_head + CMD_BITS'(cmd_pop);
      cmd_tail    <= cmd_tail + CMD_BITS'(cmd_push);
      cmd_count   <= cmd_count_next;
      header_held <= close_open | (header_held & ~held_push);
    end
  end

  // --------------------------------------------------------------------------
  // W FIFO
  // --------------------------------------------------------------------------

  logic [127:0]                 fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]        fifo_last;
  logic [FIFO_BITS-1:0]         fifo_head;
  logic [FIFO_BITS-1:0]         fifo_tail;
  logic [FIFO_BITS:0]           fifo_count;
  logic                         wd_valid;
  logic                         wd_ready;
  logic                         wd_fire;

  assign wd_valid = fifo_count != '0;
  assign wd_fire  = wd_valid & wd_ready;

  // The last word of a burst that the header closes is marked when the
  // header arrives. That burst has no command yet, so the master cannot
  // have read the word.
  always_ff @(posedge clk) begin
    if (word_fire) begin
      fifo_data[fifo_tail] <= word_data;
      fifo_last[fifo_tail] <= close_data | header_fire;
    end
    if (close_open) begin
      fifo_last[fifo_tail - FIFO_BITS'(1)] <= 1'b1;
    end
  end

  logic [FIFO_BITS:0] fifo_count_next;

  assign fifo_count_next = fifo_count + (FIFO_BITS+1)'(word_fire) - (FIFO_BITS+1)'(wd_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
      word_ready <= 1'b0;
    end else begin
      fifo_head  <= fifo_head + FIFO_BITS'(wd_fire);
      fifo_tail  <= fifo_tail + FIFO_BITS'(word_fire);
      fifo_count <= fifo_count_next;
      word_ready <= (fifo_count_next != (FIFO_BITS+1)'(FIFO_DEPTH))
                 && (cmd_count_next != (CMD_BITS+1)'(CMD_DEPTH))
                 && !(header_held && !held_push);
    end
  end

  // --------------------------------------------------------------------------
  // AXI4 master
  // --------------------------------------------------------------------------

  rcw_axi_master #(
    .PARTIAL_STROBES (1'b0)
  ) u_master (
    .clk         (clk),
    .rst         (rst),
    .rst_port_n  (rst_port_n),
    .bready_on   (bready_on),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_addr    (cmd_out.addr),
    .cmd_len     (cmd_out.len),
    .cmd_tag     ({cmd_out.parity, cmd_out.ctu_row, cmd_out.ctu_last, 1'b0}),
    .wd_valid    (wd_valid),
    .wd_ready    (wd_ready),
    .wd_data     (fifo_data[fifo_head]),
    .wd_strb     (16'hFFFF),
    .wd_last     (fifo_last[fifo_head]),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .done_valid  (done_valid),
    .done_tag    (done_tag),
    .err_resp    (err_resp),
    .err_stray   (err_stray)
  );

endmodule
