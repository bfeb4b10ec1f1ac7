// ============================================================================
// rcw_sram_256x34.sv  Single-port 256x34 SRAM wrapper
// ============================================================================

module rcw_sram_256x34 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  // Read data is valid only in the cycle after an enabled read
  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
