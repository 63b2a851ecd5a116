module part_value_accumulator
  import attn_part_pkg::*;
#(
  parameter int LANES = 128,
  parameter int WEIGHT_COPIES = 8
) (
  input  logic               clk,
  input  logic               scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]       row,
  input  logic [255:0]       half_row,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  token_tag_t         first_half_tag_early,
  input  token_tag_t         first_half_tag,
  input  token_tag_t         second_half_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]         weight [WEIGHT_COPIES],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]         weight_second [WEIGHT_COPIES],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]        value_zero,
  input  logic [16:0]        probability,
  input  logic               copy,

  input  logic [4:0]         fold_group,
  output logic signed [29:0] fold_integer [4],
  output logic [23:0]        fold_probability
);

  // lanes of the current half row; the weight and the first-token flag come in copies,
  // one for each group of lanes
  localparam int GROUP = LANES / WEIGHT_COPIES;

  logic [12:0]        low [128];
  logic [13:0]        lane_low [LANES];
  logic               first_copy [WEIGHT_COPIES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < WEIGHT_COPIES; c++) begin
      first_copy[c] <= first_half_tag_early.first;
    end
  end

  // S[d] += w * vcode[d], starting afresh at token 0. The sum is split: the lane adds into
  // the low 13 bits, and the carry reaches the upper 7 bits on the next cycle, before the
  // next token of the same half.
  if (LANES == 128) begin : g_full
    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        lane_low[i] = {1'b0, first_copy[i / GROUP] ? 13'd0 : low[i]} + 14'(weight[i / GROUP] * row[4*i +: 4]);
      end
    end
  end else begin : g_half
    logic second_first_copy [WEIGHT_COPIES];
    logic half_copy [WEIGHT_COPIES];

    always_ff @(posedge clk) begin
      for (int c = 0; c < WEIGHT_COPIES; c++) begin
        second_first_copy[c] <= first_copy[c];
        half_copy[c] <= first_half_tag.valid;
      end
    end

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        logic        half;
        logic        first;
        logic [8:0]  lane_weight;
        logic [12:0] previous;
        half = half_copy[i / GROUP];
        first = half ? second_first_copy[i / GROUP] : first_copy[i / GROUP];
        lane_weight = half ? weight_second[i / GROUP] : weight[i / GROUP];
        previous = half ? low[(i + LANES) % 128] : low[i];
        lane_low[i] = {1'b0, first ? 13'd0 : previous} + 14'(lane_weight * half_row[4*i +: 4]);
      end
    end
  end

  logic [6:0]  high [128];
  logic        carry [128];
  logic        unabsorbed [128];
  logic [19:0] sums [128];

  for (genvar h = 0; h < 128 / LANES; h++) begin : g_sum_half
    logic low_clk;
    logic high_clk;
    logic add;
    logic add_first;
    logic carry_pending;

    assign add = (h == 0) ? first_half_tag.valid : second_half_tag.valid;
    assign add_first = add && ((h == 0) ? first_half_tag.first : second_half_tag.first);

    always_ff @(posedge clk) begin
      carry_pending <= add;
    end

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (add),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (add_first || carry_pending),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic [12:0] lane_sum;
      logic        lane_carry;
      logic [6:0]  lane_high;

      always_ff @(posedge low_clk) begin
        lane_sum <= lane_low[i][12:0];
        lane_carry <= lane_low[i][13];
      end

      always_ff @(posedge high_clk) begin
        lane_high <= add_first ? 7'd0 : lane_high + {6'd0, lane_carry};
      end

      assign low[h * LANES + i] = lane_sum;
      assign carry[h * LANES + i] = lane_carry;
      assign high[h * LANES + i] = lane_high;
      assign unabsorbed[h * LANES + i] = carry_pending;
    end
  end

  // a copy on the cycle after the last token takes the carry that is still on its way
  always_comb begin
    for (int d = 0; d < 128; d++) begin
      sums[d] = {high[d] + {6'd0, carry[d] && unabsorbed[d]}, low[d]};
    end
  end

  // Z += w * zfix(zv) and Psum += pt, with the first half row
  logic        token_clk;
  logic [27:0] zero_sum;
  logic [23:0] probability_sum;

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (first_half_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    zero_sum <= (first_half_tag.first ? 28'd0 : zero_sum) + 28'(weight[0] * value_zero);
    probability_sum <= (first_half_tag.first ? 24'd0 : probability_sum) + 24'(probability);
  end

  // copy bank, folded during the next slot
  logic        copy_clk;
  logic [19:0] copy_sums [128];
  logic [27:0] copy_zero;
  logic [23:0] copy_probability;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_sums <= sums;
    copy_zero <= zero_sum;
    copy_probability <= probability_sum;
  end

  // A[d] = 256 S[d] - Z for the four dimensions of a fold group
  logic [19:0] group_sums [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      group_sums[i] <= copy_sums[4 * fold_group + i];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fold_integer[i] = $signed({2'b00, group_sums[i], 8'd0}) - $signed({2'b00, copy_zero});
    end
  end

  assign fold_probability = copy_probability;

endmodule
