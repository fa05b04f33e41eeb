// Bit-exact reference model of the Magpie-TSU pipeline for the testbench.
package tsu_model_pkg;
  import tsu_pkg::*;

  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;

  // Wide enough for an exactly aligned FMA sum: the product LSB spans
  // 2^-298 to 2^208 and the addend LSB 2^-149 to 2^104.
  localparam int FMA_W = 640;

  typedef logic [FMA_W-1:0] fma_wide_t;

  // LEADING ONE
  function automatic int msb_index(fma_wide_t value);
    int position;
    int step;
    position = 0;
    step = 512;
    while (step > 0) begin
      if ((position + step) < FMA_W && (value >> (position + step)) != '0) begin
        position = position + step;
      end
      step = step / 2;
    end
    return position;
  endfunction

  // ROUND A MAGNITUDE TO FP32
  // The value is magnitude * 2^lsb_exp. Rounding is to 24 bits with an
  // unbounded exponent, then a biased exponent below 1 flushes to zero.
  function automatic logic [31:0] round_to_fp32(logic sign, fma_wide_t magnitude, int lsb_exp);
    int top;
    int shift;
    int biased;
    fma_wide_t significand;
    fma_wide_t remainder;
    fma_wide_t half;
    if (magnitude == '0) begin
      return {sign, 31'b0};
    end
    top = msb_index(magnitude);
    if (top > 23) begin
      shift = top - 23;
      significand = magnitude >> shift;
      remainder = magnitude & ((fma_wide_t'(1) << shift) - 1);
      half = fma_wide_t'(1) << (shift - 1);
      if (remainder > half || (remainder == half && significand[0])) begin
        significand = significand + 1;
      end
      if (significand[24]) begin
        significand = significand >> 1;
        top = top + 1;
      end
    end else begin
      significand = magnitude << (23 - top);
    end
    biased = lsb_exp + top + 127;
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'b0};
    end
    if (biased <= 0) begin
      return {sign, 31'b0};
    end
    return {sign, biased[7:0], significand[22:0]};
  endfunction

  // FP32 FUSED MULTIPLY-ADD
  function automatic logic [31:0] fma32(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic sign_a;
    logic sign_b;
    logic sign_c;
    logic sign_p;
    logic sign_r;
    logic nan_a;
    logic nan_b;
    logic nan_c;
    logic inf_a;
    logic inf_b;
    logic inf_c;
    logic zero_a;
    logic zero_b;
    logic zero_c;
    logic zero_p;
    int exp_p;
    int exp_c;
    int exp_min;
    fma_wide_t mag_p;
    fma_wide_t mag_c;
    fma_wide_t sum;

    sign_a = a[31];
    sign_b = b[31];
    sign_c = c[31];
    sign_p = sign_a ^ sign_b;
    nan_a = (a[30:23] == 8'hFF) && (a[22:0] != '0);
    nan_b = (b[30:23] == 8'hFF) && (b[22:0] != '0);
    nan_c = (c[30:23] == 8'hFF) && (c[22:0] != '0);
    inf_a = (a[30:23] == 8'hFF) && (a[22:0] == '0);
    inf_b = (b[30:23] == 8'hFF) && (b[22:0] == '0);
    inf_c = (c[30:23] == 8'hFF) && (c[22:0] == '0);
    zero_a = (a[30:23] == 8'h00);
    zero_b = (b[30:23] == 8'h00);
    zero_c = (c[30:23] == 8'h00);
    zero_p = zero_a || zero_b;

    // specials
    if (nan_a || nan_b || nan_c) begin
      return FP_QNAN;
    end
    if ((inf_a && zero_b) || (inf_b && zero_a)) begin
      return FP_QNAN;
    end
    if (inf_a || inf_b) begin
      if (inf_c && (sign_c != sign_p)) begin
        return FP_QNAN;
      end
      return {sign_p, 8'hFF, 23'b0};
    end
    if (inf_c) begin
      return {sign_c, 8'hFF, 23'b0};
    end
    if (zero_p && zero_c) begin
      return {sign_p & sign_c, 31'b0};
    end

    // exact operands
    mag_p = '0;
    exp_p = 0;
    if (!zero_p) begin
      mag_p = fma_wide_t'({1'b1, a[22:0]}) * fma_wide_t'({1'b1, b[22:0]});
      exp_p = int'(a[30:23]) + int'(b[30:23]) - 300;
    end
    mag_c = '0;
    exp_c = exp_p;
    if (!zero_c) begin
      mag_c = fma_wide_t'({1'b1, c[22:0]});
      exp_c = int'(c[30:23]) - 150;
    end
    if (zero_p) begin
      exp_p = exp_c;
    end

    // align and add
    exp_min = (exp_p < exp_c) ? exp_p : exp_c;
    mag_p = mag_p << (exp_p - exp_min);
    mag_c = mag_c << (exp_c - exp_min);
    if (sign_p == sign_c) begin
      sum = mag_p + mag_c;
      sign_r = sign_p;
    end else if (mag_p >= mag_c) begin
      sum = mag_p - mag_c;
      sign_r = sign_p;
    end else begin
      sum = mag_c - mag_p;
      sign_r = sign_c;
    end
    if (sum == '0) begin
      return 32'h0000_0000;
    end
    return round_to_fp32(sign_r, sum, exp_min);
  endfunction

  // RECIPROCAL SEED
  function automatic logic [31:0] seed32(logic [31:0] d);
    int index;
    int table_value;
    logic [7:0] exponent;
    index = int'(d[22:16]);
    table_value = (262144 + 257 + 2 * index) / (514 + 4 * index) - 256;
    exponent = 8'(253 - int'(d[30:23]));
    return {d[31], exponent, table_value[7:0], 15'b0};
  endfunction

  // RECIPROCAL, OPS 0 TO 3
  function automatic logic [31:0] rcp32(logic [31:0] d);
    logic [31:0] s0;
    logic [31:0] minus_d;
    logic [31:0] e1;
    logic [31:0] x1;
    logic [31:0] e2;
    s0 = seed32(d);
    minus_d = {~d[31], d[30:0]};
    e1 = fma32(minus_d, s0, FP_ONE);
    x1 = fma32(s0, e1, s0);
    e2 = fma32(minus_d, x1, FP_ONE);
    return fma32(x1, e2, x1);
  endfunction

  // INTEGER TO FP32
  function automatic logic [31:0] int_to_fp32(logic signed [63:0] v);
    logic sign;
    logic [63:0] magnitude;
    sign = v[63];
    magnitude = sign ? 64'(-v) : 64'(v);
    return round_to_fp32(sign, fma_wide_t'(magnitude), 0);
  endfunction

  // RATE RESCALE OF ONE GRADIENT
  function automatic logic [31:0] rescale32(logic [31:0] v, logic [1:0] k);
    int exponent;
    exponent = int'(v[30:23]);
    if (exponent == 0 || exponent == 255) begin
      return v;
    end
    exponent = exponent + int'(k);
    if (exponent > 254) begin
      return {v[31], 8'hFF, 23'b0};
    end
    return {v[31], exponent[7:0], v[22:0]};
  endfunction

  // EXPONENT STEP BY 2^8
  function automatic logic [31:0] scale_by_256(logic [31:0] v);
    if (v[30:23] == 8'h00) begin
      return v;
    end
    return {v[31], v[30:23] + 8'd8, v[22:0]};
  endfunction

  function automatic logic [31:0] flush_denormal(logic [31:0] v);
    if (v[30:23] == 8'h00) begin
      return {v[31], 31'b0};
    end
    return v;
  endfunction

  // CEILING OF v / 2^s
  function automatic longint ceil_shift(longint v, int s);
    return (v + ((longint'(1) << s) - 1)) >>> s;
  endfunction

  function automatic int bit_length(longint v);
    int length;
    length = 0;
    while (v > 0) begin
      v = v >>> 1;
      length = length + 1;
    end
    return length;
  endfunction

  function automatic longint abs_long(longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic logic [3:0] combine_rate(logic [1:0] mode, logic [3:0] map_code, logic [3:0] prim_rate);
    logic [1:0] x_rate;
    logic [1:0] y_rate;
    case (mode)
      2'd0: return map_code;
      2'd1: return prim_rate;
      2'd2: begin
        x_rate = (map_code[3:2] < prim_rate[3:2]) ? map_code[3:2] : prim_rate[3:2];
        y_rate = (map_code[1:0] < prim_rate[1:0]) ? map_code[1:0] : prim_rate[1:0];
      end
      default: begin
        x_rate = (map_code[3:2] > prim_rate[3:2]) ? map_code[3:2] : prim_rate[3:2];
        y_rate = (map_code[1:0] > prim_rate[1:0]) ? map_code[1:0] : prim_rate[1:0];
      end
    endcase
    return {x_rate, y_rate};
  endfunction

  // RATE LIMIT (release 1.3)
  // A view's limit caps each axis of the combined rate. With the limit off the combined rate is unchanged.
  function automatic logic [3:0] limit_rate(logic [3:0] rate, logic enable, logic [3:0] limit);
    logic [1:0] x_rate;
    logic [1:0] y_rate;
    if (!enable)
      return rate;
    x_rate = (rate[3:2] < limit[3:2]) ? rate[3:2] : limit[3:2];
    y_rate = (rate[1:0] < limit[1:0]) ? rate[1:0] : limit[1:0];
    return {x_rate, y_rate};
  endfunction

  // EDGE SETUP RESULT
  typedef struct {
    logic          drop;     // area2 = 0
    logic          empty;    // box clamped empty
    prim_fields_t  fields;
    longint        cx_lo;
    longint        cx_hi;
    longint        cy_lo;
    longint        cy_hi;
    int            shift;
    longint        sx[3];
    longint        sy[3];
    longint        t[3];
  } edge_setup_t;

  function automatic edge_setup_t edge_setup(view_item_t item, cfg_t cfg);
    edge_setup_t result;
    longint x[3];
    longint y[3];
    longint dx1;
    longint dy1;
    longint dx2;
    longint dy2;
    longint area2;
    longint a[3];
    longint b[3];
    longint c[3];
    longint orient;
    longint alpha;
    longint beta;
    longint offset_x;
    longint offset_y;
    longint test;
    longint map_w;
    longint map_h;
    longint x_min;
    longint x_max;
    longint y_min;
    longint y_max;
    longint largest;

    for (int i = 0; i < 3; i++) begin
      x[i] = longint'(signed'(item.vtx[i].x));
      y[i] = longint'(signed'(item.vtx[i].y));
    end

    // edges and area
    dx1 = x[1] - x[0];
    dy1 = y[1] - y[0];
    dx2 = x[2] - x[0];
    dy2 = y[2] - y[0];
    area2 = dx1 * dy2 - dx2 * dy1;
    a[0] = dy1 - dy2;
    b[0] = dx2 - dx1;
    a[1] = dy2;
    b[1] = -dx2;
    a[2] = -dy1;
    b[2] = dx1;
    c[0] = area2;
    c[1] = 0;
    c[2] = 0;
    result.drop = (area2 == 0);
    result.fields.prim_id = item.prim_id;
    result.fields.x0 = item.vtx[0].x;
    result.fields.y0 = item.vtx[0].y;
    result.fields.a0 = a[0][25:0];
    result.fields.b0 = b[0][25:0];
    result.fields.a1 = a[1][25:0];
    result.fields.b1 = b[1][25:0];
    result.fields.a2 = a[2][25:0];
    result.fields.b2 = b[2][25:0];
    result.fields.area2 = area2[50:0];

    // box in coarse entries
    map_w = 8 * (longint'(cfg.width_m1) + 1);
    map_h = 8 * (longint'(cfg.height_m1) + 1);
    x_min = x[0];
    x_max = x[0];
    y_min = y[0];
    y_max = y[0];
    for (int i = 1; i < 3; i++) begin
      if (x[i] < x_min) x_min = x[i];
      if (x[i] > x_max) x_max = x[i];
      if (y[i] < y_min) y_min = y[i];
      if (y[i] > y_max) y_max = y[i];
    end
    result.cx_lo = x_min >>> 12;
    result.cx_hi = x_max >>> 12;
    result.cy_lo = y_min >>> 12;
    result.cy_hi = y_max >>> 12;
    result.empty = (result.cx_hi < 0) || (result.cy_hi < 0) || (result.cx_lo > map_w - 1) || (result.cy_lo > map_h - 1);
    if (result.cx_lo < 0) result.cx_lo = 0;
    if (result.cy_lo < 0) result.cy_lo = 0;
    if (result.cx_hi > map_w - 1) result.cx_hi = map_w - 1;
    if (result.cy_hi > map_h - 1) result.cy_hi = map_h - 1;

    // scaled reject test
    orient = (area2 > 0) ? 1 : -1;
    largest = 0;
    for (int k = 0; k < 3; k++) begin
      if (abs_long(a[k]) > largest) largest = abs_long(a[k]);
      if (abs_long(b[k]) > largest) largest = abs_long(b[k]);
    end
    result.shift = bit_length(largest) - 5;
    if (result.shift < 0) result.shift = 0;
    for (int k = 0; k < 3; k++) begin
      alpha = orient * a[k];
      beta = orient * b[k];
      offset_x = (alpha > 0) ? 4096 : 0;
      offset_y = (beta > 0) ? 4096 : 0;
      test = alpha * (4096 * result.cx_lo + offset_x - x[0]) + beta * (4096 * result.cy_lo + offset_y - y[0]) + orient * c[k];
      result.sx[k] = ceil_shift(alpha * 4096, result.shift);
      result.sy[k] = ceil_shift(beta * 4096, result.shift);
      result.t[k] = ceil_shift(test, result.shift);
      if (result.t[k] < -(longint'(1) << 26)) result.t[k] = -(longint'(1) << 26);
      if (result.t[k] > (longint'(1) << 26)) result.t[k] = longint'(1) << 26;
    end
    return result;
  endfunction

  // PLANE UNIT, OPS 0 TO 23
  function automatic planes_t plane_unit(view_item_t item, prim_fields_t fields);
    planes_t planes;
    logic [31:0] d;
    logic [31:0] fa1;
    logic [31:0] fb1;
    logic [31:0] fa2;
    logic [31:0] fb2;
    logic [31:0] z0;
    logic [31:0] q0;
    logic [31:0] dz1;
    logic [31:0] dz2;
    logic [31:0] dq1;
    logic [31:0] dq2;
    logic [31:0] l1x;
    logic [31:0] l1y;
    logic [31:0] l2x;
    logic [31:0] l2y;
    logic [31:0] rcp;

    d = int_to_fp32(64'(signed'(fields.area2)));
    fa1 = scale_by_256(int_to_fp32(64'(signed'(fields.a1))));
    fb1 = scale_by_256(int_to_fp32(64'(signed'(fields.b1))));
    fa2 = scale_by_256(int_to_fp32(64'(signed'(fields.a2))));
    fb2 = scale_by_256(int_to_fp32(64'(signed'(fields.b2))));
    z0 = item.vtx[0].z;
    q0 = item.vtx[0].q;

    rcp = rcp32(d);
    dz1 = fma32(z0, FP_MINUS_ONE, item.vtx[1].z);
    dz2 = fma32(z0, FP_MINUS_ONE, item.vtx[2].z);
    dq1 = fma32(q0, FP_MINUS_ONE, item.vtx[1].q);
    dq2 = fma32(q0, FP_MINUS_ONE, item.vtx[2].q);
    l1x = fma32(fa1, rcp, FP_MINUS_ZERO);
    l1y = fma32(fb1, rcp, FP_MINUS_ZERO);
    l2x = fma32(fa2, rcp, FP_MINUS_ZERO);
    l2y = fma32(fb2, rcp, FP_MINUS_ZERO);

    planes.seq = '0;
    planes.fields = fields;
    planes.rcp = rcp;
    planes.z0 = flush_denormal(z0);
    planes.q0 = flush_denormal(q0);
    planes.zx = fma32(dz1, l1x, fma32(dz2, l2x, FP_MINUS_ZERO));
    planes.zy = fma32(dz1, l1y, fma32(dz2, l2y, FP_MINUS_ZERO));
    planes.qx = fma32(dq1, l1x, fma32(dq2, l2x, FP_MINUS_ZERO));
    planes.qy = fma32(dq1, l1y, fma32(dq2, l2y, FP_MINUS_ZERO));
    planes.p1x = fma32(l1x, item.vtx[1].q, FP_MINUS_ZERO);
    planes.p1y = fma32(l1y, item.vtx[1].q, FP_MINUS_ZERO);
    planes.p2x = fma32(l2x, item.vtx[2].q, FP_MINUS_ZERO);
    planes.p2y = fma32(l2y, item.vtx[2].q, FP_MINUS_ZERO);
    return planes;
  endfunction

  // DESCRIPTOR PACKING
  function automatic logic [663:0] pack_descriptor(planes_t planes, logic [3:0] rate, logic [7:0] run_x, logic [7:0] run_y, logic [7:0] len_m1, logic first);
    logic [663:0] desc;
    desc = '0;
    desc[27:0] = planes.fields.prim_id;
    desc[31:28] = rate;
    desc[39:32] = run_x;
    desc[47:40] = run_y;
    desc[55:48] = len_m1;
    desc[56] = first;
    desc[80:57] = planes.fields.x0;
    desc[104:81] = planes.fields.y0;
    desc[130:105] = planes.fields.a0;
    desc[156:131] = planes.fields.b0;
    desc[182:157] = planes.fields.a1;
    desc[208:183] = planes.fields.b1;
    desc[234:209] = planes.fields.a2;
    desc[260:235] = planes.fields.b2;
    desc[311:261] = planes.fields.area2;
    desc[343:312] = planes.rcp;
    desc[375:344] = planes.z0;
    desc[407:376] = rescale32(planes.zx, rate[3:2]);
    desc[439:408] = rescale32(planes.zy, rate[1:0]);
    desc[471:440] = planes.q0;
    desc[503:472] = rescale32(planes.qx, rate[3:2]);
    desc[535:504] = rescale32(planes.qy, rate[1:0]);
    desc[567:536] = rescale32(planes.p1x, rate[3:2]);
    desc[599:568] = rescale32(planes.p1y, rate[1:0]);
    desc[631:600] = rescale32(planes.p2x, rate[3:2]);
    desc[663:632] = rescale32(planes.p2y, rate[1:0]);
    return desc;
  endfunction

  // VIEW PART OF A PRIMITIVE
  function automatic view_item_t view_part(logic [703:0] prim, int view);
    view_item_t item;
    logic [111:0] block;
    item = '0;
    item.marker = 1'b0;
    item.rate = prim[703:700];
    item.prim_id = prim[699:672];
    for (int i = 0; i < 3; i++) begin
      block = prim[(3 * view + i) * 112 +: 112];
      item.vtx[i].x = block[23:0];
      item.vtx[i].y = block[47:24];
      item.vtx[i].z = block[79:48];
      item.vtx[i].q = block[111:80];
    end
    return item;
  endfunction

  // TILE MEMORY BEHIND THE FILL PORT
  class tile_memory;
    logic [255:0] words [logic [20:0]];

    function void write(logic [20:0] addr, logic [255:0] data);
      words[addr] = data;
    endfunction

    function logic [255:0] read(logic [20:0] addr);
      if (words.exists(addr)) begin
        return words[addr];
      end
      return '0;
    endfunction
  endclass

  // ONE VIEW'S PIPELINE
  class view_model;
    tile_memory   memory;
    cfg_t         working;
    logic         limit_enable;    // this view's LIMIT_ENABLE and LIMIT_RATE in use
    logic [3:0]   limit_code;
    logic [13:0]  tags [2][128];
    logic         valid [2][128];
    logic         lru [128];
    logic [255:0] data [2][128];
    logic [7:0]   seq;
    int           box_entries;
    int           desc_marks [$];  // per descriptor, the entries walked once it is known

    function new(tile_memory mem);
      memory = mem;
      reset();
    endfunction

    function void reset();
      working = CFG_RESET;
      limit_enable = 1'b0;
      limit_code = 4'h0;
      for (int set = 0; set < 128; set++) begin
        for (int way = 0; way < 2; way++) begin
          tags[way][set] = '0;
          valid[way][set] = 1'b0;
          data[way][set] = '0;
        end
        lru[set] = 1'b0;
      end
      seq = '0;
      box_entries = 0;
      desc_marks.delete();
    endfunction

    // The limit is part of the update. A caller that gives none sends the fields at 0, the limit off.
    function void marker(cfg_t cfg, logic enable = 1'b0, logic [3:0] limit = 4'h0);
      working = cfg;
      limit_enable = enable;
      limit_code = limit;
      if (cfg.invalidate) begin
        for (int set = 0; set < 128; set++) begin
          valid[0][set] = 1'b0;
          valid[1][set] = 1'b0;
        end
      end
    endfunction

    // one segment lookup, returns the tile
    function logic [255:0] lookup(logic [20:0] addr, ref logic [20:0] fills[$]);
      int set;
      logic [13:0] tag;
      int way;
      set = int'(addr[6:0]);
      tag = addr[20:7];
      for (way = 0; way < 2; way++) begin
        if (valid[way][set] && tags[way][set] == tag) begin
          lru[set] = (way == 0);
          return data[way][set];
        end
      end
      way = int'(lru[set]);
      fills.push_back(addr);
      tags[way][set] = tag;
      valid[way][set] = 1'b1;
      data[way][set] = memory.read(addr);
      lru[set] = (way == 0);
      return data[way][set];
    endfunction

    function void run_primitive(logic [703:0] prim, int view, ref logic [663:0] descs[$], ref logic [20:0] fills[$]);
      view_item_t item;
      edge_setup_t setup;
      planes_t planes;
      logic [255:0] tile;
      logic [20:0] addr;
      longint acc[3];
      logic accepted;
      logic [3:0] rate;
      logic run_open;
      logic [3:0] run_rate;
      longint run_x;
      longint run_len;
      logic first;
      int entry;
      int settled;

      item = view_part(prim, view);
      setup = edge_setup(item, working);
      box_entries = 0;
      desc_marks.delete();
      if (setup.drop) begin
        return;
      end
      seq = seq + 8'd1;
      if (setup.empty) begin
        return;
      end
      box_entries = int'((setup.cx_hi - setup.cx_lo + 1) * (setup.cy_hi - setup.cy_lo + 1));
      planes = plane_unit(item, setup.fields);
      first = 1'b1;
      tile = '0;
      entry = 0;
      settled = 0;

      // raster walk with one lookup per segment
      for (longint cy = setup.cy_lo; cy <= setup.cy_hi; cy++) begin
        run_open = 1'b0;
        run_rate = '0;
        run_x = 0;
        run_len = 0;
        for (longint cx = setup.cx_lo; cx <= setup.cx_hi; cx++) begin
          if (cx == setup.cx_lo || cx[2:0] == 3'd0) begin
            addr = 21'(longint'(working.map_base) + (cy >>> 3) * (longint'(working.width_m1) + 1) + (cx >>> 3));
            tile = lookup(addr, fills);
          end
          accepted = 1'b1;
          for (int k = 0; k < 3; k++) begin
            acc[k] = setup.t[k] + (cx - setup.cx_lo) * setup.sx[k] + (cy - setup.cy_lo) * setup.sy[k];
            if (acc[k] < 0) accepted = 1'b0;
          end
          rate = limit_rate(combine_rate(working.combine, tile[4 * (8 * int'(cy[2:0]) + int'(cx[2:0])) +: 4], item.rate),
                            limit_enable, limit_code);

          // close the open run on a reject or a rate change
          if (run_open && (!accepted || rate != run_rate)) begin
            descs.push_back(pack_descriptor(planes, run_rate, 8'(run_x), 8'(cy), 8'(run_len - 1), first));
            desc_marks.push_back(0);
            first = 1'b0;
            run_open = 1'b0;
          end
          entry++;
          if (accepted) begin
            if (run_open) begin
              run_len = run_len + 1;
            end else begin
              // A run that opens settles every closed run before it, which is then known not to be the last.
              for (int d = settled; d < desc_marks.size(); d++)
                desc_marks[d] = entry;
              settled = desc_marks.size();
              run_open = 1'b1;
              run_rate = rate;
              run_x = cx;
              run_len = 1;
            end
          end
        end

        // row end
        if (run_open) begin
          descs.push_back(pack_descriptor(planes, run_rate, 8'(run_x), 8'(cy), 8'(run_len - 1), first));
          desc_marks.push_back(0);
          first = 1'b0;
        end
      end

      // The final entry settles the rest. A run that holds the final entry is closed by the walker's next
      // step, as any row end is, one entry past the box.
      for (int d = settled; d < desc_marks.size(); d++)
        desc_marks[d] = box_entries;
      if (run_open)
        desc_marks[desc_marks.size() - 1] = box_entries + 1;
    endfunction

    // primitive is a keyword, so the name is escaped
    function void \primitive (logic [703:0] prim, int view, ref logic [663:0] descs[$], ref logic [20:0] fills[$]);
      run_primitive(prim, view, descs, fills);
    endfunction

    function int last_box_entries();
      return box_entries;
    endfunction

    // entries walked in the last box by the step at which each of its descriptors was settled
    function int last_desc_mark(int index);
      return desc_marks[index];
    endfunction
  endclass

endpackage
