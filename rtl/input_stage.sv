// Primitive port, skid buffer and split of each primitive into the two views' queues.
module input_stage
  import tsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              prim_valid,
  output logic              prim_ready,
  input  logic [PRIM_W-1:0] prim_data,
  input  logic              hold,          // waiting for a configuration
  input  logic              marker_valid,
  output logic              marker_ready,
  input  cfg_t              marker_cfg,
  output logic              v0_valid,
  input  logic              v0_ready,
  output view_item_t        v0_item,
  output logic              v1_valid,
  input  logic              v1_ready,
  output view_item_t        v1_item
);

  // PORT REGISTER
  logic              port_valid;
  logic              port_valid_next;
  logic [PRIM_W-1:0] port_data;

  assign port_valid_next = prim_valid & prim_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= prim_data;
  end

  // SKID BUFFER
  // The port register's primitive goes straight to the view queues when the
  // skid buffer is empty, so the buffer fills only under back-pressure.
  logic [1:0][PRIM_W-1:0] skid_data;
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;
  logic                   skid_head;
  logic                   skid_tail;
  logic                   skid_push;
  logic                   skid_pop;
  logic                   skid_empty;
  logic [PRIM_W-1:0]      head_data;
  logic                   head_valid;
  logic [1:0]             room;
  logic                   move;

  assign skid_empty = skid_count == 2'd0;
  assign head_valid = port_valid | ~skid_empty;
  assign head_data = skid_empty ? port_data : skid_data[skid_head];
  assign move = head_valid & room[0] & room[1];
  assign skid_push = port_valid & ~(move & skid_empty);
  assign skid_pop = move & ~skid_empty;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_head <= skid_head ^ skid_pop;
      skid_tail <= skid_tail ^ skid_push;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_tail] <= port_data;
    end
  end

  // MARKER INSERTION
  // A marker enters only when no primitive is taken in its cycle and every
  // primitive taken before it has reached the view queues.
  logic marker_fire;

  assign marker_fire = marker_valid & ~prim_ready & ~head_valid & room[0] & room[1];
  assign marker_ready = marker_fire;

  // PRIMITIVE READY
  // Room is counted for the primitive in the port register and one more
  // that may arrive while prim_ready is still high.
  logic room_next;
  logic ready_next;

  assign room_next = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~port_valid_next);
  assign ready_next = room_next & (marker_fire | (~hold & ~marker_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= ready_next;
    end
  end

  // SPLIT INTO VIEWS
  view_item_t [1:0] part;

  for (genvar v = 0; v < 2; v++) begin : g_view
    assign part[v].marker = marker_fire;
    assign part[v].cfg = marker_cfg;
    assign part[v].rate = head_data[703:700];
    assign part[v].prim_id = head_data[699:672];
    assign part[v].vtx = head_data[v*336 +: 336];
  end

  // VIEW QUEUES AND TRANSPORT REGISTERS
  input_queue u_queue0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (move | marker_fire),
    .push_item (part[0]),
    .room      (room[0]),
    .out_valid (v0_valid),
    .out_ready (v0_ready),
    .out_item  (v0_item)
  );

  input_queue u_queue1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (move | marker_fire),
    .push_item (part[1]),
    .room      (room[1]),
    .out_valid (v1_valid),
    .out_ready (v1_ready),
    .out_item  (v1_item)
  );

endmodule
