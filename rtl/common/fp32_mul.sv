module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // unpack, zero exponent field taken as zero
  logic        zero_in;
  logic [23:0] man_a;
  logic [23:0] man_b;

  assign zero_in = (a[30:23] == 8'd0) || (b[30:23] == 8'd0);
  assign man_a = {1'b1, a[22:0]};
  assign man_b = {1'b1, b[22:0]};

  // stage 1: three partial products
  logic        s1_sign;
  logic        s1_zero;
  logic signed [9:0] s1_exp;
  logic [31:0] s1_part [3];

  always_ff @(posedge clk) begin
    s1_sign <= a[31] ^ b[31];
    s1_zero <= zero_in;
    s1_exp <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
    for (int i = 0; i < 3; i++) begin
      s1_part[i] <= man_a * man_b[8*i +: 8];
    end
  end

  // stage 2: full product
  logic        s2_sign;
  logic        s2_zero;
  logic signed [9:0] s2_exp;
  logic [47:0] s2_product;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_zero <= s1_zero;
    s2_exp <= s1_exp;
    s2_product <= {16'd0, s1_part[0]} + {8'd0, s1_part[1], 8'd0} + {s1_part[2], 16'd0};
  end

  // normalize and round to nearest even
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic signed [9:0] exp_normal;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exp_rounded;
  logic [31:0] result;

  always_comb begin
    if (s2_product[47]) begin
      mantissa = s2_product[47:24];
      guard = s2_product[23];
      sticky = |s2_product[22:0];
      exp_normal = s2_exp + 10'sd1;
    end else begin
      mantissa = s2_product[46:23];
      guard = s2_product[22];
      sticky = |s2_product[21:0];
      exp_normal = s2_exp;
    end
  end

  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign exp_rounded = exp_normal + (rounded[24] ? 10'sd1 : 10'sd0);

  // flush to zero keeps the sign
  always_comb begin
    if (s2_zero || exp_rounded <= 10'sd0) begin
      result = {s2_sign, 31'd0};
    end else if (exp_rounded > 10'sd254) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, exp_rounded[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
