// ============================================================================
// fakeram_256x128.v  Simulation model of the fakeram_256x128 macro
// ============================================================================

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0]  wd_in,
  output reg [127:0]  rd_out
);

  reg [127:0] mem [0:255];

  // A write replaces the word, where the kit's model ORs it in, and returns
  // the old word. Read data after a cycle without ce_in is undefined, so it
  // is made unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
