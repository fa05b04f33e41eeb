// Clock gate test of magpie_tsu's RTL, run on the gated clocks inside the design.
`timescale 1ns / 1ps
module gate_idle_tb;

  localparam realtime GPU_HALF = 0.4;      // 800 ps, the functional period
  localparam realtime CFG_HALF = 2.5;
  localparam int RESET_CFG_CYCLES = 20;    // cfg_clk cycles with both resets held
  localparam int SETTLE_CYCLES = 600;      // gpu_clk cycles for the register side's defaults to pass through
  localparam int IDLE_CYCLES = 400;        // gpu_clk cycles in which no gated clock may rise
  localparam int SCAN_CYCLES = 4;          // gpu_clk cycles with scan_en at 1
  localparam int AFTER_SCAN_CYCLES = 20;
  localparam int REPORT_LIMIT = 10;        // edge mismatches printed

  // The reset pin starts low without an event, so the synchronizers assert their reset only on the first
  // gpu_clk edge. Gate enables are unknown before it, and those formed from registers until the second.
  localparam int RESET_GRACE = 2;

  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;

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
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  always #GPU_HALF gpu_clk = ~gpu_clk;
  always #CFG_HALF cfg_clk = ~cfg_clk;

  // GATED CLOCKS
  // No port shows a gated clock, so they are probed by hierarchical name, which the top-level testbench
  // may not do.
  localparam int VIEW_LANES = tsu_pkg::PLANE_LANES_DEFAULT;
  localparam int UNITS = 13;
  localparam int LANES = 2 * VIEW_LANES;
  localparam int SRAMS = 12;
  localparam int FIRST_LANE = UNITS;
  localparam int FIRST_SRAM = UNITS + LANES;
  localparam int CLOCKS = UNITS + LANES + SRAMS;

  wire [CLOCKS-1:0] gated;
  wire [SRAMS-1:0]  sram_enable;
  string            names [CLOCKS];
  string            view_units [6] = '{"edge", "plane", "cache", "fill", "walker", "output"};

  assign gated[0]  = dut.u_input.gclk;
  assign gated[1]  = dut.u_view0.u_edge.gclk;
  assign gated[2]  = dut.u_view0.u_plane.gclk;
  assign gated[3]  = dut.u_view0.u_cache.gclk;
  assign gated[4]  = dut.u_view0.u_fill.gclk;
  assign gated[5]  = dut.u_view0.u_walker.gclk;
  assign gated[6]  = dut.u_view0.u_output.gclk;
  assign gated[7]  = dut.u_view1.u_edge.gclk;
  assign gated[8]  = dut.u_view1.u_plane.gclk;
  assign gated[9]  = dut.u_view1.u_cache.gclk;
  assign gated[10] = dut.u_view1.u_fill.gclk;
  assign gated[11] = dut.u_view1.u_walker.gclk;
  assign gated[12] = dut.u_view1.u_output.gclk;

  for (genvar lane = 0; lane < VIEW_LANES; lane++) begin : g_lane
    assign gated[FIRST_LANE + lane]              = dut.u_view0.u_plane.lane_clk[lane];
    assign gated[FIRST_LANE + VIEW_LANES + lane] = dut.u_view1.u_plane.lane_clk[lane];
  end

  assign gated[FIRST_SRAM + 0]  = dut.u_view0.u_cache.u_data0.gclk;
  assign gated[FIRST_SRAM + 1]  = dut.u_view0.u_cache.u_data1.gclk;
  assign gated[FIRST_SRAM + 2]  = dut.u_view0.u_cache.u_data2.gclk;
  assign gated[FIRST_SRAM + 3]  = dut.u_view0.u_cache.u_data3.gclk;
  assign gated[FIRST_SRAM + 4]  = dut.u_view0.u_cache.u_tag0.gclk;
  assign gated[FIRST_SRAM + 5]  = dut.u_view0.u_cache.u_tag1.gclk;
  assign gated[FIRST_SRAM + 6]  = dut.u_view1.u_cache.u_data0.gclk;
  assign gated[FIRST_SRAM + 7]  = dut.u_view1.u_cache.u_data1.gclk;
  assign gated[FIRST_SRAM + 8]  = dut.u_view1.u_cache.u_data2.gclk;
  assign gated[FIRST_SRAM + 9]  = dut.u_view1.u_cache.u_data3.gclk;
  assign gated[FIRST_SRAM + 10] = dut.u_view1.u_cache.u_tag0.gclk;
  assign gated[FIRST_SRAM + 11] = dut.u_view1.u_cache.u_tag1.gclk;

  assign sram_enable[0]  = dut.u_view0.u_cache.u_data0.enable;
  assign sram_enable[1]  = dut.u_view0.u_cache.u_data1.enable;
  assign sram_enable[2]  = dut.u_view0.u_cache.u_data2.enable;
  assign sram_enable[3]  = dut.u_view0.u_cache.u_data3.enable;
  assign sram_enable[4]  = dut.u_view0.u_cache.u_tag0.enable;
  assign sram_enable[5]  = dut.u_view0.u_cache.u_tag1.enable;
  assign sram_enable[6]  = dut.u_view1.u_cache.u_data0.enable;
  assign sram_enable[7]  = dut.u_view1.u_cache.u_data1.enable;
  assign sram_enable[8]  = dut.u_view1.u_cache.u_data2.enable;
  assign sram_enable[9]  = dut.u_view1.u_cache.u_data3.enable;
  assign sram_enable[10] = dut.u_view1.u_cache.u_tag0.enable;
  assign sram_enable[11] = dut.u_view1.u_cache.u_tag1.enable;

  initial begin
    names[0] = "input";
    for (int view = 0; view < 2; view++) begin
      for (int unit = 0; unit < 6; unit++) begin
        names[1 + 6 * view + unit] = $sformatf("view %0d %s", view, view_units[unit]);
      end
      for (int lane = 0; lane < VIEW_LANES; lane++) begin
        names[FIRST_LANE + VIEW_LANES * view + lane] = $sformatf("view %0d lane %0d", view, lane);
      end
      for (int bank = 0; bank < 4; bank++) begin
        names[FIRST_SRAM + 6 * view + bank] = $sformatf("view %0d data %0d", view, bank);
      end
      for (int bank = 0; bank < 2; bank++) begin
        names[FIRST_SRAM + 6 * view + 4 + bank] = $sformatf("view %0d tag %0d", view, bank);
      end
    end
  end

  // EDGES
  // A rise to X is counted apart and never as a clock edge.
  int rises [CLOCKS];
  int unknown_rises [CLOCKS];

  for (genvar index = 0; index < CLOCKS; index++) begin : g_edge
    always @(posedge gated[index]) begin
      if (gated[index] === 1'b1) begin
        rises[index]++;
      end else begin
        unknown_rises[index]++;
      end
    end
  end

  // EXPECTED SRAM EDGES
  // The gate latches its enable while the clock is low, so the expected edge is the enable held by a latch
  // of our own that is transparent while gpu_clk is low. It follows gpu_clk rather than the cache's gated
  // clock, so an SRAM enabled in a cycle in which the cache's gate is closed is found as a lost edge.
  logic [SRAMS-1:0] sram_open;

  always_latch begin
    if (!gpu_clk) begin
      sram_open <= sram_enable | {SRAMS{scan_en}};
    end
  end

  // CYCLE CHECKS
  // Each gpu_clk cycle is judged a quarter period after its rising edge, when the gated clocks have risen
  // and the phase, which changes on falling edges, is steady.
  typedef enum {RESET, SETTLE, IDLE, SCAN, AFTER_SCAN} phase_t;

  phase_t phase = RESET;
  int     cycle;
  int     reset_cycles;
  int     reset_rises [CLOCKS];
  int     idle_rises [CLOCKS];
  int     scan_rises [CLOCKS];
  int     after_scan_rises [CLOCKS];
  int     sram_cycles;
  int     sram_enabled [SRAMS];
  int     sram_mismatches [SRAMS];
  int     reported;

  always @(posedge gpu_clk) begin
    #(GPU_HALF / 2);
    cycle++;
    if (cycle > RESET_GRACE) begin
      if (phase == RESET) begin
        reset_cycles++;
      end
      sram_cycles++;
      for (int index = 0; index < CLOCKS; index++) begin
        bit single;
        single = rises[index] == 1 && unknown_rises[index] == 0;
        case (phase)
          RESET:      reset_rises[index] += single;
          IDLE:       idle_rises[index] += rises[index] + unknown_rises[index];
          SCAN:       scan_rises[index] += single;
          AFTER_SCAN: after_scan_rises[index] += rises[index] + unknown_rises[index];
          default:    ;
        endcase
        if (index >= FIRST_SRAM) begin
          int  sram;
          bit  expected;
          sram = index - FIRST_SRAM;
          expected = sram_open[sram] === 1'b1;
          sram_enabled[sram] += expected;
          if ($isunknown(sram_open[sram]) || single != expected || rises[index] + unknown_rises[index] > 1) begin
            sram_mismatches[sram]++;
            if (reported < REPORT_LIMIT) begin
              $display("EDGE %s cycle %0d (%s): enable or scan_en %b, rising edges %0d, to X %0d", names[index],
                       cycle, phase.name(), sram_open[sram], rises[index], unknown_rises[index]);
              reported++;
            end
          end
        end
      end
    end
    rises = '{default: 0};
    unknown_rises = '{default: 0};
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    @(negedge gpu_clk);
    cfg_rst_n = 1'b1;
    gpu_rst_n = 1'b1;
    phase = SETTLE;
    repeat (SETTLE_CYCLES) @(negedge gpu_clk);
    phase = IDLE;
    repeat (IDLE_CYCLES) @(negedge gpu_clk);
    phase = SCAN;
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) @(negedge gpu_clk);
    phase = AFTER_SCAN;
    scan_en = 1'b0;
    repeat (AFTER_SCAN_CYCLES) @(negedge gpu_clk);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int reset_failures;
    int idle_failures;
    int sram_failures;
    int scan_failures;

    reset_failures = 0;
    idle_failures = 0;
    sram_failures = 0;
    scan_failures = 0;
    for (int index = 0; index < CLOCKS; index++) begin
      if (index < FIRST_SRAM) begin
        $display("CLOCK reset %4d of %4d, idle %4d, scan %2d of %2d, after scan %2d: %s", reset_rises[index],
                 reset_cycles, idle_rises[index], scan_rises[index], SCAN_CYCLES, after_scan_rises[index],
                 names[index]);
      end else begin
        $display("CLOCK reset %4d of %4d, idle %4d, scan %2d of %2d, after scan %2d, enabled %4d, mismatched %4d: %s",
                 reset_rises[index], reset_cycles, idle_rises[index], scan_rises[index], SCAN_CYCLES,
                 after_scan_rises[index], sram_enabled[index - FIRST_SRAM], sram_mismatches[index - FIRST_SRAM],
                 names[index]);
        sram_failures += sram_mismatches[index - FIRST_SRAM] != 0;
      end
      // A macro has no reset, so its gate follows the access enable in reset too, which the sram check judges.
      if (index < FIRST_SRAM) begin
        reset_failures += reset_cycles == 0 || reset_rises[index] != reset_cycles;
      end
      idle_failures += idle_rises[index] != 0;
      scan_failures += scan_rises[index] != SCAN_CYCLES || after_scan_rises[index] != 0;
    end

    if (reset_failures == 0) begin
      $display("PASS reset: all %0d unit and lane clocks rise in each of the %0d cycles of gpu_clk reset after the first %0d",
               FIRST_SRAM, reset_cycles, RESET_GRACE);
    end else begin
      $display("FAIL reset: %0d of %0d unit and lane clocks miss rising edges while gpu_clk reset is held",
               reset_failures, FIRST_SRAM);
    end
    if (idle_failures == 0) begin
      $display("PASS idle: no gated clock rises in %0d idle cycles", IDLE_CYCLES);
    end else begin
      $display("FAIL idle: %0d of %0d gated clocks rise in %0d idle cycles", idle_failures, CLOCKS, IDLE_CYCLES);
    end
    if (sram_failures == 0) begin
      $display("PASS sram: all %0d SRAM clocks rise exactly when enable or scan_en is 1, in each of %0d cycles",
               SRAMS, sram_cycles);
    end else begin
      $display("FAIL sram: %0d of %0d SRAM clocks drop or add edges against their enables", sram_failures, SRAMS);
    end
    if (scan_failures == 0) begin
      $display("PASS scan: all %0d gated clocks rise in each of %0d cycles with scan_en at 1 and stay still for %0d after",
               CLOCKS, SCAN_CYCLES, AFTER_SCAN_CYCLES);
    end else begin
      $display("FAIL scan: %0d of %0d gated clocks miss an edge with scan_en at 1 or rise after it falls",
               scan_failures, CLOCKS);
    end

    if (reset_failures + idle_failures + sram_failures + scan_failures != 0) begin
      $error("gate idle: %0d findings", reset_failures + idle_failures + sram_failures + scan_failures);
    end
  endtask

endmodule
