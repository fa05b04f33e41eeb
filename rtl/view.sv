// One view's pipeline: edge setup, plane unit, rate cache, region walker, output stage and fill port.
module view
  import tsu_pkg::*;
#(
  parameter int LANES = 3,
  parameter int FILL_TRANSPORT = 0  // extra register stages on the returning tile
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  output logic               in_ready,
  input  view_item_t         in_item,
  output logic               desc_valid,
  input  logic               desc_ready,
  output logic [DESC_W-1:0]  desc_data,
  output logic               fill_req_valid,
  input  logic               fill_req_ready,
  output logic [TADDR_W-1:0] fill_req_addr,
  input  logic               fill_rsp_valid,
  output logic               fill_rsp_ready,
  input  logic [TILE_W-1:0]  fill_rsp_data
);

  // EDGE SETUP
  logic       plane_valid;
  logic       plane_ready;
  plane_job_t plane_job;
  logic       walk_valid;
  logic       walk_ready;
  walk_job_t  walk_job;

  edge_setup u_edge (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_item     (in_item),
    .plane_valid (plane_valid),
    .plane_ready (plane_ready),
    .plane_job   (plane_job),
    .walk_valid  (walk_valid),
    .walk_ready  (walk_ready),
    .walk_job    (walk_job)
  );

  // PLANE UNIT
  logic    planes_valid;
  logic    planes_ready;
  planes_t planes;

  plane_unit #(
    .LANES (LANES)
  ) u_plane (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (plane_valid),
    .in_ready   (plane_ready),
    .in_job     (plane_job),
    .out_valid  (planes_valid),
    .out_ready  (planes_ready),
    .out_planes (planes)
  );

  // RATE CACHE
  logic               cache_req_valid;
  logic               cache_req_ready;
  logic [TADDR_W-1:0] cache_req_addr;
  logic               cache_rsp_valid;
  logic               cache_rsp_ready;
  logic [TILE_W-1:0]  cache_rsp_data;
  logic              wjob_valid;
  logic              wjob_ready;
  walk_job_t         wjob;
  logic              win_valid;
  logic              win_ready;
  logic [TILE_W-1:0] win_tile;

  rate_cache #(
    .JOBS (plane_jobs(LANES))
  ) u_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .job_valid      (walk_valid),
    .job_ready      (walk_ready),
    .job            (walk_job),
    .wjob_valid     (wjob_valid),
    .wjob_ready     (wjob_ready),
    .wjob           (wjob),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_tile       (win_tile),
    .fill_req_valid (cache_req_valid),
    .fill_req_ready (cache_req_ready),
    .fill_req_addr  (cache_req_addr),
    .fill_rsp_valid (cache_rsp_valid),
    .fill_rsp_ready (cache_rsp_ready),
    .fill_rsp_data  (cache_rsp_data)
  );

  // FILL PORT
  fill_port #(
    .TRANSPORT (FILL_TRANSPORT)
  ) u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cache_req_valid (cache_req_valid),
    .cache_req_ready (cache_req_ready),
    .cache_req_addr  (cache_req_addr),
    .cache_rsp_valid (cache_rsp_valid),
    .cache_rsp_ready (cache_rsp_ready),
    .cache_rsp_data  (cache_rsp_data),
    .pin_req_valid   (fill_req_valid),
    .pin_req_ready   (fill_req_ready),
    .pin_req_addr    (fill_req_addr),
    .pin_rsp_valid   (fill_rsp_valid),
    .pin_rsp_ready   (fill_rsp_ready),
    .pin_rsp_data    (fill_rsp_data)
  );

  // REGION WALKER
  logic run_valid;
  logic run_ready;
  run_t run;

  region_walker u_walker (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .job_valid (wjob_valid),
    .job_ready (wjob_ready),
    .job       (wjob),
    .win_valid (win_valid),
    .win_ready (win_ready),
    .win_tile  (win_tile),
    .run_valid (run_valid),
    .run_ready (run_ready),
    .run       (run)
  );

  // OUTPUT STAGE
  output_stage u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .planes_valid (planes_valid),
    .planes_ready (planes_ready),
    .planes       (planes),
    .run_valid    (run_valid),
    .run_ready    (run_ready),
    .run          (run),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data)
  );

endmodule
