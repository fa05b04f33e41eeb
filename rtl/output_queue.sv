// Small in-order queue with its head held in flops and its room decoded from the count.
module output_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0]   entry [DEPTH];
  logic               pop;

  assign pop = out_valid && out_ready;
  assign room = count < COUNT_W'(DEPTH);
  assign out_valid = count != '0;
  assign out_data = entry[0];

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // ENTRIES, HEAD AT 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (push && COUNT_W'(i + 1) == count) begin
          entry[i] <= push_data;
        end else if (i + 1 < DEPTH) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end
      end else if (push && COUNT_W'(i) == count) begin
        entry[i] <= push_data;
      end
    end
  end

  // A push without room would overwrite the tail.
  push_with_room: assert property (@(posedge clk) disable iff (!rst_n) push |-> room);

endmodule
