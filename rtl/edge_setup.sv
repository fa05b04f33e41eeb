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

  // Fields that ride along the pipe unchanged. A marker carries its
  // configuration in z0 and z1, which a marker does not use.
  typedef struct packed {
    logic        marker;
    logic [3:0]  rate;
    logic [27:0] prim_id;
    logic [23:0] x0;
    logic [23:0] y0;
    logic [31:0] z0;
    logic [31:0] z1;
    logic [31:0] z2;
    logic [31:0] q0;
    logic [31:0] q1;
    logic [31:0] q2;
    logic        empty;
    logic [7:0]  cx_lo;
    logic [7:0]  cx_hi;
    logic [7:0]  cy_lo;
    logic [7:0]  cy_hi;
  } pass_t;

  typedef struct packed {
    logic signed [25:0] a0;
    logic signed [25:0] b0;
    logic signed [25:0] a1;
    logic signed [25:0] b1;
    logic signed [25:0] a2;
    logic signed [25:0] b2;
  } coef_t;

  logic advance;
  logic walk_room;
  logic plane_room;
  logic walk_push;
  logic plane_push;

  // WORKING MAP SIZE
  logic [4:0] map_width_m1;
  logic [4:0] map_height_m1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_width_m1 <= CFG_RESET.width_m1;
      map_height_m1 <= CFG_RESET.height_m1;
    end else if (in_valid && in_ready && in_item.marker) begin
      map_width_m1 <= in_item.cfg.width_m1;
      map_height_m1 <= in_item.cfg.height_m1;
    end
  end

  // INPUT: DIFFERENCES AND BOX
  logic signed [23:0] x0_in;
  logic signed [23:0] y0_in;
  logic signed [24:0] dx1_in;
  logic signed [24:0] dy1_in;
  logic signed [24:0] dx2_in;
  logic signed [24:0] dy2_in;
  logic signed [11:0] ex [3];                           // coarse entry of each vertex
  logic signed [11:0] ey [3];
  logic signed [11:0] ex_lo;
  logic signed [11:0] ex_hi;
  logic signed [11:0] ey_lo;
  logic signed [11:0] ey_hi;
  logic [7:0]         x_limit;
  logic [7:0]         y_limit;
  pass_t              pass_in;

  function automatic logic [7:0] clamp_entry(logic signed [11:0] entry, logic [7:0] limit);
    if (entry < 0) begin
      return 8'd0;
    end else if (entry > $signed({4'd0, limit})) begin
      return limit;
    end
    return entry[7:0];
  endfunction

  assign x0_in = in_item.vtx[0].x;
  assign y0_in = in_item.vtx[0].y;
  assign dx1_in = 25'($signed(in_item.vtx[1].x)) - 25'(x0_in);
  assign dy1_in = 25'($signed(in_item.vtx[1].y)) - 25'(y0_in);
  assign dx2_in = 25'($signed(in_item.vtx[2].x)) - 25'(x0_in);
  assign dy2_in = 25'($signed(in_item.vtx[2].y)) - 25'(y0_in);

  // Flooring commutes with min and max, so the compares run on the short entry numbers.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      ex[i] = in_item.vtx[i].x[23:12];
      ey[i] = in_item.vtx[i].y[23:12];
    end
    ex_lo = ex[0];
    ex_hi = ex[0];
    ey_lo = ey[0];
    ey_hi = ey[0];
    for (int i = 1; i < 3; i++) begin
      if (ex[i] < ex_lo) begin
        ex_lo = ex[i];
      end
      if (ex[i] > ex_hi) begin
        ex_hi = ex[i];
      end
      if (ey[i] < ey_lo) begin
        ey_lo = ey[i];
      end
      if (ey[i] > ey_hi) begin
        ey_hi = ey[i];
      end
    end
  end

  assign x_limit = {map_width_m1, 3'b111};
  assign y_limit = {map_height_m1, 3'b111};

  always_comb begin
    pass_in.marker = in_item.marker;
    pass_in.rate = in_item.rate;
    pass_in.prim_id = in_item.prim_id;
    pass_in.x0 = x0_in;
    pass_in.y0 = y0_in;
    {pass_in.z1, pass_in.z0} = in_item.marker ? 64'(in_item.cfg) : {in_item.vtx[1].z, in_item.vtx[0].z};
    pass_in.z2 = in_item.vtx[2].z;
    pass_in.q0 = in_item.vtx[0].q;
    pass_in.q1 = in_item.vtx[1].q;
    pass_in.q2 = in_item.vtx[2].q;
    pass_in.empty = ex_hi < 0 || ey_hi < 0 || ex_lo > $signed({4'd0, x_limit}) || ey_lo > $signed({4'd0, y_limit});
    pass_in.cx_lo = clamp_entry(ex_lo, x_limit);
    pass_in.cx_hi = clamp_entry(ex_hi, x_limit);
    pass_in.cy_lo = clamp_entry(ey_lo, y_limit);
    pass_in.cy_hi = clamp_entry(ey_hi, y_limit);
  end

  // STAGE 1
  logic               p1_valid;
  pass_t              p1_pass;
  logic signed [24:0] p1_dx1;
  logic signed [24:0] p1_dy1;
  logic signed [24:0] p1_dx2;
  logic signed [24:0] p1_dy2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p1_pass <= pass_in;
      p1_dx1 <= dx1_in;
      p1_dy1 <= dy1_in;
      p1_dx2 <= dx2_in;
      p1_dy2 <= dy2_in;
    end
  end

  // COEFFICIENTS, BOX CORNER, AREA PRODUCTS, SHIFT
  // Every product is split at bit 13 of its second factor, the high part
  // signed and the low part unsigned. The parts are summed in the next stage.
  coef_t              coef_1;
  logic signed [24:0] vx_1;                             // box corner minus vertex 0
  logic signed [24:0] vy_1;
  logic signed [11:0] dy1_high_1;
  logic signed [11:0] dy2_high_1;
  logic signed [13:0] dy1_low_1;
  logic signed [13:0] dy2_low_1;
  logic signed [37:0] area_part_1 [4];
  logic [24:0]        size_or;
  logic [4:0]         shift_1;

  function automatic logic [24:0] magnitude(logic signed [25:0] value);
    return value < 0 ? 25'(-value) : 25'(value);
  endfunction

  always_comb begin
    coef_1.a0 = 26'(p1_dy1) - 26'(p1_dy2);
    coef_1.b0 = 26'(p1_dx2) - 26'(p1_dx1);
    coef_1.a1 = 26'(p1_dy2);
    coef_1.b1 = -26'(p1_dx2);
    coef_1.a2 = -26'(p1_dy1);
    coef_1.b2 = 26'(p1_dx1);
  end

  assign vx_1 = $signed({5'd0, p1_pass.cx_lo, 12'd0}) - 25'($signed(p1_pass.x0));
  assign vy_1 = $signed({5'd0, p1_pass.cy_lo, 12'd0}) - 25'($signed(p1_pass.y0));

  assign dy1_high_1 = p1_dy1[24:13];
  assign dy2_high_1 = p1_dy2[24:13];
  assign dy1_low_1 = {1'b0, p1_dy1[12:0]};
  assign dy2_low_1 = {1'b0, p1_dy2[12:0]};

  assign area_part_1[0] = p1_dx1 * dy2_high_1;
  assign area_part_1[1] = p1_dx2 * dy1_high_1;
  assign area_part_1[2] = p1_dx1 * dy2_low_1;
  assign area_part_1[3] = p1_dx2 * dy1_low_1;

  // The bit length of the largest magnitude is that of the OR of all six.
  assign size_or = magnitude(coef_1.a0) | magnitude(coef_1.b0) | magnitude(coef_1.a1)
                 | magnitude(coef_1.b1) | magnitude(coef_1.a2) | magnitude(coef_1.b2);

  always_comb begin
    shift_1 = 5'd0;
    for (int i = 5; i < 25; i++) begin
      if (size_or[i]) begin
        shift_1 = 5'(i - 4);
      end
    end
  end

  // STAGE 2
  logic               p2_valid;
  pass_t              p2_pass;
  coef_t              p2_coef;
  logic signed [24:0] p2_vx;
  logic signed [24:0] p2_vy;
  logic signed [37:0] p2_area_part [4];
  logic [4:0]         p2_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (advance) begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p2_pass <= p1_pass;
      p2_coef <= coef_1;
      p2_vx <= vx_1;
      p2_vy <= vy_1;
      p2_area_part <= area_part_1;
      p2_shift <= shift_1;
    end
  end

  // AREA, EDGE FUNCTION PRODUCTS AT THE BOX CORNER
  // E1 and E2 are taken at (4096*cx_lo, 4096*cy_lo). E0 follows from
  // E0 + E1 + E2 = area2 and needs no product. Coefficients a1 to b2 are
  // differences of 16.8 values and fit 25 bits.
  logic signed [50:0] area2_2;
  logic signed [24:0] a1_2;
  logic signed [24:0] b1_2;
  logic signed [24:0] a2_2;
  logic signed [24:0] b2_2;
  logic signed [11:0] vx_high_2;
  logic signed [11:0] vy_high_2;
  logic signed [13:0] vx_low_2;
  logic signed [13:0] vy_low_2;
  logic signed [37:0] edge_part_2 [1:2][4];

  assign area2_2 = ((51'(p2_area_part[0]) - 51'(p2_area_part[1])) <<< 13) + 51'(p2_area_part[2])
                 - 51'(p2_area_part[3]);

  assign a1_2 = p2_coef.a1[24:0];
  assign b1_2 = p2_coef.b1[24:0];
  assign a2_2 = p2_coef.a2[24:0];
  assign b2_2 = p2_coef.b2[24:0];
  assign vx_high_2 = p2_vx[24:13];
  assign vy_high_2 = p2_vy[24:13];
  assign vx_low_2 = {1'b0, p2_vx[12:0]};
  assign vy_low_2 = {1'b0, p2_vy[12:0]};

  assign edge_part_2[1][0] = a1_2 * vx_high_2;
  assign edge_part_2[1][1] = b1_2 * vy_high_2;
  assign edge_part_2[1][2] = a1_2 * vx_low_2;
  assign edge_part_2[1][3] = b1_2 * vy_low_2;
  assign edge_part_2[2][0] = a2_2 * vx_high_2;
  assign edge_part_2[2][1] = b2_2 * vy_high_2;
  assign edge_part_2[2][2] = a2_2 * vx_low_2;
  assign edge_part_2[2][3] = b2_2 * vy_low_2;

  // STAGE 3
  logic               p3_valid;
  pass_t              p3_pass;
  coef_t              p3_coef;
  logic signed [50:0] p3_area2;
  logic signed [37:0] p3_edge_part [1:2][4];
  logic [4:0]         p3_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else if (advance) begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p3_pass <= p2_pass;
      p3_coef <= p2_coef;
      p3_area2 <= area2_2;
      p3_edge_part <= edge_part_2;
      p3_shift <= p2_shift;
    end
  end

  // UNSHIFTED START VALUES AND STEPS
  // The wide sums are kept free of the orientation, so that its sign does
  // not fan out to every row. For a negative area the stage forms -T and
  // -(al*4096) without the rounding term, and the last stage negates the
  // shifted values, since ceil(T / 2^s) = -floor(-T / 2^s).
  logic               negative_3;
  logic               drop_3;
  logic [50:0]        area_abs_3;
  logic signed [52:0] round_3;
  logic signed [52:0] edge_3 [1:2];
  logic signed [25:0] alpha_3 [3];                      // coefficients as written
  logic signed [25:0] beta_3 [3];
  logic signed [18:0] step_x_3 [3];
  logic signed [18:0] step_y_3 [3];
  logic signed [52:0] start_3 [3];

  // Corner offset of one coefficient, times the orientation
  function automatic logic signed [52:0] corner_term(logic signed [25:0] value, logic negative);
    return (value[25] == negative) ? (53'(value) <<< 12) : 53'sd0;
  endfunction

  // Scaled step, rounded up for a positive area and down for a negative one
  function automatic logic signed [18:0] scaled_step(logic signed [25:0] value, logic negative, logic [4:0] shift);
    logic signed [38:0] scaled;
    scaled = (39'(value) <<< 12) + (negative ? 39'sd0 : $signed(39'((40'd1 << shift) - 40'd1)));
    scaled = scaled >>> shift;
    return scaled[18:0];
  endfunction

  assign negative_3 = p3_area2[50];
  assign drop_3 = p3_area2 == '0 && !p3_pass.marker;
  assign area_abs_3 = negative_3 ? 51'(-p3_area2) : 51'(p3_area2);
  assign round_3 = negative_3 ? 53'sd0 : $signed(53'((54'd1 << p3_shift) - 54'd1));

  always_comb begin
    for (int k = 1; k < 3; k++) begin
      edge_3[k] = (53'(p3_edge_part[k][0]) <<< 13) + (53'(p3_edge_part[k][1]) <<< 13)
                + 53'(p3_edge_part[k][2]) + 53'(p3_edge_part[k][3]);
    end
  end

  always_comb begin
    alpha_3[0] = p3_coef.a0;
    beta_3[0] = p3_coef.b0;
    alpha_3[1] = p3_coef.a1;
    beta_3[1] = p3_coef.b1;
    alpha_3[2] = p3_coef.a2;
    beta_3[2] = p3_coef.b2;
    for (int k = 0; k < 3; k++) begin
      step_x_3[k] = scaled_step(alpha_3[k], negative_3, p3_shift);
      step_y_3[k] = scaled_step(beta_3[k], negative_3, p3_shift);
    end
    start_3[0] = 53'(p3_area2) - edge_3[1] - edge_3[2]
               + corner_term(alpha_3[0], negative_3) + corner_term(beta_3[0], negative_3) + round_3;
    for (int k = 1; k < 3; k++) begin
      start_3[k] = edge_3[k] + corner_term(alpha_3[k], negative_3) + corner_term(beta_3[k], negative_3) + round_3;
    end
  end

  // STAGE 4
  logic               p4_valid;
  pass_t              p4_pass;
  coef_t              p4_coef;
  logic signed [50:0] p4_area2;
  logic [50:0]        p4_area_abs;
  logic               p4_drop;
  logic [4:0]         p4_shift;
  logic signed [18:0] p4_step_x [3];
  logic signed [18:0] p4_step_y [3];
  logic signed [52:0] p4_start [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else if (advance) begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p4_pass <= p3_pass;
      p4_coef <= p3_coef;
      p4_area2 <= p3_area2;
      p4_area_abs <= area_abs_3;
      p4_drop <= drop_3;
      p4_shift <= p3_shift;
      p4_step_x <= step_x_3;
      p4_step_y <= step_y_3;
      p4_start <= start_3;
    end
  end

  // SHIFTED START VALUES, ORIENTED STEPS, FP32 OPERANDS
  logic               negative_4;
  logic               box_none;
  logic signed [52:0] shifted [3];
  logic signed [27:0] clamped [3];
  logic signed [27:0] start_4 [3];
  logic signed [18:0] step_x_4 [3];
  logic signed [18:0] step_y_4 [3];
  logic [31:0]        d_4;
  logic [31:0]        fa1_4;
  logic [31:0]        fb1_4;
  logic [31:0]        fa2_4;
  logic [31:0]        fb2_4;
  plane_job_t         plane_in;
  walk_job_t          walk_in;

  function automatic logic [23:0] small_magnitude(logic signed [25:0] value);
    return value < 0 ? 24'(-value) : 24'(value);
  endfunction

  assign negative_4 = p4_area2[50];

  // Markers leave with an empty box, so that no field they carry depends on unused vertex bits.
  assign box_none = p4_pass.empty || p4_pass.marker;

  // The clamp is symmetric, so it may come ahead of the negation.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      shifted[k] = p4_start[k] >>> p4_shift;
      if (shifted[k] > 53'sd67108864) begin
        clamped[k] = 28'sd67108864;
      end else if (shifted[k] < -53'sd67108864) begin
        clamped[k] = -28'sd67108864;
      end else begin
        clamped[k] = shifted[k][27:0];
      end
      start_4[k] = negative_4 ? -clamped[k] : clamped[k];
      step_x_4[k] = negative_4 ? -p4_step_x[k] : p4_step_x[k];
      step_y_4[k] = negative_4 ? -p4_step_y[k] : p4_step_y[k];
    end
  end

  // The area is never zero here, since a zero area is dropped.
  fp_from_int #(.WIDTH(51), .SCALE(0)) u_fp_d (
    .negative  (negative_4),
    .magnitude (p4_area_abs),
    .value     (d_4)
  );

  fp_from_int #(.WIDTH(24), .SCALE(8)) u_fp_a1 (
    .negative  (p4_coef.a1[25]),
    .magnitude (small_magnitude(p4_coef.a1)),
    .value     (fa1_4)
  );

  fp_from_int #(.WIDTH(24), .SCALE(8)) u_fp_b1 (
    .negative  (p4_coef.b1[25]),
    .magnitude (small_magnitude(p4_coef.b1)),
    .value     (fb1_4)
  );

  fp_from_int #(.WIDTH(24), .SCALE(8)) u_fp_a2 (
    .negative  (p4_coef.a2[25]),
    .magnitude (small_magnitude(p4_coef.a2)),
    .value     (fa2_4)
  );

  fp_from_int #(.WIDTH(24), .SCALE(8)) u_fp_b2 (
    .negative  (p4_coef.b2[25]),
    .magnitude (small_magnitude(p4_coef.b2)),
    .value     (fb2_4)
  );

  // OUTPUT RECORDS
  logic [SEQ_W-1:0] seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= '0;
    end else if (plane_push) begin
      seq <= seq + 1'b1;
    end
  end

  always_comb begin
    plane_in.seq = seq;
    plane_in.fields.area2 = p4_area2;
    plane_in.fields.b2 = p4_coef.b2;
    plane_in.fields.a2 = p4_coef.a2;
    plane_in.fields.b1 = p4_coef.b1;
    plane_in.fields.a1 = p4_coef.a1;
    plane_in.fields.b0 = p4_coef.b0;
    plane_in.fields.a0 = p4_coef.a0;
    plane_in.fields.y0 = p4_pass.y0;
    plane_in.fields.x0 = p4_pass.x0;
    plane_in.fields.prim_id = p4_pass.prim_id;
    plane_in.d = d_4;
    plane_in.fa1 = fa1_4;
    plane_in.fb1 = fb1_4;
    plane_in.fa2 = fa2_4;
    plane_in.fb2 = fb2_4;
    plane_in.z0 = p4_pass.z0;
    plane_in.z1 = p4_pass.z1;
    plane_in.z2 = p4_pass.z2;
    plane_in.q0 = p4_pass.q0;
    plane_in.q1 = p4_pass.q1;
    plane_in.q2 = p4_pass.q2;
  end

  always_comb begin
    walk_in.marker = p4_pass.marker;
    walk_in.cfg = cfg_t'($bits(cfg_t)'({p4_pass.z1, p4_pass.z0}));
    walk_in.seq = seq;
    walk_in.empty = box_none;
    walk_in.rate = p4_pass.rate;
    walk_in.cx_lo = p4_pass.cx_lo;
    walk_in.cx_hi = p4_pass.cx_hi;
    walk_in.cy_lo = p4_pass.cy_lo;
    walk_in.cy_hi = p4_pass.cy_hi;
    for (int k = 0; k < 3; k++) begin
      walk_in.sx[k] = box_none ? 19'd0 : step_x_4[k];
      walk_in.sy[k] = box_none ? 19'd0 : step_y_4[k];
      walk_in.t[k] = box_none ? 28'd0 : start_4[k];
    end
  end

  // OUTPUT QUEUES AND FLOW
  // The pipe moves as a whole. It stops only when its last stage holds an
  // item that a full queue cannot take, and the rooms come from flops.
  assign advance = !p4_valid || p4_drop || (walk_room && (plane_room || p4_pass.marker));
  assign in_ready = advance;
  assign walk_push = advance && p4_valid && !p4_drop;
  assign plane_push = walk_push && !p4_pass.marker;

  output_queue #(.WIDTH($bits(plane_job_t)), .DEPTH(2)) u_plane_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (plane_push),
    .push_data (plane_in),
    .room      (plane_room),
    .out_valid (plane_valid),
    .out_ready (plane_ready),
    .out_data  (plane_job)
  );

  output_queue #(.WIDTH($bits(walk_job_t)), .DEPTH(2)) u_walk_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (walk_push),
    .push_data (walk_in),
    .room      (walk_room),
    .out_valid (walk_valid),
    .out_ready (walk_ready),
    .out_data  (walk_job)
  );

endmodule
