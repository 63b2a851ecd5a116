module fp32_reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [31:0] a,
  output logic        done,
  output logic [31:0] y
);

  // restoring division of 2^48 by the significand, one quotient bit a cycle, of which the first is always 1 and is not kept
  logic        busy;
  logic        finish;
  logic [4:0]  count;
  logic        sign;
  logic        power_of_two;
  logic signed [9:0] exponent;
  logic [23:0] divisor;
  logic [24:0] remainder;
  logic [23:0] quotient;
  logic [25:0] difference;

  assign difference = {1'b0, remainder} - {2'd0, divisor};

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= busy && count == 5'd24;
      if (start) begin
        busy <= 1'b1;
      end else if (count == 5'd24) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count <= 5'd0;
      sign <= a[31];
      power_of_two <= a[22:0] == 23'd0;
      exponent <= 10'sd253 - $signed({2'd0, a[30:23]});
      divisor <= {1'b1, a[22:0]};
      remainder <= 25'h100_0000;
    end else if (busy) begin
      count <= count + 5'd1;
      quotient <= {quotient[22:0], !difference[25]};
      remainder <= difference[25] ? {remainder[23:0], 1'b0} : {difference[23:0], 1'b0};
    end
  end

  // round to nearest even, which never carries into the next binade
  logic              round_up;
  logic [22:0]       fraction;
  logic signed [9:0] result_exponent;

  assign round_up = quotient[0] && (remainder != 25'd0 || quotient[1]);
  assign fraction = power_of_two ? 23'd0 : quotient[23:1] + {22'd0, round_up};
  assign result_exponent = power_of_two ? exponent + 10'sd1 : exponent;

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      y <= result_exponent > 10'sd0 ? {sign, result_exponent[7:0], fraction} : {sign, 31'd0};
    end
  end

endmodule
