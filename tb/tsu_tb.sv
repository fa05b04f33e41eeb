`timescale 1ns/1ps

module tsu_tb;
  import tsu_pkg::*;
  import tsu_model_pkg::*;
  import tsu_tb_pkg::*;

  localparam logic [3:0] R_MAP_BASE = 4'd0;
  localparam logic [3:0] R_MAP_SIZE = 4'd1;
  localparam logic [3:0] R_CONTROL = 4'd2;
  localparam logic [3:0] R_STATUS = 4'd3;
  localparam int ERROR_LIMIT = 20;
  localparam int PHASES = 8;

  // CLOCKS AND RESETS
  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic gpu_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  real period_ns = 0.851;
  realtime gpu_high = 0.426;
  realtime gpu_low = 0.425;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.851;
    gpu_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    gpu_low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - gpu_high;
    forever begin
      #(gpu_low) gpu_clk = 1'b1;
      #(gpu_high) gpu_clk = 1'b0;
    end
  end

  // cfg_clk starts at an odd offset so the two clocks keep drifting
  initial begin
    #1.337;
    forever begin
      #2.5 cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge gpu_clk)
    cycle <= cycle + 1;

  // DESIGN
  logic prim_valid = 1'b0;
  logic [PRIM_W-1:0] prim_data = '0;
  logic prim_ready;
  logic desc_valid [2];
  logic [DESC_W-1:0] desc_data [2];
  logic desc_ready [2] = '{1'b0, 1'b0};
  logic fill_req_valid [2];
  logic [TADDR_W-1:0] fill_req_addr [2];
  logic fill_req_ready [2] = '{1'b0, 1'b0};
  logic fill_rsp_valid [2] = '{1'b0, 1'b0};
  logic [TILE_W-1:0] fill_rsp_data [2] = '{'0, '0};
  logic fill_rsp_ready [2];
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  magpie_tsu dut (
    .gpu_clk         (gpu_clk),
    .gpu_rst_n       (gpu_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .prim_valid      (prim_valid),
    .prim_data       (prim_data),
    .prim_ready      (prim_ready),
    .desc0_valid     (desc_valid[0]),
    .desc0_data      (desc_data[0]),
    .desc0_ready     (desc_ready[0]),
    .desc1_valid     (desc_valid[1]),
    .desc1_data      (desc_data[1]),
    .desc1_ready     (desc_ready[1]),
    .fill0_req_valid (fill_req_valid[0]),
    .fill0_req_addr  (fill_req_addr[0]),
    .fill0_req_ready (fill_req_ready[0]),
    .fill0_rsp_valid (fill_rsp_valid[0]),
    .fill0_rsp_data  (fill_rsp_data[0]),
    .fill0_rsp_ready (fill_rsp_ready[0]),
    .fill1_req_valid (fill_req_valid[1]),
    .fill1_req_addr  (fill_req_addr[1]),
    .fill1_req_ready (fill_req_ready[1]),
    .fill1_rsp_valid (fill_rsp_valid[1]),
    .fill1_rsp_data  (fill_rsp_data[1]),
    .fill1_rsp_ready (fill_rsp_ready[1]),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE
  tb_rng rng;
  tb_stimulus stim;
  tb_rng port_rng [2];
  tb_rng noise_rng;                // idle data and gaps, kept apart so the stimulus does not depend on timing
  tile_memory memory;
  view_model views [2];
  string test_name = "";
  int seed = 1;
  int errors = 0;
  bit checking = 1'b0;             // outputs are judged once the first reset has acted
  bit ended = 1'b0;

  // expected traffic, per view
  logic [DESC_W-1:0] expect_desc [2][$];
  int expect_phase [2][$];
  longint expect_mark [2][$];      // the view's entries walked once the descriptor is settled
  logic [TADDR_W-1:0] expect_fill [2][$];

  // bench's own counts, restarted by gpu_rst_n
  longint prim_count = 0;
  longint desc_count [2] = '{0, 0};
  longint fill_count [2] = '{0, 0};
  longint total_prims = 0;
  longint total_descs = 0;
  longint total_fills = 0;

  // register shadow
  logic [20:0] shadow_base = '0;
  logic [4:0] shadow_width_m1 = 5'd17;
  logic [4:0] shadow_height_m1 = 5'd15;
  logic [1:0] shadow_combine = '0;
  logic [1:0] shadow_limit_enable = '0;              // bit v: LIMIT_ENABLE of view v
  logic [3:0] shadow_limit_rate [2] = '{4'h0, 4'h0};

  // primitive port
  logic [PRIM_W-1:0] prim_queue [$];
  int prim_queue_phase [$];
  bit offering = 1'b0;
  int offer_phase = 0;
  int prim_gap_percent = 0;
  longint offer_cycle = 0;

  // descriptor and fill ports
  int ready_mode [2] = '{0, 0};    // 0 always, 1 random, 2 bursts
  int ready_percent [2] = '{100, 100};
  bit stall [2] = '{1'b0, 1'b0};
  int fill_ready_percent [2] = '{100, 100};
  int fill_latency_lo [2] = '{4, 4};
  int fill_latency_hi [2] = '{20, 20};
  bit fill_offer_in_reset = 1'b0;
  bit fill_busy [2] = '{1'b0, 1'b0};

  // figures
  int phase = 0;
  longint phase_entries [2][PHASES];
  longint phase_first [2][PHASES];
  longint phase_last [2][PHASES];
  longint phase_last_mark [2][PHASES];
  longint walked [2] = '{0, 0};    // entries of every box sent to the view since gpu_rst_n
  longint settle_delay [2] = '{0, 0};
  longint phase_delay [2][PHASES];
  string late_notes [2][$];
  longint phase_accepts [PHASES];
  longint interval_first = 0;
  longint interval_last = 0;
  int interval_count = 0;
  int interval_from = 0;
  int interval_to = 0;
  int reg_latency = 0;
  bit verbose = 1'b0;

  // CHECKS
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL [%0.3f ns, cycle %0d] %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT)
      stop_run();
  endfunction

  function automatic void stop_run();
    if (ended)
      return;
    ended = 1'b1;
    $display("%s: %0d primitives, %0d descriptors, %0d fills checked", test_name, total_prims, total_descs, total_fills);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // no port of a domain in reset may complete a transfer, from the reset pin on
  function automatic void check_gpu_quiet(string when);
    if (prim_ready !== 1'b0)
      fail($sformatf("prim_ready is %b while gpu_rst_n is low (%s)", prim_ready, when));
    for (int v = 0; v < 2; v++) begin
      if (desc_valid[v] !== 1'b0)
        fail($sformatf("desc%0d_valid is %b while gpu_rst_n is low (%s)", v, desc_valid[v], when));
      if (fill_req_valid[v] !== 1'b0)
        fail($sformatf("fill%0d_req_valid is %b while gpu_rst_n is low (%s)", v, fill_req_valid[v], when));
      if (fill_rsp_ready[v] !== 1'b0)
        fail($sformatf("fill%0d_rsp_ready is %b while gpu_rst_n is low (%s)", v, fill_rsp_ready[v], when));
    end
  endfunction

  always @(negedge gpu_rst_n) begin
    #0.001;
    if (checking && !gpu_rst_n)
      check_gpu_quiet("as the pin falls");
  end

  always @(gpu_clk) begin
    if (checking && !gpu_rst_n)
      check_gpu_quiet("clock edge");
  end

  always @(negedge cfg_rst_n) begin
    #0.001;
    if (checking && !cfg_rst_n && reg_ack !== 1'b0)
      fail("reg_ack is not 0 as cfg_rst_n falls");
  end

  always @(cfg_clk) begin
    if (checking && !cfg_rst_n && reg_ack !== 1'b0)
      fail("reg_ack is not 0 while cfg_rst_n is low");
  end

  always @(posedge gpu_clk) begin
    if (checking && gpu_rst_n) begin
      if ($isunknown(prim_ready))
        fail("prim_ready is unknown");
      for (int v = 0; v < 2; v++) begin
        if ($isunknown(desc_valid[v]) || $isunknown(fill_req_valid[v]) || $isunknown(fill_rsp_ready[v]))
          fail($sformatf("view %0d handshake output is unknown", v));
      end
    end
  end

  // MODEL
  function automatic cfg_t shadow_cfg(bit invalidate);
    cfg_t cfg;
    cfg.invalidate = invalidate;
    cfg.combine = shadow_combine;
    cfg.height_m1 = shadow_height_m1;
    cfg.width_m1 = shadow_width_m1;
    cfg.map_base = shadow_base;
    return cfg;
  endfunction

  function automatic void model_marker(cfg_t cfg);
    if (verbose)
      $display("note: cycle %0d model update base %06h size %0d x %0d combine %0d limit %0b/%h %0b/%h invalidate %0b after %0d primitives",
               cycle, cfg.map_base, cfg.width_m1, cfg.height_m1, cfg.combine, shadow_limit_enable[0], shadow_limit_rate[0],
               shadow_limit_enable[1], shadow_limit_rate[1], cfg.invalidate, prim_count);
    views[0].marker(cfg, shadow_limit_enable[0], shadow_limit_rate[0]);
    views[1].marker(cfg, shadow_limit_enable[1], shadow_limit_rate[1]);
  endfunction

  function automatic void accept_primitive(logic [PRIM_W-1:0] prim, int tag);
    logic [DESC_W-1:0] descs [$];
    logic [TADDR_W-1:0] fills [$];
    prim_count++;
    total_prims++;
    phase_accepts[tag]++;
    if (tag != 0 && tag == interval_count) begin
      if (phase_accepts[tag] == longint'(interval_from))
        interval_first = cycle;
      if (phase_accepts[tag] == longint'(interval_to))
        interval_last = cycle;
    end
    for (int v = 0; v < 2; v++) begin
      descs.delete();
      fills.delete();
      views[v].run_primitive(prim, v, descs, fills);
      foreach (descs[k]) begin
        expect_desc[v].push_back(descs[k]);
        expect_phase[v].push_back(tag);
        expect_mark[v].push_back(walked[v] + longint'(views[v].last_desc_mark(k)));
      end
      walked[v] += longint'(views[v].last_box_entries());
      foreach (fills[k])
        expect_fill[v].push_back(fills[k]);
      phase_entries[v][tag] += longint'(views[v].last_box_entries());
    end
  endfunction

  // after gpu_rst_n the pipeline starts empty and takes the programmed set, invalidate included
  function automatic void model_gpu_reset();
    for (int v = 0; v < 2; v++) begin
      expect_desc[v].delete();
      expect_phase[v].delete();
      expect_mark[v].delete();
      walked[v] = 0;
      expect_fill[v].delete();
      views[v].reset();
      desc_count[v] = 0;
      fill_count[v] = 0;
    end
    prim_count = 0;
    model_marker(shadow_cfg(1'b1));
  endfunction

  // PRIMITIVE PORT
  always @(posedge gpu_clk) begin
    if (offering && prim_ready === 1'b1) begin
      accept_primitive(prim_data, offer_phase);
      offering = 1'b0;
    end
    if (!offering && prim_queue.size() > 0 && !(prim_gap_percent > 0 && noise_rng.chance(prim_gap_percent))) begin
      prim_data <= prim_queue.pop_front();
      offer_phase = prim_queue_phase.pop_front();
      prim_valid <= 1'b1;
      offering = 1'b1;
      offer_cycle = cycle;
    end else if (!offering) begin
      prim_valid <= 1'b0;
      prim_data <= PRIM_W'({noise_rng.wide(), noise_rng.wide(), noise_rng.wide()});
    end
  end

  function automatic void send(logic [PRIM_W-1:0] prim);
    prim_queue.push_back(prim);
    prim_queue_phase.push_back(phase);
  endfunction

  task automatic wait_port_idle();
    while (offering || prim_queue.size() > 0)
      @(posedge gpu_clk);
  endtask

  // DESCRIPTOR AND FILL PORTS
  function automatic void take_descriptor(int v, logic [DESC_W-1:0] data);
    logic [DESC_W-1:0] want;
    int tag;
    longint mark;
    desc_count[v]++;
    total_descs++;
    if (expect_desc[v].size() == 0) begin
      fail($sformatf("view %0d: descriptor not expected: %s", v, desc_fields(data)));
      return;
    end
    want = expect_desc[v].pop_front();
    tag = expect_phase[v].pop_front();
    mark = expect_mark[v].pop_front();
    if (data !== want) begin
      fail($sformatf("view %0d: descriptor %0d differs in%s\n  got  %s\n  want %s\n  got  %h\n  want %h", v, desc_count[v],
                     desc_diff(data, want), desc_fields(data), desc_fields(want), data, want));
    end
    if (phase_first[v][tag] < 0) begin
      phase_first[v][tag] = cycle;
      phase_delay[v][tag] = settle_delay[v];
    end
    if (cycle - mark > phase_delay[v][tag]) begin
      if (tag == 2 && late_notes[v].size() < 10)
        late_notes[v].push_back($sformatf("the descriptor at cycle %0d left %0d cycles later after its entries than any before",
                                          cycle, cycle - mark - phase_delay[v][tag]));
      phase_delay[v][tag] = cycle - mark;
    end
    settle_delay[v] = cycle - mark;
    phase_last[v][tag] = cycle;
    phase_last_mark[v][tag] = mark;
  endfunction

  function automatic void take_fill(int v, logic [TADDR_W-1:0] addr);
    logic [TADDR_W-1:0] want;
    fill_count[v]++;
    total_fills++;
    if (expect_fill[v].size() == 0) begin
      fail($sformatf("view %0d: fill request %06h not expected", v, addr));
      return;
    end
    want = expect_fill[v].pop_front();
    if (verbose)
      $display("note: cycle %0d view %0d fill %06h", cycle, v, addr);
    if (addr !== want)
      fail($sformatf("view %0d: fill request %0d is %06h, expected %06h", v, fill_count[v], addr, want));
  endfunction

  for (genvar v = 0; v < 2; v++) begin : g_port
    bit desc_held = 1'b0;
    logic [DESC_W-1:0] desc_held_data = '0;
    bit fill_held = 1'b0;
    logic [TADDR_W-1:0] fill_held_addr = '0;
    bit desc_sent = 1'b0;              // a transfer since the last reset
    logic [DESC_W-1:0] desc_sent_data = '0;
    bit fill_sent = 1'b0;
    logic [TADDR_W-1:0] fill_sent_addr = '0;
    bit rsp_raised = 1'b0;
    logic [TADDR_W-1:0] fill_addr = '0;
    int fill_wait = 0;
    int burst = 0;
    bit burst_level = 1'b1;

    always @(posedge gpu_clk) begin
      if (!gpu_rst_n) begin
        desc_held = 1'b0;
        fill_held = 1'b0;
        desc_sent = 1'b0;
        fill_sent = 1'b0;
        fill_busy[v] = 1'b0;
        rsp_raised = 1'b0;
        desc_ready[v] <= 1'b1;
        fill_req_ready[v] <= 1'b1;
        fill_rsp_valid[v] <= fill_offer_in_reset;
        fill_rsp_data[v] <= port_rng[v].wide();
      end else if (checking) begin

        // descriptor port
        if (desc_held && (desc_valid[v] !== 1'b1 || desc_data[v] !== desc_held_data))
          fail($sformatf("view %0d: descriptor withdrawn or changed before it was taken", v));
        desc_held = 1'b0;
        if (desc_sent && desc_valid[v] === 1'b0 && desc_data[v] !== desc_sent_data)
          fail($sformatf("view %0d: desc_data changed while desc_valid is 0 (in%s)", v, desc_diff(desc_data[v], desc_sent_data)));
        if (desc_valid[v] === 1'b1 && desc_ready[v]) begin
          take_descriptor(v, desc_data[v]);
          desc_sent = 1'b1;
          desc_sent_data = desc_data[v];
        end else if (desc_valid[v] === 1'b1) begin
          desc_held = 1'b1;
          desc_held_data = desc_data[v];
        end

        // fill response
        if (fill_rsp_valid[v] && fill_rsp_ready[v] === 1'b1) begin
          fill_busy[v] = 1'b0;
          rsp_raised = 1'b0;
        end else if (fill_rsp_ready[v] === 1'b1 && !fill_busy[v] && !(fill_req_valid[v] === 1'b1 && fill_req_ready[v])) begin
          fail($sformatf("view %0d: fill_rsp_ready is 1 with no fill outstanding", v));
        end

        // fill request
        if (fill_held && (fill_req_valid[v] !== 1'b1 || fill_req_addr[v] !== fill_held_addr))
          fail($sformatf("view %0d: fill request withdrawn or changed before it was taken", v));
        fill_held = 1'b0;
        if (fill_sent && fill_req_valid[v] === 1'b0 && fill_req_addr[v] !== fill_sent_addr)
          fail($sformatf("view %0d: fill_req_addr changed from %06h to %06h while fill_req_valid is 0", v, fill_sent_addr, fill_req_addr[v]));
        if (fill_req_valid[v] === 1'b1 && fill_req_ready[v]) begin
          if (fill_busy[v])
            fail($sformatf("view %0d: second fill request while one is outstanding", v));
          take_fill(v, fill_req_addr[v]);
          fill_sent = 1'b1;
          fill_sent_addr = fill_req_addr[v];
          fill_busy[v] = 1'b1;
          fill_addr = fill_req_addr[v];
          fill_wait = port_rng[v].range(fill_latency_lo[v], fill_latency_hi[v]);
        end else if (fill_req_valid[v] === 1'b1) begin
          fill_held = 1'b1;
          fill_held_addr = fill_req_addr[v];
        end

        // the L2 answers after its latency and holds the tile until taken
        if (fill_busy[v] && !rsp_raised) begin
          if (fill_wait <= 0) begin
            fill_rsp_valid[v] <= 1'b1;
            fill_rsp_data[v] <= memory.read(fill_addr);
            rsp_raised = 1'b1;
          end else begin
            fill_wait--;
          end
        end
        if (!fill_busy[v]) begin
          fill_rsp_valid[v] <= 1'b0;
          fill_rsp_data[v] <= port_rng[v].wide();
        end

        // back-pressure
        if (stall[v]) begin
          desc_ready[v] <= 1'b0;
        end else if (ready_mode[v] == 1) begin
          desc_ready[v] <= port_rng[v].chance(ready_percent[v]);
        end else if (ready_mode[v] == 2) begin
          if (burst <= 0) begin
            burst_level = port_rng[v].chance(ready_percent[v]);
            burst = port_rng[v].range(1, 40);
          end
          burst--;
          desc_ready[v] <= burst_level;
        end else begin
          desc_ready[v] <= 1'b1;
        end
        fill_req_ready[v] <= port_rng[v].chance(fill_ready_percent[v]);
      end
    end
  end

  // REGISTER PORT
  // An access is dropped by cfg_rst_n unless keep is set, in which case the request stays up and is served anew.
  task automatic reg_access(bit we, logic [3:0] addr, logic [31:0] wdata, output logic [31:0] rdata, input bit keep = 1'b0);
    int count;
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    count = 0;
    rdata = '0;
    forever begin
      @(posedge cfg_clk);
      count++;
      if (reg_ack === 1'b1 && cfg_rst_n)
        break;
      if (!cfg_rst_n && !keep) begin
        reg_req <= 1'b0;
        while (!cfg_rst_n)
          @(posedge cfg_clk);
        reg_latency = -1;
        return;
      end
      if (count > 20000) begin
        fail($sformatf("register access to index %0d not acknowledged", addr));
        reg_req <= 1'b0;
        return;
      end
    end
    reg_latency = count;
    rdata = reg_rdata;
    reg_req <= 1'b0;
    reg_we <= noise_rng.next()[0];
    reg_addr <= 4'(noise_rng.next());
    reg_wdata <= noise_rng.next();
    count = 0;
    do begin
      @(posedge cfg_clk);
      count++;
      if (count > 100) begin
        fail("reg_ack does not fall after the request");
        return;
      end
    end while (reg_ack !== 1'b0);
  endtask

  function automatic void shadow_write(logic [3:0] addr, logic [31:0] data);
    case (addr)
      R_MAP_BASE: shadow_base = data[20:0];
      R_MAP_SIZE: begin
        shadow_width_m1 = data[4:0];
        shadow_height_m1 = data[12:8];
        stim.map_w = map_w();
        stim.map_h = map_h();
      end
      R_CONTROL: begin
        shadow_combine = data[1:0];
        shadow_limit_enable = data[3:2];
        shadow_limit_rate[0] = data[7:4];
        shadow_limit_rate[1] = data[15:12];
      end
      default: ;
    endcase
  endfunction

  function automatic void shadow_defaults();
    shadow_base = CFG_RESET.map_base;
    shadow_width_m1 = CFG_RESET.width_m1;
    shadow_height_m1 = CFG_RESET.height_m1;
    shadow_combine = CFG_RESET.combine;
    shadow_limit_enable = '0;
    shadow_limit_rate[0] = 4'h0;
    shadow_limit_rate[1] = 4'h0;
    stim.map_w = map_w();
    stim.map_h = map_h();
  endfunction

  // A configuration write is acknowledged after its marker entered, so the model takes it there.
  // The primitive port stays idle from the request to the model's update.
  task automatic reg_write(logic [3:0] addr, logic [31:0] data);
    logic [31:0] unused;
    wait_port_idle();
    reg_access(1'b1, addr, data, unused);
    shadow_write(addr, data);
    if (addr <= R_CONTROL)
      model_marker(shadow_cfg(addr != R_CONTROL || data[8]));
  endtask

  function automatic logic [31:0] register_value(logic [3:0] addr);
    case (addr)
      R_MAP_BASE: return {11'd0, shadow_base};
      R_MAP_SIZE: return {19'd0, shadow_height_m1, 3'd0, shadow_width_m1};
      R_CONTROL: return {16'd0, shadow_limit_rate[1], 4'd0, shadow_limit_rate[0], shadow_limit_enable, shadow_combine};
      4'd4: return 32'(prim_count);
      4'd5: return 32'(desc_count[0]);
      4'd6: return 32'(desc_count[1]);
      4'd7: return 32'(fill_count[0]);
      4'd8: return 32'(fill_count[1]);
      default: return '0;
    endcase
  endfunction

  task automatic reg_check(logic [3:0] addr, logic [31:0] want, input string what = "");
    logic [31:0] got;
    reg_access(1'b0, addr, noise_rng.next(), got);
    if (got !== want)
      fail($sformatf("register %0d reads %08h, expected %08h %s", addr, got, want, what));
  endtask

  // counters are copied across continuously, so they are read after the traffic has settled
  task automatic check_counters();
    #2000;
    for (int addr = 4; addr <= 8; addr++)
      reg_check(4'(addr), register_value(4'(addr)), "(counter)");
  endtask

  task automatic wait_update_done();
    logic [31:0] status;
    int count;
    #150;
    count = 0;
    do begin
      reg_access(1'b0, R_STATUS, '0, status);
      count++;
      if (count > 2000) begin
        fail("STATUS stays busy");
        return;
      end
    end while (status[1:0] != 2'b00);
  endtask

  // RESETS
  task automatic gpu_reset_pulse(int cycles);
    #(gpu_high * 0.37);
    gpu_rst_n = 1'b0;
    if (verbose)
      $display("note: cycle %0d gpu_rst_n falls", cycle);
    model_gpu_reset();
    repeat (cycles)
      @(posedge gpu_clk);
    #(gpu_high * 0.61);
    gpu_rst_n = 1'b1;
  endtask

  // gpu_rst_n falls in a cycle in which a port of the chosen kind offers a transfer
  task automatic gpu_reset_busy(int port, int cycles);
    for (int n = 0; n < 5000; n++) begin
      @(posedge gpu_clk);
      #(gpu_high * 0.37);
      if (port == 0 && prim_ready === 1'b1)
        break;
      if (port == 1 && (desc_valid[0] === 1'b1 || desc_valid[1] === 1'b1))
        break;
      if (port == 2 && (fill_req_valid[0] === 1'b1 || fill_req_valid[1] === 1'b1 || fill_rsp_ready[0] === 1'b1 || fill_rsp_ready[1] === 1'b1))
        break;
    end
    gpu_rst_n = 1'b0;
    if (verbose)
      $display("note: cycle %0d gpu_rst_n falls", cycle);
    model_gpu_reset();
    repeat (cycles)
      @(posedge gpu_clk);
    #(gpu_high * 0.61);
    gpu_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int cycles);
    #1.1;
    cfg_rst_n = 1'b0;
    if (verbose)
      $display("note: cycle %0d cfg_rst_n falls after %0d primitives", cycle, prim_count);
    repeat (cycles)
      @(posedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b1;
  endtask

  // DRAIN
  task automatic drain(input int settle = 200);
    longint start;
    start = cycle;
    wait_port_idle();
    while (expect_desc[0].size() > 0 || expect_desc[1].size() > 0 || expect_fill[0].size() > 0 ||
           expect_fill[1].size() > 0 || fill_busy[0] || fill_busy[1]) begin
      @(posedge gpu_clk);
      if (cycle - start > 400000) begin
        fail($sformatf("drain timed out: %0d/%0d descriptors and %0d/%0d fills still expected",
                       expect_desc[0].size(), expect_desc[1].size(), expect_fill[0].size(), expect_fill[1].size()));
        stop_run();
      end
    end
    repeat (settle)
      @(posedge gpu_clk);
  endtask

  // STIMULUS

  function automatic int map_w();
    return 8 * (int'(shadow_width_m1) + 1);
  endfunction

  function automatic int map_h();
    return 8 * (int'(shadow_height_m1) + 1);
  endfunction

  // a write of a random configuration register, with the port idle around it
  task automatic random_config_write();
    logic [31:0] data;
    int pick;
    wait_port_idle();
    pick = rng.range(0, 9);
    if (pick < 4) begin
      reg_write(R_CONTROL, {23'd0, rng.next()[0], 6'd0, 2'(rng.next())});
    end else if (pick < 6) begin
      data = rng.chance(50) ? 32'h4000 : 32'h1FFF00 + 32'(rng.range(0, 255));
      if (rng.chance(30))
        data = 32'(rng.range(0, 300));
      reg_write(R_MAP_BASE, data | (rng.next() & 32'hFFE00000));
    end else begin
      data = {19'd0, 5'(rng.range(0, 31)), 3'd0, 5'(rng.range(0, 31))};
      if (rng.chance(40))
        data = {19'd0, 5'(rng.range(0, 3)), 3'd0, 5'(rng.range(0, 3))};
      reg_write(R_MAP_SIZE, data);
    end
  endtask

  // back-pressure and fill latency for a stretch of random traffic
  function automatic void random_ports();
    for (int v = 0; v < 2; v++) begin
      ready_mode[v] = rng.range(0, 2);
      ready_percent[v] = rng.range(20, 95);
      fill_ready_percent[v] = rng.range(30, 100);
      fill_latency_lo[v] = rng.range(0, 10);
      fill_latency_hi[v] = fill_latency_lo[v] + rng.range(0, 80);
    end
    prim_gap_percent = rng.chance(50) ? 0 : rng.range(5, 60);
  endfunction

  function automatic void quiet_ports();
    for (int v = 0; v < 2; v++) begin
      ready_mode[v] = 0;
      stall[v] = 1'b0;
      fill_ready_percent[v] = 100;
      fill_latency_lo[v] = 8;
      fill_latency_hi[v] = 8;
    end
    prim_gap_percent = 0;
  endfunction

  // tile memory: the default map, a 32 x 32 map at 0x4000 and one that wraps at 2^21
  function automatic void fill_memory(int style);
    for (int a = 0; a < 1024; a++) begin
      memory.write(21'(a), stim.make_tile(style));
      memory.write(21'(32'h4000 + a), stim.make_tile(style));
      memory.write(21'(32'h1FFC00 + a), stim.make_tile(style));
    end
  endfunction

  // wait until the port has been blocked for a while with a primitive offered
  task automatic wait_port_blocked(int cycles);
    longint start;
    start = cycle;
    while (!(offering && cycle - offer_cycle > longint'(cycles))) begin
      @(posedge gpu_clk);
      if (cycle - start > 200000) begin
        fail("the primitive port never blocked");
        return;
      end
    end
  endtask

  task automatic send_random(int count, int large_percent);
    for (int k = 0; k < count; k++) begin
      send(stim.random_prim(large_percent));
      while (prim_queue.size() > 6)
        @(posedge gpu_clk);
    end
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    logic [PRIM_W-1:0] big [$];
    int spot_x [$];
    int spot_y [$];
    int spot_d [$];
    real rate [2];
    longint worked [2];
    real interval;
    quiet_ports();

    // Boxes of 32 to 40 entries, so that the walker and not the plane unit sets the pace at any lane count.
    // They stay in tile rows 0 to 6, whose 126 tiles fall in distinct sets.
    for (int k = 0; k < 120; k++) begin
      int tx;
      int ty;
      int ex;
      int ey;
      int w;
      int h;
      int d;
      tx = rng.range(2, 13);
      ty = rng.range(2, 5);
      case (k % 6)
        0: begin w = 6;  h = 6;  ex = 8 * tx - 3; ey = 8 * ty - 3; end
        1: begin w = 16; h = 2;  ex = 8 * tx - rng.range(2, 6); ey = 8 * ty + rng.range(-1, 5); end
        2: begin w = 2;  h = 16; ex = 8 * tx + rng.range(-1, 5); ey = 8 * ty - rng.range(4, 12); end
        3: begin w = 32; h = 1;  ex = 8 * tx - rng.range(1, 7); ey = 8 * ty + rng.range(0, 7); end
        4: begin w = 8;  h = 5;  ex = 8 * tx - rng.range(0, 6); ey = 8 * ty - rng.range(0, 4); end
        default: begin w = 7; h = 5; ex = 8 * tx + rng.range(-5, 1); ey = 8 * ty + rng.range(-2, 3); end
      endcase
      d = rng.range(0, 2);
      big.push_back(stim.box_prim(ex, ex + w - 1, ey, ey + h - 1, -ENTRY * d, 4'(rng.next())));
      spot_x.push_back(ex + 1);
      spot_y.push_back(ey);
      spot_d.push_back(d);
    end

    // Warm the caches, then measure the same boxes. The second set follows the first with no pause, so that
    // the plane unit runs ahead of the walkers when the measured phase begins.
    phase = 1;
    foreach (big[k])
      send(big[k]);
    phase = 2;
    foreach (big[k])
      send(big[k]);
    drain();

    // one-entry primitives inside the warm tiles
    phase = 3;
    interval_count = 3;
    interval_from = 40;
    interval_to = 200;
    for (int k = 0; k < 240; k++) begin
      int s;
      s = rng.range(0, spot_x.size() - 1);
      send(stim.box_prim(spot_x[s], spot_x[s], spot_y[s], spot_y[s], -ENTRY * spot_d[s], 4'(rng.next())));
    end
    drain();

    // sustained traffic for the activity figures
    phase = 4;
    repeat (6) begin
      foreach (big[k])
        send(big[k]);
      wait_port_idle();
    end
    drain();

    // A walker that steps every cycle sends each descriptor a fixed number of cycles after the entry that
    // settles it (the one that opens the next run, or the box's last). The cycles that it worked on the
    // measured phase, from the step after the warm-up's last entry to the phase's last entry, are therefore
    // the phase's entries plus the growth of that delay from the warm-up's last descriptor to the phase's last.
    for (int v = 0; v < 2; v++) begin
      if (phase_last[v][1] < 0 || phase_last[v][2] <= phase_first[v][2]) begin
        fail($sformatf("view %0d sent no descriptors in the warm-up or the measured phase", v));
        worked[v] = 0;
        rate[v] = 0.0;
      end else begin
        worked[v] = phase_entries[v][2] + (phase_last[v][2] - phase_last_mark[v][2])
                    - (phase_last[v][1] - phase_last_mark[v][1]);
        rate[v] = real'(phase_entries[v][2]) / real'(worked[v]);
        $display("walker %0d: %0d coarse entries in %0d cycles, %0d cycles without a step", v, phase_entries[v][2],
                 worked[v], worked[v] - phase_entries[v][2]);
        foreach (late_notes[v][k])
          $display("walker %0d: %s", v, late_notes[v][k]);
      end
    end
    // Each walker takes one coarse entry in every cycle of the phase.
    for (int v = 0; v < 2; v++) begin
      if (worked[v] > phase_entries[v][2])
        fail($sformatf("walker %0d took no step in %0d cycles of the measured phase, %0.3f coarse entries per cycle",
                       v, worked[v] - phase_entries[v][2], rate[v]));
      if (worked[v] < phase_entries[v][2])
        fail($sformatf("walker %0d: the phase's last descriptor came %0d cycles earlier against its entries than the first",
                       v, phase_entries[v][2] - worked[v]));
    end
    interval = real'(interval_last - interval_first) / real'(interval_to - interval_from);
    $display("FIGURE walker0_entries_per_cycle %0.3f", rate[0]);
    $display("FIGURE walker1_entries_per_cycle %0.3f", rate[1]);
    $display("FIGURE prim_interval_cycles %0.3f", interval);
    $display("FIGURE plane_lanes %0d", PLANE_LANES_DEFAULT);
  endtask

  // TEST: RANDOM TRAFFIC
  task automatic test_random();
    for (int k = 0; k < 9; k++) begin
      random_ports();
      send_random(200, 6);
      if (k % 2 == 1)
        random_config_write();
    end
  endtask

  // TEST: CACHE
  // a small primitive inside tile (tx, ty), the same in both views
  function automatic logic [PRIM_W-1:0] tile_prim(int tx, int ty, int rows);
    int ex;
    int ey;
    ex = 8 * tx + rng.range(0, 5);
    ey = 8 * ty + rng.range(0, 8 - rows);
    return stim.box_prim(ex, ex + rng.range(0, 2), ey, ey + rows - 1, 0, 4'(rng.next()));
  endfunction

  task automatic test_cache();
    quiet_ports();
    fill_latency_lo = '{5, 150};
    fill_latency_hi = '{30, 300};

    // 32 tiles a row, so tiles four rows apart share a set
    reg_write(R_MAP_SIZE, 32'h1F1F);
    reg_write(R_MAP_BASE, 32'h4000);

    // A, B and C in one set, then A behind the miss on C
    send(tile_prim(1, 0, 1));
    send(tile_prim(1, 4, 1));
    send(tile_prim(1, 8, 1));
    send(tile_prim(1, 0, 1));
    drain();
    send(tile_prim(2, 0, 1));
    send(tile_prim(2, 4, 1));
    drain();
    send(tile_prim(2, 8, 1));
    send(tile_prim(2, 0, 1));
    send(tile_prim(2, 4, 1));
    drain();

    // two lookups of one missing tile back to back, in one primitive and in two
    send(tile_prim(1, 12, 2));
    send(tile_prim(1, 12, 3));
    send(tile_prim(3, 12, 1));
    send(tile_prim(3, 12, 1));
    drain();

    // four tiles to a set
    fill_latency_lo = '{2, 20};
    fill_latency_hi = '{12, 60};
    for (int k = 0; k < 160; k++) begin
      int tx;
      int ty;
      tx = rng.range(0, 3);
      ty = 4 * rng.range(0, 3) + rng.range(0, 1);
      send(rng.chance(70) ? tile_prim(tx, ty, rng.range(1, 3)) : stim.box_prim(8 * tx + 6, 8 * tx + 9, 8 * ty + 6, 8 * ty + 9, 0, 4'(rng.next())));
    end
    drain();

    // invalidate while lookups and a slow fill of the old map are in flight
    fill_latency_lo = '{5, 120};
    fill_latency_hi = '{30, 250};
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 5; j++)
        send(tile_prim(rng.range(4, 20), rng.range(16, 31), rng.range(1, 2)));
      wait_port_idle();
      repeat (k < 3 ? 0 : rng.range(1, 60))
        @(posedge gpu_clk);
      reg_write(R_CONTROL, 32'h100 | 32'(rng.range(0, 3)));
      for (int j = 0; j < 5; j++)
        send(tile_prim(rng.range(4, 20), rng.range(16, 31), rng.range(1, 2)));
    end
    drain();

    // an update without the invalidate keeps the tiles, and rewriting MAP_BASE drops them
    for (int j = 0; j < 12; j++)
      send(tile_prim(rng.range(0, 7), rng.range(0, 3), 1));
    wait_port_idle();
    reg_write(R_CONTROL, 32'h2);
    for (int j = 0; j < 12; j++)
      send(tile_prim(rng.range(0, 7), rng.range(0, 3), 1));
    wait_port_idle();
    reg_write(R_MAP_BASE, 32'h4000);
    for (int j = 0; j < 12; j++)
      send(tile_prim(rng.range(0, 7), rng.range(0, 3), 1));
    drain();

    // new tile contents are only seen through an invalidating update
    for (int a = 0; a < 256; a++)
      memory.write(21'(32'h4000 + a), stim.make_tile(0));
    reg_write(R_CONTROL, 32'h100);
    for (int j = 0; j < 40; j++)
      send(tile_prim(rng.range(0, 31), rng.range(0, 7), rng.range(1, 3)));
    drain();

    // fill port back-pressure and random descriptor back-pressure
    fill_ready_percent = '{25, 60};
    fill_latency_lo = '{0, 1};
    fill_latency_hi = '{40, 90};
    ready_mode = '{1, 2};
    ready_percent = '{60, 50};
    for (int k = 0; k < 200; k++) begin
      send(tile_prim(rng.range(0, 31), rng.range(0, 31), rng.range(1, 3)));
      while (prim_queue.size() > 4)
        @(posedge gpu_clk);
    end
  endtask

  // TEST: CONFIGURATION UPDATES
  task automatic test_config();
    quiet_ports();
    ready_mode = '{1, 1};
    ready_percent = '{70, 80};
    fill_latency_hi = '{30, 40};

    // two updates before any primitive, both used by the first one
    reg_write(R_MAP_BASE, 32'h4000);
    reg_write(R_CONTROL, 32'h1);
    send_random(30, 5);

    // updates in mid-traffic, every COMBINE mode
    for (int k = 0; k < 24; k++) begin
      send_random(rng.range(8, 30), 6);
      wait_port_idle();
      case (k % 6)
        0, 1, 2, 3: reg_write(R_CONTROL, (rng.chance(30) ? 32'h100 : 32'h0) | 32'(k % 4));
        4: reg_write(R_MAP_SIZE, {19'd0, 5'(rng.range(0, 2)), 3'd0, 5'(rng.range(0, 2))});
        default: begin
          reg_write(R_MAP_SIZE, {19'd0, 5'(rng.range(2, 31)), 3'd0, 5'(rng.range(2, 31))});
          reg_write(R_CONTROL, 32'(rng.range(0, 3)));
        end
      endcase
    end

    // an update followed only by primitives of zero area in view 0
    wait_port_idle();
    reg_write(R_MAP_BASE, 32'h1FFF80);
    for (int k = 0; k < 12; k++) begin
      vertex_t [2:0] verts;
      verts = stim.entry_triangle(3, 9, 2, 6, rng.range(0, 3));
      send(stim.make_prim(stim.new_id(), 4'(rng.next()), stim.flat_triangle(verts), verts));
    end
    wait_port_idle();
    reg_write(R_CONTROL, 32'h2);
    send_random(20, 5);

    // and only by primitives of zero area in both views
    wait_port_idle();
    reg_write(R_MAP_SIZE, 32'h0B0D);
    for (int k = 0; k < 6; k++) begin
      vertex_t [2:0] verts;
      verts = stim.entry_triangle(3, 9, 2, 6, rng.range(0, 3));
      send(stim.make_prim(stim.new_id(), 4'(rng.next()), stim.flat_triangle(verts), stim.flat_triangle(verts)));
    end
    wait_port_idle();
    reg_write(R_CONTROL, 32'h103);
    send_random(20, 5);

    // a map of one tile that clamps every box
    wait_port_idle();
    reg_write(R_MAP_SIZE, 32'h0000);
    for (int k = 0; k < 20; k++)
      send(stim.box_prim(rng.range(-3, 6), rng.range(7, 20), rng.range(-3, 6), rng.range(7, 14), -ENTRY * rng.range(0, 4), 4'(rng.next())));
    wait_port_idle();
    reg_write(R_MAP_SIZE, 32'h0F11);
    reg_write(R_MAP_BASE, 32'h0);
    send_random(40, 5);
  endtask

  // TEST: DEGENERATE PRIMITIVES
  task automatic test_degenerate();
    vertex_t [2:0] verts;
    vertex_t [2:0] other;
    for (int k = 0; k < 700; k++) begin
      if (k % 200 == 0)
        random_ports();
      verts = stim.entry_triangle(rng.range(0, 20), rng.range(20, 30), rng.range(0, 10), rng.range(10, 22), rng.range(0, 3));
      other = stim.shifted(verts, -ENTRY * rng.range(0, 2), 0);
      case (rng.range(0, 11))
        0: send(stim.make_prim(stim.new_id(), 4'(rng.next()), stim.flat_triangle(verts), stim.flat_triangle(other)));
        1: send(stim.make_prim(stim.new_id(), 4'(rng.next()), stim.flat_triangle(verts), other));
        2: send(stim.make_prim(stim.new_id(), 4'(rng.next()), verts, stim.flat_triangle(other)));
        3: send(stim.make_prim(stim.new_id(), 4'(rng.next()), stim.off_map_triangle(), other));
        4: send(stim.make_prim(stim.new_id(), 4'(rng.next()), verts, stim.shifted(verts, rng.chance(50) ? (map_w() + 40) * ENTRY : 0,
                                                                    rng.chance(50) ? -40 * ENTRY : (map_h() + 30) * ENTRY)));
        5: send(stim.make_prim(stim.new_id(), 4'(rng.next()), stim.rejected_triangle(), stim.rejected_triangle()));
        6: send(stim.make_prim(stim.new_id(), 4'(rng.next()), stim.rejected_triangle(), verts));
        7: begin
          // sub-pixel triangles and vertices on entry edges
          int x;
          int y;
          x = ENTRY * rng.range(0, 40) - rng.range(0, 1);
          y = ENTRY * rng.range(0, 30) - rng.range(0, 1);
          verts = stim.box_triangle(x, x + rng.range(1, 3), y, y + rng.range(1, 3), rng.range(0, 3));
          send(stim.make_prim(stim.new_id(), 4'(rng.next()), verts, stim.shifted(verts, rng.range(-2, 2), rng.range(-2, 2))));
        end
        8: begin
          for (int j = 0; j < 3; j++) begin
            verts[j].z = stim.fp_special();
            verts[j].q = stim.fp_special();
          end
          send(stim.make_prim(stim.new_id(), 4'(rng.next()), verts, other));
        end
        9: begin
          // long thin diagonal slivers
          int x;
          int y;
          x = rng.range(0, 60) * ENTRY;
          y = rng.range(0, 40) * ENTRY;
          verts[0] = stim.vertex(x, y, verts[0].z, verts[0].q);
          verts[1] = stim.vertex(x + rng.range(16, 48) * ENTRY, y + rng.range(1, 6) * ENTRY, verts[1].z, verts[1].q);
          verts[2] = stim.vertex(int'($signed(verts[1].x)) + rng.range(-40, 40), int'($signed(verts[1].y)) + rng.range(1, 90), verts[2].z, verts[2].q);
          send(stim.make_prim(stim.new_id(), 4'(rng.next()), verts, stim.shifted(verts, -ENTRY, 0)));
        end
        default: send(stim.random_prim(4));
      endcase
      while (prim_queue.size() > 6)
        @(posedge gpu_clk);
    end

    send_rounding_cases();

    // largest triangles on a map of four tiles, then one on the full map
    wait_port_idle();
    reg_write(R_MAP_SIZE, 32'h0101);
    for (int k = 0; k < 24; k++)
      send(stim.make_prim(stim.new_id(), 4'(rng.next()), stim.extreme_triangle(), rng.chance(50) ? stim.extreme_triangle() : stim.off_map_triangle()));
    wait_port_idle();
    reg_write(R_MAP_SIZE, 32'h0F11);
    verts = stim.box_triangle(COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX, 3);
    send(stim.make_prim(stim.new_id(), 4'hF, verts, stim.off_map_triangle()));
    send_random(30, 5);
  endtask

  // EDGE ROUNDING CASES
  // On a map of one tile, each case is a triangle whose walk changes if one of edge 0's scaled steps or one
  // start value is off by a unit. Steps are taken exact and rounded up too far at every shift, and inexact
  // in exactly one bit of the remainder for shifts above 12. Shift 19 is the largest that 16.8 vertices reach.
  task automatic send_directed(int shift, int term, int low_bit, int amount);
    vertex_t [2:0] verts;
    bit found;
    verts = stim.rounding_triangle(shadow_cfg(1'b0), shift, term, low_bit, amount, found);
    if (!found)
      fail($sformatf("no rounding case found for shift %0d, term %0d, remainder bit %0d", shift, term, low_bit));
    send(stim.make_prim(stim.new_id(), 4'(rng.next()), verts, verts));
    while (prim_queue.size() > 6)
      @(posedge gpu_clk);
  endtask

  // Edges 1 and 2 have their own round-up flags, so each of their steps gets a case with a remainder and
  // an exact one. A flag stuck at either value then changes a walk.
  task automatic send_inexact(int shift, int term, int edge_index);
    vertex_t [2:0] verts;
    bit found;
    verts = stim.inexact_triangle(shadow_cfg(1'b0), shift, term, edge_index, found);
    if (!found)
      fail($sformatf("no inexact step case found for shift %0d, term %0d, edge %0d", shift, term, edge_index));
    send(stim.make_prim(stim.new_id(), 4'(rng.next()), verts, verts));
    while (prim_queue.size() > 6)
      @(posedge gpu_clk);
  endtask

  task automatic send_turned(int shift, int term, int edge_index);
    vertex_t [2:0] verts;
    bit found;
    verts = stim.turned_triangle(shadow_cfg(1'b0), shift, term, edge_index, found);
    if (!found)
      fail($sformatf("no exact step case found for shift %0d, term %0d, edge %0d", shift, term, edge_index));
    send(stim.make_prim(stim.new_id(), 4'(rng.next()), verts, verts));
    while (prim_queue.size() > 6)
      @(posedge gpu_clk);
  endtask

  task automatic send_rounding_cases();
    wait_port_idle();
    reg_write(R_MAP_SIZE, 32'h0000);
    for (int shift = 0; shift <= 19; shift++) begin
      send_directed(shift, MOVE_SX, -1, 1);
      send_directed(shift, MOVE_SY, -1, 1);
      for (int low_bit = 0; low_bit < shift - 12 && shift < 19; low_bit++) begin
        send_directed(shift, MOVE_SX, low_bit, -1);
        send_directed(shift, MOVE_SY, low_bit, -1);
      end
    end
    for (int k = 0; k < 12; k++)
      send_directed(k % 3, MOVE_T, -1, -1);
    for (int shift = 13; shift <= 19; shift++) begin
      for (int edge_index = 1; edge_index < 3; edge_index++) begin
        send_inexact(shift, MOVE_SX, edge_index);
        send_inexact(shift, MOVE_SY, edge_index);
        send_turned(shift, MOVE_SX, edge_index);
        send_turned(shift, MOVE_SY, edge_index);
      end
    end
    wait_port_idle();
    reg_write(R_MAP_SIZE, 32'h0F11);
  endtask

  // coefficients a1, b1, a2 and b2 of every bit length, so that each converts with its own leading one
  task automatic send_length_cases();
    vertex_t [2:0] verts;
    bit found;
    wait_port_idle();
    reg_write(R_MAP_SIZE, 32'h0000);
    for (int length = 1; length <= 24; length++) begin
      verts = stim.length_triangle(shadow_cfg(1'b0), length, found);
      if (!found)
        fail($sformatf("no triangle found with coefficients of bit length %0d", length));
      send(stim.make_prim(stim.new_id(), 4'(rng.next()), verts, verts));
      while (prim_queue.size() > 6)
        @(posedge gpu_clk);
    end
    wait_port_idle();
    reg_write(R_MAP_SIZE, 32'h0F11);
  endtask

  // TEST: GPU RESET
  task automatic test_gpu_reset();
    bit done;
    reg_write(R_MAP_BASE, 32'h4000);
    reg_write(R_MAP_SIZE, 32'h141F);
    reg_write(R_CONTROL, 32'h3);

    // mid-traffic, with every port offering a transfer
    for (int k = 0; k < 9; k++) begin
      random_ports();
      for (int j = 0; j < 60; j++)
        send(stim.random_prim(8));
      repeat (rng.range(50, 1500))
        @(posedge gpu_clk);

      // primitives wait on the port through the reset and are taken as soon as the update has entered
      for (int j = 0; j < 4; j++)
        send(stim.random_prim(8));
      fill_offer_in_reset = 1'b1;
      gpu_reset_busy(k % 3, rng.range(1, 40));
      fill_offer_in_reset = 1'b0;
      wait_port_idle();
    end
    drain();

    // view 0 stalled with an open run
    // Rate 0xF under COMBINE max gives every entry one rate, so each row is a single run.
    quiet_ports();
    stall[0] = 1'b1;
    send(stim.box_prim(10, 60, 4, 9, 0, 4'hF));
    for (int j = 0; j < 30; j++)
      send(stim.box_prim(rng.range(0, 100), rng.range(101, 140), rng.range(0, 20), rng.range(21, 40), 0, 4'hF));
    repeat (600)
      @(posedge gpu_clk);
    gpu_reset_pulse(6);
    stall[0] = 1'b0;
    send_random(40, 5);
    drain();

    // a configuration write in flight when gpu_rst_n falls, and one issued during the reset
    for (int k = 0; k < 4; k++) begin
      send_random(40, 6);
      wait_port_idle();
      done = 1'b0;
      if (k % 2 == 0) begin
        fork
          begin
            reg_write(R_CONTROL, 32'h100 | 32'(k));
            done = 1'b1;
          end
        join_none
        repeat (rng.range(1, 3))
          @(posedge cfg_clk);
        gpu_reset_pulse(rng.range(60, 300));
      end else begin
        #(gpu_high * 0.37);
        gpu_rst_n = 1'b0;
        model_gpu_reset();
        repeat (rng.range(2, 20))
          @(posedge gpu_clk);
        fork
          begin
            reg_write(R_CONTROL, 32'h100 | 32'(k));
            done = 1'b1;
          end
        join_none
        repeat (rng.range(60, 300))
          @(posedge gpu_clk);
        #(gpu_high * 0.61);
        gpu_rst_n = 1'b1;
      end
      if (done)
        fail("a configuration write was acknowledged while gpu_rst_n was low");
      wait (done);
    end
    send_random(60, 5);
  endtask

  // TEST: CFG RESET
  task automatic program_a();
    reg_write(R_MAP_BASE, 32'h4000);
    reg_write(R_MAP_SIZE, 32'h141F);
    reg_write(R_CONTROL, 32'h2);
  endtask

  task automatic test_cfg_reset();
    logic [31:0] unused;
    logic [31:0] status;
    bit done;
    int wait_cycles;
    ready_mode = '{1, 1};
    ready_percent = '{60, 75};

    // mid-traffic, with only primitives of empty boxes offered around the reset
    for (int k = 0; k < 3; k++) begin
      program_a();
      send_random(80, 6);
      wait_port_idle();
      for (int j = 0; j < 30; j++)
        send(stim.empty_prim());
      repeat (rng.range(0, 20))
        @(posedge gpu_clk);
      cfg_reset_pulse(rng.range(1, 6));

      // the default update cannot have returned by the time this read is answered
      if (k == 1) begin
        reg_access(1'b0, R_STATUS, '0, status);
        if (status !== 32'h1)
          fail($sformatf("STATUS reads %08h in the first cycle after cfg_rst_n, expected UPDATE_BUSY", status));
      end else begin
        reg_check(R_MAP_SIZE, 32'h0F11, "in the first cycle after cfg_rst_n");
      end
      shadow_defaults();
      wait_update_done();
      wait_port_idle();
      model_marker(shadow_cfg(1'b1));
      send_random(80, 6);
    end

    // in mid-handshake, the request dropped at the reset
    for (int k = 0; k < 3; k++) begin
      program_a();
      send_random(30, 6);
      wait_port_idle();
      wait_cycles = rng.range(0, 10);
      done = 1'b0;
      fork
        begin
          reg_access(1'b1, R_CONTROL, 32'h101, unused);
          done = 1'b1;
        end
      join_none
      repeat (wait_cycles + 1)
        @(posedge cfg_clk);
      cfg_reset_pulse(2);
      wait (done);
      shadow_defaults();
      wait_update_done();
      model_marker(shadow_cfg(1'b1));
      reg_check(R_CONTROL, 32'h0, "after a write dropped by cfg_rst_n");
      send_random(40, 6);
    end

    // in mid-handshake, the request kept up through the reset and served anew
    for (int k = 0; k < 3; k++) begin
      program_a();
      send_random(30, 6);
      wait_port_idle();
      wait_cycles = rng.range(0, 1);
      done = 1'b0;
      fork
        begin
          reg_access(1'b1, R_MAP_BASE, 32'h1FFF40, unused, 1'b1);
          done = 1'b1;
        end
      join_none
      repeat (wait_cycles + 1)
        @(posedge cfg_clk);
      cfg_reset_pulse(2);
      wait (done);
      shadow_defaults();
      shadow_base = 21'h1FFF40;
      wait_update_done();
      model_marker(shadow_cfg(1'b1));
      reg_check(R_MAP_BASE, 32'h1FFF40, "after a write kept through cfg_rst_n");
      send_random(40, 6);
    end

    // while reg_ack is high
    wait_port_idle();
    done = 1'b0;
    fork
      begin
        reg_access(1'b0, R_MAP_BASE, '0, unused);
        done = 1'b1;
      end
    join_none
    wait (reg_ack === 1'b1);
    #0.8;
    cfg_reset_pulse(2);
    wait (done);
    shadow_defaults();
    wait_update_done();
    model_marker(shadow_cfg(1'b1));
    send_random(20, 6);

    // cfg_rst_n while view 0 is stalled and the port blocked, with only empty boxes left to offer
    program_a();
    quiet_ports();
    stall[0] = 1'b1;
    for (int j = 0; j < 3; j++)
      send(stim.box_prim(rng.range(0, 20), rng.range(100, 140), rng.range(0, 10), rng.range(30, 40), 0, 4'(rng.next())));
    for (int j = 0; j < 200; j++)
      send(stim.empty_prim());
    wait_port_blocked(100);
    if (prim_queue.size() >= 200)
      fail("the port blocked before the three large primitives were taken");
    cfg_reset_pulse(3);
    shadow_defaults();
    model_marker(shadow_cfg(1'b1));
    repeat (400)
      @(posedge gpu_clk);
    stall[0] = 1'b0;
    wait_port_idle();
    wait_update_done();
    send_random(60, 6);
  endtask

  // TEST: REGISTERS
  task automatic test_regs();
    logic [31:0] patterns [4];
    logic [31:0] unused;
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};

    // reset values
    wait_update_done();
    for (int a = 0; a < 16; a++) begin
      reg_check(4'(a), register_value(4'(a)), "(reset value)");
      if (reg_latency > 3)
        fail($sformatf("read of register %0d acknowledged after %0d cycles", a, reg_latency));
    end

    // read and write
    for (int a = 0; a < 3; a++) begin
      foreach (patterns[p]) begin
        reg_write(4'(a), patterns[p]);
        reg_check(4'(a), register_value(4'(a)));
      end
    end

    // read-only and unmapped writes change nothing
    reg_write(R_MAP_BASE, 32'h4000);
    reg_write(R_MAP_SIZE, 32'h1F1F);
    reg_write(R_CONTROL, 32'h1);
    send_random(100, 5);
    drain();
    #2000;
    for (int a = 3; a < 16; a++) begin
      reg_access(1'b1, 4'(a), rng.chance(50) ? 32'hFFFFFFFF : rng.next(), unused);
      if (reg_latency > 3)
        fail($sformatf("write of read-only register %0d acknowledged after %0d cycles", a, reg_latency));
    end
    for (int a = 0; a < 16; a++)
      reg_check(4'(a), register_value(4'(a)), "(after read-only writes)");

    // counters against the bench's counts
    random_ports();
    send_random(300, 6);
    drain();
    check_counters();

    // gpu_rst_n restarts them
    gpu_reset_pulse(4);
    quiet_ports();
    send_random(120, 6);
    drain();
    check_counters();

    // cfg_rst_n clears the copies, which then follow the counters again
    cfg_reset_pulse(4);
    shadow_defaults();
    wait_update_done();
    model_marker(shadow_cfg(1'b1));
    check_counters();
    send_random(80, 6);
    drain();
    check_counters();
    reg_check(R_STATUS, 32'h0, "(idle)");
  endtask

  // TEST: RESCALE CASES
  task automatic test_rescale();
    vertex_t [2:0] verts;
    int x;
    int y;
    int size;
    quiet_ports();
    ready_mode = '{1, 0};
    ready_percent = '{70, 100};
    reg_write(R_CONTROL, 32'h1);
    send_length_cases();
    for (int k = 0; k < 700; k++) begin
      if (k == 350) begin
        wait_port_idle();
        reg_write(R_CONTROL, 32'h0);
      end
      x = rng.range(0, 130) * ENTRY + rng.range(0, ENTRY - 1);
      y = rng.range(0, 120) * ENTRY + rng.range(0, ENTRY - 1);
      size = rng.chance(50) ? rng.range(1, 64) : rng.range(64, 2 * ENTRY);
      verts = stim.box_triangle(x, x + size, y, y + rng.range(1, size + 1), rng.range(0, 3));
      case (rng.range(0, 4))
        0: begin
          // axis-aligned edges and flat planes give zero gradients
          verts = stim.box_triangle(x, x + size, y, y + size, 3);
          verts[1].z = verts[0].z;
          verts[2].z = verts[0].z;
          if (rng.chance(50)) begin
            verts[1].q = verts[0].q;
            verts[2].q = verts[0].q;
          end
        end
        1, 2: begin
          // steep planes on small triangles reach the top exponents
          for (int j = 0; j < 3; j++) begin
            verts[j].z = stim.fp_random(100, 127, 1'b1);
            verts[j].q = stim.fp_random(96, 127, 1'b1);
          end
        end
        3: begin
          for (int j = 0; j < 3; j++) begin
            verts[j].z = stim.fp_special();
            verts[j].q = rng.chance(50) ? stim.fp_special() : verts[j].q;
          end
        end
        default: ;
      endcase
      send(stim.make_prim(stim.new_id(), 4'(k % 16), verts, stim.shifted(verts, -rng.range(0, 3 * ENTRY), 0)));
      while (prim_queue.size() > 6)
        @(posedge gpu_clk);
    end
  endtask

  // TEST: RUNS ACROSS TILE EDGES
  task automatic test_runs();
    int tx;
    int ty;
    int ex;
    int ey;
    quiet_ports();
    fill_latency_hi = '{25, 25};
    for (int k = 0; k < 900; k++) begin
      if (k % 150 == 0) begin
        wait_port_idle();
        reg_write(R_CONTROL, 32'(k / 150 % 4));
        ready_mode = '{k / 150 % 3, (k / 150 + 1) % 3};
        ready_percent = '{70, 60};
      end
      tx = rng.range(1, 16);
      ty = rng.range(1, 14);
      case (k % 5)
        // tile-corner 2 x 2 boxes
        0: send(stim.box_prim(8 * tx - 1, 8 * tx, 8 * ty - 1, 8 * ty, -ENTRY * rng.range(0, 1), 4'(rng.next())));
        // 1 x 8 slivers across a tile edge
        1: begin
          ex = 8 * tx - rng.range(1, 7);
          ey = 8 * ty + rng.range(0, 7);
          send(stim.box_prim(ex, ex + 7, ey, ey, -ENTRY * rng.range(0, 2), 4'(rng.next())));
        end
        2: begin
          ex = 8 * tx + rng.range(0, 7);
          ey = 8 * ty - rng.range(1, 7);
          send(stim.box_prim(ex, ex, ey, ey + 7, 0, 4'(rng.next())));
        end
        // wide rows over two or three tiles
        3: begin
          ex = 8 * tx - rng.range(1, 7);
          ey = 8 * ty + rng.range(-2, 5);
          send(stim.box_prim(ex, ex + rng.range(4, 20), ey, ey + rng.range(0, 3), -ENTRY * rng.range(0, 2), 4'(rng.next())));
        end
        default: send(stim.random_prim(10));
      endcase
      while (prim_queue.size() > 6)
        @(posedge gpu_clk);
    end
  endtask

  // TEST: RATE LIMIT (release 1.3)
  // CONTROL's value for a COMBINE mode, the two LIMIT_ENABLE bits (bit v for view v) and the two LIMIT_RATE fields
  function automatic logic [31:0] control_word(logic [1:0] combine, logic [1:0] enable, logic [3:0] rate0, logic [3:0] rate1,
                                               bit invalidate = 1'b0);
    return {16'd0, rate1, 3'd0, invalidate, rate0, enable, combine};
  endfunction

  // Stimulus figures, so that the test fails if its cases stop reaching what they are meant to reach.
  int lim_capped [2] = '{0, 0};          // runs whose combined rate the limit lowered, per view
  int lim_merged = 0;                    // descriptors that the limit saved against the same walk without it
  int lim_across = 0;                    // limited runs across a tile edge, in primitives that the limit gave fewer runs
  int lim_top = 0;                       // gradients that the limit keeps at exponent 254 (255 without it)
  int lim_near = 0;                      // limited gradients with exponents 252 to 254
  int lim_in_flight = 0;                 // limit changes with older descriptors pending in both views

  // The descriptors that view v's model sends for a primitive in the present configuration, with the limit
  // as programmed or off. A scratch model with a cold cache, so the bench's own model is not touched.
  function automatic void scratch_descs(logic [PRIM_W-1:0] prim, int v, bit limited, ref logic [DESC_W-1:0] descs[$]);
    view_model scratch;
    logic [TADDR_W-1:0] fills [$];
    scratch = new(memory);
    scratch.marker(shadow_cfg(1'b1), limited ? shadow_limit_enable[v] : 1'b0, shadow_limit_rate[v]);
    descs.delete();
    scratch.run_primitive(prim, v, descs, fills);
  endfunction

  // Counts what a primitive shows of the limit, and sends it.
  function automatic void limit_send(logic [PRIM_W-1:0] prim);
    logic [DESC_W-1:0] limited [$];
    logic [DESC_W-1:0] open [$];
    int lo [8];
    lo = '{376, 408, 472, 504, 536, 568, 600, 632};
    for (int v = 0; v < 2; v++) begin
      scratch_descs(prim, v, 1'b1, limited);
      scratch_descs(prim, v, 1'b0, open);
      lim_merged += open.size() - limited.size();
      foreach (limited[k]) begin
        // a limited run that crosses a tile edge, where the walk without the limit has a run that ends there
        if (int'(limited[k][39:32]) % 8 + int'(limited[k][55:48]) >= 8 && open.size() > limited.size())
          lim_across++;
      end
      if (open.size() == limited.size()) begin
        foreach (limited[k]) begin
          if (limited[k][31:28] != open[k][31:28])
            lim_capped[v]++;
          for (int f = 0; f < 8; f++) begin
            if (limited[k][lo[f] + 23 +: 8] >= 8'd252 && limited[k][lo[f] + 23 +: 8] <= 8'd254)
              lim_near++;
            if (limited[k][lo[f] + 23 +: 8] == 8'd254 && open[k][lo[f] + 23 +: 8] == 8'd255)
              lim_top++;
          end
        end
      end
    end
    send(prim);
  endfunction

  task automatic limit_send_random(int count, int large_percent);
    for (int k = 0; k < count; k++) begin
      limit_send(stim.random_prim(large_percent));
      while (prim_queue.size() > 6)
        @(posedge gpu_clk);
    end
  endtask

  // A right triangle from vertex 0 with depth and 1/w at 0. With legs of 256 units (one pixel) its gradients
  // per pixel are z1 and z2 (zx, zy), q1 and q2 (qx, qy, p1x, p2y), so exponents up to 254 reach the
  // descriptor unrounded; legs of 128 and 512 units move them by one.
  function automatic vertex_t [2:0] steep_triangle();
    vertex_t [2:0] verts;
    int size;
    int x;
    int y;
    size = (rng.range(0, 3) == 0) ? 128 << rng.range(0, 2) : 256;
    x = ENTRY * rng.range(2, 120) + rng.range(0, ENTRY - 1 - size);
    y = ENTRY * rng.range(2, 100) + rng.range(0, ENTRY - 1 - size);
    verts[0] = stim.vertex(x, y, 32'h0, 32'h0);
    verts[1] = stim.vertex(x + size, y, stim.fp_make(rng.next()[0], rng.range(248, 254), 23'(rng.next())),
                           stim.fp_make(1'b0, rng.range(248, 254), 23'(rng.next())));
    verts[2] = stim.vertex(x, y + size, stim.fp_make(rng.next()[0], rng.range(248, 254), 23'(rng.next())),
                           stim.fp_make(1'b0, rng.range(248, 254), 23'(rng.next())));
    return verts;
  endfunction

  // Tiles of a 4 x 4 map at base whose codes are drawn from a group that one limit caps to a single rate.
  function automatic void merge_tiles(logic [20:0] base, logic [3:0] group [$]);
    logic [TILE_W-1:0] tile;
    for (int t = 0; t < 16; t++) begin
      logic [3:0] code;
      code = group[rng.range(0, group.size() - 1)];
      for (int e = 0; e < 64; e++) begin
        if (t % 3 != 0)
          code = group[rng.range(0, group.size() - 1)];
        tile[4 * e +: 4] = code;
      end
      memory.write(base + 21'(t), tile);
    end
  endfunction

  task automatic check_control(string what);
    reg_check(R_CONTROL, register_value(R_CONTROL), what);
  endtask

  task automatic test_limit();
    logic [3:0] both_group [$];
    logic [3:0] y_group [$];
    logic [3:0] x_group [$];
    logic [3:0] rate0;
    logic [3:0] rate1;
    logic [1:0] enable;
    logic [31:0] unused;
    vertex_t [2:0] verts;
    bit taken;
    int ex;
    int ey;
    quiet_ports();

    // READBACK
    // Each bit of the four fields alone, then words with every field set, INVALIDATE reading 0.
    check_control("(reset value)");
    for (int b = 0; b < 16; b++) begin
      if (b >= 8 && b < 12)
        continue;
      reg_write(R_CONTROL, 32'(1) << b);
      check_control($sformatf("(bit %0d written alone)", b));
    end
    reg_write(R_CONTROL, control_word(2'd2, 2'b11, 4'h9, 4'h6, 1'b1));
    check_control("(all fields with INVALIDATE)");
    reg_write(R_CONTROL, control_word(2'd1, 2'b10, 4'hF, 4'hF));
    check_control("(rates of all ones)");
    // writes of the other configuration registers keep the fields, and a CONTROL write keeps theirs
    reg_write(R_CONTROL, control_word(2'd2, 2'b11, 4'h5, 4'h6));
    reg_write(R_MAP_BASE, 32'h1234);
    check_control("(after a MAP_BASE write)");
    reg_write(R_MAP_SIZE, 32'h0E10);
    check_control("(after a MAP_SIZE write)");
    reg_write(R_CONTROL, control_word(2'd1, 2'b01, 4'hA, 4'h3));
    reg_check(R_MAP_BASE, register_value(R_MAP_BASE), "(after a CONTROL write with limits)");
    reg_check(R_MAP_SIZE, register_value(R_MAP_SIZE), "(after a CONTROL write with limits)");
    reg_write(R_MAP_BASE, 32'h0);
    reg_write(R_MAP_SIZE, 32'h0F11);
    check_control("(after writes of MAP_BASE and MAP_SIZE)");

    // COMBINE MODES WITH A LIMIT ON ONE AXIS AND ON BOTH
    // Each setting limits one view or both. A disabled view holds a rate code that would cap if it were used.
    for (int mode = 0; mode < 4; mode++) begin
      for (int shape = 0; shape < 3; shape++) begin
        logic [1:0] cap_x;
        logic [1:0] cap_y;
        logic [3:0] rates [2];
        for (int v = 0; v < 2; v++) begin
          cap_x = 2'(rng.range(0, 2));
          cap_y = 2'(rng.range(0, 2));
          case (shape)
            0: rates[v] = {cap_x, 2'b11};
            1: rates[v] = {2'b11, cap_y};
            default: rates[v] = {cap_x, cap_y};
          endcase
        end
        enable = 2'((mode + shape) % 3 + 1);
        if (mode == 3 && shape == 2)
          rates[1] = 4'h0;
        reg_write(R_CONTROL, control_word(2'(mode), enable, rates[0], rates[1], mode == 2 && shape == 1));
        limit_send_random(14, 10);
      end
    end
    // one primitive set under a limit and then without it, on the same cached tiles and with no invalidate
    wait_port_idle();
    reg_write(R_CONTROL, control_word(2'd0, 2'b11, 4'h5, 4'h4));
    begin
      logic [PRIM_W-1:0] again [$];
      for (int k = 0; k < 12; k++)
        again.push_back(stim.box_prim(rng.range(8, 40), rng.range(41, 50), rng.range(8, 20), rng.range(21, 26), -ENTRY, 4'(rng.next())));
      foreach (again[k])
        limit_send(again[k]);
      wait_port_idle();
      reg_write(R_CONTROL, control_word(2'd0, 2'b00, 4'h5, 4'h4));
      foreach (again[k])
        limit_send(again[k]);
    end
    drain();
    for (int v = 0; v < 2; v++)
      if (lim_capped[v] == 0)
        fail($sformatf("limit test: no run of view %0d was capped", v));

    // RUNS THAT MERGE UNDER THE LIMIT
    // Maps of 4 x 4 tiles whose codes differ entry by entry and tile by tile but cap to one rate: 0x5 on both
    // axes, 0x9 on y alone, 0x6 on x alone. COMBINE passes the map's code on: passthrough, minimum with rate
    // 0xF and maximum with rate 0. Rows run across tile edges.
    both_group = '{4'h5, 4'h6, 4'h7, 4'h9, 4'hA, 4'hB, 4'hD, 4'hE, 4'hF};
    y_group = '{4'h9, 4'hA, 4'hB};
    x_group = '{4'h6, 4'hA, 4'hE};
    merge_tiles(21'h8000, both_group);
    merge_tiles(21'h8100, y_group);
    merge_tiles(21'h8200, x_group);
    for (int group = 0; group < 3; group++) begin
      case (group)
        0: begin rate0 = 4'h5; rate1 = 4'h5; end
        1: begin rate0 = 4'hD; rate1 = 4'hD; end
        default: begin rate0 = 4'h7; rate1 = 4'h7; end
      endcase
      // the limit first, then the map, which the limit must outlive
      wait_port_idle();
      reg_write(R_CONTROL, control_word(2'd0, 2'b11, rate0, rate1));
      reg_write(R_MAP_BASE, 32'h8000 + 32'h100 * group);
      reg_write(R_MAP_SIZE, 32'h0303);
      for (int mode = 0; mode < 4; mode++) begin
        if (mode == 1)
          continue;
        wait_port_idle();
        if (mode != 0)
          reg_write(R_CONTROL, control_word(2'(mode), 2'b11, rate0, rate1));
        for (int k = 0; k < 8; k++) begin
          int tx;
          tx = rng.range(1, 3);
          ex = 8 * tx - rng.range(1, 6);
          ey = rng.range(0, 27);
          limit_send(stim.box_prim(ex, 8 * tx + rng.range(0, 6), ey, ey + rng.range(0, 4), -ENTRY * rng.range(0, 1),
                                   mode == 2 ? 4'hF : (mode == 3 ? 4'h0 : 4'(rng.next()))));
        end
      end
    end
    drain();
    if (lim_merged <= 0 || lim_across == 0)
      fail($sformatf("limit test: the merge cases saved %0d descriptors and crossed %0d tile edges", lim_merged, lim_across));
    reg_write(R_MAP_BASE, 32'h0);
    reg_write(R_MAP_SIZE, 32'h0F11);

    // GRADIENTS AT THE LIMITED RATE
    // COMBINE override gives the primitive's rate, which each view's limit caps on one axis, both or none.
    for (int k = 0; k < 48; k++) begin
      if (k % 8 == 0) begin
        wait_port_idle();
        case (k / 8)
          0: reg_write(R_CONTROL, control_word(2'd1, 2'b11, 4'h5, 4'h0));
          1: reg_write(R_CONTROL, control_word(2'd1, 2'b01, 4'h6, 4'h0));
          2: reg_write(R_CONTROL, control_word(2'd1, 2'b10, 4'h0, 4'h9));
          3: reg_write(R_CONTROL, control_word(2'd1, 2'b11, 4'hB, 4'hE));
          4: reg_write(R_CONTROL, control_word(2'd3, 2'b11, 4'h4, 4'h1));
          default: reg_write(R_CONTROL, control_word(2'd2, 2'b11, 4'hA, 4'h5));
        endcase
      end
      verts = steep_triangle();
      limit_send(stim.make_prim(stim.new_id(), (k % 4 == 0) ? 4'(rng.next()) : 4'hF, verts,
                                rng.chance(50) ? verts : stim.shifted(verts, -ENTRY, 0)));
    end
    drain();
    if (lim_top == 0 || lim_near == 0)
      fail($sformatf("limit test: %0d gradients kept at exponent 254 by the limit, %0d limited ones at 252 to 254", lim_top, lim_near));

    // A CHANGE OF LIMIT BEHIND PRIMITIVES IN FLIGHT
    // View 0's descriptor port is slow; each round ends with a primitive that is small in view 0 and large in
    // view 1, so that both views still hold older descriptors when the update enters.
    ready_mode = '{1, 0};
    ready_percent = '{25, 100};
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 5; k++) begin
        ex = rng.range(0, 100);
        ey = rng.range(0, 100);
        limit_send(stim.box_prim(ex, ex + rng.range(8, 30), ey, ey + rng.range(4, 16), -ENTRY, 4'(rng.next())));
      end
      ex = rng.range(0, 110);
      ey = rng.range(0, 100);
      limit_send(stim.make_prim(stim.new_id(), 4'(rng.next()), stim.entry_triangle(ex, ex + 1, ey, ey + 1, 0),
                                stim.entry_triangle(ex, ex + 25, ey, ey + 20, 3)));
      wait_port_idle();
      reg_write(R_CONTROL, control_word(2'(round % 4), 2'(round % 3 + 1), 4'(rng.range(0, 15)), 4'(rng.range(0, 15))));
      if (expect_desc[0].size() > 0 && expect_desc[1].size() > 0)
        lim_in_flight++;
    end
    limit_send_random(20, 10);
    drain();
    if (lim_in_flight < 4)
      fail($sformatf("limit test: only %0d of 8 limit changes met older descriptors in both views", lim_in_flight));
    quiet_ports();

    // CFG_RST_N ALONE IN MID-TRAFFIC WITH THE LIMIT ON
    // Primitives flow into the reset and through it: those accepted until the default update is sent use the
    // limit. In the first cycle after the reset a read finds CONTROL at 0 and a primitive is offered; it is
    // taken before the default update can have crossed. Only empty boxes follow until that update has entered,
    // and then the limit must be off.
    reg_write(R_CONTROL, control_word(2'd3, 2'b11, 4'h5, 4'h6));
    ready_mode = '{1, 1};
    ready_percent = '{60, 70};
    for (int k = 0; k < 16; k++)
      limit_send(stim.random_prim(20));
    while (prim_queue.size() > 8)
      @(posedge gpu_clk);
    #1.1;
    cfg_rst_n = 1'b0;
    if (expect_desc[0].size() == 0 && expect_desc[1].size() == 0)
      fail("limit test: no descriptor in flight as cfg_rst_n falls");
    wait_port_idle();
    ready_mode = '{0, 0};
    while (expect_desc[0].size() > 2 || expect_desc[1].size() > 2)
      @(posedge gpu_clk);
    @(posedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b1;
    fork
      reg_check(R_CONTROL, 32'h0, "in the first cycle after cfg_rst_n");
      begin
        limit_send(stim.random_prim(0));
        repeat (3)
          @(posedge gpu_clk);
        if (offering || prim_queue.size() > 0)
          fail("limit test: the primitive offered in the first cycle after cfg_rst_n was not taken at once");
        for (int j = 0; j < 20; j++)
          send(stim.empty_prim());
      end
    join
    shadow_defaults();
    wait_update_done();
    wait_port_idle();
    model_marker(shadow_cfg(1'b1));
    lim_capped = '{0, 0};
    shadow_limit_enable = 2'b11;         // only for the count: the old limit, as if it had stayed on
    shadow_limit_rate = '{4'h5, 4'h6};
    for (int k = 0; k < 30; k++) begin
      logic [PRIM_W-1:0] prim;
      prim = stim.random_prim(20);
      limit_send(prim);
    end
    shadow_defaults();
    if (lim_capped[0] == 0 || lim_capped[1] == 0)
      fail("limit test: no run after cfg_rst_n that the old limit would have capped");
    check_control("(after the default update)");
    drain();

    // GPU_RST_N ALONE
    // The register side sends the set again with the limit. Primitives wait on the port through the reset,
    // and the first one taken uses the limit. A read of CONTROL in the first cycle after the reset finds the
    // programmed fields.
    for (int k = 0; k < 3; k++) begin
      case (k)
        0: reg_write(R_CONTROL, control_word(2'd2, 2'b01, 4'h4, 4'h0));
        1: reg_write(R_CONTROL, control_word(2'd0, 2'b10, 4'h1, 4'h9));
        default: reg_write(R_CONTROL, control_word(2'd3, 2'b11, 4'h6, 4'h5));
      endcase
      random_ports();
      prim_gap_percent = 0;
      limit_send_random(25, 10);
      repeat (rng.range(20, 300))
        @(posedge gpu_clk);
      for (int j = 0; j < 4; j++)
        limit_send(stim.random_prim(20));
      fill_offer_in_reset = 1'b1;
      gpu_reset_busy(k, rng.range(1, 20));
      fill_offer_in_reset = 1'b0;
      check_control("in the first cycle after gpu_rst_n");
      wait_port_idle();
      limit_send_random(15, 10);
      drain();
    end
    quiet_ports();

    // a CONTROL write in flight as gpu_rst_n falls is acknowledged only after the reset, and its limit holds
    begin
      bit done;
      limit_send_random(20, 10);
      wait_port_idle();
      done = 1'b0;
      fork
        begin
          reg_write(R_CONTROL, control_word(2'd0, 2'b11, 4'h1, 4'h4));
          done = 1'b1;
        end
      join_none
      repeat (rng.range(1, 3))
        @(posedge cfg_clk);
      gpu_reset_pulse(rng.range(60, 200));
      if (done)
        fail("limit test: a CONTROL write was acknowledged while gpu_rst_n was low");
      wait (done);
      check_control("(a write across gpu_rst_n)");
      limit_send_random(20, 10);
      drain();
    end
    reg_write(R_CONTROL, 32'h0);
    limit_send_random(10, 10);

    $display("limit: %0d/%0d runs capped since the cfg_rst_n case, %0d descriptors merged, %0d runs across tile edges, %0d gradients kept at 254, %0d near 254, %0d changes in flight",
             lim_capped[0], lim_capped[1], lim_merged, lim_across, lim_top, lim_near, lim_in_flight);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    rng = new(seed);
    stim = new(rng);
    port_rng[0] = new(seed * 7 + 1);
    port_rng[1] = new(seed * 7 + 2);
    noise_rng = new(seed * 7 + 3);
    memory = new();
    views[0] = new(memory);
    views[1] = new(memory);
    for (int v = 0; v < 2; v++) begin
      for (int p = 0; p < PHASES; p++) begin
        phase_entries[v][p] = 0;
        phase_first[v][p] = -1;
        phase_last[v][p] = -1;
      end
    end
    for (int p = 0; p < PHASES; p++)
      phase_accepts[p] = 0;
    fill_memory(test_name == "runs" ? 1 : 0);

    // Both domains are reset together, before the first clock edge, so no flop or assertion acts on its start state.
    #0.1;
    gpu_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #32;
    checking = 1'b1;
    #20.3;
    cfg_rst_n = 1'b1;
    #7.9;
    gpu_rst_n = 1'b1;
    model_gpu_reset();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "cache": test_cache();
      "config": test_config();
      "degenerate": test_degenerate();
      "gpu_reset": test_gpu_reset();
      "cfg_reset": test_cfg_reset();
      "regs": test_regs();
      "rescale": test_rescale();
      "runs": test_runs();
      "limit": test_limit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    check_counters();
    stop_run();
  end

  // WATCHDOG
  longint progress_cycle = 0;
  longint progress_total = 0;

  always @(posedge gpu_clk) begin
    if (total_prims + total_descs + total_fills != progress_total || !gpu_rst_n ||
        (!offering && expect_desc[0].size() == 0 && expect_desc[1].size() == 0 && expect_fill[0].size() == 0 && expect_fill[1].size() == 0)) begin
      progress_total = total_prims + total_descs + total_fills;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > 100000) begin
      fail("watchdog: no transfer for 100000 cycles with work outstanding");
      stop_run();
    end
  end

  initial begin
    #1000000;
    fail("watchdog: the run did not end within 1 ms");
    stop_run();
  end

endmodule
