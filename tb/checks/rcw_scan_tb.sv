// ============================================================================
// rcw_scan_tb.sv  Scan shift bench for the netlist
// ============================================================================

`timescale 1ns/1ps

module rcw_scan_tb;

  `include "rcw_ports.svh"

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
