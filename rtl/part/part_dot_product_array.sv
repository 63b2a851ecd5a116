module part_dot_product_array #(
  parameter int LANES = 64
) (
  input  logic               clk,
  input  logic [4*LANES-1:0] key_codes,
  input  logic [8*LANES-1:0] query_codes,
  output logic signed [18:0] dot
);

  // stage 1: products and sums of four
  logic signed [13:0] quad_sum [LANES/4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < LANES / 4; g++) begin
      logic signed [13:0] sum;
      sum = '0;
      for (int i = 0; i < 4; i++) begin
        sum = sum + 14'($signed(query_codes[8*(4*g+i) +: 8]) * $signed({1'b0, key_codes[4*(4*g+i) +: 4]}));
      end
      quad_sum[g] <= sum;
    end
  end

  // stage 2: sums of 32 lanes
  logic signed [16:0] block_sum [LANES/32];

  always_ff @(posedge clk) begin
    for (int g = 0; g < LANES / 32; g++) begin
      logic signed [16:0] sum;
      sum = '0;
      for (int i = 0; i < 8; i++) begin
        sum = sum + 17'(quad_sum[8*g+i]);
      end
      block_sum[g] <= sum;
    end
  end

  // stage 3: the row total, over two halves at 64 lanes
  logic signed [18:0] total;

  always_comb begin
    total = '0;
    for (int g = 0; g < LANES / 32; g++) begin
      total = total + 19'(block_sum[g]);
    end
  end

  // at 128 lanes one more register keeps D on the same stage as two halves would
  if (LANES == 128) begin : g_total_full
    logic signed [18:0] full_row;

    always_ff @(posedge clk) begin
      full_row <= total;
      dot <= full_row;
    end
  end else begin : g_total_half
    logic signed [18:0] first_half;

    always_ff @(posedge clk) begin
      first_half <= total;
      dot <= total + first_half;
    end
  end

endmodule
