// Idle activity of the magpie_tsu netlist for power analysis: configured, every ready at 1, no traffic, one VCD window.
`timescale 1ns / 1ps
module idle_power_tb;

  // gpu_clk's period comes from the functional constraints through +gpu_period_ps, so that the window runs at
  // the clock that the power analysis reads from the same constraints.
  int      gpu_period_ps;
  realtime gpu_high;
  realtime gpu_low;
  localparam realtime CFG_HALF = 2.5;
  localparam realtime CFG_PHASE = 1.3;     // cfg_clk has no fixed relation to gpu_clk
  localparam int RESET_CYCLES = 20;        // cfg_clk cycles with both resets held
  localparam int ACK_LIMIT = 400;          // cfg_clk cycles for one register access
  localparam int DRAIN_CYCLES = 600;       // gpu_clk cycles between the last write's reg_ack and the window
  localparam int WINDOW_CYCLES = 2350;     // 1.88 us at 800 ps, a whole number of cfg_clk periods

  localparam logic [3:0] MAP_BASE = 4'd0;
  localparam logic [3:0] MAP_SIZE = 4'd1;
  localparam logic [3:0] CONTROL = 4'd2;
  localparam logic [3:0] STATUS = 4'd3;

  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic prim_ready;
  logic desc0_valid;
  logic desc1_valid;
  logic fill0_req_valid;
  logic fill1_req_valid;

  // DESIGN UNDER TEST
  // Functional mode: no primitive, no tile, every ready at 1, scan off.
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
    .fill0_rsp_ready (),
    .fill1_req_valid (fill1_req_valid),
    .fill1_req_addr  (),
    .fill1_req_ready (1'b1),
    .fill1_rsp_valid (1'b0),
    .fill1_rsp_data  ('0),
    .fill1_rsp_ready (),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // CLOCKS
  initial begin
    if (!$value$plusargs("gpu_period_ps=%d", gpu_period_ps) || gpu_period_ps <= 0) begin
      $display("FAIL idle bench: no gpu_clk period given (+gpu_period_ps)");
      $finish;
    end
    gpu_high = $ceil(gpu_period_ps / 2.0) / 1000.0;
    gpu_low = gpu_period_ps / 1000.0 - gpu_high;
    forever begin
      #gpu_low gpu_clk = 1'b1;
      #gpu_high gpu_clk = 1'b0;
    end
  end

  initial begin
    #CFG_PHASE;
    forever begin
      #CFG_HALF cfg_clk = 1'b1;
      #CFG_HALF cfg_clk = 1'b0;
    end
  end

  // REGISTER PORT
  int failures = 0;

  task automatic reg_access(input bit write, input logic [3:0] index, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int count;
    read_data = 'x;
    done = 1'b0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = index;
    reg_wdata = data;
    count = 0;
    while (reg_ack !== 1'b1 && count < ACK_LIMIT) begin
      @(posedge cfg_clk);
      count++;
    end
    if (reg_ack !== 1'b1) begin
      $display("FAIL register %0d: %s not acknowledged in %0d cfg_clk cycles", index, write ? "write" : "read",
               ACK_LIMIT);
      failures++;
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    done = 1'b1;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    count = 0;
    while (reg_ack !== 1'b0 && count < ACK_LIMIT) begin
      @(posedge cfg_clk);
      count++;
    end
    if (reg_ack !== 1'b0) begin
      $display("FAIL register %0d: reg_ack stays high after the request falls", index);
      failures++;
    end
  endtask

  task automatic reg_write(input logic [3:0] index, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, index, data, unused, done);
    if (done) $display("%t write %0d = %08h acknowledged", $realtime, index, data);
  endtask

  // IDLE WINDOW
  // No descriptor or fill request may be offered in the window, and none may be unknown.
  bit window = 1'b0;
  int busy_samples = 0;
  wire [3:0] offered = {fill1_req_valid, fill0_req_valid, desc1_valid, desc0_valid};

  always @(negedge gpu_clk) begin
    if (window && offered !== 4'b0000) begin
      if (busy_samples == 0) begin
        $display("FAIL %t: output valid {fill1, fill0, desc1, desc0} = %b in the idle window", $realtime, offered);
      end
      busy_samples++;
    end
  end

  initial begin
    string vcd_file;
    logic [31:0] status;
    bit done;
    realtime window_start;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "idle_power.vcd";
    $dumpfile(vcd_file);

    // RESETS
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #0.2 cfg_rst_n = 1'b1;
    gpu_rst_n = 1'b1;

    // CONFIGURATION
    // The registers that software programs before its first primitive: the rate map, its size, and the
    // combiner with an invalidate of both caches.
    reg_write(MAP_BASE, 32'h0000_4000);
    reg_write(MAP_SIZE, 32'h0000_0F11);
    reg_write(CONTROL, 32'h0000_0102);
    reg_access(1'b0, STATUS, '0, status, done);
    if (done && status !== 32'h0) begin
      $display("FAIL status %08h after the configuration, expected no update busy and no wait", status);
      failures++;
    end
    $display("%t configured, prim_ready %b", $realtime, prim_ready);

    // The pipeline is empty, since nothing was sent; the wait lets the markers and the counter copies settle.
    repeat (DRAIN_CYCLES) @(posedge gpu_clk);

    // WINDOW
    // The power analysis matches the cells' pins by name, so the dump goes one level into the cells.
    window_start = $realtime;
    window = 1'b1;
    $dumpvars(2, dut);
    repeat (WINDOW_CYCLES) @(posedge gpu_clk);
    $dumpoff;
    window = 1'b0;
    $display("WINDOW %0d gpu_clk cycles from %t to %t in %s", WINDOW_CYCLES, window_start, $realtime, vcd_file);

    if (busy_samples != 0) begin
      $display("FAIL idle window: an output valid was not 0 in %0d gpu_clk samples", busy_samples);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS idle bench: configuration acknowledged, no descriptor or fill request in the window");
    end else begin
      $error("idle bench: %0d findings", failures);
    end
    $finish;
  end

endmodule
