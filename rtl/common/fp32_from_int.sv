module fp32_from_int #(
  parameter int WIDTH = 32
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] n,
  output logic [31:0]             y
);

  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  // magnitude and leading zeros
  logic [WIDTH-1:0]      magnitude;
  logic [COUNT_BITS-1:0] leading_zeros;

  assign magnitude = n[WIDTH-1] ? WIDTH'(-n) : WIDTH'(n);

  always_comb begin
    leading_zeros = COUNT_BITS'(WIDTH);
    for (int i = 0; i < WIDTH; i++) begin
      if (magnitude[i]) begin
        leading_zeros = COUNT_BITS'(WIDTH - 1 - i);
      end
    end
  end

  // stage 1
  logic                  s1_sign;
  logic                  s1_zero;
  logic [WIDTH-1:0]      s1_magnitude;
  logic [COUNT_BITS-1:0] s1_leading_zeros;

  always_ff @(posedge clk) begin
    s1_sign <= n[WIDTH-1];
    s1_zero <= (n == '0);
    s1_magnitude <= magnitude;
    s1_leading_zeros <= leading_zeros;
  end

  // normalize and round to nearest even
  logic [WIDTH+23:0] normalized;
  logic [23:0]       mantissa;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [24:0]       rounded;
  logic [7:0]        exponent;
  logic [31:0]       result;

  assign normalized = {s1_magnitude << s1_leading_zeros, 24'd0};
  assign mantissa = normalized[WIDTH+23 -: 24];
  assign guard = normalized[WIDTH-1];
  assign sticky = |normalized[WIDTH-2:0];
  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign exponent = 8'(127 + WIDTH - 1) - 8'(s1_leading_zeros) + (rounded[24] ? 8'd1 : 8'd0);

  always_comb begin
    if (s1_zero) begin
      result = 32'd0;
    end else begin
      result = {s1_sign, exponent, rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
