module part_value_accumulator
  import attn_part_pkg::*;
#(
  parameter int LANES = 64,
  parameter int WEIGHT_COPIES = LANES / 4
) (
  input  logic               clk,
  input  logic               scan_en,

  input  logic [4*LANES-1:0] value_codes,
  /* verilator lint_off UNUSEDSIGNAL */
  input  token_tag_t         weight_tag,
  input  token_tag_t         first_half_tag,
  input  token_tag_t         second_half_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]         weight [WEIGHT_COPIES],
  input  logic [20:0]        zero_term,
  input  logic [16:0]        probability,
  input  logic               copy,

  input  logic [4:0]         fold_group,
  output logic signed [29:0] fold_integer [4],
  output logic [23:0]        fold_probability
);

  // lanes of the current half row; the weight and the first-token flag come in copies,
  // one for each group of lanes, and hold for the whole token
  localparam int GROUP = LANES / WEIGHT_COPIES;

  logic        flag_clk;
  logic        first_copy [WEIGHT_COPIES];
  logic [12:0] operand [LANES];
  logic [13:0] lane_low [LANES];
  logic [12:0] low [128];
  logic [6:0]  high [128];

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (weight_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    for (int c = 0; c < WEIGHT_COPIES; c++) begin
      first_copy[c] <= weight_tag.first;
    end
  end

  // S[d] += w * vcode[d], starting afresh at token 0. The sum is split: the lane adds into
  // the low 13 bits, and the carry reaches the upper 7 bits on the next cycle, before the
  // next token of the same half.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_low[i] = {1'b0, first_copy[i / GROUP] ? 13'd0 : operand[i]} + 14'(weight[i / GROUP] * value_codes[4*i +: 4]);
    end
  end

  // carries and upper bits, one set for each half
  logic add [2];

  assign add[0] = first_half_tag.valid;
  assign add[1] = second_half_tag.valid;

  for (genvar h = 0; h < 128 / LANES; h++) begin : g_upper
    logic carry_clk;
    logic high_clk;
    logic add_first;
    logic carry_pending;

    assign add_first = add[h] && ((h == 0) ? first_half_tag.first : second_half_tag.first);

    always_ff @(posedge clk) begin
      carry_pending <= add[h];
    end

    clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (add[h]),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (add_first || carry_pending),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic       lane_carry;
      logic [6:0] lane_high;

      always_ff @(posedge carry_clk) begin
        lane_carry <= lane_low[i][13];
      end

      always_ff @(posedge high_clk) begin
        lane_high <= add_first ? 7'd0 : lane_high + {6'd0, lane_carry};
      end

      assign high[h * LANES + i] = lane_high;
    end
  end

  // low bits
  if (LANES == 128) begin : g_full
    logic low_clk;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (add[0]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic [12:0] lane_sum;

      always_ff @(posedge low_clk) begin
        lane_sum <= lane_low[i][12:0];
      end

      assign operand[i] = lane_sum;
      assign low[i] = lane_sum;
    end
  end else begin : g_half
    logic low_clk;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (add[0] || add[1]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    // The two halves' low sums of a lane take turns in a pair of registers, so that the
    // adder always reads the same one: each add writes its sum into the second and moves
    // the second into the first. Between tokens the first holds dimension i and the
    // second dimension i + 64.
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic [12:0] lane_next;
      logic [12:0] lane_other;

      always_ff @(posedge low_clk) begin
        lane_next <= lane_other;
        lane_other <= lane_low[i][12:0];
      end

      assign operand[i] = lane_next;
      assign low[i] = lane_next;
      assign low[i + LANES] = lane_other;
    end
  end

  // Psum += pt with the first half row, and Z += w * zfix(zv) a cycle later, from the
  // registered product
  logic        probability_clk;
  logic        zero_clk;
  logic [23:0] probability_sum;
  logic [27:0] zero_sum;

  clock_gate u_probability_gate (
    .clk         (clk),
    .enable      (first_half_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (probability_clk)
  );

  clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (second_half_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (zero_clk)
  );

  always_ff @(posedge probability_clk) begin
    probability_sum <= (first_half_tag.first ? 24'd0 : probability_sum) + 24'(probability);
  end

  always_ff @(posedge zero_clk) begin
    zero_sum <= (second_half_tag.first ? 28'd0 : zero_sum) + 28'(zero_term);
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
    for (int d = 0; d < 128; d++) begin
      copy_sums[d] <= {high[d], low[d]};
    end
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
