// Edge equations, doubled area, coarse box and walker start values of one view.
module edge_setup
  import tsu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  output logic       in_ready,
  input  view_item_t in_item,
  output logic       plane_valid,
  input  logic       plane_ready,
  output plane_job_t plane_job,
  output logic       walk_valid,
  input  logic       walk_ready,
  output walk_job_t  walk_job
);

  logic       load;
  logic       busy;
  logic [4:0] phase;
  logic       walk_done;
  logic       plane_done;
  logic       walk_push;
  logic       plane_push;
  logic       release_item;

  // WORKING MAP SIZE
  logic [4:0] map_width_m1;
  logic [4:0] map_height_m1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_width_m1 <= CFG_RESET.width_m1;
      map_height_m1 <= CFG_RESET.height_m1;
    end else if (load && in_item.marker) begin
      map_width_m1 <= in_item.cfg.width_m1;
      map_height_m1 <= in_item.cfg.height_m1;
    end
  end

  // INPUT: COEFFICIENTS AND BOX
  logic signed [23:0] x_in [3];
  logic signed [23:0] y_in [3];
  logic signed [11:0] ex_lo;                            // coarse entries, before the clamp
  logic signed [11:0] ex_hi;
  logic signed [11:0] ey_lo;
  logic signed [11:0] ey_hi;
  logic [7:0]         x_limit;
  logic [7:0]         y_limit;
  logic [10:0]        cx_lo_in;
  logic [10:0]        cy_lo_in;
  logic signed [24:0] a_in [3];
  logic signed [24:0] b_in [3];
  logic signed [24:0] corner_x_in;
  logic signed [24:0] corner_y_in;
  logic [11:0]        dy1_high;                         // high part of y1 - y0, which is -a2

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      x_in[i] = in_item.vtx[i].x;
      y_in[i] = in_item.vtx[i].y;
    end
  end

  // Flooring commutes with min and max, so the compares run on the short entry numbers.
  always_comb begin
    ex_lo = x_in[0][23:12];
    ex_hi = x_in[0][23:12];
    ey_lo = y_in[0][23:12];
    ey_hi = y_in[0][23:12];
    for (int i = 1; i < 3; i++) begin
      if ($signed(x_in[i][23:12]) < ex_lo) begin
        ex_lo = x_in[i][23:12];
      end
      if ($signed(x_in[i][23:12]) > ex_hi) begin
        ex_hi = x_in[i][23:12];
      end
      if ($signed(y_in[i][23:12]) < ey_lo) begin
        ey_lo = y_in[i][23:12];
      end
      if ($signed(y_in[i][23:12]) > ey_hi) begin
        ey_hi = y_in[i][23:12];
      end
    end
  end

  assign x_limit = {map_width_m1, 3'b111};
  assign y_limit = {map_height_m1, 3'b111};

  // The low bounds are clamped at 0 and the high bounds at the map edge
  // only, which is all a box that is not empty needs.
  assign cx_lo_in = ex_lo[11] ? 11'd0 : ex_lo[10:0];
  assign cy_lo_in = ey_lo[11] ? 11'd0 : ey_lo[10:0];

  // COEFFICIENTS
  assign a_in[0] = 25'(y_in[1]) - 25'(y_in[2]);
  assign b_in[0] = 25'(x_in[2]) - 25'(x_in[1]);
  assign a_in[1] = 25'(y_in[2]) - 25'(y_in[0]);
  assign b_in[1] = 25'(x_in[0]) - 25'(x_in[2]);
  assign a_in[2] = 25'(y_in[0]) - 25'(y_in[1]);
  assign b_in[2] = 25'(x_in[1]) - 25'(x_in[0]);
  assign dy1_high = 12'((25'(y_in[1]) - 25'(y_in[0])) >>> 13);
  assign corner_x_in = $signed({2'd0, cx_lo_in, 12'd0}) - 25'(x_in[0]);
  assign corner_y_in = $signed({2'd0, cy_lo_in, 12'd0}) - 25'(y_in[0]);

  // ITEM REGISTERS
  // A marker keeps its configuration in the z0 and z1 registers, which it does not use.
  logic               item_marker;
  logic [3:0]         item_rate;
  logic [27:0]        item_id;
  logic [23:0]        item_x0;
  logic [23:0]        item_y0;
  logic [31:0]        item_z [3];
  logic [31:0]        item_q [3];
  logic signed [24:0] coef_a [3];
  logic signed [24:0] coef_b [3];
  logic signed [24:0] corner_x;                         // box corner minus vertex 0
  logic signed [24:0] corner_y;
  logic               item_empty;
  logic [7:0]         cx_lo;
  logic [7:0]         cx_hi;
  logic [7:0]         cy_lo;
  logic [7:0]         cy_hi;

  always_ff @(posedge clk) begin
    if (load) begin
      item_marker <= in_item.marker;
      item_rate <= in_item.rate;
      item_id <= in_item.prim_id;
      item_x0 <= x_in[0];
      item_y0 <= y_in[0];
      {item_z[1], item_z[0]} <= in_item.marker ? 64'(in_item.cfg) : {in_item.vtx[1].z, in_item.vtx[0].z};
      item_z[2] <= in_item.vtx[2].z;
      for (int i = 0; i < 3; i++) begin
        item_q[i] <= in_item.vtx[i].q;
      end
      for (int k = 0; k < 3; k++) begin
        coef_a[k] <= a_in[k];
        coef_b[k] <= b_in[k];
      end
      corner_x <= corner_x_in;
      corner_y <= corner_y_in;
      item_empty <= ex_hi < 0 || ey_hi < 0 || ex_lo > $signed({4'd0, x_limit}) || ey_lo > $signed({4'd0, y_limit});
      cx_lo <= cx_lo_in[7:0];
      cy_lo <= cy_lo_in[7:0];
      cx_hi <= (ex_hi > $signed({4'd0, x_limit})) ? x_limit : ex_hi[7:0];
      cy_hi <= (ey_hi > $signed({4'd0, y_limit})) ? y_limit : ey_hi[7:0];
    end
  end

  // SEQUENCE
  // Phases 0 to 2 form the products, phase 3 the edge sums, phase 4 the start
  // values. The item stays in phase 4 until both of its jobs have left. The
  // phase is one-hot and all zero while no item is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      walk_done <= 1'b0;
      plane_done <= 1'b0;
    end else begin
      if (load) begin
        phase <= 5'b00001;
      end else if (release_item) begin
        phase <= '0;
      end else if (!phase[4]) begin
        phase <= phase << 1;
      end
      walk_done <= !load && !release_item && (walk_done || walk_push);
      plane_done <= !load && !release_item && (plane_done || plane_push);
    end
  end

  assign busy = |phase;

  // SHIFT AND ORIENTATION
  logic [50:0]        area2;
  logic [4:0]         shift;
  logic               negative;
  logic               drop;
  logic [24:0]        size_or;

  function automatic logic [24:0] magnitude(logic signed [24:0] value);
    return value[24] ? 25'(-value) : 25'(value);
  endfunction

  // The bit length of the largest magnitude is that of the OR of all six.
  always_comb begin
    size_or = '0;
    for (int k = 0; k < 3; k++) begin
      size_or = size_or | magnitude(coef_a[k]) | magnitude(coef_b[k]);
    end
  end

  assign negative = area2[50];
  assign drop = area2 == '0 && !item_marker;

  // SHARED PRODUCTS
  // Two units each form x1*y1 + x2*y2 + (held << 13) on 25 x 14 bits, the
  // second factors split at bit 13 into a signed high and an unsigned low
  // part, high parts first. In phases 0 and 1 unit U forms the area as
  // b1*dy1 + b2*a1 and unit V the edge 1 function at the box corner as
  // cx*a1 + cy*b1. In phase 2 they form the high and low part of the edge 2
  // function as cx*a2 + cy*b2, so the first factors of V are always the
  // corner.
  // The second factors are loaded one phase ahead, already in radix-4 Booth
  // digits. The units leave their sums in carry-save form, and the
  // carry-propagate adds follow in the next phase. All sums are taken
  // modulo 2^51, which holds every edge function with its terms.
  typedef struct packed {
    logic neg;
    logic one;
    logic two;
  } booth_digit_t;

  typedef booth_digit_t [6:0] booth_code_t;
  typedef logic [17:0][50:0] rows_t;

  logic signed [24:0] u_x1;
  logic signed [24:0] u_x2;
  booth_code_t        u_y1;
  booth_code_t        u_y2;
  booth_code_t        v_y1;
  booth_code_t        v_y2;
  logic [1:0][50:0]   u_saved;                          // sum and carry of unit U
  logic [1:0][50:0]   v_saved;
  logic [50:0]        edge1;

  function automatic booth_code_t booth(logic [13:0] value);
    booth_code_t code;
    logic [14:0] bits;
    bits = {value, 1'b0};
    for (int i = 0; i < 7; i++) begin
      code[i].neg = bits[2*i+2] && !(bits[2*i+1] && bits[2*i]);
      code[i].one = bits[2*i+1] ^ bits[2*i];
      code[i].two = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i]) || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
    end
    return code;
  endfunction

  function automatic booth_code_t high_part(logic [11:0] value);
    return booth({{2{value[11]}}, value});
  endfunction

  function automatic booth_code_t low_part(logic [12:0] value);
    return booth({1'b0, value});
  endfunction

  // Each Booth row has its sign bit flipped, and one bias row takes back the
  // flips of both products. The increments of the negative rows fill a row
  // of their own.
  function automatic logic [50:0] booth_row(logic signed [24:0] factor, booth_digit_t digit, int place);
    logic [25:0] multiple;
    logic [25:0] row;
    multiple = digit.one ? 26'(factor) : (digit.two ? {factor, 1'b0} : 26'd0);
    row = digit.neg ? ~multiple : multiple;
    return 51'({~row[25], row[24:0]}) << (2 * place);
  endfunction

  function automatic logic [50:0] increments(booth_code_t code);
    logic [50:0] row;
    row = '0;
    for (int i = 0; i < 7; i++) begin
      row[2*i] = code[i].neg;
    end
    return row;
  endfunction

  function automatic logic [50:0] booth_bias();
    logic [50:0] bias;
    bias = '0;
    for (int i = 0; i < 7; i++) begin
      bias = bias - (51'd2 << (25 + 2 * i));
    end
    return bias;
  endfunction

  localparam logic [50:0] BoothBias = booth_bias();

  function automatic rows_t unit_rows(logic signed [24:0] x1, booth_code_t y1, logic signed [24:0] x2,
                                      booth_code_t y2, logic [1:0][50:0] held, logic add_held);
    rows_t rows;
    for (int i = 0; i < 7; i++) begin
      rows[i] = booth_row(x1, y1[i], i);
      rows[7+i] = booth_row(x2, y2[i], i);
    end
    rows[14] = increments(y1) | BoothBias;
    rows[15] = increments(y2);
    rows[16] = add_held ? held[0] << 13 : 51'd0;
    rows[17] = add_held ? held[1] << 13 : 51'd0;
    return rows;
  endfunction

  // One level of full adders takes the rows from count to count - count / 3.
  function automatic rows_t compress_level(rows_t rows, int count);
    rows_t next;
    next = '0;
    for (int g = 0; g < count / 3; g++) begin
      next[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      next[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end
    for (int j = 0; j < count % 3; j++) begin
      next[2*(count/3)+j] = rows[3*(count/3)+j];
    end
    return next;
  endfunction

  function automatic logic [1:0][50:0] carry_save(rows_t rows);
    rows_t level;
    level = compress_level(rows, 18);
    level = compress_level(level, 12);
    level = compress_level(level, 8);
    level = compress_level(level, 6);
    level = compress_level(level, 4);
    level = compress_level(level, 3);
    return {level[1], level[0]};
  endfunction

  always_ff @(posedge clk) begin
    if (load) begin
      u_x1 <= b_in[1];
      u_x2 <= b_in[2];
      u_y1 <= high_part(dy1_high);
      u_y2 <= high_part(a_in[1][24:13]);
      v_y1 <= high_part(a_in[1][24:13]);
      v_y2 <= high_part(b_in[1][24:13]);
    end else if (phase[0]) begin
      u_y1 <= low_part(13'(-coef_a[2][12:0]));
      u_y2 <= low_part(coef_a[1][12:0]);
      v_y1 <= low_part(coef_a[1][12:0]);
      v_y2 <= low_part(coef_b[1][12:0]);
    end else if (phase[1]) begin
      u_x1 <= corner_x;
      u_x2 <= corner_y;
      u_y1 <= high_part(coef_a[2][24:13]);
      u_y2 <= high_part(coef_b[2][24:13]);
      v_y1 <= low_part(coef_a[2][12:0]);
      v_y2 <= low_part(coef_b[2][12:0]);
    end
  end

  // The saved sums and edge 1 are read in the next phase only, so they need
  // no enable. Phase 1 adds the high parts saved in phase 0.
  always_ff @(posedge clk) begin
    u_saved <= carry_save(unit_rows(u_x1, u_y1, u_x2, u_y2, u_saved, phase[1]));
    v_saved <= carry_save(unit_rows(corner_x, v_y1, corner_y, v_y2, v_saved, phase[1]));
    edge1 <= v_saved[0] + v_saved[1];
    if (phase[2]) begin
      area2 <= u_saved[0] + u_saved[1];
    end
    if (phase[0]) begin
      shift <= '0;
      for (int i = 5; i < 25; i++) begin
        if (size_or[i]) begin
          shift <= 5'(i - 4);
        end
      end
    end
  end

  // START VALUES
  // The products are free of the orientation. The corner and rounding terms
  // are added in phase 3: for a negative area the sum is -T, which is floored
  // and then negated, since ceil(T / 2^s) = -floor(-T / 2^s). Edge 0 follows
  // from E0 = area2 - E1 - E2.
  logic [50:0]        edge2;
  logic signed [50:0] sum [3];                          // edge function and terms
  logic signed [27:0] start [3];

  function automatic logic [50:0] corner_term(logic signed [24:0] value, logic down);
    return (value[24] == down) ? (51'(value) << 12) : 51'd0;
  endfunction

  function automatic logic [50:0] offset(logic signed [24:0] alpha, logic signed [24:0] beta, logic down,
                                         logic [4:0] amount);
    return corner_term(alpha, down) + corner_term(beta, down) + (down ? 51'd0 : 51'((52'd1 << amount) - 52'd1));
  endfunction

  // The clamp is symmetric, so it may come ahead of the negation. The scaled
  // value leaves [-2^26, 2^26] exactly when the bits of the sum from 26 + s
  // upwards are not all equal to its sign, and only the low 28 bits are
  // shifted.
  function automatic logic signed [27:0] scaled_start(logic signed [50:0] value, logic down, logic [4:0] amount);
    logic [50:0]        upper;
    logic               outside;
    logic signed [27:0] clamped;
    upper = ~((51'd1 << (26 + amount)) - 51'd1);
    outside = value[50] ? !(&(value | ~upper)) : |(value & upper);
    if (outside) begin
      clamped = value[50] ? -28'sd67108864 : 28'sd67108864;
    end else begin
      clamped = 28'(value >>> amount);
    end
    return down ? -clamped : clamped;
  endfunction

  assign edge2 = (u_saved[0] << 13) + (u_saved[1] << 13) + v_saved[0] + v_saved[1];

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      sum[0] <= area2 - edge1 - edge2 + offset(coef_a[0], coef_b[0], negative, shift);
      sum[1] <= edge1 + offset(coef_a[1], coef_b[1], negative, shift);
      sum[2] <= edge2 + offset(coef_a[2], coef_b[2], negative, shift);
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      start[k] = scaled_start(sum[k], negative, shift);
    end
  end

  // STEPS
  // Scaled steps of edge k in phase k + 2, rounded up for a positive area
  // and down, then negated, for a negative one. The orientation is not yet
  // known in phase 2, so edge 0's steps are held floored with a flag of a
  // lost remainder and finished at the push.
  logic signed [24:0] step_a;
  logic signed [24:0] step_b;
  logic               step_oriented;
  logic signed [18:0] step_x;
  logic signed [18:0] step_y;
  logic signed [18:0] step_x_held [2];
  logic signed [18:0] step_y_held [2];
  logic               step_x_inexact;
  logic               step_y_inexact;
  logic signed [18:0] step_x0;
  logic signed [18:0] step_y0;

  function automatic logic signed [18:0] scaled_step(logic signed [24:0] value, logic down, logic oriented,
                                                     logic [4:0] amount);
    logic signed [37:0] scaled;
    scaled = (38'(value) <<< 12) + ((down || !oriented) ? 38'sd0 : $signed(38'((39'd1 << amount) - 39'd1)));
    scaled = scaled >>> amount;
    return (down && oriented) ? -scaled[18:0] : scaled[18:0];
  endfunction

  function automatic logic lost_remainder(logic signed [24:0] value, logic [4:0] amount);
    return |(38'(value) & 38'((39'd1 << amount) - 39'd1) >> 12);
  endfunction

  function automatic logic signed [18:0] finished_step(logic signed [18:0] floored, logic inexact, logic down);
    return down ? -floored : floored + 19'(inexact);
  endfunction

  always_comb begin
    case (1'b1)
      phase[2]: begin
        step_a = coef_a[0];
        step_b = coef_b[0];
      end
      phase[3]: begin
        step_a = coef_a[1];
        step_b = coef_b[1];
      end
      default: begin
        step_a = coef_a[2];
        step_b = coef_b[2];
      end
    endcase
  end

  assign step_oriented = !phase[2];
  assign step_x = scaled_step(step_a, negative, step_oriented, shift);
  assign step_y = scaled_step(step_b, negative, step_oriented, shift);
  assign step_x0 = finished_step(step_x_held[0], step_x_inexact, negative);
  assign step_y0 = finished_step(step_y_held[0], step_y_inexact, negative);

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      step_x_held[0] <= step_x;
      step_y_held[0] <= step_y;
      step_x_inexact <= lost_remainder(step_a, shift);
      step_y_inexact <= lost_remainder(step_b, shift);
    end
    if (phase[3]) begin
      step_x_held[1] <= step_x;
      step_y_held[1] <= step_y;
    end
  end

  // AREA TO FP32
  // The magnitude and its leading one are taken in phase 3, the
  // normalization and rounding in phase 4. A zero area is dropped, so the
  // leading one always exists.
  logic [50:0] area_magnitude;
  logic [50:0] magnitude_in;
  logic [5:0]  area_lead;
  logic [5:0]  lead;
  logic [49:0] area_normal;                             // leading one shifted out
  logic        area_round;
  logic [23:0] area_fraction;
  logic [31:0] fp_d;

  assign magnitude_in = negative ? 51'(-area2) : 51'(area2);

  always_comb begin
    lead = '0;
    for (int i = 0; i < 51; i++) begin
      if (magnitude_in[i]) begin
        lead = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      area_magnitude <= magnitude_in;
      area_lead <= lead;
    end
  end

  assign area_normal = 50'(area_magnitude << (6'd50 - area_lead));
  assign area_round = area_normal[26] && (|area_normal[25:0] || area_normal[27]);
  assign area_fraction = {1'b0, area_normal[49:27]} + 24'(area_round);
  assign fp_d = {negative, 8'd127 + 8'(area_lead) + 8'(area_fraction[23]), area_fraction[22:0]};

  // COEFFICIENTS TO FP32
  // Two converters take a1 and b1 in phase 3 and a2 and b2 in phase 4.
  logic signed [24:0] convert_a;
  logic signed [24:0] convert_b;
  logic [31:0]        fp_a;
  logic [31:0]        fp_b;
  logic [31:0]        fp_a1;
  logic [31:0]        fp_b1;

  function automatic logic [23:0] small_magnitude(logic signed [24:0] value);
    return value[24] ? 24'(-value) : 24'(value);
  endfunction

  assign convert_a = phase[3] ? coef_a[1] : coef_a[2];
  assign convert_b = phase[3] ? coef_b[1] : coef_b[2];

  fp_from_int #(.WIDTH(24), .SCALE(8)) u_fp_a (
    .negative  (convert_a[24]),
    .magnitude (small_magnitude(convert_a)),
    .value     (fp_a)
  );

  fp_from_int #(.WIDTH(24), .SCALE(8)) u_fp_b (
    .negative  (convert_b[24]),
    .magnitude (small_magnitude(convert_b)),
    .value     (fp_b)
  );

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      fp_a1 <= fp_a;
      fp_b1 <= fp_b;
    end
  end

  // OUTPUT FLOW
  // Each job leaves as soon as its register is free, so the walk job may go
  // one primitive ahead of the plane job. The item is released when both
  // have gone, and the rooms come from flops only.
  logic [SEQ_W-1:0] seq;
  logic             needs_walk;
  logic             needs_plane;

  assign needs_walk = !drop;
  assign needs_plane = !drop && !item_marker;
  assign walk_push = phase[4] && needs_walk && !walk_done && !walk_valid;
  assign plane_push = phase[4] && needs_plane && !plane_done && !plane_valid;
  assign release_item = phase[4] && (walk_done || walk_push || !needs_walk)
                      && (plane_done || plane_push || !needs_plane);
  assign in_ready = !busy || release_item;
  assign load = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= '0;
    end else if (release_item && needs_plane) begin
      seq <= seq + 1'b1;
    end
  end

  // PLANE JOB REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_valid <= 1'b0;
    end else if (plane_push) begin
      plane_valid <= 1'b1;
    end else if (plane_ready) begin
      plane_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (plane_push) begin
      plane_job.seq <= seq;
      plane_job.fields.area2 <= area2;
      plane_job.fields.b2 <= 26'(coef_b[2]);
      plane_job.fields.a2 <= 26'(coef_a[2]);
      plane_job.fields.b1 <= 26'(coef_b[1]);
      plane_job.fields.a1 <= 26'(coef_a[1]);
      plane_job.fields.b0 <= 26'(coef_b[0]);
      plane_job.fields.a0 <= 26'(coef_a[0]);
      plane_job.fields.y0 <= item_y0;
      plane_job.fields.x0 <= item_x0;
      plane_job.fields.prim_id <= item_id;
      plane_job.d <= fp_d;
      plane_job.fa1 <= fp_a1;
      plane_job.fb1 <= fp_b1;
      plane_job.fa2 <= fp_a;
      plane_job.fb2 <= fp_b;
      plane_job.z0 <= item_z[0];
      plane_job.z1 <= item_z[1];
      plane_job.z2 <= item_z[2];
      plane_job.q0 <= item_q[0];
      plane_job.q1 <= item_q[1];
      plane_job.q2 <= item_q[2];
    end
  end

  // WALK JOB REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (walk_push) begin
      walk_valid <= 1'b1;
    end else if (walk_ready) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_push) begin
      walk_job.marker <= item_marker;
      walk_job.cfg <= cfg_t'($bits(cfg_t)'({item_z[1], item_z[0]}));
      walk_job.seq <= seq;
      walk_job.empty <= item_empty;
      walk_job.rate <= item_rate;
      walk_job.cx_lo <= cx_lo;
      walk_job.cx_hi <= cx_hi;
      walk_job.cy_lo <= cy_lo;
      walk_job.cy_hi <= cy_hi;
      walk_job.sx <= {step_x, step_x_held[1], step_x0};
      walk_job.sy <= {step_y, step_y_held[1], step_y0};
      walk_job.t <= {start[2], start[1], start[0]};
    end
  end

endmodule
