--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -136,6 +136,8 @@
   logic [4:0] shadow_width_m1 = 5'd17;
   logic [4:0] shadow_height_m1 = 5'd15;
   logic [1:0] shadow_combine = '0;
+  logic [1:0] shadow_limit_enable = '0;              // bit v: LIMIT_ENABLE of view v
+  logic [3:0] shadow_limit_rate [2] = '{4'h0, 4'h0};
 
   // primitive port
   logic [PRIM_W-1:0] prim_queue [$];
@@ -256,10 +258,11 @@
 
   function automatic void model_marker(cfg_t cfg);
     if (verbose)
-      $display("note: cycle %0d model update base %06h size %0d x %0d combine %0d invalidate %0b after %0d primitives",
-               cycle, cfg.map_base, cfg.width_m1, cfg.height_m1, cfg.combine, cfg.invalidate, prim_count);
-    views[0].marker(cfg);
-    views[1].marker(cfg);
+      $display("note: cycle %0d model update base %06h size %0d x %0d combine %0d limit %0b/%h %0b/%h invalidate %0b after %0d primitives",
+               cycle, cfg.map_base, cfg.width_m1, cfg.height_m1, cfg.combine, shadow_limit_enable[0], shadow_limit_rate[0],
+               shadow_limit_enable[1], shadow_limit_rate[1], cfg.invalidate, prim_count);
+    views[0].marker(cfg, shadow_limit_enable[0], shadow_limit_rate[0]);
+    views[1].marker(cfg, shadow_limit_enable[1], shadow_limit_rate[1]);
   endfunction
 
   function automatic void accept_primitive(logic [PRIM_W-1:0] prim, int tag);
@@ -544,7 +547,12 @@
         stim.map_w = map_w();
         stim.map_h = map_h();
       end
-      R_CONTROL: shadow_combine = data[1:0];
+      R_CONTROL: begin
+        shadow_combine = data[1:0];
+        shadow_limit_enable = data[3:2];
+        shadow_limit_rate[0] = data[7:4];
+        shadow_limit_rate[1] = data[15:12];
+      end
       default: ;
     endcase
   endfunction
@@ -554,6 +562,9 @@
     shadow_width_m1 = CFG_RESET.width_m1;
     shadow_height_m1 = CFG_RESET.height_m1;
     shadow_combine = CFG_RESET.combine;
+    shadow_limit_enable = '0;
+    shadow_limit_rate[0] = 4'h0;
+    shadow_limit_rate[1] = 4'h0;
     stim.map_w = map_w();
     stim.map_h = map_h();
   endfunction
