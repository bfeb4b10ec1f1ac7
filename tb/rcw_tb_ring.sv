// ============================================================================
// rcw_tb_ring.sv  Register ring master of the testbench
// ============================================================================

module rcw_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_i_data,
  output logic       ring_i_valid,
  output logic       ring_i_frame,
  input  logic [7:0] ring_o_data,
  input  logic       ring_o_valid,
  input  logic       ring_o_frame
);

  localparam logic [13:0] COMMIT = 14'h001;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [7:0] send_data  [0:6];
  logic [7:0] seen_data  [0:6];
  logic       sending    = 1'b0;
  int         send_index = 0;
  int         seen_count = 0;
  int         frames     = 0;
  bit         armed      = 1'b0;

  // Input byte history, two edges deep, for the output timing check
  logic       sent_valid [0:1] = '{1'b0, 1'b0};
  logic       sent_frame [0:1] = '{1'b0, 1'b0};

  initial begin
    ring_i_data  = 8'h00;
    ring_i_valid = 1'b0;
    ring_i_frame = 1'b0;
  end

  task automatic fail(input string why);
    $display("BENCH FAIL ring: %s", why);
    $error("ring: %s", why);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Output timing
  // --------------------------------------------------------------------------

  // Every byte must leave exactly two edges after the node sampled it. A reset
  // clears the node, so bytes that were inside it are not expected back.
  always @(posedge ring_clk) begin
    if (!armed) begin
      sent_valid[0] <= 1'b0;
      sent_valid[1] <= 1'b0;
    end else if (!ring_rst_n) begin
      if (ring_o_valid) begin
        fail("ring_o_valid high while ring_rst_n is low");
      end
      sent_valid[0] <= 1'b0;
      sent_valid[1] <= 1'b0;
      sent_frame[0] <= 1'b0;
      sent_frame[1] <= 1'b0;
    end else begin
      if (ring_o_valid !== sent_valid[1]) begin
        fail($sformatf("ring_o_valid is %b where the input two edges earlier gives %b", ring_o_valid, sent_valid[1]));
      end
      if (ring_o_valid && ring_o_frame !== sent_frame[1]) begin
        fail($sformatf("ring_o_frame is %b where the input two edges earlier gives %b", ring_o_frame, sent_frame[1]));
      end
      if (ring_o_valid) begin
        if (seen_count < 7) begin
          seen_data[seen_count] = ring_o_data;
        end
        seen_count = seen_count + 1;
      end
      sent_valid[0] <= ring_i_valid;
      sent_valid[1] <= sent_valid[0];
      sent_frame[0] <= ring_i_frame;
      sent_frame[1] <= sent_frame[0];
    end
  end

  // Bytes change on the falling edge, half a cycle from the sampling edge
  always @(negedge ring_clk) begin
    if (sending && send_index < 7 && ring_rst_n) begin
      ring_i_data  <= send_data[send_index];
      ring_i_valid <= 1'b1;
      ring_i_frame <= (send_index == 0);
      send_index = send_index + 1;
    end else begin
      ring_i_data  <= 8'h00;
      ring_i_valid <= 1'b0;
      ring_i_frame <= 1'b0;
      sending = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // One frame
  // --------------------------------------------------------------------------

  // Starts a frame without waiting for it
  task automatic launch(input logic [7:0] hop, input logic write, input logic [13:0] address,
                        input logic [31:0] data);
    if (!ring_rst_n) begin
      fail("access attempted during ring reset");
    end
    send_data[0] = hop;
    send_data[1] = {write, 1'b0, address[13:8]};
    send_data[2] = address[7:0];
    send_data[3] = data[7:0];
    send_data[4] = data[15:8];
    send_data[5] = data[23:16];
    send_data[6] = data[31:24];
    seen_count = 0;
    send_index = 0;
    sending = 1'b1;
  endtask

  // Sends a frame and waits for it to come back. Returns the acknowledge bit
  // and the data bytes as they left the node.
  task automatic access(input logic [7:0] hop, input logic write, input logic [13:0] address,
                        input logic [31:0] data, output logic ack, output logic [31:0] returned);
    int waited;
    launch(hop, write, address, data);

    waited = 0;
    while (seen_count < 7) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > 40) begin
        fail($sformatf("frame to %03h returned %0d of 7 bytes", address, seen_count));
      end
    end

    if (seen_data[0] !== hop - 8'd1) begin
      fail($sformatf("frame to %03h left with hop count %02h after %02h", address, seen_data[0], hop));
    end
    if (seen_data[1][7] !== write || seen_data[1][5:0] !== address[13:8] || seen_data[2] !== address[7:0]) begin
      fail($sformatf("frame to %03h came back with command %02h and address byte %02h", address, seen_data[1], seen_data[2]));
    end
    ack = seen_data[1][6];
    returned = {seen_data[6], seen_data[5], seen_data[4], seen_data[3]};
    if ($isunknown(ack) || $isunknown(returned)) begin
      fail($sformatf("frame to %03h came back with unknown bits", address));
    end
    if ((write || hop != 8'd0 || !ack) && returned !== data) begin
      fail($sformatf("frame to %03h had its data changed from %08h to %08h", address, data, returned));
    end
    frames = frames + 1;
  endtask

  // --------------------------------------------------------------------------
  // Accesses to this node
  // --------------------------------------------------------------------------

  task automatic write(input logic [13:0] address, input logic [31:0] data);
    logic        ack;
    logic [31:0] returned;
    access(8'h00, 1'b1, address, data, ack, returned);
    if (ack !== 1'b1) begin
      fail($sformatf("write of %08h to %03h was refused", data, address));
    end
  endtask

  task automatic write_refused(input logic [13:0] address, input logic [31:0] data);
    logic        ack;
    logic [31:0] returned;
    access(8'h00, 1'b1, address, data, ack, returned);
    if (ack !== 1'b0) begin
      fail($sformatf("write of %08h to %03h was acknowledged while a commit is pending", data, address));
    end
  endtask

  task automatic read(input logic [13:0] address, output logic [31:0] data);
    logic ack;
    access(8'h00, 1'b0, address, 32'h0BAD_F00D, ack, data);
    if (ack !== 1'b1) begin
      fail($sformatf("read of %03h was not acknowledged", address));
    end
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  // Polls COMMIT until no request is pending
  task automatic wait_commit_free(input int limit);
    logic [31:0] data;
    int          tries;
    tries = 0;
    read(COMMIT, data);
    while (data[0]) begin
      tries = tries + 1;
      if (tries > limit) begin
        fail("commit request still pending");
      end
      read(COMMIT, data);
    end
  endtask

endmodule
