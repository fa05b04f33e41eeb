package tsu_tb_pkg;
  import tsu_pkg::*;
  import tsu_model_pkg::*;

  localparam int ENTRY = 4096;            // one coarse entry in 16.8 units
  localparam int COORD_MAX = 8388607;
  localparam int COORD_MIN = -8388608;

  // RANDOM NUMBERS
  // Our own generator, so that a seed gives the same stimulus in every simulator.
  class tb_rng;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int lo, int hi);
      logic [31:0] span;
      if (hi <= lo)
        return lo;
      span = 32'(hi - lo) + 32'd1;
      return lo + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int k = 0; k < 8; k++)
        value[32*k +: 32] = next();
      return value;
    endfunction
  endclass

  function automatic int clamp_coord(longint value);
    if (value > longint'(COORD_MAX))
      return COORD_MAX;
    if (value < longint'(COORD_MIN))
      return COORD_MIN;
    return int'(value);
  endfunction

  // WALK ACCEPT MAPS
  // The walker's reject test on a model walk job, and the same job with one scaled term moved by a unit.
  localparam int MOVE_SX = 0;
  localparam int MOVE_SY = 1;
  localparam int MOVE_T = 2;

  function automatic bit entry_accepted(edge_setup_t setup, longint cx, longint cy);
    longint acc;
    for (int k = 0; k < 3; k++) begin
      acc = setup.t[k] + (cx - setup.cx_lo) * setup.sx[k] + (cy - setup.cy_lo) * setup.sy[k];
      if (acc < 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int accepted_entries(edge_setup_t setup);
    int count;
    count = 0;
    if (setup.drop || setup.empty)
      return 0;
    for (longint cy = setup.cy_lo; cy <= setup.cy_hi; cy++)
      for (longint cx = setup.cx_lo; cx <= setup.cx_hi; cx++)
        count += int'(entry_accepted(setup, cx, cy));
    return count;
  endfunction

  function automatic edge_setup_t moved_term(edge_setup_t setup, int term, int edge_index, int amount);
    edge_setup_t moved;
    moved = setup;
    case (term)
      MOVE_SX: moved.sx[edge_index] += longint'(amount);
      MOVE_SY: moved.sy[edge_index] += longint'(amount);
      default: moved.t[edge_index] += longint'(amount);
    endcase
    return moved;
  endfunction

  function automatic bit walk_differs(edge_setup_t setup, edge_setup_t other);
    if (setup.drop || setup.empty)
      return 1'b0;
    for (longint cy = setup.cy_lo; cy <= setup.cy_hi; cy++)
      for (longint cx = setup.cx_lo; cx <= setup.cx_hi; cx++)
        if (entry_accepted(setup, cx, cy) != entry_accepted(other, cx, cy))
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint step_coefficient(edge_setup_t setup, int term, int edge_index);
    logic [25:0] value;
    case (edge_index)
      0: value = (term == MOVE_SX) ? setup.fields.a0 : setup.fields.b0;
      1: value = (term == MOVE_SX) ? setup.fields.a1 : setup.fields.b1;
      default: value = (term == MOVE_SX) ? setup.fields.a2 : setup.fields.b2;
    endcase
    return longint'($signed(value));
  endfunction

  function automatic int magnitude_length(logic [25:0] value);
    longint wide;
    wide = longint'($signed(value));
    return bit_length(abs_long(wide));
  endfunction

  // STIMULUS
  // Methods of a class, so that the simulator calls them rather than copying them into every test.
  class tb_stimulus;
    tb_rng rng;
    longint next_id;
    int map_w;                     // map size in entries, kept equal to the registers
    int map_h;

    function new(tb_rng source);
      rng = source;
      next_id = 1;
      map_w = 144;
      map_h = 128;
    endfunction

    // FP32 VALUES
    function logic [31:0] fp_make(logic sign, int exponent, logic [22:0] fraction);
      return {sign, 8'(exponent), fraction};
    endfunction

    // a value in [2^(lo-127), 2^(hi-126))
    function logic [31:0] fp_random(int lo, int hi, bit may_be_negative);
      logic sign;
      sign = may_be_negative ? rng.next()[5] : 1'b0;
      return fp_make(sign, rng.range(lo, hi), 23'(rng.next()));
    endfunction

    // zeros, denormals, infinities, NaNs and the largest exponents
    function logic [31:0] fp_special();
      logic sign;
      sign = rng.next()[9];
      case (rng.range(0, 7))
        0: return {sign, 31'd0};
        1: return {sign, 8'd0, 23'(rng.next()) | 23'd1};
        2: return {sign, 8'd255, 23'd0};
        3: return {sign, 8'd255, 23'(rng.next()) | 23'h400000};
        4: return {sign, 8'd254, 23'(rng.next())};
        5: return {sign, 8'(rng.range(250, 254)), 23'(rng.next())};
        6: return {sign, 8'd1, 23'(rng.next())};
        default: return 32'h3F800000;
      endcase
    endfunction

    // PRIMITIVES
    function vertex_t vertex(int x, int y, logic [31:0] z, logic [31:0] q);
      vertex_t v;
      v.x = 24'(x);
      v.y = 24'(y);
      v.z = z;
      v.q = q;
      return v;
    endfunction

    function logic [PRIM_W-1:0] make_prim(logic [27:0] id, logic [3:0] rate, vertex_t [2:0] view0, vertex_t [2:0] view1);
      return {rate, id, view1, view0};
    endfunction

    // the same triangle moved by (dx, dy) units, depths and 1/w kept
    function vertex_t [2:0] shifted(vertex_t [2:0] verts, int dx, int dy);
      vertex_t [2:0] moved;
      moved = verts;
      for (int k = 0; k < 3; k++) begin
        moved[k].x = 24'(clamp_coord(longint'($signed(verts[k].x)) + longint'(dx)));
        moved[k].y = 24'(clamp_coord(longint'($signed(verts[k].y)) + longint'(dy)));
      end
      return moved;
    endfunction

    // a triangle whose bounding box is exactly [x0, x1] x [y0, y1] (16.8 units)
    function vertex_t [2:0] box_triangle(int x0, int x1, int y0, int y1, int shape);
      vertex_t [2:0] verts;
      vertex_t swap;
      int xm;
      int ym;
      logic [31:0] z [3];
      logic [31:0] q [3];
      xm = rng.range(x0, x1);
      ym = rng.range(y0, y1);
      for (int k = 0; k < 3; k++) begin
        z[k] = fp_random(118, 126, 1'b0);
        q[k] = fp_random(120, 130, 1'b0);
      end
      case (shape)
        0: begin
          verts[0] = vertex(x0, y0, z[0], q[0]);
          verts[1] = vertex(x1, ym, z[1], q[1]);
          verts[2] = vertex(xm, y1, z[2], q[2]);
        end
        1: begin
          verts[0] = vertex(x1, y0, z[0], q[0]);
          verts[1] = vertex(x0, ym, z[1], q[1]);
          verts[2] = vertex(xm, y1, z[2], q[2]);
        end
        2: begin
          verts[0] = vertex(x0, y0, z[0], q[0]);
          verts[1] = vertex(x1, y1, z[1], q[1]);
          verts[2] = vertex(xm, ym, z[2], q[2]);
        end
        default: begin
          verts[0] = vertex(x0, y0, z[0], q[0]);
          verts[1] = vertex(x1, y0, z[1], q[1]);
          verts[2] = vertex(x0, y1, z[2], q[2]);
        end
      endcase

      // both orientations, any vertex first
      if (rng.chance(50)) begin
        swap = verts[1];
        verts[1] = verts[2];
        verts[2] = swap;
      end
      if (rng.chance(33)) begin
        swap = verts[0];
        verts[0] = verts[1];
        verts[1] = verts[2];
        verts[2] = swap;
      end
      return verts;
    endfunction

    // a triangle over coarse entries [ex0, ex1] x [ey0, ey1]
    function vertex_t [2:0] entry_triangle(int ex0, int ex1, int ey0, int ey1, int shape);
      int x0;
      int x1;
      int y0;
      int y1;
      int a;
      int b;
      a = rng.range(0, ENTRY - 1);
      b = rng.range(0, ENTRY - 1);
      x0 = ex0 * ENTRY + a;
      x1 = ex1 * ENTRY + b;
      if (x1 < x0) begin
        x0 = ex0 * ENTRY + b;
        x1 = ex1 * ENTRY + a;
      end
      a = rng.range(0, ENTRY - 1);
      b = rng.range(0, ENTRY - 1);
      y0 = ey0 * ENTRY + a;
      y1 = ey1 * ENTRY + b;
      if (y1 < y0) begin
        y0 = ey0 * ENTRY + b;
        y1 = ey1 * ENTRY + a;
      end
      if (x1 == x0)
        x1 = x0 + 1;
      if (y1 == y0)
        y1 = y0 + 1;
      return box_triangle(x0, x1, y0, y1, shape);
    endfunction

    // TILES
    // style 0 mixes uniform, random, split and striped tiles, and style 1 favours equal codes across tiles
    function logic [TILE_W-1:0] make_tile(int style);
      logic [TILE_W-1:0] tile;
      logic [3:0] code_a;
      logic [3:0] code_b;
      int kind;
      int split;
      code_a = 4'(rng.next());
      code_b = 4'(rng.next());
      if (style == 1) begin
        code_a = rng.chance(70) ? 4'h5 : 4'(rng.range(0, 15));
        code_b = rng.chance(50) ? 4'h5 : 4'h0;
      end
      kind = rng.range(0, 9);
      split = rng.range(1, 7);
      for (int ey = 0; ey < 8; ey++) begin
        for (int ex = 0; ex < 8; ex++) begin
          logic [3:0] code;
          case (kind)
            0, 1, 2, 3: code = code_a;
            4, 5: code = 4'(rng.next());
            6: code = (ex < split) ? code_a : code_b;
            7: code = (ey < split) ? code_a : code_b;
            8: code = ex[0] ? code_a : code_b;
            default: code = ((ex + ey) % 3 == 0) ? code_b : code_a;
          endcase
          if (style == 1 && kind >= 4 && kind <= 5)
            code = rng.chance(80) ? code_a : code_b;
          tile[4*(8*ey + ex) +: 4] = code;
        end
      end
      return tile;
    endfunction

    function logic [27:0] new_id();
      next_id++;
      return 28'(next_id) ^ 28'({rng.next()[3:0], 24'd0});
    endfunction

    // a stereo primitive over the given entries of view 0; view 1 is moved by a disparity
    function logic [PRIM_W-1:0] box_prim(int ex0, int ex1, int ey0, int ey1, int disparity, logic [3:0] rate);
      vertex_t [2:0] verts;
      verts = entry_triangle(ex0, ex1, ey0, ey1, rng.range(0, 3));
      return make_prim(new_id(), rate, verts, shifted(verts, disparity, 0));
    endfunction

    function logic [PRIM_W-1:0] random_prim(int large_percent);
      int w;
      int h;
      int ex;
      int ey;
      int pick;
      int disparity;
      vertex_t [2:0] verts;
      vertex_t [2:0] other;
      pick = rng.range(0, 99);
      if (pick < large_percent) begin
        w = rng.range(6, 20);
        h = rng.range(3, 14);
      end else if (pick < 40) begin
        w = rng.range(2, 7);
        h = rng.range(1, 6);
      end else begin
        w = rng.range(1, 2);
        h = rng.range(1, 2);
      end
      ex = rng.range(-2, map_w + 1 - w);
      ey = rng.range(-2, map_h + 1 - h);
      verts = entry_triangle(ex, ex + w - 1, ey, ey + h - 1, rng.range(0, 3));
      disparity = rng.chance(20) ? rng.range(-3 * ENTRY, 3 * ENTRY) : -ENTRY * rng.range(0, 3);
      other = shifted(verts, disparity, rng.chance(10) ? rng.range(-ENTRY, ENTRY) : 0);
      if (rng.chance(15)) begin
        for (int k = 0; k < 3; k++) begin
          other[k].z = fp_random(110, 127, 1'b1);
          other[k].q = fp_random(110, 135, 1'b0);
        end
      end
      return make_prim(new_id(), 4'(rng.next()), verts, other);
    endfunction

    // SPECIAL PRIMITIVES
    // a triangle entirely left of the map, so its box is empty in any configuration
    function vertex_t [2:0] off_map_triangle();
      return entry_triangle(-40, -3, rng.range(-5, 40), rng.range(41, 60), rng.range(0, 3));
    endfunction

    function logic [PRIM_W-1:0] empty_prim();
      return make_prim(new_id(), 4'(rng.next()), off_map_triangle(), off_map_triangle());
    endfunction

    // three collinear vertices, equal ones included
    function vertex_t [2:0] flat_triangle(vertex_t [2:0] verts);
      vertex_t [2:0] flat;
      int dx;
      int dy;
      int m;
      flat = verts;
      dx = int'($signed(verts[1].x)) - int'($signed(verts[0].x));
      dy = int'($signed(verts[1].y)) - int'($signed(verts[0].y));
      m = rng.range(-2, 3);
      case (rng.range(0, 3))
        0: flat[1] = vertex(int'($signed(verts[0].x)), int'($signed(verts[0].y)), verts[1].z, verts[1].q);
        1: begin
          flat[1] = vertex(int'($signed(verts[0].x)), int'($signed(verts[0].y)), verts[1].z, verts[1].q);
          flat[2] = flat[1];
        end
        2: flat[2] = vertex(clamp_coord(longint'($signed(verts[0].x)) + m * dx), clamp_coord(longint'($signed(verts[0].y)) + m * dy), verts[2].z, verts[2].q);
        default: begin
          flat[1].y = verts[0].y;
          flat[2].y = verts[0].y;
        end
      endcase
      return flat;
    endfunction

    // the corner of the map outside the triangle, with its box clamped onto the map
    function vertex_t [2:0] rejected_triangle();
      int a;
      int b;
      int w;
      int h;
      vertex_t [2:0] verts;
      a = rng.range(3 * ENTRY, 6 * ENTRY);
      b = rng.range(ENTRY, a - ENTRY / 2);
      w = map_w * ENTRY;
      h = map_h * ENTRY;
      verts = entry_triangle(0, 1, 0, 1, 0);
      case (rng.range(0, 3))
        0: begin
          verts[0].x = 24'(-a); verts[0].y = 24'(b);
          verts[1].x = 24'(b);  verts[1].y = 24'(-a);
          verts[2].x = 24'(-a); verts[2].y = 24'(-a);
        end
        1: begin
          verts[0].x = 24'(w + a); verts[0].y = 24'(h - b);
          verts[1].x = 24'(w - b); verts[1].y = 24'(h + a);
          verts[2].x = 24'(w + a); verts[2].y = 24'(h + a);
        end
        2: begin
          verts[0].x = 24'(w + a); verts[0].y = 24'(b);
          verts[1].x = 24'(w - b); verts[1].y = 24'(-a);
          verts[2].x = 24'(w + a); verts[2].y = 24'(-a);
        end
        default: begin
          verts[0].x = 24'(-a); verts[0].y = 24'(h - b);
          verts[1].x = 24'(b);  verts[1].y = 24'(h + a);
          verts[2].x = 24'(-a); verts[2].y = 24'(h + a);
        end
      endcase
      if (rng.chance(50)) begin
        vertex_t swap;
        swap = verts[1];
        verts[1] = verts[2];
        verts[2] = swap;
      end
      return verts;
    endfunction

    // vertices at the ends of the 16.8 range
    function vertex_t [2:0] extreme_triangle();
      vertex_t [2:0] verts;
      int pick [6];
      verts = entry_triangle(0, 3, 0, 3, 0);
      for (int k = 0; k < 3; k++) begin
        pick[2*k] = rng.chance(50) ? COORD_MIN + rng.range(0, 3) : COORD_MAX - rng.range(0, 3);
        pick[2*k+1] = rng.chance(50) ? COORD_MIN + rng.range(0, 3) : COORD_MAX - rng.range(0, 3);
        if (rng.chance(25))
          pick[2*k] = rng.range(-ENTRY, 4 * ENTRY);
        verts[k].x = 24'(pick[2*k]);
        verts[k].y = 24'(pick[2*k+1]);
      end
      return verts;
    endfunction

    // EDGE ROUNDING CASES
    // The walker's reject outcome depends on the last unit of one scaled term. Edge 0 has coefficients near
    // a multiple of 2^(shift - 12), so its steps are a few units and often land on the boundary, and vertex 0
    // or edge 0's other coefficient sets the shift. Candidates are tried on the model until the walk changes
    // when the chosen term moves by one unit.
    function vertex_t [2:0] rounding_triangle(cfg_t cfg, int shift, int term, int low_bit, int amount, output bit found);
      vertex_t [2:0] verts;
      view_item_t item;
      edge_setup_t setup;
      longint grain;
      longint a0;
      longint b0;
      longint x1;
      longint y1;
      longint x0;
      longint y0;
      longint reach;
      int window;
      int map_entries;
      found = 1'b0;
      grain = (shift > 12) ? (longint'(1) << (shift - 12)) : 1;
      map_entries = 8 * (int'(cfg.width_m1) + 1);
      window = (shift > 12) ? 4 << (shift - 12) : 6;
      for (int attempt = 0; attempt < 4000; attempt++) begin

        // edge 0 from the step's low bits
        a0 = grain * longint'(rng.range(1, 3)) * (rng.chance(50) ? -1 : 1);
        b0 = grain * longint'(rng.range(1, 3)) * (rng.chance(50) ? -1 : 1);
        if (shift <= 12 && rng.chance(50)) begin
          a0 = longint'(rng.range(-3, 3));
          b0 = longint'(rng.range(-3, 3));
        end
        // For a step rounded up too far, edge 0 is the long edge and the other coefficient sets the shift.
        if (amount > 0 && term != MOVE_T) begin
          reach = (shift == 0) ? longint'(rng.range(8, 31)) : longint'(rng.range(1 << (shift + 4), (1 << (shift + 5)) - 1));
          if (term == MOVE_SX)
            b0 = rng.chance(50) ? reach : -reach;
          else
            a0 = rng.chance(50) ? reach : -reach;
        end
        if (low_bit >= 0) begin
          if (term == MOVE_SX)
            a0 = a0 + (longint'(1) << low_bit);
          else
            b0 = b0 + (longint'(1) << low_bit);
        end
        if (a0 == 0 && b0 == 0)
          continue;

        // vertex 1 next to an entry corner inside the map, vertex 2 along edge 0
        x1 = longint'(ENTRY) * longint'(rng.range(1, map_entries - 2)) + longint'(rng.range(-window, window));
        y1 = longint'(ENTRY) * longint'(rng.range(1, map_entries - 2)) + longint'(rng.range(-window, window));

        // vertex 0 off to one side, at a distance that gives the shift
        reach = (shift == 0) ? longint'(rng.range(4, 31)) : longint'(rng.range(1 << (shift + 4), (1 << (shift + 5)) - 1));
        if (amount > 0 && term != MOVE_T)
          reach = reach / 2 + 1;
        x0 = x1 + (rng.chance(50) ? reach : -reach);
        y0 = y1 + longint'(rng.range(-int'(reach), int'(reach)));
        if (rng.chance(50)) begin
          longint swap;
          swap = x0 - x1;
          x0 = x1 + (y0 - y1);
          y0 = y1 + swap;
        end
        if (x0 > longint'(COORD_MAX) || x0 < longint'(COORD_MIN) || y0 > longint'(COORD_MAX) || y0 < longint'(COORD_MIN))
          continue;
        verts[0] = vertex(int'(x0), int'(y0), fp_random(118, 126, 1'b0), fp_random(120, 130, 1'b0));
        verts[1] = vertex(int'(x1), int'(y1), fp_random(118, 126, 1'b0), fp_random(120, 130, 1'b0));
        verts[2] = vertex(int'(x1 + b0), int'(y1 - a0), fp_random(118, 126, 1'b0), fp_random(120, 130, 1'b0));

        // a positive area, where the edge 0 steps are rounded up
        item = '0;
        item.vtx = verts;
        setup = edge_setup(item, cfg);
        if (setup.drop || setup.shift != shift)
          continue;
        if ($signed(setup.fields.area2) < 0) begin
          vertex_t swap;
          swap = verts[1];
          verts[1] = verts[2];
          verts[2] = swap;
          item.vtx = verts;
          setup = edge_setup(item, cfg);
        end
        if (amount > 0 && term != MOVE_T)
          tune_edge(verts, setup, cfg, term);
        if (term != MOVE_T && walk_differs(setup, moved_term(setup, term, 0, amount))) begin
          found = 1'b1;
          return verts;
        end
        if (term == MOVE_T) begin
          for (int k = 0; k < 3; k++) begin
            if (walk_differs(setup, moved_term(setup, term, k, amount))) begin
              found = 1'b1;
              return verts;
            end
          end
        end
      end
      return verts;
    endfunction

    // Edges 1 and 2 stay put while vertices 1 and 2 slide along the step's axis, which moves edge 0's test
    // values by fractions of a unit, until the nearest rejected entry sits at -1.
    function void tune_edge(ref vertex_t [2:0] verts, ref edge_setup_t setup, input cfg_t cfg, input int term);
      view_item_t item;
      longint best;
      longint acc [3];
      longint slope;
      longint move;
      bit seen;
      for (int pass = 0; pass < 6; pass++) begin
        seen = 1'b0;
        best = 0;
        for (longint cy = setup.cy_lo; cy <= setup.cy_hi; cy++) begin
          for (longint cx = setup.cx_lo; cx <= setup.cx_hi; cx++) begin
            if ((term == MOVE_SX ? cx - setup.cx_lo : cy - setup.cy_lo) == 0)
              continue;
            for (int k = 0; k < 3; k++)
              acc[k] = setup.t[k] + (cx - setup.cx_lo) * setup.sx[k] + (cy - setup.cy_lo) * setup.sy[k];
            if (acc[0] < 0 && acc[1] >= 0 && acc[2] >= 0 && (!seen || acc[0] > best)) begin
              best = acc[0];
              seen = 1'b1;
            end
          end
        end
        if (!seen || best == -1)
          return;
        slope = (term == MOVE_SX) ? longint'($signed(setup.fields.a0)) : longint'($signed(setup.fields.b0));
        if ($signed(setup.fields.area2) < 0)
          slope = -slope;
        if (slope == 0)
          return;
        move = ((best + 1) * (longint'(1) << setup.shift)) / slope;
        if (move == 0)
          move = (slope > 0) == (best + 1 > 0) ? 1 : -1;
        for (int k = 1; k < 3; k++) begin
          if (term == MOVE_SX)
            verts[k].x = 24'(clamp_coord(longint'($signed(verts[k].x)) + move));
          else
            verts[k].y = 24'(clamp_coord(longint'($signed(verts[k].y)) + move));
        end
        item = '0;
        item.vtx = verts;
        setup = edge_setup(item, cfg);
        if (setup.drop || $signed(setup.fields.area2) < 0)
          return;
      end
    endfunction

    // Edge 1 or 2 is a short edge from vertex 0 next to an entry corner, and the vertex opposite it lies far
    // off to set the shift. The chosen step of the short edge has a remainder, so it is rounded up, and
    // candidates are tried on the model until the walk changes when that step is floored instead.
    function vertex_t [2:0] inexact_triangle(cfg_t cfg, int shift, int term, int edge_index, output bit found);
      vertex_t [2:0] verts;
      vertex_t swap;
      view_item_t item;
      edge_setup_t setup;
      longint grain;
      longint along;
      longint across;
      longint a;
      longint b;
      longint x0;
      longint y0;
      longint base;
      longint room;
      longint reach;
      longint lowest;
      longint highest;
      longint far_point [2];
      int axis;
      int side;
      int other;
      int window;
      int map_entries;
      found = 1'b0;
      grain = longint'(1) << (shift - 12);
      window = 4 << (shift - 12);
      map_entries = 8 * (int'(cfg.width_m1) + 1);
      lowest = longint'(1) << (shift + 4);
      highest = (longint'(1) << (shift + 5)) - 1;
      other = 3 - edge_index;
      for (int attempt = 0; attempt < 4000; attempt++) begin

        // short edge coefficients, the chosen one with a remainder
        along = grain * longint'(rng.range(0, 3)) + longint'(rng.range(1, int'(grain) - 1));
        across = grain * longint'(rng.range(0, 3)) + (rng.chance(50) ? longint'(rng.range(0, int'(grain) - 1)) : 0);
        if (rng.chance(50))
          along = -along;
        if (rng.chance(50))
          across = -across;
        a = (term == MOVE_SX) ? along : across;
        b = (term == MOVE_SX) ? across : along;

        // vertex 0 next to an entry corner, the other end of the edge from its coefficients
        x0 = longint'(ENTRY) * longint'(rng.range(1, map_entries - 1)) + longint'(rng.range(-window, window));
        y0 = longint'(ENTRY) * longint'(rng.range(1, map_entries - 1)) + longint'(rng.range(-window, window));
        verts[0] = vertex(int'(x0), int'(y0), fp_random(118, 126, 1'b0), fp_random(120, 130, 1'b0));
        if (edge_index == 1)
          verts[2] = vertex(int'(x0 - b), int'(y0 + a), fp_random(118, 126, 1'b0), fp_random(120, 130, 1'b0));
        else
          verts[1] = vertex(int'(x0 + b), int'(y0 - a), fp_random(118, 126, 1'b0), fp_random(120, 130, 1'b0));

        // The far vertex goes to whichever side has room, since at shift 19 only the negative side does.
        axis = rng.range(0, 1);
        side = rng.chance(50) ? 1 : -1;
        base = (axis == 0) ? x0 : y0;
        room = (side > 0) ? longint'(COORD_MAX) - base - 1024 : base - longint'(COORD_MIN) - 1024;
        if (room < lowest) begin
          side = -side;
          room = (side > 0) ? longint'(COORD_MAX) - base - 1024 : base - longint'(COORD_MIN) - 1024;
        end
        if (room < lowest)
          continue;
        reach = longint'(rng.range(int'(lowest), int'((room < highest) ? room : highest)));
        far_point[axis] = base + longint'(side) * reach;
        far_point[1 - axis] = ((axis == 0) ? y0 : x0) + longint'(rng.range(-int'(reach), int'(reach)));
        verts[edge_index] = vertex(clamp_coord(far_point[0]), clamp_coord(far_point[1]), fp_random(118, 126, 1'b0), fp_random(120, 130, 1'b0));

        // a positive area, where the steps are rounded up
        item = '0;
        item.vtx = verts;
        setup = edge_setup(item, cfg);
        if (setup.drop)
          continue;
        if ($signed(setup.fields.area2) < 0) begin
          swap = verts[0];
          verts[0] = verts[other];
          verts[other] = swap;
          item.vtx = verts;
          setup = edge_setup(item, cfg);
        end
        if (setup.shift != shift || (step_coefficient(setup, term, edge_index) & (grain - 1)) == 0)
          continue;
        if (walk_differs(setup, moved_term(setup, term, edge_index, -1))) begin
          found = 1'b1;
          return verts;
        end
      end
      return verts;
    endfunction

    // An exact step of edge 1 or 2 rounded up too far changes the walk in an edge 0 case with its vertices
    // turned, since a turn keeps the area, the box and the shift and moves each edge function to another
    // edge. A short edge from vertex 0 leaves no rejected entry for such a step to admit.
    function vertex_t [2:0] turned_triangle(cfg_t cfg, int shift, int term, int edge_index, output bit found);
      vertex_t [2:0] verts;
      vertex_t [2:0] turned;
      view_item_t item;
      edge_setup_t setup;
      verts = rounding_triangle(cfg, shift, term, -1, 1, found);
      for (int k = 0; k < 3; k++)
        turned[k] = verts[(k + 3 - edge_index) % 3];
      item = '0;
      item.vtx = turned;
      setup = edge_setup(item, cfg);
      found = found && walk_differs(setup, moved_term(setup, term, edge_index, 1));
      return turned;
    endfunction

    // a1, b1, a2 and b2 all of the given bit length, with a point of the map inside the triangle
    function vertex_t [2:0] length_triangle(cfg_t cfg, int length, output bit found);
      vertex_t [2:0] verts;
      view_item_t item;
      edge_setup_t setup;
      longint d [4];
      longint px;
      longint py;
      longint x0;
      longint y0;
      int u;
      int w;
      int map_units;
      found = 1'b0;
      map_units = ENTRY * 8 * (int'(cfg.width_m1) + 1);
      for (int attempt = 0; attempt < 4000; attempt++) begin
        for (int k = 0; k < 4; k++) begin
          d[k] = (length == 1) ? 1 : longint'(rng.range(1 << (length - 1), (1 << length) - 1));
          if (length < 24 && rng.chance(50))
            d[k] = -d[k];
        end
        if (length == 24 && rng.chance(50)) begin
          d[0] = -d[0];
          d[2] = -d[2];
        end
        if (length == 24 && rng.chance(50)) begin
          d[1] = -d[1];
          d[3] = -d[3];
        end

        // vertex 0 from a point of the map at weights u and w of the two edges
        px = longint'(rng.range(0, map_units - 1));
        py = longint'(rng.range(0, map_units - 1));
        u = rng.range(0, 100);
        w = rng.range(0, 100 - u);
        x0 = px - (longint'(u) * d[0] + longint'(w) * d[2]) / 100;
        y0 = py - (longint'(u) * d[1] + longint'(w) * d[3]) / 100;
        verts[0] = vertex(clamp_coord(x0), clamp_coord(y0), fp_random(118, 126, 1'b1), fp_random(120, 130, 1'b0));
        verts[1] = vertex(clamp_coord(x0 + d[0]), clamp_coord(y0 + d[1]), fp_random(118, 126, 1'b1), fp_random(120, 130, 1'b0));
        verts[2] = vertex(clamp_coord(x0 + d[2]), clamp_coord(y0 + d[3]), fp_random(118, 126, 1'b1), fp_random(120, 130, 1'b0));
        item = '0;
        item.vtx = verts;
        setup = edge_setup(item, cfg);
        if (setup.drop || accepted_entries(setup) == 0)
          continue;
        if (magnitude_length(setup.fields.a1) != length || magnitude_length(setup.fields.b1) != length ||
            magnitude_length(setup.fields.a2) != length || magnitude_length(setup.fields.b2) != length)
          continue;
        found = 1'b1;
        return verts;
      end
      return verts;
    endfunction
  endclass

  // DESCRIPTOR FIELDS
  function automatic string desc_fields(logic [DESC_W-1:0] d);
    return $sformatf("id=%07h rate=%h x=%0d y=%0d len_m1=%0d first=%0b", d[27:0], d[31:28], d[39:32], d[47:40], d[55:48], d[56]);
  endfunction

  function automatic string desc_diff(logic [DESC_W-1:0] got, logic [DESC_W-1:0] want);
    string names [26];
    int lo [26];
    int hi [26];
    string text;
    names = '{"prim_id", "rate", "run_x", "run_y", "run_len_m1", "first", "x0", "y0", "a0", "b0", "a1", "b1", "a2", "b2",
              "area2", "rcp", "z0", "zx", "zy", "q0", "qx", "qy", "p1x", "p1y", "p2x", "p2y"};
    lo = '{0, 28, 32, 40, 48, 56, 57, 81, 105, 131, 157, 183, 209, 235, 261, 312, 344, 376, 408, 440, 472, 504, 536, 568, 600, 632};
    hi = '{27, 31, 39, 47, 55, 56, 80, 104, 130, 156, 182, 208, 234, 260, 311, 343, 375, 407, 439, 471, 503, 535, 567, 599, 631, 663};
    text = "";
    for (int k = 0; k < 26; k++) begin
      for (int b = lo[k]; b <= hi[k]; b++) begin
        if (got[b] !== want[b]) begin
          text = {text, " ", names[k]};
          break;
        end
      end
    end
    return text;
  endfunction

endpackage
