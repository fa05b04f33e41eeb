// One view's spare entry and transport register for its parts of primitives and markers.
module input_queue
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic         push_marker,
  input  logic [367:0] push_payload,  // rate, ID and vertices, or the marker's limit and set
  output logic         room,
  output logic         room_next,
  output logic         out_valid,
  input  logic         out_ready,
  output view_item_t   out_item,
  output logic         load           // some register of the queue loads
);

  // SPARE ENTRY
  // The spare is filled only while the transport register is stalled, so it
  // is never valid without the transport register.
  logic         spare_valid;
  logic         spare_valid_next;
  logic         spare_marker;
  logic [367:0] spare_payload;
  logic         out_free;
  logic         spare_valid_load;
  logic         spare_load;

  assign out_free = ~out_valid | out_ready;
  assign spare_valid_next = out_free ? (spare_valid & push) : (spare_valid | push);
  assign room = ~spare_valid;
  assign room_next = ~spare_valid_next;
  assign spare_valid_load = spare_valid | push;
  assign spare_load = push & (spare_valid | ~out_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_valid_load) begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_marker <= push_marker;
      spare_payload <= push_payload;
    end
  end

  // TRANSPORT REGISTER
  logic         out_marker;
  logic [367:0] out_payload;
  logic         out_valid_load;
  logic         out_load;

  assign out_valid_load = out_free & (out_valid | spare_valid | push);
  assign out_load = out_free & (spare_valid | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_valid_load) begin
      out_valid <= spare_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & spare_valid) begin
      out_marker <= spare_marker;
      out_payload <= spare_payload;
    end else if (out_free & push) begin
      out_marker <= push_marker;
      out_payload <= push_payload;
    end
  end

  assign load = spare_valid_load | spare_load | out_valid_load | out_load | ~rst_n;

  // A marker's set shares the low payload bits with the vertices, which the
  // view reads only for primitives.
  assign out_item.marker = out_marker;
  assign out_item.cfg = cfg_t'(out_payload[$bits(cfg_t)-1:0]);
  assign {out_item.rate, out_item.prim_id, out_item.vtx} = out_payload;

  push_has_room: assert property (@(posedge clk) disable iff (!rst_n) push |-> room);

endmodule
