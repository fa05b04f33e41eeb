// Control block: registers on cfg_clk, configuration updates into gpu_clk and counters back.
module reg_block
  import tsu_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        gpu_clk,
  input  logic        gpu_rst_n,
  output logic        hold,
  output logic        marker_valid,
  input  logic        marker_ready,
  output update_t     marker_cfg,
  input  logic        prim_pulse,
  input  logic        desc0_pulse,
  input  logic        desc1_pulse,
  input  logic        fill0_pulse,
  input  logic        fill1_pulse
);

  // CROSSING SIGNALS
  logic             update_req;   // cfg_clk
  update_t          update_data;  // cfg_clk, held
  logic             update_ack;   // gpu_clk
  logic             waiting;      // gpu_clk
  logic             count_req;    // cfg_clk
  logic             count_ack;    // gpu_clk
  logic [4:0][31:0] count_data;   // gpu_clk, held

  reg_cfg u_cfg (
    .clk              (cfg_clk),
    .rst_n            (cfg_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .update_req       (update_req),
    .update_ack_async (update_ack),
    .update_data      (update_data),
    .waiting_async    (waiting),
    .count_req        (count_req),
    .count_ack_async  (count_ack),
    .count_data       (count_data)
  );

  reg_gpu u_gpu (
    .clk              (gpu_clk),
    .rst_n            (gpu_rst_n),
    .update_req_async (update_req),
    .update_ack       (update_ack),
    .update_data      (update_data),
    .waiting          (waiting),
    .marker_valid     (marker_valid),
    .marker_ready     (marker_ready),
    .marker_cfg       (marker_cfg),
    .count_req_async  (count_req),
    .count_ack        (count_ack),
    .count_data       (count_data),
    .count_pulse      ({fill1_pulse, fill0_pulse, desc1_pulse, desc0_pulse, prim_pulse})
  );

  assign hold = waiting;

endmodule
