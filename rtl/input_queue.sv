// Two-entry queue of one view's items followed by the view's transport register.
module input_queue
  import tsu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  view_item_t push_item,
  output logic       room,
  output logic       out_valid,
  input  logic       out_ready,
  output view_item_t out_item
);

  // QUEUE
  view_item_t [1:0] entry;
  logic [1:0]       count;
  logic             head;
  logic             tail;
  logic             pop;

  assign room = ~count[1];
  assign pop = (count != 2'd0) & (~out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      head <= head ^ pop;
      tail <= tail ^ push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_item;
    end
  end

  // TRANSPORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (~out_valid | out_ready) begin
      out_valid <= count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_item <= entry[head];
    end
  end

  push_has_room: assert property (@(posedge clk) disable iff (!rst_n) push |-> room);

endmodule
