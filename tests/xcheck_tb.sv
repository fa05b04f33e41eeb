// Four-state reset check of magpie_tsu (RTL or netlist): handshake outputs known and counters read 0 from each reset on.
`timescale 1ns / 1ps
module xcheck_tb;

  localparam int GPU_OUTPUTS = 7;
  localparam int IDLE_CYCLES = 400;        // gpu_clk cycles after each release
  localparam realtime GPU_HIGH = 0.4;      // 800 ps, the functional period
  localparam realtime GPU_LOW = 0.4;
  localparam realtime CFG_HALF = 2.5;
  localparam realtime CFG_PHASE = 1.3;     // cfg_clk has no fixed relation to gpu_clk
  localparam int COUNTERS = 5;
  localparam logic [3:0] STATUS = 4'd3;
  localparam logic [3:0] PRIM_COUNT = 4'd4;  // the other counters follow it
  localparam int STATUS_POLLS = 20;
  localparam int READ_ROUNDS = 3;
  localparam int ACK_CYCLES = 8;           // cfg_clk cycles allowed for each handshake phase
  localparam realtime READ_DELAY = 10.0;   // from a release to the first register read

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
  logic reg_req = 1'b0;
  logic [3:0] reg_addr = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  // DESIGN UNDER TEST
  // Functional mode and an idle neighbourhood: no primitive, no register write, no tile, every ready at 1.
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
    .reg_req         (reg_req),
    .reg_we          (1'b0),
    .reg_addr        (reg_addr),
    .reg_wdata       ('0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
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

  // REGISTER READS
  // The software side of the handshake changes and samples the port on falling cfg_clk edges.
  string counter_names [COUNTERS] = '{"PRIM_COUNT", "DESC0_COUNT", "DESC1_COUNT", "FILL0_COUNT", "FILL1_COUNT"};
  int read_failures;

  // The task starts and ends on a falling cfg_clk edge, so reads follow each other without a gap.
  task automatic register_read(input logic [3:0] index, output logic [31:0] data, output realtime acked);
    int cycles;
    reg_addr = index;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_CYCLES);
    acked = $realtime - CFG_HALF;
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("FAIL read of index %0d: reg_ack %b after %0d cfg_clk cycles", index, reg_ack, cycles);
      data = 'x;
      read_failures++;
    end

    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_CYCLES);
    if (reg_ack !== 1'b0) begin
      $display("FAIL read of index %0d: reg_ack %b for %0d cycles after reg_req fell", index, reg_ack, cycles);
      read_failures++;
    end
  endtask

  // STATUS is polled until GPU_WAITING is 0, so that the first counter read is acknowledged just after the
  // pipeline has taken its configuration. Then every counter is read in turn, and since no primitive is ever
  // sent each read must return exactly 0.
  task automatic read_counters(string phase);
    logic [31:0] data;
    realtime acked;
    realtime cleared;
    int polls;
    int reads [COUNTERS];
    int wrong [COUNTERS];
    realtime first_wrong [COUNTERS];
    logic [31:0] first_data [COUNTERS];

    @(negedge cfg_clk);
    polls = 0;
    do begin
      register_read(STATUS, data, acked);
      polls++;
      $display("READ %t %s: STATUS %h", acked, phase, data);
    end while (data[1] !== 1'b0 && polls < STATUS_POLLS);
    cleared = acked;
    if (data[1] !== 1'b0) begin
      $display("FAIL STATUS after %s: GPU_WAITING %b after %0d reads", phase, data[1], polls);
      read_failures++;
    end else begin
      $display("OUTPUT STATUS after %s: GPU_WAITING 0 in the read acknowledged at %t, read %0d", phase, cleared,
               polls);
    end

    for (int round = 0; round < READ_ROUNDS; round++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        register_read(PRIM_COUNT + counter, data, acked);
        $display("READ %t %s: %s %h", acked, phase, counter_names[counter], data);
        reads[counter]++;
        if (data !== 32'd0) begin
          if (wrong[counter] == 0) begin
            first_wrong[counter] = acked;
            first_data[counter] = data;
          end
          wrong[counter]++;
        end
      end
    end

    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (wrong[counter] != 0) begin
        $display("FAIL %s after %s: %0d of %0d reads not 0, first %h acknowledged at %t", counter_names[counter],
                 phase, wrong[counter], reads[counter], first_data[counter], first_wrong[counter]);
        read_failures++;
      end else begin
        $display("OUTPUT %s after %s: 0 in %0d reads", counter_names[counter], phase, reads[counter]);
      end
    end
  endtask

  // RESETS
  // From the all-X start both resets are held and cfg_rst_n is released well before gpu_rst_n, as the
  // integration rules allow. Two more pairs of pulses, asserted between clock edges, check that the outputs
  // fall with the pins, and release the resets apart in both orders.
  initial begin
    int failures;
    failures = 0;
    read_failures = 0;
    $timeformat(-9, 3, " ns", 10);
    for (int index = 0; index <= GPU_OUTPUTS; index++) begin
      first_unknown[index] = -1.0;
      last[index] = 1'bx;
    end

    gpu_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    check_fall("first reset");
    #40 cfg_rst_n = 1'b1;
    #100 gpu_rst_n = 1'b1;
    fork
      repeat (IDLE_CYCLES) @(posedge gpu_clk);
      begin
        #READ_DELAY;
        read_counters("power-up");
      end
    join

    @(posedge gpu_clk);
    #0.2 gpu_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    check_fall("second reset");
    #12.1 gpu_rst_n = 1'b1;
    #8.3 cfg_rst_n = 1'b1;
    fork
      repeat (IDLE_CYCLES) @(posedge gpu_clk);
      begin
        #READ_DELAY;
        read_counters("second reset");
      end
    join

    @(posedge gpu_clk);
    #0.2 gpu_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    check_fall("third reset");
    #20.2 cfg_rst_n = 1'b1;
    #4.9 gpu_rst_n = 1'b1;
    fork
      repeat (IDLE_CYCLES) @(posedge gpu_clk);
      begin
        #READ_DELAY;
        read_counters("third reset");
      end
    join
    #(2 * CFG_HALF);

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

    if (failures != 0 || read_failures != 0) begin
      $error("FAIL xcheck: %0d outputs unknown or not held in reset, %0d register read checks failed", failures,
             read_failures);
    end else begin
      $display("PASS xcheck: %0d outputs known from each reset on, %0d counters read 0 after each release",
               GPU_OUTPUTS + 1, COUNTERS);
    end
    $finish;
  end

endmodule
