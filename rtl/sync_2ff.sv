// Two-flop synchronizer for single-bit levels that are independent of each other.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset, so the receiving side sees the true level of the sending side
  // as soon as its own reset ends.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
