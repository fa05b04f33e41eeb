// Magpie-TSU top level: input stage, control block, two views and the reset synchronizers.
module magpie_tsu
  import tsu_pkg::*;
#(
  parameter int PLANE_LANES = PLANE_LANES_DEFAULT
) (
  input  logic               gpu_clk,
  input  logic               gpu_rst_n,
  input  logic               cfg_clk,
  input  logic               cfg_rst_n,
  input  logic               prim_valid,
  input  logic [PRIM_W-1:0]  prim_data,
  output logic               prim_ready,
  output logic               desc0_valid,
  output logic [DESC_W-1:0]  desc0_data,
  input  logic               desc0_ready,
  output logic               desc1_valid,
  output logic [DESC_W-1:0]  desc1_data,
  input  logic               desc1_ready,
  output logic               fill0_req_valid,
  output logic [TADDR_W-1:0] fill0_req_addr,
  input  logic               fill0_req_ready,
  input  logic               fill0_rsp_valid,
  input  logic [TILE_W-1:0]  fill0_rsp_data,
  output logic               fill0_rsp_ready,
  output logic               fill1_req_valid,
  output logic [TADDR_W-1:0] fill1_req_addr,
  input  logic               fill1_req_ready,
  input  logic               fill1_rsp_valid,
  input  logic [TILE_W-1:0]  fill1_rsp_data,
  output logic               fill1_rsp_ready,
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [3:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  input  logic               scan_en,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out
);

  // RESETS
  // The gpu_clk synchronizer has a second copy of its last stage for the
  // handshake gating, so the port paths do not wait on the reset tree of
  // every flop.
  logic gpu_rst_sync_n;
  logic gpu_gate_n;
  logic cfg_rst_sync_n;

  reset_sync u_gpu_reset (
    .clk         (gpu_clk),
    .rst_async_n (gpu_rst_n),
    .scan_en     (scan_en),
    .rst_sync_n  (gpu_rst_sync_n)
  );

  // The handshake outputs' gating has a synchronizer of its own, so that its
  // path to the pins is short. The two may release a cycle apart, which is
  // harmless: every gated output is still 0 then, and prim_ready is held
  // until the configuration arrives.
  reset_sync u_gpu_gate_reset (
    .clk         (gpu_clk),
    .rst_async_n (gpu_rst_n),
    .scan_en     (scan_en),
    .rst_sync_n  (gpu_gate_n)
  );

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_async_n (cfg_rst_n),
    .scan_en     (scan_en),
    .rst_sync_n  (cfg_rst_sync_n)
  );

  // INPUT STAGE
  logic       input_ready;
  logic       hold;
  logic       marker_valid;
  logic       marker_ready;
  update_t    marker_cfg;
  logic       v0_valid;
  logic       v0_ready;
  view_item_t v0_item;
  logic       v1_valid;
  logic       v1_ready;
  view_item_t v1_item;

  input_stage u_input (
    .clk          (gpu_clk),
    .rst_n        (gpu_rst_sync_n),
    .scan_en      (scan_en),
    .prim_valid   (prim_valid),
    .prim_ready   (input_ready),
    .prim_data    (prim_data),
    .hold         (hold),
    .marker_valid (marker_valid),
    .marker_ready (marker_ready),
    .marker_cfg   (marker_cfg),
    .v0_valid     (v0_valid),
    .v0_ready     (v0_ready),
    .v0_item      (v0_item),
    .v1_valid     (v1_valid),
    .v1_ready     (v1_ready),
    .v1_item      (v1_item)
  );

  // VIEWS
  logic desc0_valid_q;
  logic desc1_valid_q;
  logic fill0_req_valid_q;
  logic fill1_req_valid_q;
  logic fill0_rsp_ready_q;
  logic fill1_rsp_ready_q;

  view #(
    .LANES          (PLANE_LANES),
    .FILL_TRANSPORT (0)
  ) u_view0 (
    .clk            (gpu_clk),
    .rst_n          (gpu_rst_sync_n),
    .scan_en        (scan_en),
    .in_valid       (v0_valid),
    .in_ready       (v0_ready),
    .in_item        (v0_item),
    .desc_valid     (desc0_valid_q),
    .desc_ready     (desc0_ready),
    .desc_data      (desc0_data),
    .fill_req_valid (fill0_req_valid_q),
    .fill_req_ready (fill0_req_ready),
    .fill_req_addr  (fill0_req_addr),
    .fill_rsp_valid (fill0_rsp_valid),
    .fill_rsp_ready (fill0_rsp_ready_q),
    .fill_rsp_data  (fill0_rsp_data)
  );

  // View 1's banks stand at the top edge, so its tiles cross the corner
  // from the bottom pins through one more register stage.
  view #(
    .LANES          (PLANE_LANES),
    .FILL_TRANSPORT (1)
  ) u_view1 (
    .clk            (gpu_clk),
    .rst_n          (gpu_rst_sync_n),
    .scan_en        (scan_en),
    .in_valid       (v1_valid),
    .in_ready       (v1_ready),
    .in_item        (v1_item),
    .desc_valid     (desc1_valid_q),
    .desc_ready     (desc1_ready),
    .desc_data      (desc1_data),
    .fill_req_valid (fill1_req_valid_q),
    .fill_req_ready (fill1_req_ready),
    .fill_req_addr  (fill1_req_addr),
    .fill_rsp_valid (fill1_rsp_valid),
    .fill_rsp_ready (fill1_rsp_ready_q),
    .fill_rsp_data  (fill1_rsp_data)
  );

  // CONTROL
  logic reg_ack_q;

  reg_block u_regs (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack_q),
    .reg_rdata    (reg_rdata),
    .gpu_clk      (gpu_clk),
    .gpu_rst_n    (gpu_rst_sync_n),
    .hold         (hold),
    .marker_valid (marker_valid),
    .marker_ready (marker_ready),
    .marker_cfg   (marker_cfg),
    .prim_pulse   (prim_valid & prim_ready),
    .desc0_pulse  (desc0_valid & desc0_ready),
    .desc1_pulse  (desc1_valid & desc1_ready),
    .fill0_pulse  (fill0_req_valid & fill0_req_ready),
    .fill1_pulse  (fill1_req_valid & fill1_req_ready)
  );

  // HANDSHAKE GATING
  // The synchronized resets assert without a clock, so these outputs fall
  // with the reset pins and no transfer completes while a domain is in reset.
  assign prim_ready = input_ready & gpu_gate_n;
  assign desc0_valid = desc0_valid_q & gpu_gate_n;
  assign desc1_valid = desc1_valid_q & gpu_gate_n;
  assign fill0_req_valid = fill0_req_valid_q & gpu_gate_n;
  assign fill1_req_valid = fill1_req_valid_q & gpu_gate_n;
  assign fill0_rsp_ready = fill0_rsp_ready_q & gpu_gate_n;
  assign fill1_rsp_ready = fill1_rsp_ready_q & gpu_gate_n;
  assign reg_ack = reg_ack_q & cfg_rst_sync_n;

  // SCAN
  // The chains are stitched in the layout, which drives scan_out then.
  assign scan_out = '0;

endmodule
