module part_online_softmax
  import attn_part_pkg::*;
#(
  parameter int LANES = 64,
  parameter int QK_TAGS = QK_WRITE_STAGE + 1,
  parameter int PV_TAGS = PV_WEIGHT_STAGE + 2,
  parameter int WEIGHT_COPIES = LANES / 4
) (
  input  logic                     clk,
  input  logic                     scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  token_tag_t [QK_TAGS-1:0] qk_tag,
  input  token_tag_t [PV_TAGS-1:0] pv_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]              scale_data [2],
  input  logic [7:0]               query_exponent [2],
  input  logic [14:0]              query_sum [2],
  input  logic [7:0]               value_scale_max [2],
  input  logic [31:0]              head_max [8],
  input  logic [7:0]               head_valid,

  input  logic signed [18:0]       dot,
  input  logic signed [15:0]       dot_outlier,
  input  logic signed [9:0]        sum_outlier,
  input  logic [31:0]              value_sum,

  output logic [8:0]               weight [WEIGHT_COPIES],
  output logic [20:0]              zero_term,
  output logic [16:0]              probability,

  output logic [31:0]              pv_max,
  output logic                     pv_head_valid,
  output logic [31:0]              pv_head_max,
  output logic [7:0]               pv_value_scale_max
);

  localparam int DOT = QK_DOT_STAGE;
  localparam int SCALE = (LANES == 128) ? 3 : 4;
  localparam int WRITE = QK_WRITE_STAGE;
  localparam int WEIGHT = PV_WEIGHT_STAGE;

  // PV stage at which pt is registered
  localparam int POWER = WEIGHT - 5;

  // QK: key scale and zero point of the token
  logic [15:0] key_scale [SCALE:DOT+5];
  logic [11:0] key_zero [SCALE:DOT+1];

  always_ff @(posedge clk) begin
    key_scale[SCALE] <= scale_data[qk_tag[SCALE-1].buffer][15:0];
    key_zero[SCALE] <= zero_point_fixed(scale_data[qk_tag[SCALE-1].buffer][31:16]);
    for (int s = SCALE + 1; s <= DOT + 5; s++) begin
      key_scale[s] <= key_scale[s-1];
    end
    for (int s = SCALE + 1; s <= DOT + 1; s++) begin
      key_zero[s] <= key_zero[s-1];
    end
  end

  // QK: Eq and Q of the head, and the outlier terms, carried to where they are used
  logic [7:0]         exponent [1:DOT+11];
  logic [14:0]        code_sum [1:DOT];
  logic signed [15:0] outlier_dot [7:DOT];
  logic signed [9:0]  outlier_sum [7:DOT];
  logic [31:0]        outlier_value [13:DOT+8];

  assign outlier_dot[7] = dot_outlier;
  assign outlier_sum[7] = sum_outlier;
  assign outlier_value[13] = value_sum;

  always_ff @(posedge clk) begin
    exponent[1] <= query_exponent[qk_tag[0].head[0]];
    code_sum[1] <= query_sum[qk_tag[0].head[0]];
    for (int s = 2; s <= DOT + 11; s++) begin
      exponent[s] <= exponent[s-1];
    end
    for (int s = 2; s <= DOT; s++) begin
      code_sum[s] <= code_sum[s-1];
    end
    for (int s = 8; s <= DOT; s++) begin
      outlier_dot[s] <= outlier_dot[s-1];
      outlier_sum[s] <= outlier_sum[s-1];
    end
    for (int s = 14; s <= DOT + 8; s++) begin
      outlier_value[s] <= outlier_value[s-1];
    end
  end

  // QK: A = 256 (D - Dout) - zfix(zk) (Q - Qout)
  logic signed [18:0] dot_difference;
  logic signed [15:0] sum_difference;
  logic signed [18:0] dot_difference_delayed;
  logic signed [27:0] zero_product;
  logic signed [29:0] integer_score;

  always_ff @(posedge clk) begin
    dot_difference <= dot - 19'(outlier_dot[DOT]);
    sum_difference <= 16'($signed(code_sum[DOT])) - 16'(outlier_sum[DOT]);
    dot_difference_delayed <= dot_difference;
    zero_product <= $signed({1'b0, key_zero[DOT+1]}) * sum_difference;
    integer_score <= 30'(dot_difference_delayed) * 30'sd256 - 30'(zero_product);
  end

  // QK: s = ldexp(fadd(fmul(bf16(sk), ldexp(i2f(A), -8)), P), Eq - 133)
  logic [31:0] integer_float;
  logic [31:0] scaled_product;
  logic [31:0] score_sum;
  logic [31:0] score;

  fp32_from_int #(
    .WIDTH (30)
  ) u_score_float (
    .clk (clk),
    .n   (integer_score),
    .y   (integer_float)
  );

  fp32_mul u_key_scale (
    .clk (clk),
    .a   ({key_scale[DOT+5], 16'd0}),
    .b   (scale_exponent(integer_float, -10'sd8)),
    .y   (scaled_product)
  );

  fp32_add u_outlier_add (
    .clk      (clk),
    .a        (scaled_product),
    .b        (outlier_value[DOT+8]),
    .subtract (1'b0),
    .y        (score_sum)
  );

  always_ff @(posedge clk) begin
    score <= scale_exponent(score_sum, $signed({2'b00, exponent[DOT+11]}) - 10'sd133);
  end

  // score buffer, one clock gate per entry
  /* verilator lint_off UNUSEDSIGNAL */
  token_tag_t  write_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] score_entry [128];

  assign write_tag = qk_tag[WRITE-1];

  for (genvar e = 0; e < 128; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_tag.valid && write_tag.token == 7'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [31:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= score;
    end

    assign score_entry[e] = entry;
  end

  // running maximum in token order, starting from m of the head when it is valid; it runs
  // one stage behind the buffer write, on its own copy of the score
  /* verilator lint_off UNUSEDSIGNAL */
  token_tag_t  max_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] max_score;
  logic        part_head_valid;
  logic [31:0] part_head_max;

  assign max_tag = qk_tag[WRITE];

  always_ff @(posedge clk) begin
    max_score <= score;
    if (write_tag.valid && write_tag.first) begin
      part_head_valid <= head_valid[write_tag.head];
      part_head_max <= head_max[write_tag.head];
    end
  end

  logic [31:0] running_max;
  logic [31:0] base_max;
  logic        base_valid;
  logic [31:0] next_max;
  logic [31:0] tile_max;

  assign base_valid = !max_tag.first || part_head_valid;
  assign base_max = max_tag.first ? part_head_max : running_max;
  assign next_max = (!base_valid || order_key(max_score) > order_key(base_max)) ? max_score : base_max;

  always_ff @(posedge clk) begin
    if (max_tag.valid) begin
      running_max <= next_max;
      if (max_tag.last) begin
        tile_max <= next_max;
      end
    end
  end

  // PV: read the score, and take mn and the head state at the first token
  logic [31:0] read_score;

  always_ff @(posedge clk) begin
    if (pv_tag[0].valid) begin
      read_score <= score_entry[pv_tag[0].token];
    end
    if (pv_tag[0].valid && pv_tag[0].first) begin
      pv_max <= tile_max;
      pv_head_valid <= head_valid[pv_tag[0].head];
      pv_head_max <= head_max[pv_tag[0].head];
    end
  end

  // Gv is taken when the first token reaches the weight, so that the last tokens of the
  // previous PV part still see their own
  always_ff @(posedge clk) begin
    if (pv_tag[POWER].valid && pv_tag[POWER].first) begin
      pv_value_scale_max <= value_scale_max[pv_tag[POWER].buffer];
    end
  end

  // PV: pt = exp2fix(fsub(s, mn))
  logic [31:0] score_offset;
  logic [16:0] power;

  fp32_add u_max_subtract (
    .clk      (clk),
    .a        (read_score),
    .b        (pv_max),
    .subtract (1'b1),
    .y        (score_offset)
  );

  exp2_fixed u_power (
    .clk (clk),
    .x   (score_offset),
    .y   (power)
  );

  // PV: value scale of the token, read to arrive with pt
  logic [7:0]  value_exponent;
  logic [6:0]  value_fraction;
  logic [11:0] value_zero_fixed [POWER+1:WEIGHT];
  logic [16:0] power_delayed [POWER+1:WEIGHT];

  always_ff @(posedge clk) begin
    value_exponent <= scale_data[pv_tag[POWER].buffer][46:39];
    value_fraction <= scale_data[pv_tag[POWER].buffer][38:32];
    value_zero_fixed[POWER+1] <= zero_point_fixed(scale_data[pv_tag[POWER].buffer][63:48]);
    power_delayed[POWER+1] <= power;
    for (int s = POWER + 2; s <= WEIGHT; s++) begin
      value_zero_fixed[s] <= value_zero_fixed[s-1];
      power_delayed[s] <= power_delayed[s-1];
    end
  end

  assign probability = power_delayed[WEIGHT];

  // PV: w = (pt (128 + fv) + 2^(sh - 1)) >> sh with sh = 15 + Gv - ev, over three stages:
  // the product, the rounding bit added, the shift
  logic [24:0]       weight_product;
  logic signed [9:0] weight_shift;
  logic              weight_zero;
  logic [25:0]       weight_biased;
  logic [4:0]        weight_biased_shift;
  logic              weight_none;
  logic [8:0]        weight_rounded;

  always_ff @(posedge clk) begin
    weight_product <= power_delayed[POWER+1] * {1'b1, value_fraction};
    weight_shift <= 10'sd15 + $signed({2'b00, pv_value_scale_max}) - $signed({2'b00, value_exponent});
    weight_zero <= value_exponent == 8'd0;
  end

  always_ff @(posedge clk) begin
    weight_biased <= {1'b0, weight_product} + (26'd1 << (weight_shift[4:0] - 5'd1));
    weight_biased_shift <= weight_shift[4:0];
    weight_none <= weight_zero || weight_shift > 10'sd24 || weight_shift < 10'sd1;
  end

  always_ff @(posedge clk) begin
    if (weight_none) begin
      weight_rounded <= 9'd0;
    end else begin
      weight_rounded <= 9'(weight_biased >> weight_biased_shift);
    end
  end

  // The weight goes to every lane, so it is held in several copies, and one more for Z.
  // They load once a token, so that at 64 lanes they also serve the second half row.
  logic       weight_clk;
  logic [8:0] zero_weight;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (pv_tag[WEIGHT-1].valid),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int i = 0; i < WEIGHT_COPIES; i++) begin
      weight[i] <= weight_rounded;
    end
    zero_weight <= weight_rounded;
  end

  // PV: the token's term of Z, w * zfix(zv), one stage after the weight
  always_ff @(posedge clk) begin
    zero_term <= zero_weight * value_zero_fixed[WEIGHT];
  end

endmodule
