// One FP32 fused multiply-add lane of the plane unit.
module fma_lane (
  input  logic        clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic [31:0] result
);

  // OPERAND REGISTERS
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] c_q;

  always_ff @(posedge clk) begin
    a_q <= in_a;
    b_q <= in_b;
    c_q <= in_c;
  end

  // UNPACK
  logic        a_zero, b_zero, c_zero;
  logic        a_max, b_max, c_max;
  logic        a_nan, b_nan, c_nan;
  logic        a_inf, b_inf, c_inf;
  logic [23:0] a_mantissa, b_mantissa, c_mantissa;
  logic        product_sign;

  always_comb begin
    a_zero = (a_q[30:23] == 8'd0);
    b_zero = (b_q[30:23] == 8'd0);
    c_zero = (c_q[30:23] == 8'd0);
    a_max = (a_q[30:23] == 8'hFF);
    b_max = (b_q[30:23] == 8'hFF);
    c_max = (c_q[30:23] == 8'hFF);
    a_nan = a_max && (a_q[22:0] != 23'd0);
    b_nan = b_max && (b_q[22:0] != 23'd0);
    c_nan = c_max && (c_q[22:0] != 23'd0);
    a_inf = a_max && (a_q[22:0] == 23'd0);
    b_inf = b_max && (b_q[22:0] == 23'd0);
    c_inf = c_max && (c_q[22:0] == 23'd0);
    a_mantissa = {1'b1, a_q[22:0]};
    b_mantissa = {1'b1, b_q[22:0]};
    c_mantissa = c_zero ? 24'd0 : {1'b1, c_q[22:0]};
    product_sign = a_q[31] ^ b_q[31];
  end

  // SPECIAL CASES
  // A zero product with a nonzero addend takes the normal path with the
  // product forced to zero, so only NaN, infinity and zero results are special.
  logic product_inf;
  logic product_zero;
  logic special;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  always_comb begin
    product_inf = a_inf || b_inf;
    product_zero = a_zero || b_zero;
    special_nan = a_nan || b_nan || c_nan || (product_inf && product_zero) || (product_inf && c_inf && (product_sign != c_q[31]));
    special_inf = product_inf || c_inf;
    special = special_nan || special_inf || (product_zero && c_zero);
    if (product_inf) begin
      special_sign = product_sign;
    end else if (c_inf) begin
      special_sign = c_q[31];
    end else begin
      special_sign = product_sign && c_q[31];
    end
  end

  // ALIGNMENT SHIFT
  logic signed [10:0] shift_raw;
  logic        [6:0]  shift;
  logic               clamp_top;
  logic signed [10:0] base_exp;

  always_comb begin
    shift_raw = $signed({3'b000, a_q[30:23]}) + $signed({3'b000, b_q[30:23]}) - $signed({3'b000, c_q[30:23]}) - 11'sd100;
    clamp_top = !c_zero && (product_zero || shift_raw < 0);
    if (clamp_top || c_zero) begin
      shift = 7'd0;
    end else if (shift_raw > 11'sd75) begin
      shift = 7'd75;
    end else begin
      shift = shift_raw[6:0];
    end
    if (clamp_top) begin
      base_exp = $signed({3'b000, c_q[30:23]});
    end else begin
      base_exp = $signed({3'b000, a_q[30:23]}) + $signed({3'b000, b_q[30:23]}) - 11'sd100;
    end
  end

  // PARTIAL PRODUCTS
  // Five full-adder levels reduce the 24 rows of the mantissa product to
  // four words, which the next stage adds beside the addend shift.
  function automatic int rows_left(input int level);
    int count;
    count = 24;
    for (int i = 0; i < level; i++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  localparam int LEVELS = 5;  // 24, 16, 11, 8, 6, 4 rows
  localparam int WORDS = rows_left(LEVELS);

  logic [47:0] rows [LEVELS+1][24];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int r = 0; r < 24; r++) begin
        rows[level][r] = '0;
      end
    end
    for (int r = 0; r < 24; r++) begin
      rows[0][r] = b_mantissa[r] ? ({24'd0, a_mantissa} << r) : 48'd0;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int g = 0; g < 8; g++) begin
        if (g < rows_left(level) / 3) begin
          rows[level+1][2*g] = rows[level][3*g] ^ rows[level][3*g+1] ^ rows[level][3*g+2];
          rows[level+1][2*g+1] = ((rows[level][3*g] & rows[level][3*g+1]) | (rows[level][3*g] & rows[level][3*g+2])
                                  | (rows[level][3*g+1] & rows[level][3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < rows_left(level) % 3) begin
          rows[level+1][(rows_left(level) / 3) * 2 + r] = rows[level][(rows_left(level) / 3) * 3 + r];
        end
      end
    end
  end

  // STAGE 0
  logic [47:0]        s0_product_word [WORDS];
  logic [23:0]        s0_c_mantissa;
  logic [6:0]         s0_shift;
  logic               s0_subtract;
  logic               s0_sign;
  logic               s0_product_zero;
  logic signed [10:0] s0_exp;
  logic               s0_special;
  logic               s0_nan;
  logic               s0_inf;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      s0_product_word[w] <= rows[LEVELS][w];
    end
    s0_c_mantissa <= c_mantissa;
    s0_shift <= shift;
    s0_subtract <= (product_sign ^ c_q[31]) && !special;
    s0_sign <= special ? special_sign : product_sign;
    s0_product_zero <= product_zero;
    s0_exp <= base_exp;
    s0_special <= special;
    s0_nan <= special_nan;
    s0_inf <= special_inf;
  end

  // PRODUCT AND ADDEND ALIGNMENT
  // The window holds the product at bits 48:1 and a sticky bit at bit 0.
  // An addend far above the product is clamped to the top, which leaves the
  // rounding unchanged because the product is then below a quarter ulp.
  logic [47:0] product;
  logic [98:0] addend_wide;
  logic [74:0] addend_window;

  always_comb begin
    product = '0;
    for (int w = 0; w < WORDS; w++) begin
      product = product + s0_product_word[w];
    end
    addend_wide = {s0_c_mantissa, 75'd0} >> s0_shift;
    addend_window = {addend_wide[98:25], |addend_wide[24:0]};
  end

  // STAGE 1
  logic [47:0]        s1_product;
  logic [74:0]        s1_addend;
  logic               s1_subtract;
  logic               s1_sign;
  logic signed [10:0] s1_exp;
  logic               s1_special;
  logic               s1_nan;
  logic               s1_inf;

  always_ff @(posedge clk) begin
    s1_product <= s0_product_zero ? 48'd0 : product;
    s1_addend <= addend_window;
    s1_subtract <= s0_subtract;
    s1_sign <= s0_sign;
    s1_exp <= s0_exp;
    s1_special <= s0_special;
    s1_nan <= s0_nan;
    s1_inf <= s0_inf;
  end

  // SUM AND REVERSE DIFFERENCE
  // Both product minus addend and addend minus product are formed, so the
  // magnitude is ready without a negation after the adder.
  logic [75:0] term;
  logic [75:0] addend_term;
  logic [75:0] sum;
  logic [74:0] reverse;
  logic        use_reverse;

  always_comb begin
    term = {27'd0, s1_product, 1'b0};
    addend_term = {1'b0, s1_addend};
    sum = term + (s1_subtract ? ~addend_term : addend_term) + {75'd0, s1_subtract};
    reverse = s1_addend - term[74:0];
    use_reverse = s1_subtract && sum[75];
  end

  // STAGE 2
  logic [74:0]        s2_magnitude;
  logic               s2_sign;
  logic signed [10:0] s2_exp;
  logic               s2_special;
  logic               s2_nan;
  logic               s2_inf;

  always_ff @(posedge clk) begin
    s2_magnitude <= use_reverse ? reverse : sum[74:0];
    s2_sign <= s1_sign ^ use_reverse;
    s2_exp <= s1_exp;
    s2_special <= s1_special;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
  end

  // LEADING ZEROS
  logic [6:0] lead_zeros;

  always_comb begin
    lead_zeros = 7'd75;
    for (int i = 0; i < 75; i++) begin
      if (s2_magnitude[i]) begin
        lead_zeros = 7'(74 - i);
      end
    end
  end

  // STAGE 3
  logic [74:0]        s3_magnitude;
  logic [6:0]         s3_lead_zeros;
  logic               s3_sign;
  logic signed [10:0] s3_exp;
  logic               s3_special;
  logic               s3_nan;
  logic               s3_inf;

  always_ff @(posedge clk) begin
    s3_magnitude <= s2_magnitude;
    s3_lead_zeros <= lead_zeros;
    s3_sign <= s2_sign;
    s3_exp <= s2_exp;
    s3_special <= s2_special;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
  end

  // NORMALIZE
  logic [74:0]        normalized;
  logic               round_up;
  logic signed [10:0] norm_exp;
  logic               exact_zero;

  always_comb begin
    normalized = s3_magnitude << s3_lead_zeros;
    round_up = normalized[50] && ((|normalized[49:0]) || normalized[51]);
    norm_exp = s3_exp - $signed({4'b0000, s3_lead_zeros});
    exact_zero = (s3_lead_zeros == 7'd75);
  end

  // STAGE 4
  logic [23:0]        s4_mantissa;
  logic               s4_round_up;
  logic signed [10:0] s4_exp;
  logic               s4_sign;
  logic               s4_zero;
  logic               s4_special;
  logic               s4_nan;
  logic               s4_inf;

  always_ff @(posedge clk) begin
    s4_mantissa <= normalized[74:51];
    s4_round_up <= round_up;
    s4_exp <= norm_exp;
    s4_sign <= s3_sign;
    s4_zero <= exact_zero;
    s4_special <= s3_special;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
  end

  // ROUND AND PACK
  logic [24:0]        rounded;
  logic signed [10:0] final_exp;
  logic [31:0]        packed_value;

  always_comb begin
    rounded = {1'b0, s4_mantissa} + {24'd0, s4_round_up};
    final_exp = s4_exp + $signed({10'd0, rounded[24]});
    if (s4_nan) begin
      packed_value = 32'h7FC0_0000;
    end else if (s4_special) begin
      packed_value = {s4_sign, {8{s4_inf}}, 23'd0};
    end else if (s4_zero) begin
      packed_value = 32'd0;
    end else if (final_exp >= 11'sd255) begin
      packed_value = {s4_sign, 8'hFF, 23'd0};
    end else if (final_exp <= 11'sd0) begin
      packed_value = {s4_sign, 31'd0};
    end else begin
      packed_value = {s4_sign, final_exp[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

  // STAGE 5
  always_ff @(posedge clk) begin
    result <= packed_value;
  end

endmodule
