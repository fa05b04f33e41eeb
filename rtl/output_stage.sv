// Pairs each run with its primitive's planes, rescales the gradients and sends the descriptor.
module output_stage
  import tsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              planes_valid,
  output logic              planes_ready,
  input  planes_t           planes,
  input  logic              run_valid,
  output logic              run_ready,
  input  run_t              run,
  output logic              desc_valid,
  input  logic              desc_ready,
  output logic [DESC_W-1:0] desc_data
);

  logic              head_valid;
  planes_t           head;
  logic              skid_room;
  logic              skid_valid;
  logic [DESC_W-1:0] skid_data;
  logic              port_load;
  logic [DESC_W-1:0] descriptor;

  // PLANES BUFFER
  // The head holds the planes of the primitive whose runs arrive, and is
  // popped with its last item.
  output_queue #(.WIDTH($bits(planes_t)), .DEPTH(2)) u_planes (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (planes_valid && planes_ready),
    .push_data (planes),
    .room      (planes_ready),
    .out_valid (head_valid),
    .out_ready (run_valid && run.last && skid_room),
    .out_data  (head)
  );

  // An item without a run needs no room either, but waits for it to keep
  // run_ready a function of flops only.
  assign run_ready = head_valid && skid_room;

  // RESCALE AND PACK
  // Zero, infinity and NaN pass unchanged, and a grown exponent past 254
  // saturates to infinity.
  function automatic logic [31:0] rescale(logic [31:0] value, logic [1:0] grow);
    logic [8:0] exponent;
    exponent = {1'b0, value[30:23]} + 9'(grow);
    if (value[30:23] == 8'd0 || value[30:23] == 8'd255) begin
      return value;
    end else if (exponent > 9'd254) begin
      return {value[31], 8'hFF, 23'd0};
    end
    return {value[31], exponent[7:0], value[22:0]};
  endfunction

  assign descriptor = {
    rescale(head.p2y, run.rate[1:0]),
    rescale(head.p2x, run.rate[3:2]),
    rescale(head.p1y, run.rate[1:0]),
    rescale(head.p1x, run.rate[3:2]),
    rescale(head.qy, run.rate[1:0]),
    rescale(head.qx, run.rate[3:2]),
    head.q0,
    rescale(head.zy, run.rate[1:0]),
    rescale(head.zx, run.rate[3:2]),
    head.z0,
    head.rcp,
    head.fields.area2,
    head.fields.b2,
    head.fields.a2,
    head.fields.b1,
    head.fields.a1,
    head.fields.b0,
    head.fields.a0,
    head.fields.y0,
    head.fields.x0,
    run.first,
    run.len_m1,
    run.y,
    run.x,
    run.rate,
    head.fields.prim_id
  };

  // SKID BUFFER
  output_queue #(.WIDTH(DESC_W), .DEPTH(2)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (run_valid && run_ready && run.has_run),
    .push_data (descriptor),
    .room      (skid_room),
    .out_valid (skid_valid),
    .out_ready (port_load),
    .out_data  (skid_data)
  );

  // PORT REGISTER
  assign port_load = !desc_valid || desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (port_load) begin
      desc_valid <= skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load && skid_valid) begin
      desc_data <= skid_data;
    end
  end

  // Runs arrive only for the primitive at the head of the planes.
  seq_matches: assert property (@(posedge clk) disable iff (!rst_n) run_valid && head_valid |-> run.seq == head.seq);

endmodule
