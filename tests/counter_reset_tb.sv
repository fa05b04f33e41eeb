`timescale 1ns / 1ps
module counter_reset_tb;

  localparam int PRIM_WIDTH = 704;
  localparam int DESC_WIDTH = 664;
  localparam int TILE_WIDTH = 256;
  localparam int COUNTERS = 5;
  localparam int PULSES = 5;               // the first counter read after a release moves on by one each pulse
  localparam int PRIMITIVES = 300;
  localparam int LATE_PRIMITIVES = 20;     // accepted just ahead of the reset, so that it meets traffic
  localparam realtime RESET_LOW = 200.0;
  localparam int DRAIN_CYCLES = 200;       // gpu_clk cycles without a transfer before the counts are read
  localparam int FILL_LATENCY = 12;
  localparam int READ_ROUNDS = 3;
  localparam int ACK_CYCLES = 100;         // a write is acknowledged only once its update has entered
  localparam realtime GPU_HALF = 0.4;      // 800 ps
  localparam realtime CFG_HALF = 2.5;
  localparam realtime CFG_PHASE = 2.1;
  localparam realtime TIME_LIMIT = 200_000.0;
  localparam logic [3:0] MAP_SIZE = 4'd1;
  localparam logic [3:0] PRIM_COUNT = 4'd4;  // the other counters follow it

  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic prim_valid = 1'b0;
  logic [PRIM_WIDTH-1:0] prim_data = '0;
  logic prim_ready;
  logic [1:0] desc_valid;
  logic [1:0] fill_req_valid;
  logic [1:0] fill_rsp_valid = '0;
  logic [1:0] fill_rsp_ready;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Any tile will do. This one alternates 1x1 and 2x2 entries, so that a row splits into several runs.
  localparam logic [TILE_WIDTH-1:0] TILE = {32{8'h50}};

  // DESIGN UNDER TEST
  magpie_tsu dut (
    .gpu_clk         (gpu_clk),
    .gpu_rst_n       (gpu_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .prim_valid      (prim_valid),
    .prim_data       (prim_data),
    .prim_ready      (prim_ready),
    .desc0_valid     (desc_valid[0]),
    .desc0_data      (),
    .desc0_ready     (1'b1),
    .desc1_valid     (desc_valid[1]),
    .desc1_data      (),
    .desc1_ready     (1'b1),
    .fill0_req_valid (fill_req_valid[0]),
    .fill0_req_addr  (),
    .fill0_req_ready (1'b1),
    .fill0_rsp_valid (fill_rsp_valid[0]),
    .fill0_rsp_data  (TILE),
    .fill0_rsp_ready (fill_rsp_ready[0]),
    .fill1_req_valid (fill_req_valid[1]),
    .fill1_req_addr  (),
    .fill1_req_ready (1'b1),
    .fill1_rsp_valid (fill_rsp_valid[1]),
    .fill1_rsp_data  (TILE),
    .fill1_rsp_ready (fill_rsp_ready[1]),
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
  always #GPU_HALF gpu_clk = ~gpu_clk;

  initial begin
    #CFG_PHASE;
    forever #CFG_HALF cfg_clk = ~cfg_clk;
  end

  // L2 MODEL
  // The L2 is reset with gpu_rst_n, so a fill outstanding at a reset is dropped.
  int fill_delay [2] = '{-1, -1};

  for (genvar view = 0; view < 2; view++) begin : g_l2
    always @(posedge gpu_clk or negedge gpu_rst_n) begin
      if (!gpu_rst_n) begin
        fill_rsp_valid[view] <= 1'b0;
        fill_delay[view] <= -1;
      end else begin
        if (fill_rsp_valid[view] && fill_rsp_ready[view]) begin
          fill_rsp_valid[view] <= 1'b0;
        end
        if (fill_req_valid[view]) begin
          fill_delay[view] <= FILL_LATENCY;
        end else if (fill_delay[view] > 0) begin
          fill_delay[view] <= fill_delay[view] - 1;
        end else if (fill_delay[view] == 0) begin
          fill_rsp_valid[view] <= 1'b1;
          fill_delay[view] <= -1;
        end
      end
    end
  end

  // TRANSFER COUNTS
  // The bench's own count of each counter's events since the last gpu_rst_n reset.
  string counter_names [COUNTERS] = '{"PRIM_COUNT", "DESC0_COUNT", "DESC1_COUNT", "FILL0_COUNT", "FILL1_COUNT"};
  int sent [COUNTERS];
  int idle_cycles;

  always @(posedge gpu_clk or negedge gpu_rst_n) begin
    if (!gpu_rst_n) begin
      sent = '{default: 0};
      idle_cycles = 0;
    end else begin
      sent[0] += prim_valid && prim_ready;
      sent[1] += desc_valid[0];
      sent[2] += desc_valid[1];
      sent[3] += fill_req_valid[0];
      sent[4] += fill_req_valid[1];
      idle_cycles = desc_valid != 0 || fill_req_valid != 0 || fill_rsp_valid != 0 || fill_delay[0] >= 0
                    || fill_delay[1] >= 0 ? 0 : idle_cycles + 1;
    end
  end

  // PRIMITIVES
  // A small triangle in both views, stepped over the entries of a one-tile map.
  function automatic logic [PRIM_WIDTH-1:0] triangle(int id);
    logic [PRIM_WIDTH-1:0] data;
    int x [3] = '{4, 40, 6};
    int y [3] = '{4, 6, 40};
    int dx;
    int dy;
    data = '0;
    dx = (id % 5) * 16;
    dy = (id % 3) * 16;
    for (int view = 0; view < 2; view++) begin
      for (int vertex = 0; vertex < 3; vertex++) begin
        int base;
        base = (3 * view + vertex) * 112;
        data[base +: 24] = 24'((x[vertex] + dx + 3 * view) * 256);
        data[base + 24 +: 24] = 24'((y[vertex] + dy) * 256);
        data[base + 48 +: 32] = 32'h3F00_0000;  // z 0.5
        data[base + 80 +: 32] = 32'h3F80_0000;  // q 1.0
      end
    end
    data[699:672] = 28'(id);
    return data;
  endfunction

  int next_id;

  task automatic send_primitives(int count);
    int accepted;
    accepted = 0;
    prim_data <= triangle(next_id);
    prim_valid <= 1'b1;
    while (accepted < count) begin
      @(posedge gpu_clk);
      if (prim_ready === 1'b1) begin
        accepted++;
        next_id++;
        prim_data <= triangle(next_id);
      end
    end
    prim_valid <= 1'b0;
  endtask

  task automatic drain();
    wait (idle_cycles >= DRAIN_CYCLES);
  endtask

  // REGISTER PORT
  // The software side changes and samples the port on falling cfg_clk edges. The task starts and ends on one.
  int failures;

  task automatic register_access(input logic write, input logic [3:0] index, input logic [31:0] value,
                                 output logic [31:0] data, output realtime acked);
    int cycles;
    reg_we = write;
    reg_addr = index;
    reg_wdata = value;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_CYCLES);
    acked = $realtime - CFG_HALF;
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("FAIL access to index %0d: reg_ack %b after %0d cfg_clk cycles", index, reg_ack, cycles);
      data = 'x;
      failures++;
    end

    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_CYCLES);
    if (reg_ack !== 1'b0) begin
      $display("FAIL access to index %0d: reg_ack %b for %0d cycles after reg_req fell", index, reg_ack, cycles);
      failures++;
    end
  endtask

  task automatic check_counts(int pulse);
    logic [31:0] data;
    realtime acked;
    string line;
    int wrong;
    wrong = 0;
    line = "";
    @(negedge cfg_clk);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      register_access(1'b0, PRIM_COUNT + counter, '0, data, acked);
      line = {line, $sformatf(" %s %0d", counter_names[counter], data)};
      if (data !== 32'(sent[counter]) || data == 0) begin
        $display("FAIL %s before reset %0d: reads %h, %0d sent", counter_names[counter], pulse, data,
                 sent[counter]);
        wrong++;
      end
    end
    $display("COUNTS before reset %0d:%s%s", pulse, line, wrong == 0 ? ", as sent" : "");
    failures += wrong;
  endtask

  // Every read from the release on must return 0, because no primitive follows the reset and the update that
  // the register side sends again is not counted.
  task automatic read_after_release(int pulse, realtime released);
    logic [31:0] data;
    realtime acked;
    int first;
    int reads [COUNTERS];
    int wrong [COUNTERS];
    realtime first_wrong [COUNTERS];
    logic [31:0] first_data [COUNTERS];
    first = pulse % COUNTERS;
    @(negedge cfg_clk);
    for (int read = 0; read < READ_ROUNDS * COUNTERS; read++) begin
      int counter;
      counter = (first + read) % COUNTERS;
      register_access(1'b0, PRIM_COUNT + counter, '0, data, acked);
      $display("READ %t reset %0d: %s %h", acked, pulse, counter_names[counter], data);
      reads[counter]++;
      if (data !== 32'd0) begin
        if (wrong[counter] == 0) begin
          first_wrong[counter] = acked;
          first_data[counter] = data;
        end
        wrong[counter]++;
      end
    end

    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (wrong[counter] != 0) begin
        $display("FAIL %s after reset %0d: %0d of %0d reads not 0, first %h acknowledged %.1f ns after the release",
                 counter_names[counter], pulse, wrong[counter], reads[counter], first_data[counter],
                 first_wrong[counter] - released);
        failures++;
      end else begin
        $display("OUTPUT %s after reset %0d: 0 in %0d reads", counter_names[counter], pulse, reads[counter]);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    realtime acked;
    realtime released;
    $timeformat(-9, 3, " ns", 10);
    failures = 0;
    next_id = 0;

    #40 cfg_rst_n = 1'b1;
    #10 gpu_rst_n = 1'b1;
    @(negedge cfg_clk);
    register_access(1'b1, MAP_SIZE, 32'h0000_0000, data, acked);

    for (int pulse = 0; pulse < PULSES; pulse++) begin
      send_primitives(PRIMITIVES);
      drain();
      check_counts(pulse);

      send_primitives(LATE_PRIMITIVES);
      #0.1;
      $display("RESET %0d: gpu_rst_n low at %t, %0d primitives accepted, %0d and %0d descriptors sent",
               pulse, $realtime, sent[0], sent[1], sent[2]);
      gpu_rst_n = 1'b0;
      #RESET_LOW gpu_rst_n = 1'b1;
      released = $realtime;
      read_after_release(pulse, released);
    end

    if (failures != 0) begin
      $error("FAIL counter reset: %0d checks failed", failures);
    end else begin
      $display("PASS counter reset: %0d counters read 0 from the release on after each of %0d gpu_rst_n pulses",
               COUNTERS, PULSES);
    end
    $finish;
  end

  initial begin
    #TIME_LIMIT;
    $error("FAIL counter reset: time-out at %t", $realtime);
    $finish;
  end

endmodule
