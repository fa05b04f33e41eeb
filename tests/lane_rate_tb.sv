`timescale 1ns / 1ps
module lane_rate_tb #(
  parameter int LANES = 4                  // PLANE_LANES of the design, 1 to 4
);

  localparam int PRIM_WIDTH = 704;
  localparam int DESC_WIDTH = 664;
  localparam int TILE_WIDTH = 256;
  localparam realtime GPU_HALF = 0.4;      // 800 ps
  localparam realtime CFG_HALF = 2.5;
  localparam realtime CFG_PHASE = 1.25;    // no cfg_clk edge meets a gpu_clk edge
  localparam int FILL_LATENCY = 20;
  localparam int ACK_LIMIT = 200;          // cfg_clk cycles for a register access
  localparam int BATCH_LIMIT = 40_000;     // gpu_clk cycles for a batch's descriptors to leave
  localparam int SETTLE_CYCLES = 100;      // quiet cycles after a batch, to catch surplus descriptors
  localparam realtime TIME_LIMIT = 500_000.0;

  // The plane unit's interval in cycles.
  localparam int PLANE_INTERVAL = 24 / LANES;

  // Cache warm-up: one-row triangles over tile rows 0 to 3 and tile columns 0 to 29.
  localparam int WARM_ROWS = 32;
  localparam int WARM_COLUMNS = 240;
  localparam int WARM_LENGTH = 40;

  // Each shape is offered as a batch of primitives back to back, and the interval is taken from the
  // last descriptor of the first measured primitive to that of the last.
  localparam int PRIMITIVES = 60;
  localparam int FIRST_MEASURED = 20;
  localparam int LAST_MEASURED = 59;

  localparam logic [3:0] MAP_BASE = 4'd0;
  localparam logic [3:0] MAP_SIZE = 4'd1;
  localparam logic [3:0] CONTROL = 4'd2;
  localparam logic [31:0] BASE_VALUE = 32'h0001_2345;
  localparam logic [31:0] SIZE_VALUE = 32'h0000_1F1F;  // 32 x 32 tiles

  // Every entry of every tile is 4 x 2 coarse pixels, so a row of touched entries is one run.
  localparam logic [TILE_WIDTH-1:0] TILE = {64{4'h9}};

  localparam logic [31:0] Z_VALUE = 32'h3F00_0000;  // 0.5
  localparam logic [31:0] Q_VALUE = 32'h3F80_0000;  // 1/w = 1.0

  initial begin
    if (LANES < 1 || LANES > 4) begin
      $fatal(1, "FAIL lane_rate: LANES is %0d, the design takes 1 to 4", LANES);
    end
  end

  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic prim_valid = 1'b0;
  logic [PRIM_WIDTH-1:0] prim_data = '0;
  logic prim_ready;
  logic [1:0] desc_valid;
  logic [DESC_WIDTH-1:0] desc_data [2];
  logic [1:0] fill_req_valid;
  logic [1:0] fill_rsp_valid = '0;
  logic [1:0] fill_rsp_ready;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // DESIGN UNDER TEST
  magpie_tsu #(
    .PLANE_LANES (LANES)
  ) dut (
    .gpu_clk         (gpu_clk),
    .gpu_rst_n       (gpu_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .prim_valid      (prim_valid),
    .prim_data       (prim_data),
    .prim_ready      (prim_ready),
    .desc0_valid     (desc_valid[0]),
    .desc0_data      (desc_data[0]),
    .desc0_ready     (1'b1),
    .desc1_valid     (desc_valid[1]),
    .desc1_data      (desc_data[1]),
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

  int cycle;

  always @(posedge gpu_clk) begin
    cycle <= cycle + 1;
  end

  // L2 MODEL
  // One fill at a time per view, answered FILL_LATENCY cycles after its request.
  int fill_delay [2] = '{-1, -1};
  int fills [2];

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
          fills[view]++;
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

  // PRIMITIVE SOURCE
  // prim_valid stays at 1 while any primitive of the batch is left.
  logic [PRIM_WIDTH-1:0] pending [$];

  always @(posedge gpu_clk) begin
    if (prim_valid && prim_ready === 1'b1) begin
      void'(pending.pop_front());
    end
    prim_valid <= pending.size() > 0;
    prim_data <= pending.size() > 0 ? pending[0] : prim_data;
  end

  // Vertices in 16.8 units, the same in both views.
  function automatic logic [PRIM_WIDTH-1:0] pack_primitive(int id, int x [3], int y [3]);
    logic [PRIM_WIDTH-1:0] data;
    data = '0;
    for (int view = 0; view < 2; view++) begin
      for (int vertex = 0; vertex < 3; vertex++) begin
        int base;
        base = (3 * view + vertex) * 112;
        data[base +: 24] = 24'(x[vertex]);
        data[base + 24 +: 24] = 24'(y[vertex]);
        data[base + 48 +: 32] = Z_VALUE;
        data[base + 80 +: 32] = Q_VALUE;
      end
    end
    data[699:672] = 28'(id);
    return data;
  endfunction

  // A thin triangle along the top of coarse row cy that touches entries cx to cx + length - 1.
  function automatic logic [PRIM_WIDTH-1:0] row_triangle(int id, int cx, int cy, int length);
    int x [3];
    int y [3];
    x = '{4096 * cx + 64, 4096 * (cx + length) - 64, 4096 * cx + 64};
    y = '{4096 * cy + 64, 4096 * cy + 64, 4096 * cy + 4000};
    return pack_primitive(id, x, y);
  endfunction

  // A right triangle whose legs span a box of width x height entries, so it touches every row of the box.
  function automatic logic [PRIM_WIDTH-1:0] box_triangle(int id, int cx, int cy, int width, int height);
    int x [3];
    int y [3];
    x = '{4096 * cx + 8, 4096 * (cx + width) - 8, 4096 * cx + 8};
    y = '{4096 * cy + 8, 4096 * cy + 8, 4096 * (cy + height) - 8};
    return pack_primitive(id, x, y);
  endfunction

  // DESCRIPTOR SINKS
  // Per primitive ID and port: descriptors seen, the cycle of the last one and the first layout error.
  int expect_x [int];
  int expect_y [int];
  int seen [2][int];
  int last_cycle [2][int];
  string layout_error [2][int];
  int descriptors [2];
  int stray [2];

  for (genvar view = 0; view < 2; view++) begin : g_sink
    always @(posedge gpu_clk) begin
      if (desc_valid[view] === 1'b1) begin
        int id;
        int index;
        int run_x;
        int run_y;
        logic first;
        id = int'(desc_data[view][27:0]);
        run_x = int'(desc_data[view][39:32]);
        run_y = int'(desc_data[view][47:40]);
        first = desc_data[view][56];
        descriptors[view]++;
        if (!expect_x.exists(id)) begin
          stray[view]++;
        end else begin
          index = seen[view].exists(id) ? seen[view][id] : 0;
          if (!layout_error[view].exists(id)) begin
            if (run_x != expect_x[id] || run_y != expect_y[id] + index || first !== (index == 0)) begin
              layout_error[view][id] = $sformatf("descriptor %0d at (%0d, %0d) first %b, expected (%0d, %0d) first %b",
                                                 index, run_x, run_y, first, expect_x[id], expect_y[id] + index,
                                                 index == 0);
            end
          end
          seen[view][id] = index + 1;
          last_cycle[view][id] = cycle;
        end
      end
    end
  end

  // BATCHES
  // A batch is offered at once and is done when every expected descriptor has left on both ports and the
  // ports have then stayed quiet for SETTLE_CYCLES. A batch that hangs ends the run, since the primitives
  // it leaves behind would spoil every later shape.
  task automatic run_batch(string name, int ids [$], int expected);
    int start;
    int quiet;
    start = cycle;
    while (descriptors_left(ids, expected) != 0) begin
      @(posedge gpu_clk);
      if (cycle - start > BATCH_LIMIT) begin
        $display("FAIL lane_rate: %0d descriptors of %s missing after %0d cycles at lanes=%0d",
                 descriptors_left(ids, expected), name, BATCH_LIMIT, LANES);
        $fatal(1, "lane rate: time-out");
      end
    end
    quiet = 0;
    while (quiet < SETTLE_CYCLES) begin
      @(posedge gpu_clk);
      quiet = (desc_valid != 2'b00 || prim_valid) ? 0 : quiet + 1;
    end
  endtask

  function automatic int descriptors_left(int ids [$], int expected);
    int left;
    left = 0;
    foreach (ids[index]) begin
      for (int view = 0; view < 2; view++) begin
        int have;
        have = seen[view].exists(ids[index]) ? seen[view][ids[index]] : 0;
        left += have < expected ? expected - have : 0;
      end
    end
    return left;
  endfunction

  // REGISTER PORT
  // The software side changes and samples the port on falling cfg_clk edges.
  task automatic register_write(input logic [3:0] index, input logic [31:0] value);
    int cycles;
    @(negedge cfg_clk);
    reg_we = 1'b1;
    reg_addr = index;
    reg_wdata = value;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      $fatal(1, "FAIL lane_rate: write to index %0d not acknowledged in %0d cfg_clk cycles", index, ACK_LIMIT);
    end
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      $fatal(1, "FAIL lane_rate: reg_ack of index %0d still 1 after reg_req fell", index);
    end
  endtask

  // SHAPES
  // A box shape named w x h is w entries wide and h rows high, so box_1x6 is one entry wide and six rows
  // high and gives six descriptors of one entry each.
  typedef struct {
    string name;
    bit    box;     // 0: one-row triangle
    int    width;   // entries per row
    int    height;  // rows
  } shape_t;

  localparam int SHAPES = 18;

  shape_t shapes [SHAPES] = '{
    '{"row_1", 1'b0, 1, 1}, '{"row_2", 1'b0, 2, 1}, '{"row_3", 1'b0, 3, 1}, '{"row_4", 1'b0, 4, 1},
    '{"row_5", 1'b0, 5, 1}, '{"row_6", 1'b0, 6, 1}, '{"row_7", 1'b0, 7, 1}, '{"row_8", 1'b0, 8, 1},
    '{"box_2x2", 1'b1, 2, 2}, '{"box_1x3", 1'b1, 1, 3}, '{"box_3x2", 1'b1, 3, 2}, '{"box_2x3", 1'b1, 2, 3},
    '{"box_1x6", 1'b1, 1, 6}, '{"box_4x2", 1'b1, 4, 2}, '{"box_1x8", 1'b1, 1, 8}, '{"box_1x10", 1'b1, 1, 10},
    '{"box_4x4", 1'b1, 4, 4}, '{"row_12", 1'b0, 12, 1}
  };

  // Primitive k of a batch lies in tile (k mod 28, (k / 28) mod 3), inside that tile where the shape fits
  // in one. The ten rows of box_1x10 run on into the tile below, and the twelve entries of row_12 into the
  // tile to the right. Both tiles are warm.
  function automatic int shape_x(shape_t shape, int primitive_index);
    return 8 * (primitive_index % 28) + (shape.width <= 8 ? (8 - shape.width) / 2 : 2);
  endfunction

  function automatic int shape_y(shape_t shape, int primitive_index);
    return 8 * ((primitive_index / 28) % 3) + (shape.height <= 8 ? (8 - shape.height) / 2 : 0);
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  // SEQUENCE
  initial begin
    int warm_ids [$];
    int off;
    off = 0;
    $timeformat(-9, 3, " ns", 10);

    #40 cfg_rst_n = 1'b1;
    #10 gpu_rst_n = 1'b1;
    register_write(MAP_BASE, BASE_VALUE);
    register_write(MAP_SIZE, SIZE_VALUE);
    register_write(CONTROL, 32'd0);

    // WARM-UP
    for (int row = 0; row < WARM_ROWS; row++) begin
      for (int column = 0; column < WARM_COLUMNS; column += WARM_LENGTH) begin
        int id;
        id = 1 + warm_ids.size();
        expect_x[id] = column;
        expect_y[id] = row;
        warm_ids.push_back(id);
        pending.push_back(row_triangle(id, column, row, WARM_LENGTH));
      end
    end
    run_batch("the warm-up", warm_ids, 1);
    foreach (warm_ids[index]) begin
      for (int view = 0; view < 2; view++) begin
        int id;
        id = warm_ids[index];
        if (!seen[view].exists(id) || seen[view][id] != 1 || layout_error[view].exists(id)) begin
          $fatal(1, "FAIL lane_rate: warm-up primitive %0d gave port %0d %0d descriptors%s", id, view,
                 seen[view].exists(id) ? seen[view][id] : 0,
                 layout_error[view].exists(id) ? {", ", layout_error[view][id]} : "");
        end
      end
    end
    $display("WARM lanes=%0d: %0d primitives, %0d and %0d fills, done at cycle %0d", LANES, warm_ids.size(),
             fills[0], fills[1], cycle);

    // MEASUREMENT
    for (int shape_index = 0; shape_index < SHAPES; shape_index++) begin
      shape_t shape;
      int ids [$];
      int fills_before [2];
      int expected;
      real rate [2];
      bit bad;
      string line;
      shape = shapes[shape_index];
      ids.delete();
      expected = max_int(PLANE_INTERVAL, shape.width * shape.height);
      fills_before = fills;
      bad = 1'b0;

      for (int index = 0; index < PRIMITIVES; index++) begin
        int id;
        int cx;
        int cy;
        id = 1000 * (shape_index + 1) + index;
        cx = shape_x(shape, index);
        cy = shape_y(shape, index);
        expect_x[id] = cx;
        expect_y[id] = cy;
        ids.push_back(id);
      end
      foreach (ids[index]) begin
        pending.push_back(shape.box ? box_triangle(ids[index], expect_x[ids[index]], expect_y[ids[index]],
                                                   shape.width, shape.height)
                                    : row_triangle(ids[index], expect_x[ids[index]], expect_y[ids[index]],
                                                   shape.width));
      end
      run_batch(shape.name, ids, shape.height);

      // One run per row of every primitive, in raster order.
      for (int view = 0; view < 2; view++) begin
        foreach (ids[index]) begin
          int have;
          have = seen[view].exists(ids[index]) ? seen[view][ids[index]] : 0;
          if (have != shape.height) begin
            $display("RUNS lanes=%0d shape=%s port%0d: primitive %0d gave %0d descriptors, expected %0d", LANES,
                     shape.name, view, index, have, shape.height);
            bad = 1'b1;
            break;
          end
          if (layout_error[view].exists(ids[index])) begin
            $display("RUNS lanes=%0d shape=%s port%0d: primitive %0d %s", LANES, shape.name, view, index,
                     layout_error[view][ids[index]]);
            bad = 1'b1;
            break;
          end
        end
      end

      // A miss here would make the figure a measure of the fill port.
      if (fills != fills_before) begin
        $display("RUNS lanes=%0d shape=%s: %0d and %0d fills after the warm-up", LANES, shape.name,
                 fills[0] - fills_before[0], fills[1] - fills_before[1]);
        bad = 1'b1;
      end

      line = $sformatf("RATE lanes=%0d shape=%s", LANES, shape.name);
      for (int view = 0; view < 2; view++) begin
        int first_id;
        int last_id;
        first_id = ids[FIRST_MEASURED];
        last_id = ids[LAST_MEASURED];
        if (last_cycle[view].exists(first_id) && last_cycle[view].exists(last_id)) begin
          int span;
          span = last_cycle[view][last_id] - last_cycle[view][first_id];
          rate[view] = real'(span) / real'(LAST_MEASURED - FIRST_MEASURED);
          bad |= span != expected * (LAST_MEASURED - FIRST_MEASURED);
          line = {line, $sformatf(" port%0d=%.2f", view, rate[view])};
        end else begin
          bad = 1'b1;
          line = {line, $sformatf(" port%0d=none", view)};
        end
      end
      $display("%s expect=%0d %s", line, expected, bad ? "FAIL" : "PASS");
      off += bad;
    end

    if (stray[0] != 0 || stray[1] != 0) begin
      $display("RUNS lanes=%0d: %0d and %0d descriptors with an ID that was never sent", LANES, stray[0], stray[1]);
    end

    if (off != 0 || stray[0] != 0 || stray[1] != 0) begin
      $display("FAIL lane_rate: %0d of %0d shapes off at lanes=%0d%s", off, SHAPES, LANES,
               stray[0] != 0 || stray[1] != 0 ? ", and stray descriptors" : "");
      $error("lane rate: %0d of %0d shapes off", off, SHAPES);
    end else begin
      $display("PASS lane_rate: %0d shapes at lanes=%0d take exactly max(%0d, entries) cycles a primitive",
               SHAPES, LANES, PLANE_INTERVAL);
    end
    $finish;
  end

  initial begin
    #TIME_LIMIT;
    $display("FAIL lane_rate: time-out at %t", $realtime);
    $error("lane rate: time-out");
    $finish;
  end

endmodule
