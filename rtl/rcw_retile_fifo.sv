// ============================================================================
// rcw_retile_fifo.sv  Flop FIFO with registered flags
// ============================================================================

module rcw_retile_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic                     empty,
  output logic                     full,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0]   store [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W:0]     count_next;

  // --------------------------------------------------------------------------
  // Pointers and flags
  // --------------------------------------------------------------------------

  assign count_next = count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      empty     <= 1'b1;
      full      <= 1'b0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr  <= read_ptr + PTR_W'(pop);
      count     <= count_next;
      empty     <= (count_next == '0);
      full      <= (count_next == (PTR_W+1)'(DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= push_data;
    end
  end

  assign head = store[read_ptr];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && full && !pop)) else $error("rcw_retile_fifo: push while full");
      assert (!(pop && empty)) else $error("rcw_retile_fifo: pop while empty");
    end
  end

endmodule
