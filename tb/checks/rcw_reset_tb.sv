// ============================================================================
// rcw_reset_tb.sv  Four-state reset bench for the top level
// ============================================================================

`timescale 1ns/1ps

module rcw_reset_tb;

  `include "rcw_ports.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5 ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int CONTROLS = 18;

  logic [CONTROLS-1:0] control;
  logic [CONTROLS-1:0] reported;

  assign control = {ring_o_data,
                    ring_o_frame,
                    ring_o_valid,
                    pic_done,
                    dsp_axi_bready,
                    dsp_axi_wvalid,
                    dsp_axi_awvalid,
                    ref_axi_bready,
                    ref_axi_wvalid,
                    ref_axi_awvalid,
                    rec_ready};

  function automatic string control_name(int index);
    case (index)
      0:       return "rec_ready";
      1:       return "ref_axi_awvalid";
      2:       return "ref_axi_wvalid";
      3:       return "ref_axi_bready";
      4:       return "dsp_axi_awvalid";
      5:       return "dsp_axi_wvalid";
      6:       return "dsp_axi_bready";
      7:       return "pic_done";
      8:       return "ring_o_valid";
      9:       return "ring_o_frame";
      default: return $sformatf("ring_o_data[%0d]", index - 10);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reset and check
  // --------------------------------------------------------------------------

  // Both resets are held for eight ring_clk cycles and released together.
  // Checks start one ring_clk cycle before the release, when every reset has
  // acted, and run until 20 clk cycles after the ring domain has left reset,
  // three ring_clk edges after the release.
  localparam int RESET_CYCLES = 80;
  localparam int CHECK_BEFORE = 10;
  localparam int CHECK_AFTER  = 50;

  int unknown;

  // The payload beside a low valid is left unknown, as a neighbour may
  // leave it. The ring inputs are held at 0 instead, because the ring node
  // forwards ring_i_data to ring_o_data whether or not it is valid.
  initial begin
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    rec_valid       = 1'b0;
    rec_pic_start   = 'x;
    rec_tile        = 'x;
    rec_ctu_x       = 'x;
    rec_ctu_y       = 'x;
    rec_comp        = 'x;
    rec_blk_x       = 'x;
    rec_blk_y       = 'x;
    rec_row         = 'x;
    rec_data        = 'x;
    ref_axi_awready = 1'b0;
    ref_axi_wready  = 1'b0;
    ref_axi_bid     = 'x;
    ref_axi_bresp   = 'x;
    ref_axi_bvalid  = 1'b0;
    dsp_axi_awready = 1'b0;
    dsp_axi_wready  = 1'b0;
    dsp_axi_bid     = 'x;
    dsp_axi_bresp   = 'x;
    dsp_axi_bvalid  = 1'b0;
    ring_i_data     = '0;
    ring_i_valid    = 1'b0;
    ring_i_frame    = 1'b0;
    reported        = '0;
    unknown         = 0;

    for (int cycle = -RESET_CYCLES; cycle < CHECK_AFTER; cycle++) begin
      @(negedge clk);
      if (cycle == 0) begin
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
      end
      if (cycle >= -CHECK_BEFORE) begin
        for (int index = 0; index < CONTROLS; index++) begin
          if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
            unknown++;
            if (!reported[index]) begin
              $display("four-state: %s is %b in clk cycle %0d, counted from the release", control_name(index), control[index], cycle);
              reported[index] = 1'b1;
            end
          end
        end
      end
    end

    if (unknown == 0) begin
      $display("four-state: PASS, %0d control outputs known for %0d clk cycles", CONTROLS, CHECK_BEFORE + CHECK_AFTER);
    end else begin
      $display("four-state: FAIL, %0d unknown samples on %0d control outputs", unknown, $countones(reported));
    end
    $finish;
  end

endmodule
