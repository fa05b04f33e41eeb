// Four-state reset check of magpie_tsu (RTL or netlist): every handshake output known from reset on, from an all-X start.
`timescale 1ns / 1ps
module xcheck_tb;

  localparam int GPU_OUTPUTS = 7;
  localparam int IDLE_CYCLES = 400;        // gpu_clk cycles after each release
  localparam realtime GPU_HIGH = 0.4;      // 800 ps, the functional period
  localparam realtime GPU_LOW = 0.4;
  localparam realtime CFG_HALF = 2.5;
  localparam realtime CFG_PHASE = 1.3;     // cfg_clk has no fixed relation to gpu_clk

  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic gpu_rst_n;  // X until the first reset, so that its assertion is an edge
  logic cfg_rst_n;

  logic prim_ready;
  logic desc0_valid;
  logic desc1_valid;
  logic fill0_req_valid;
  logic fill1_req_valid;
  logic fill0_rsp_ready;
  logic fill1_rsp_ready;
  logic reg_ack;
  logic [15:0] scan_out;

  // DESIGN UNDER TEST
  // Functional mode and an idle neighbourhood: no primitive, no register access, no tile, every ready at 1.
  magpie_tsu dut (
    .gpu_clk         (gpu_clk),
    .gpu_rst_n       (gpu_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .prim_valid      (1'b0),
    .prim_data       ('0),
    .prim_ready      (prim_ready),
    .desc0_valid     (desc0_valid),
    .desc0_data      (),
    .desc0_ready     (1'b1),
    .desc1_valid     (desc1_valid),
    .desc1_data      (),
    .desc1_ready     (1'b1),
    .fill0_req_valid (fill0_req_valid),
    .fill0_req_addr  (),
    .fill0_req_ready (1'b1),
    .fill0_rsp_valid (1'b0),
    .fill0_rsp_data  ('0),
    .fill0_rsp_ready (fill0_rsp_ready),
    .fill1_req_valid (fill1_req_valid),
    .fill1_req_addr  (),
    .fill1_req_ready (1'b1),
    .fill1_rsp_valid (1'b0),
    .fill1_rsp_data  ('0),
    .fill1_rsp_ready (fill1_rsp_ready),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (reg_ack),
    .reg_rdata       (),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  wire [GPU_OUTPUTS-1:0] gpu_outputs = {fill1_rsp_ready, fill0_rsp_ready, fill1_req_valid, fill0_req_valid,
                                        desc1_valid, desc0_valid, prim_ready};
  string gpu_names [GPU_OUTPUTS] = '{"prim_ready", "desc0_valid", "desc1_valid", "fill0_req_valid",
                                     "fill1_req_valid", "fill0_rsp_ready", "fill1_rsp_ready"};

  // CLOCKS
  always begin
    #GPU_LOW gpu_clk = 1'b1;
    #GPU_HIGH gpu_clk = 1'b0;
  end

  initial begin
    #CFG_PHASE;
    forever begin
      #CFG_HALF cfg_clk = 1'b1;
      #CFG_HALF cfg_clk = 1'b0;
    end
  end

  // SAMPLES
  // Each output is sampled in the middle of its own clock's low phase. While the domain's reset pin is low
  // the output must be 0; from the release on it must be 0 or 1.
  int unknown [GPU_OUTPUTS + 1];
  int high_in_reset [GPU_OUTPUTS + 1];
  int samples [GPU_OUTPUTS + 1];
  int rises [GPU_OUTPUTS + 1];
  realtime first_unknown [GPU_OUTPUTS + 1];
  logic last [GPU_OUTPUTS + 1];

  task automatic sample(int index, logic value, logic in_reset);
    samples[index]++;
    if (in_reset ? value !== 1'b0 : $isunknown(value)) begin
      if (in_reset) begin
        high_in_reset[index]++;
      end else begin
        unknown[index]++;
      end
      if (first_unknown[index] < 0) begin
        first_unknown[index] = $realtime;
      end
    end
    rises[index] += last[index] === 1'b0 && value === 1'b1;
    last[index] = value;
  endtask

  always @(negedge gpu_clk) begin
    #(GPU_LOW / 2);
    for (int index = 0; index < GPU_OUTPUTS; index++) begin
      sample(index, gpu_outputs[index], !gpu_rst_n);
    end
  end

  always @(negedge cfg_clk) begin
    #(CFG_HALF / 2);
    sample(GPU_OUTPUTS, reg_ack, !cfg_rst_n);
  end

  // The outputs fall with the reset pin, before any clock edge. A few picoseconds cover zero-delay settling.
  task automatic check_fall(string when);
    #0.005;
    for (int index = 0; index < GPU_OUTPUTS; index++) begin
      sample(index, gpu_outputs[index], 1'b1);
    end
    sample(GPU_OUTPUTS, reg_ack, 1'b1);
    $display("%t %s: outputs %b, reg_ack %b", $realtime, when, gpu_outputs, reg_ack);
  endtask

  // RESETS
  // From the all-X start both resets are held for four cfg_clk cycles and released apart. A second pair
  // of pulses, asserted between clock edges, checks that the outputs fall with the pins.
  initial begin
    int failures;
    failures = 0;
    $timeformat(-9, 3, " ns", 10);
    for (int index = 0; index <= GPU_OUTPUTS; index++) begin
      first_unknown[index] = -1.0;
      last[index] = 1'bx;
    end

    gpu_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    check_fall("first reset");
    #20.2 cfg_rst_n = 1'b1;
    #4.9 gpu_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge gpu_clk);

    #0.2 gpu_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    check_fall("second reset");
    #12.1 gpu_rst_n = 1'b1;
    #8.3 cfg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge gpu_clk);
    #1;

    // RESULTS
    for (int index = 0; index <= GPU_OUTPUTS; index++) begin
      string name;
      name = index < GPU_OUTPUTS ? gpu_names[index] : "reg_ack";
      if (unknown[index] != 0 || high_in_reset[index] != 0) begin
        $display("FAIL %s: %0d unknown samples after release, %0d not 0 in reset, first at %t, last %b",
                 name, unknown[index], high_in_reset[index], first_unknown[index], last[index]);
        failures++;
      end else begin
        $display("OUTPUT %s: known in %0d samples, 0 in reset, %0d rises, last %b",
                 name, samples[index], rises[index], last[index]);
      end
    end

    if (failures != 0) begin
      $error("FAIL xcheck: %0d outputs unknown or not held in reset", failures);
    end else begin
      $display("PASS xcheck: %0d outputs known from each reset on", GPU_OUTPUTS + 1);
    end
    $finish;
  end

endmodule
