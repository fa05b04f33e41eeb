// Clock gating check of magpie_tsu's RTL: each view's plane lane clocks and walker clock run while their
// domain's reset is held, and stay still once the block is idle after reset. No port shows whether a
// gate is open, so this test looks at the gated clocks inside the design, which the top-level testbench
// may not do. It answers the mutants that hold a lane's gate open (test enable or busy term at 1).
`timescale 1ns / 1ps
module gate_idle_tb;

  localparam realtime GPU_HALF = 0.4255;   // 851 ps
  localparam realtime CFG_HALF = 2.5;
  localparam int SETTLE_CYCLES = 600;      // gpu_clk cycles for the register side's defaults to pass through
  localparam int IDLE_CYCLES = 400;        // gpu_clk cycles in which no gated clock may rise
  localparam int CLOCKS = 4;

  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Functional mode and an idle neighbourhood: no primitive, no register access, no tile, every ready at 1.
  magpie_tsu dut (
    .gpu_clk         (gpu_clk),
    .gpu_rst_n       (gpu_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .prim_valid      (1'b0),
    .prim_data       ('0),
    .prim_ready      (),
    .desc0_valid     (),
    .desc0_data      (),
    .desc0_ready     (1'b1),
    .desc1_valid     (),
    .desc1_data      (),
    .desc1_ready     (1'b1),
    .fill0_req_valid (),
    .fill0_req_addr  (),
    .fill0_req_ready (1'b1),
    .fill0_rsp_valid (1'b0),
    .fill0_rsp_data  ('0),
    .fill0_rsp_ready (),
    .fill1_req_valid (),
    .fill1_req_addr  (),
    .fill1_req_ready (1'b1),
    .fill1_rsp_valid (1'b0),
    .fill1_rsp_data  ('0),
    .fill1_rsp_ready (),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  always #GPU_HALF gpu_clk = ~gpu_clk;
  always #CFG_HALF cfg_clk = ~cfg_clk;

  // GATED CLOCKS
  wire [CLOCKS-1:0] gated = {dut.u_view1.u_walker.gclk, dut.u_view1.u_plane.lane_clk[0],
                             dut.u_view0.u_walker.gclk, dut.u_view0.u_plane.lane_clk[0]};
  string names [CLOCKS] = '{"view 0 lane 0", "view 0 walker", "view 1 lane 0", "view 1 walker"};

  int rises_in_reset [CLOCKS];
  int rises_idle [CLOCKS];
  bit idle_window = 1'b0;

  for (genvar index = 0; index < CLOCKS; index++) begin : g_count
    always @(posedge gated[index]) begin
      if (!gpu_rst_n) rises_in_reset[index]++;
      if (idle_window) rises_idle[index]++;
    end
  end

  initial begin
    int failures;
    failures = 0;
    repeat (20) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    gpu_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge gpu_clk);
    idle_window = 1'b1;
    repeat (IDLE_CYCLES) @(posedge gpu_clk);
    idle_window = 1'b0;
    for (int index = 0; index < CLOCKS; index++) begin
      $display("CLOCK %-14s rises in reset %4d, rises while idle %4d", names[index], rises_in_reset[index],
               rises_idle[index]);
      if (rises_in_reset[index] == 0) begin
        $display("FAIL %s: no rising edge while reset is held, so the probe sees nothing", names[index]);
        failures++;
      end
      if (rises_idle[index] != 0) begin
        $display("FAIL %s: %0d rising edges in %0d idle cycles", names[index], rises_idle[index], IDLE_CYCLES);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS gate idle: every gated clock runs in reset and stays still when idle");
    end else begin
      $error("gate idle: %0d findings", failures);
    end
    $finish;
  end

endmodule
