module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] y
);

  // unpack, zero exponent field taken as zero
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [23:0] man_a;
  logic [23:0] man_b;

  assign sign_a = a[31];
  assign sign_b = b[31] ^ subtract;
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign man_a = (exp_a != 8'd0) ? {1'b1, a[22:0]} : 24'd0;
  assign man_b = (exp_b != 8'd0) ? {1'b1, b[22:0]} : 24'd0;

  // order by exponent, a first when they are equal
  logic        swap;
  logic        big_sign;
  logic [7:0]  big_exp;
  logic [23:0] big_man;
  logic [23:0] small_man;
  logic [7:0]  exp_difference;
  logic        effective_subtract;

  assign swap = exp_b > exp_a;
  assign big_sign = swap ? sign_b : sign_a;
  assign big_exp = swap ? exp_b : exp_a;
  assign big_man = swap ? man_b : man_a;
  assign small_man = swap ? man_a : man_b;
  assign exp_difference = swap ? exp_b - exp_a : exp_a - exp_b;
  assign effective_subtract = sign_a ^ sign_b;

  // far path: the smaller operand aligned, with guard, round and sticky
  logic [4:0]  shift;
  logic [57:0] shifted;
  logic [26:0] aligned;

  assign shift = (exp_difference > 8'd31) ? 5'd31 : exp_difference[4:0];
  assign shifted = {small_man, 34'd0} >> shift;
  assign aligned = {shifted[57:32], shifted[31] | (|shifted[30:0])};

  // Near path: a subtraction of operands at most one exponent apart, with one bit below
  // the larger operand's last. It takes every such case that cancels the leading bit,
  // whose result is exact, so that only the far path rounds and only the near path
  // shifts by more than one place. Both operands are nonzero there, so the hidden bits
  // need no zero test.
  logic [23:0] full_a;
  logic [23:0] full_b;
  logic [24:0] a_minus_b;
  logic [23:0] b_minus_a;
  logic [24:0] a_minus_half_b;
  logic [24:0] b_minus_half_a;
  logic [24:0] near_difference;
  logic        near_sign;
  logic        exp_equal;
  logic        exp_adjacent;
  logic        near;

  assign full_a = {1'b1, a[22:0]};
  assign full_b = {1'b1, b[22:0]};
  assign a_minus_b = {1'b0, full_a} - {1'b0, full_b};
  assign b_minus_a = full_b - full_a;
  assign a_minus_half_b = {full_a, 1'b0} - {1'b0, full_b};
  assign b_minus_half_a = {full_b, 1'b0} - {1'b0, full_a};

  assign exp_equal = exp_a == exp_b;
  assign exp_adjacent = exp_a - exp_b == 8'd1 || exp_b - exp_a == 8'd1;

  always_comb begin
    if (exp_equal) begin
      near_difference = a_minus_b[24] ? {b_minus_a, 1'b0} : {a_minus_b[23:0], 1'b0};
      near_sign = a_minus_b[24] ? sign_b : sign_a;
    end else if (swap) begin
      near_difference = b_minus_half_a;
      near_sign = sign_b;
    end else begin
      near_difference = a_minus_half_b;
      near_sign = sign_a;
    end
  end

  assign near = effective_subtract && exp_a != 8'd0 && exp_b != 8'd0 && (exp_equal || (exp_adjacent && !near_difference[24]));

  // stage 1: aligned operands and the near difference
  logic        s1_near;
  logic        s1_zero;
  logic        s1_subtract;
  logic        s1_far_sign;
  logic        s1_near_sign;
  logic [7:0]  s1_exp;
  logic [23:0] s1_big;
  logic [26:0] s1_aligned;
  logic [24:0] s1_difference;

  always_ff @(posedge clk) begin
    s1_near <= near;
    s1_zero <= big_exp == 8'd0;
    s1_subtract <= effective_subtract;
    s1_far_sign <= big_sign;
    s1_near_sign <= near_sign;
    s1_exp <= big_exp;
    s1_big <= big_man;
    s1_aligned <= aligned;
    s1_difference <= near_difference;
  end

  // far sum, and the near difference's leading zeros
  logic [27:0] far_sum;
  logic [4:0]  leading_zeros;

  assign far_sum = s1_subtract ? {1'b0, s1_big, 3'd0} - {1'b0, s1_aligned} : {1'b0, s1_big, 3'd0} + {1'b0, s1_aligned};

  always_comb begin
    leading_zeros = 5'd25;
    for (int i = 0; i <= 24; i++) begin
      if (s1_difference[i]) begin
        leading_zeros = 5'(24 - i);
      end
    end
  end

  // stage 2
  logic        s2_near;
  logic        s2_zero;
  logic        s2_far_sign;
  logic        s2_near_sign;
  logic [7:0]  s2_exp;
  logic [27:0] s2_sum;
  logic        s2_difference_zero;
  logic [24:0] s2_difference;
  logic [4:0]  s2_leading_zeros;

  always_ff @(posedge clk) begin
    s2_near <= s1_near;
    s2_zero <= s1_zero;
    s2_far_sign <= s1_far_sign;
    s2_near_sign <= s1_near_sign;
    s2_exp <= s1_exp;
    s2_sum <= far_sum;
    s2_difference_zero <= s1_difference == 25'd0;
    s2_difference <= s1_difference;
    s2_leading_zeros <= leading_zeros;
  end

  // far path: at most one place of normalization
  logic [23:0]       far_mantissa;
  logic              guard;
  logic              sticky;
  logic signed [9:0] far_exp;

  always_comb begin
    if (s2_sum[27]) begin
      far_mantissa = s2_sum[27:4];
      guard = s2_sum[3];
      sticky = |s2_sum[2:0];
      far_exp = $signed({2'b00, s2_exp}) + 10'sd1;
    end else if (s2_sum[26]) begin
      far_mantissa = s2_sum[26:3];
      guard = s2_sum[2];
      sticky = |s2_sum[1:0];
      far_exp = $signed({2'b00, s2_exp});
    end else begin
      far_mantissa = s2_sum[25:2];
      guard = s2_sum[1];
      sticky = s2_sum[0];
      far_exp = $signed({2'b00, s2_exp}) - 10'sd1;
    end
  end

  // far path: round to nearest even, flush to zero
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] exp_rounded;
  logic [31:0]       far_result;

  assign round_up = guard & (sticky | far_mantissa[0]);
  assign rounded = {1'b0, far_mantissa} + {24'd0, round_up};
  assign exp_rounded = far_exp + (rounded[24] ? 10'sd1 : 10'sd0);

  always_comb begin
    if (s2_zero) begin
      far_result = 32'd0;
    end else if (exp_rounded <= 10'sd0) begin
      far_result = {s2_far_sign, 31'd0};
    end else if (exp_rounded > 10'sd254) begin
      far_result = {s2_far_sign, 8'hFF, 23'd0};
    end else begin
      far_result = {s2_far_sign, exp_rounded[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

  // near path: normalize, flush to zero
  logic [22:0]       near_fraction;
  logic signed [9:0] near_exp;
  logic [31:0]       near_result;

  assign near_fraction = 23'((s2_difference << s2_leading_zeros) >> 1);
  assign near_exp = $signed({2'b00, s2_exp}) - $signed({5'd0, s2_leading_zeros});

  always_comb begin
    if (s2_difference_zero) begin
      near_result = 32'd0;
    end else if (near_exp <= 10'sd0) begin
      near_result = {s2_near_sign, 31'd0};
    end else begin
      near_result = {s2_near_sign, near_exp[7:0], near_fraction};
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    y <= s2_near ? near_result : far_result;
  end

endmodule