@@ -573,7 +584,7 @@
     case (addr)
       R_MAP_BASE: return {11'd0, shadow_base};
       R_MAP_SIZE: return {19'd0, shadow_height_m1, 3'd0, shadow_width_m1};
-      R_CONTROL: return {30'd0, shadow_combine};
+      R_CONTROL: return {16'd0, shadow_limit_rate[1], 4'd0, shadow_limit_rate[0], shadow_limit_enable, shadow_combine};
       4'd4: return 32'(prim_count);
       4'd5: return 32'(desc_count[0]);
       4'd6: return 32'(desc_count[1]);
@@ -1549,6 +1560,391 @@
     end
   endtask
 
+  // TEST: RATE LIMIT (release 1.3)
+  // CONTROL's value for a COMBINE mode, the two LIMIT_ENABLE bits (bit v for view v) and the two LIMIT_RATE fields
+  function automatic logic [31:0] control_word(logic [1:0] combine, logic [1:0] enable, logic [3:0] rate0, logic [3:0] rate1,
+                                               bit invalidate = 1'b0);
+    return {16'd0, rate1, 3'd0, invalidate, rate0, enable, combine};
+  endfunction
+
+  // Stimulus figures, so that the test fails if its cases stop reaching what they are meant to reach.
+  int lim_capped [2] = '{0, 0};          // runs whose combined rate the limit lowered, per view
+  int lim_merged = 0;                    // descriptors that the limit saved against the same walk without it
+  int lim_across = 0;                    // limited runs across a tile edge, in primitives that the limit gave fewer runs
+  int lim_top = 0;                       // gradients that the limit keeps at exponent 254 (255 without it)
+  int lim_near = 0;                      // limited gradients with exponents 252 to 254
+  int lim_in_flight = 0;                 // limit changes with older descriptors pending in both views
+
+  // The descriptors that view v's model sends for a primitive in the present configuration, with the limit
+  // as programmed or off. A scratch model with a cold cache, so the bench's own model is not touched.
+  function automatic void scratch_descs(logic [PRIM_W-1:0] prim, int v, bit limited, ref logic [DESC_W-1:0] descs[$]);
+    view_model scratch;
+    logic [TADDR_W-1:0] fills [$];
+    scratch = new(memory);
+    scratch.marker(shadow_cfg(1'b1), limited ? shadow_limit_enable[v] : 1'b0, shadow_limit_rate[v]);
+    descs.delete();
+    scratch.run_primitive(prim, v, descs, fills);
+  endfunction
+
+  // Counts what a primitive shows of the limit, and sends it.
+  function automatic void limit_send(logic [PRIM_W-1:0] prim);
+    logic [DESC_W-1:0] limited [$];
+    logic [DESC_W-1:0] open [$];
+    int lo [8];
+    lo = '{376, 408, 472, 504, 536, 568, 600, 632};
+    for (int v = 0; v < 2; v++) begin
+      scratch_descs(prim, v, 1'b1, limited);
+      scratch_descs(prim, v, 1'b0, open);
+      lim_merged += open.size() - limited.size();
+      foreach (limited[k]) begin
+        // a limited run that crosses a tile edge, where the walk without the limit has a run that ends there
+        if (int'(limited[k][39:32]) % 8 + int'(limited[k][55:48]) >= 8 && open.size() > limited.size())
+          lim_across++;
+      end
+      if (open.size() == limited.size()) begin
+        foreach (limited[k]) begin
+          if (limited[k][31:28] != open[k][31:28])
+            lim_capped[v]++;
+          for (int f = 0; f < 8; f++) begin
+            if (limited[k][lo[f] + 23 +: 8] >= 8'd252 && limited[k][lo[f] + 23 +: 8] <= 8'd254)
+              lim_near++;
+            if (limited[k][lo[f] + 23 +: 8] == 8'd254 && open[k][lo[f] + 23 +: 8] == 8'd255)
+              lim_top++;
+          end
+        end
+      end
+    end
+    send(prim);
+  endfunction
+
+  task automatic limit_send_random(int count, int large_percent);
+    for (int k = 0; k < count; k++) begin
+      limit_send(stim.random_prim(large_percent));
+      while (prim_queue.size() > 6)
+        @(posedge gpu_clk);
+    end
+  endtask
+
+  // A right triangle from vertex 0 with depth and 1/w at 0. With legs of 256 units (one pixel) its gradients
+  // per pixel are z1 and z2 (zx, zy), q1 and q2 (qx, qy, p1x, p2y), so exponents up to 254 reach the
+  // descriptor unrounded; legs of 128 and 512 units move them by one.
+  function automatic vertex_t [2:0] steep_triangle();
+    vertex_t [2:0] verts;
+    int size;
+    int x;
+    int y;
+    size = (rng.range(0, 3) == 0) ? 128 << rng.range(0, 2) : 256;
+    x = ENTRY * rng.range(2, 120) + rng.range(0, ENTRY - 1 - size);
+    y = ENTRY * rng.range(2, 100) + rng.range(0, ENTRY - 1 - size);
+    verts[0] = stim.vertex(x, y, 32'h0, 32'h0);
+    verts[1] = stim.vertex(x + size, y, stim.fp_make(rng.next()[0], rng.range(248, 254), 23'(rng.next())),
+                           stim.fp_make(1'b0, rng.range(248, 254), 23'(rng.next())));
+    verts[2] = stim.vertex(x, y + size, stim.fp_make(rng.next()[0], rng.range(248, 254), 23'(rng.next())),
+                           stim.fp_make(1'b0, rng.range(248, 254), 23'(rng.next())));
+    return verts;
+  endfunction
+
+  // Tiles of a 4 x 4 map at base whose codes are drawn from a group that one limit caps to a single rate.
+  function automatic void merge_tiles(logic [20:0] base, logic [3:0] group [$]);
+    logic [TILE_W-1:0] tile;
+    for (int t = 0; t < 16; t++) begin
+      logic [3:0] code;
+      code = group[rng.range(0, group.size() - 1)];
+      for (int e = 0; e < 64; e++) begin
+        if (t % 3 != 0)
+          code = group[rng.range(0, group.size() - 1)];
+        tile[4 * e +: 4] = code;
+      end
+      memory.write(base + 21'(t), tile);
+    end
+  endfunction
+
+  task automatic check_control(string what);
+    reg_check(R_CONTROL, register_value(R_CONTROL), what);
+  endtask
+
+  task automatic test_limit();
+    logic [3:0] both_group [$];
+    logic [3:0] y_group [$];
+    logic [3:0] x_group [$];
+    logic [3:0] rate0;
+    logic [3:0] rate1;
+    logic [1:0] enable;
+    logic [31:0] unused;
+    vertex_t [2:0] verts;
+    bit taken;
+    int ex;
+    int ey;
+    quiet_ports();
+
+    // READBACK
+    // Each bit of the four fields alone, then words with every field set, INVALIDATE reading 0.
+    check_control("(reset value)");
+    for (int b = 0; b < 16; b++) begin
+      if (b >= 8 && b < 12)
+        continue;
+      reg_write(R_CONTROL, 32'(1) << b);
+      check_control($sformatf("(bit %0d written alone)", b));
+    end
+    reg_write(R_CONTROL, control_word(2'd2, 2'b11, 4'h9, 4'h6, 1'b1));
+    check_control("(all fields with INVALIDATE)");
+    reg_write(R_CONTROL, control_word(2'd1, 2'b10, 4'hF, 4'hF));
+    check_control("(rates of all ones)");
+    // writes of the other configuration registers keep the fields, and a CONTROL write keeps theirs
+    reg_write(R_CONTROL, control_word(2'd2, 2'b11, 4'h5, 4'h6));
+    reg_write(R_MAP_BASE, 32'h1234);
+    check_control("(after a MAP_BASE write)");
+    reg_write(R_MAP_SIZE, 32'h0E10);
+    check_control("(after a MAP_SIZE write)");
+    reg_write(R_CONTROL, control_word(2'd1, 2'b01, 4'hA, 4'h3));
+    reg_check(R_MAP_BASE, register_value(R_MAP_BASE), "(after a CONTROL write with limits)");
+    reg_check(R_MAP_SIZE, register_value(R_MAP_SIZE), "(after a CONTROL write with limits)");
+    reg_write(R_MAP_BASE, 32'h0);
+    reg_write(R_MAP_SIZE, 32'h0F11);
+    check_control("(after writes of MAP_BASE and MAP_SIZE)");
+
+    // COMBINE MODES WITH A LIMIT ON ONE AXIS AND ON BOTH
+    // Each setting limits one view or both. A disabled view holds a rate code that would cap if it were used.
+    for (int mode = 0; mode < 4; mode++) begin
+      for (int shape = 0; shape < 3; shape++) begin
+        logic [1:0] cap_x;
+        logic [1:0] cap_y;
+        logic [3:0] rates [2];
+        for (int v = 0; v < 2; v++) begin
+          cap_x = 2'(rng.range(0, 2));
+          cap_y = 2'(rng.range(0, 2));
+          case (shape)
+            0: rates[v] = {cap_x, 2'b11};
+            1: rates[v] = {2'b11, cap_y};
+            default: rates[v] = {cap_x, cap_y};
+          endcase
+        end
+        enable = 2'((mode + shape) % 3 + 1);
+        if (mode == 3 && shape == 2)
+          rates[1] = 4'h0;
+        reg_write(R_CONTROL, control_word(2'(mode), enable, rates[0], rates[1], mode == 2 && shape == 1));
+        limit_send_random(14, 10);
+      end
+    end
+    // one primitive set under a limit and then without it, on the same cached tiles and with no invalidate
+    wait_port_idle();
+    reg_write(R_CONTROL, control_word(2'd0, 2'b11, 4'h5, 4'h4));
+    begin
+      logic [PRIM_W-1:0] again [$];
+      for (int k = 0; k < 12; k++)
+        again.push_back(stim.box_prim(rng.range(8, 40), rng.range(41, 50), rng.range(8, 20), rng.range(21, 26), -ENTRY, 4'(rng.next())));
+      foreach (again[k])
+        limit_send(again[k]);
+      wait_port_idle();
+      reg_write(R_CONTROL, control_word(2'd0, 2'b00, 4'h5, 4'h4));
+      foreach (again[k])
+        limit_send(again[k]);
+    end
+    drain();
+    for (int v = 0; v < 2; v++)
+      if (lim_capped[v] == 0)
+        fail($sformatf("limit test: no run of view %0d was capped", v));
+
+    // RUNS THAT MERGE UNDER THE LIMIT
+    // Maps of 4 x 4 tiles whose codes differ entry by entry and tile by tile but cap to one rate: 0x5 on both
+    // axes, 0x9 on y alone, 0x6 on x alone. COMBINE passes the map's code on: passthrough, minimum with rate
+    // 0xF and maximum with rate 0. Rows run across tile edges.
+    both_group = '{4'h5, 4'h6, 4'h7, 4'h9, 4'hA, 4'hB, 4'hD, 4'hE, 4'hF};
+    y_group = '{4'h9, 4'hA, 4'hB};
+    x_group = '{4'h6, 4'hA, 4'hE};
+    merge_tiles(21'h8000, both_group);
+    merge_tiles(21'h8100, y_group);
+    merge_tiles(21'h8200, x_group);
+    for (int group = 0; group < 3; group++) begin
+      case (group)
+        0: begin rate0 = 4'h5; rate1 = 4'h5; end
+        1: begin rate0 = 4'hD; rate1 = 4'hD; end
+        default: begin rate0 = 4'h7; rate1 = 4'h7; end
+      endcase
+      // the limit first, then the map, which the limit must outlive
+      wait_port_idle();
+      reg_write(R_CONTROL, control_word(2'd0, 2'b11, rate0, rate1));
+      reg_write(R_MAP_BASE, 32'h8000 + 32'h100 * group);
+      reg_write(R_MAP_SIZE, 32'h0303);
+      for (int mode = 0; mode < 4; mode++) begin
+        if (mode == 1)
+          continue;
+        wait_port_idle();
+        if (mode != 0)
+          reg_write(R_CONTROL, control_word(2'(mode), 2'b11, rate0, rate1));
+        for (int k = 0; k < 8; k++) begin
+          int tx;
+          tx = rng.range(1, 3);
+          ex = 8 * tx - rng.range(1, 6);
+          ey = rng.range(0, 27);
+          limit_send(stim.box_prim(ex, 8 * tx + rng.range(0, 6), ey, ey + rng.range(0, 4), -ENTRY * rng.range(0, 1),
+                                   mode == 2 ? 4'hF : (mode == 3 ? 4'h0 : 4'(rng.next()))));
+        end
+      end
+    end
+    drain();
+    if (lim_merged <= 0 || lim_across == 0)
+      fail($sformatf("limit test: the merge cases saved %0d descriptors and crossed %0d tile edges", lim_merged, lim_across));
+    reg_write(R_MAP_BASE, 32'h0);
+    reg_write(R_MAP_SIZE, 32'h0F11);
+
+    // GRADIENTS AT THE LIMITED RATE
+    // COMBINE override gives the primitive's rate, which each view's limit caps on one axis, both or none.
+    for (int k = 0; k < 48; k++) begin
+      if (k % 8 == 0) begin
+        wait_port_idle();
+        case (k / 8)
+          0: reg_write(R_CONTROL, control_word(2'd1, 2'b11, 4'h5, 4'h0));
+          1: reg_write(R_CONTROL, control_word(2'd1, 2'b01, 4'h6, 4'h0));
+          2: reg_write(R_CONTROL, control_word(2'd1, 2'b10, 4'h0, 4'h9));
+          3: reg_write(R_CONTROL, control_word(2'd1, 2'b11, 4'hB, 4'hE));
+          4: reg_write(R_CONTROL, control_word(2'd3, 2'b11, 4'h4, 4'h1));
+          default: reg_write(R_CONTROL, control_word(2'd2, 2'b11, 4'hA, 4'h5));
+        endcase
+      end
+      verts = steep_triangle();
+      limit_send(stim.make_prim(stim.new_id(), (k % 4 == 0) ? 4'(rng.next()) : 4'hF, verts,
+                                rng.chance(50) ? verts : stim.shifted(verts, -ENTRY, 0)));
+    end
+    drain();
+    if (lim_top == 0 || lim_near == 0)
+      fail($sformatf("limit test: %0d gradients kept at exponent 254 by the limit, %0d limited ones at 252 to 254", lim_top, lim_near));
+
+    // A CHANGE OF LIMIT BEHIND PRIMITIVES IN FLIGHT
+    // View 0's descriptor port is slow; each round ends with a primitive that is small in view 0 and large in
+    // view 1, so that both views still hold older descriptors when the update enters.
+    ready_mode = '{1, 0};
+    ready_percent = '{25, 100};
+    for (int round = 0; round < 8; round++) begin
+      for (int k = 0; k < 5; k++) begin
+        ex = rng.range(0, 100);
+        ey = rng.range(0, 100);
+        limit_send(stim.box_prim(ex, ex + rng.range(8, 30), ey, ey + rng.range(4, 16), -ENTRY, 4'(rng.next())));
+      end
+      ex = rng.range(0, 110);
+      ey = rng.range(0, 100);
+      limit_send(stim.make_prim(stim.new_id(), 4'(rng.next()), stim.entry_triangle(ex, ex + 1, ey, ey + 1, 0),
+                                stim.entry_triangle(ex, ex + 25, ey, ey + 20, 3)));
+      wait_port_idle();
+      reg_write(R_CONTROL, control_word(2'(round % 4), 2'(round % 3 + 1), 4'(rng.range(0, 15)), 4'(rng.range(0, 15))));
+      if (expect_desc[0].size() > 0 && expect_desc[1].size() > 0)
+        lim_in_flight++;
+    end
+    limit_send_random(20, 10);
+    drain();
+    if (lim_in_flight < 4)
+      fail($sformatf("limit test: only %0d of 8 limit changes met older descriptors in both views", lim_in_flight));
+    quiet_ports();
+
+    // CFG_RST_N ALONE IN MID-TRAFFIC WITH THE LIMIT ON
+    // Primitives flow into the reset and through it: those accepted until the default update is sent use the
+    // limit. In the first cycle after the reset a read finds CONTROL at 0 and a primitive is offered; it is
+    // taken before the default update can have crossed. Only empty boxes follow until that update has entered,
+    // and then the limit must be off.
+    reg_write(R_CONTROL, control_word(2'd3, 2'b11, 4'h5, 4'h6));
+    ready_mode = '{1, 1};
+    ready_percent = '{60, 70};
+    for (int k = 0; k < 16; k++)
+      limit_send(stim.random_prim(20));
+    while (prim_queue.size() > 8)
+      @(posedge gpu_clk);
+    #1.1;
+    cfg_rst_n = 1'b0;
+    if (expect_desc[0].size() == 0 && expect_desc[1].size() == 0)
+      fail("limit test: no descriptor in flight as cfg_rst_n falls");
+    wait_port_idle();
+    ready_mode = '{0, 0};
+    while (expect_desc[0].size() > 2 || expect_desc[1].size() > 2)
+      @(posedge gpu_clk);
+    @(posedge cfg_clk);
+    #0.7;
+    cfg_rst_n = 1'b1;
+    fork
+      reg_check(R_CONTROL, 32'h0, "in the first cycle after cfg_rst_n");
+      begin
+        limit_send(stim.random_prim(0));
+        repeat (3)
+          @(posedge gpu_clk);
+        if (offering || prim_queue.size() > 0)
+          fail("limit test: the primitive offered in the first cycle after cfg_rst_n was not taken at once");
+        for (int j = 0; j < 20; j++)
+          send(stim.empty_prim());
+      end
+    join
+    shadow_defaults();
+    wait_update_done();
+    wait_port_idle();
+    model_marker(shadow_cfg(1'b1));
+    lim_capped = '{0, 0};
+    shadow_limit_enable = 2'b11;         // only for the count: the old limit, as if it had stayed on
+    shadow_limit_rate = '{4'h5, 4'h6};
+    for (int k = 0; k < 30; k++) begin
+      logic [PRIM_W-1:0] prim;
+      prim = stim.random_prim(20);
+      limit_send(prim);
+    end
+    shadow_defaults();
+    if (lim_capped[0] == 0 || lim_capped[1] == 0)
+      fail("limit test: no run after cfg_rst_n that the old limit would have capped");
+    check_control("(after the default update)");
+    drain();
+
+    // GPU_RST_N ALONE
+    // The register side sends the set again with the limit. Primitives wait on the port through the reset,
+    // and the first one taken uses the limit. A read of CONTROL in the first cycle after the reset finds the
+    // programmed fields.
+    for (int k = 0; k < 3; k++) begin
+      case (k)
+        0: reg_write(R_CONTROL, control_word(2'd2, 2'b01, 4'h4, 4'h0));
+        1: reg_write(R_CONTROL, control_word(2'd0, 2'b10, 4'h1, 4'h9));
+        default: reg_write(R_CONTROL, control_word(2'd3, 2'b11, 4'h6, 4'h5));
+      endcase
+      random_ports();
+      prim_gap_percent = 0;
+      limit_send_random(25, 10);
+      repeat (rng.range(20, 300))
+        @(posedge gpu_clk);
+      for (int j = 0; j < 4; j++)
+        limit_send(stim.random_prim(20));
+      fill_offer_in_reset = 1'b1;
+      gpu_reset_busy(k, rng.range(1, 20));
+      fill_offer_in_reset = 1'b0;
+      check_control("in the first cycle after gpu_rst_n");
+      wait_port_idle();
+      limit_send_random(15, 10);
+      drain();
+    end
+    quiet_ports();
+
+    // a CONTROL write in flight as gpu_rst_n falls is acknowledged only after the reset, and its limit holds
+    begin
+      bit done;
+      limit_send_random(20, 10);
+      wait_port_idle();
+      done = 1'b0;
+      fork
+        begin
+          reg_write(R_CONTROL, control_word(2'd0, 2'b11, 4'h1, 4'h4));
+          done = 1'b1;
+        end
+      join_none
+      repeat (rng.range(1, 3))
+        @(posedge cfg_clk);
+      gpu_reset_pulse(rng.range(60, 200));
+      if (done)
+        fail("limit test: a CONTROL write was acknowledged while gpu_rst_n was low");
+      wait (done);
+      check_control("(a write across gpu_rst_n)");
+      limit_send_random(20, 10);
+      drain();
+    end
+    reg_write(R_CONTROL, 32'h0);
+    limit_send_random(10, 10);
+
+    $display("limit: %0d/%0d runs capped since the cfg_rst_n case, %0d descriptors merged, %0d runs across tile edges, %0d gradients kept at 254, %0d near 254, %0d changes in flight",
+             lim_capped[0], lim_capped[1], lim_merged, lim_across, lim_top, lim_near, lim_in_flight);
+  endtask
+
   // RUN
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1598,6 +1994,7 @@
       "regs": test_regs();
       "rescale": test_rescale();
       "runs": test_runs();
+      "limit": test_limit();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
