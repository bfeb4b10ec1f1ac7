// ============================================================================
// rcw_latency_port.sv  Write response timing of one AXI4 master
// ============================================================================

module rcw_latency_port #(
  parameter string NAME    = "axi",
  parameter bit    DISPLAY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [39:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wlast,
  input  logic        wvalid,
  input  logic        wready,
  input  logic        bvalid,
  input  logic        bready
);

  localparam int MAX_PICTURES = 4;

  // Bursts in issue order, answered in that order under AXI ID 0
  longint address_cycle [$];
  int     burst_picture [$];
  longint last_cycle    [$];

  // Per picture
  longint last_response [0:MAX_PICTURES-1] = '{default: -1};
  int     open_bursts   [0:MAX_PICTURES-1] = '{default: 0};

  // From the later of AW and the last W beat to the response
  int     responses     = 0;
  int     stray         = 0;
  int     outside       = 0;
  longint latency_least = -1;
  longint latency_most  = -1;

  // The slave's own region table names the picture of a burst
  function automatic int picture_of(input logic [39:0] address);
    for (int picture = 0; picture < MAX_PICTURES; picture++) begin
      if (DISPLAY ? rcw_tb.u_dsp.in_region(picture, address) : rcw_tb.u_ref.in_region(picture, address)) begin
        return picture;
      end
    end
    return -1;
  endfunction

  task automatic take_response();
    longint address_taken;
    longint data_taken;
    longint latency;
    int     picture;
    if (address_cycle.size() == 0 || last_cycle.size() == 0) begin
      stray = stray + 1;
      return;
    end
    address_taken = address_cycle.pop_front();
    data_taken    = last_cycle.pop_front();
    latency       = cycle - ((address_taken > data_taken) ? address_taken : data_taken);
    picture       = burst_picture.pop_front();
    if (picture >= 0) begin
      last_response[picture] = cycle;
      open_bursts[picture]   = open_bursts[picture] - 1;
    end
    // Printed as it falls, since a failing bench run stops without final
    if (latency_least < 0 || latency < latency_least) begin
      latency_least = latency;
      $display("latency: %s least response time %0d cycles at response %0d", NAME, latency, responses + 1);
    end
    if (latency > latency_most) begin
      latency_most = latency;
    end
    responses = responses + 1;
  endtask

  // Bursts in flight are lost in a core reset, as in the bench's slaves
  always @(posedge clk) begin
    if (!rst_n) begin
      address_cycle.delete();
      burst_picture.delete();
      last_cycle.delete();
      for (int picture = 0; picture < MAX_PICTURES; picture++) begin
        open_bursts[picture] = 0;
      end
    end else begin
      if (awvalid && awready) begin
        address_cycle.push_back(cycle);
        burst_picture.push_back(picture_of(awaddr));
        if (burst_picture[$] >= 0) begin
          open_bursts[burst_picture[$]] = open_bursts[burst_picture[$]] + 1;
        end else begin
          outside = outside + 1;
        end
      end
      if (wvalid && wready && wlast) begin
        last_cycle.push_back(cycle);
      end
      if (bvalid && bready) begin
        take_response();
      end
    end
  end

  final begin
    $display("latency: %s responses %0d, from the later of AW and the last W beat to B %0d to %0d cycles, %0d stray, %0d outside every region",
             NAME, responses, latency_least, latency_most, stray, outside);
  end

endmodule
