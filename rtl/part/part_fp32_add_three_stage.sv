module part_fp32_add_three_stage (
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

  // order by exponent; with equal exponents the smaller operand may come first, which
  // the second subtractor below covers
  logic        swap;
  logic        big_sign;
  logic        small_sign;
  logic [7:0]  big_exp;
  logic [23:0] big_man;
  logic [23:0] small_man;

  assign swap = exp_b > exp_a;
  assign big_sign = swap ? sign_b : sign_a;
  assign small_sign = swap ? sign_a : sign_b;
  assign big_exp = swap ? exp_b : exp_a;
  assign big_man = swap ? man_b : man_a;
  assign small_man = swap ? man_a : man_b;

  // align with guard, round and sticky
  logic [7:0]  exp_difference;
  logic [4:0]  shift;
  logic [57:0] shifted;
  logic [26:0] aligned;

  assign exp_difference = swap ? exp_b - exp_a : exp_a - exp_b;
  assign shift = (exp_difference > 8'd31) ? 5'd31 : exp_difference[4:0];
  assign shifted = {small_man, 34'd0} >> shift;
  assign aligned = {shifted[57:32], shifted[31] | (|shifted[30:0])};

  // stage 1: aligned operands
  logic        a1_big_sign;
  logic        a1_small_sign;
  logic [7:0]  a1_big_exp;
  logic [23:0] a1_big_man;
  logic [26:0] a1_aligned;

  always_ff @(posedge clk) begin
    a1_big_sign <= big_sign;
    a1_small_sign <= small_sign;
    a1_big_exp <= big_exp;
    a1_big_man <= big_man;
    a1_aligned <= aligned;
  end

  // add or subtract magnitudes, both ways round when subtracting
  logic        effective_subtract;
  logic [27:0] difference;
  logic [27:0] reverse_difference;
  logic        negative;
  logic [27:0] sum;

  assign effective_subtract = a1_big_sign ^ a1_small_sign;
  assign difference = {1'b0, a1_big_man, 3'd0} - {1'b0, a1_aligned};
  assign reverse_difference = {1'b0, a1_aligned} - {1'b0, a1_big_man, 3'd0};
  assign negative = effective_subtract && difference[27];

  always_comb begin
    if (!effective_subtract) begin
      sum = {1'b0, a1_big_man, 3'd0} + {1'b0, a1_aligned};
    end else if (negative) begin
      sum = reverse_difference;
    end else begin
      sum = difference;
    end
  end

  // stage 2: sum
  logic        s1_sign;
  logic [7:0]  s1_exp;
  logic [27:0] s1_sum;

  always_ff @(posedge clk) begin
    s1_sign <= negative ? a1_small_sign : a1_big_sign;
    s1_exp <= a1_big_exp;
    s1_sum <= sum;
  end

  // normalize
  logic [4:0]  leading_zeros;
  logic [26:0] left_shifted;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic signed [9:0] exp_normal;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i <= 26; i++) begin
      if (s1_sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  assign left_shifted = s1_sum[26:0] << leading_zeros;

  always_comb begin
    if (s1_sum[27]) begin
      mantissa = s1_sum[27:4];
      guard = s1_sum[3];
      sticky = |s1_sum[2:0];
      exp_normal = $signed({2'b00, s1_exp}) + 10'sd1;
    end else begin
      mantissa = left_shifted[26:3];
      guard = left_shifted[2];
      sticky = |left_shifted[1:0];
      exp_normal = $signed({2'b00, s1_exp}) - $signed({5'd0, leading_zeros});
    end
  end

  // round to nearest even, flush to zero
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exp_rounded;
  logic [31:0] result;

  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign exp_rounded = exp_normal + (rounded[24] ? 10'sd1 : 10'sd0);

  always_comb begin
    if (s1_sum == 28'd0) begin
      result = 32'd0;
    end else if (exp_rounded <= 10'sd0) begin
      result = {s1_sign, 31'd0};
    end else if (exp_rounded > 10'sd254) begin
      result = {s1_sign, 8'hFF, 23'd0};
    end else begin
      result = {s1_sign, exp_rounded[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
