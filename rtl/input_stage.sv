// Primitive port register and split of each primitive into the two views' queues.
module input_stage
  import tsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              prim_valid,
  output logic              prim_ready,
  input  logic [PRIM_W-1:0] prim_data,
  input  logic              hold,          // waiting for a configuration
  input  logic              marker_valid,
  output logic              marker_ready,
  input  update_t           marker_cfg,
  output logic              v0_valid,
  input  logic              v0_ready,
  output view_item_t        v0_item,
  output logic              v1_valid,
  input  logic              v1_ready,
  output view_item_t        v1_item
);

  localparam int CFG_W = $bits(cfg_t);
  localparam int PART_W = 3 * $bits(vertex_t);

  logic [1:0] room;
  logic [1:0] room_next;
  logic [1:0] queue_valid;
  logic       port_valid;

  // CLOCK GATE
  // The port registers (port_valid, sent, port_data and prim_ready) stay on the free clock with their own
  // load enables, so no port term reaches the unit gate, which is clocked at the root of the unit's branch.
  // The gate covers the view queues, whose loads follow from registered terms only.
  logic gclk;
  logic gate_enable;

  // flops only
  assign gate_enable = ~prim_ready | port_valid | hold | marker_valid | (|queue_valid) | ~(&room) | ~rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // PORT REGISTER
  // The register loads a primitive taken at the port and otherwise holds a
  // primitive that the views cannot take yet. It is the only place for the
  // primitive that a registered prim_ready lets in.
  logic              port_valid_next;
  logic [PRIM_W-1:0] port_data;
  logic [1:0]        sent;        // the view has its part of the held primitive
  logic [1:0]        sent_next;
  logic              port_free;   // both views have their parts by the end of the cycle
  logic              port_take;
  logic              port_load;   // sent is 0 while port_valid is 0

  // Each view takes its part as soon as it has room, so a stalled view does
  // not hold the other one back by a primitive.
  assign port_free = port_valid & (sent[0] | room[0]) & (sent[1] | room[1]);

  assign port_valid_next = (prim_valid & prim_ready) | (port_valid & ~port_free);
  assign sent_next = {2{port_valid & ~port_free}} & (sent | room);
  assign port_take = prim_valid & prim_ready;
  assign port_load = port_take | port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      sent <= '0;
    end else if (port_load) begin
      port_valid <= port_valid_next;
      sent <= sent_next;
    end
  end

  // A marker takes the upper payload bits from here, and no unit reads them.
  always_ff @(posedge clk) begin
    if (port_take) begin
      port_data <= prim_data;
    end
  end

  // MARKER INSERTION
  // A marker enters only when no primitive is taken in its cycle and every
  // primitive taken before it has left the port register.
  logic       marker_fire;
  logic [1:0] push;

  assign marker_fire = marker_valid & ~prim_ready & ~port_valid & room[0] & room[1];
  assign marker_ready = marker_fire;
  assign push = ({2{port_valid}} & ~sent & room) | {2{marker_fire}};
  assign queue_valid = {v1_valid, v0_valid};

  // PRIMITIVE READY
  // prim_ready is raised only if the port register will be empty or freed
  // in the next cycle, which the views' room one cycle ahead tells.
  // With the port register empty and staying so, no marker and no hold,
  // ready_next is 1, so prim_ready changes only outside that state.
  logic ready_next;
  logic ready_load;

  assign ready_next = (~port_valid_next | ((sent_next[0] | room_next[0]) & (sent_next[1] | room_next[1])))
                      & (marker_fire | (~hold & ~marker_valid));
  assign ready_load = prim_valid | ~prim_ready | port_valid | hold | marker_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_ready <= 1'b0;
    end else if (ready_load) begin
      prim_ready <= ready_next;
    end
  end

  // SPLIT INTO VIEWS
  // A marker's set takes the place of the low vertex bits, and the view's rate limit that of the rate.
  logic [1:0][367:0] payload;

  for (genvar v = 0; v < 2; v++) begin : g_view
    assign payload[v][367:364] = marker_fire ? marker_cfg.limit[v] : port_data[703:700];
    assign payload[v][363:CFG_W] = {port_data[699:672], port_data[v*PART_W+CFG_W +: PART_W-CFG_W]};
    assign payload[v][CFG_W-1:0] = marker_fire ? marker_cfg.cfg : port_data[v*PART_W +: CFG_W];
  end

  // VIEW QUEUES AND TRANSPORT REGISTERS
  logic [1:0] queue_load;   // any load in the queue

  input_queue u_queue0 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .push         (push[0]),
    .push_marker  (marker_fire),
    .push_payload (payload[0]),
    .room         (room[0]),
    .room_next    (room_next[0]),
    .out_valid    (v0_valid),
    .out_ready    (v0_ready),
    .out_item     (v0_item),
    .load         (queue_load[0])
  );

  input_queue u_queue1 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .push         (push[1]),
    .push_marker  (marker_fire),
    .push_payload (payload[1]),
    .room         (room[1]),
    .room_next    (room_next[1]),
    .out_valid    (v1_valid),
    .out_ready    (v1_ready),
    .out_item     (v1_item),
    .load         (queue_load[1])
  );

  port_not_overwritten: assert property (@(posedge clk) disable iff (!rst_n) prim_ready & port_valid |-> port_free);
  gate_covers_loads: assert property (@(posedge clk) ((|queue_load) | ~rst_n) |-> gate_enable);

endmodule
