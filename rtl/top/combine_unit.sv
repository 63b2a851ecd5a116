module combine_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   partial_valid,
  input  logic [511:0] partial_data,
  input  logic         stats_issue,
  input  logic         read_space,
  output logic         read_issue,
  output logic [5:0]   read_index,
  output logic [127:0] read_factors,
  output logic         push,
  output logic [255:0] push_data,
  output logic         push_last,
  output logic         readout_done
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] MAXIMUM = 3'd1;
  localparam logic [2:0] EXPONENT = 3'd2;
  localparam logic [2:0] SUM = 3'd3;
  localparam logic [2:0] RECIPROCAL = 3'd4;
  localparam logic [2:0] HOLD = 3'd5;
  localparam logic [2:0] FACTOR = 3'd6;
  localparam logic [2:0] FINISH = 3'd7;

  // input registers
  logic [3:0]   input_valid;
  logic [511:0] input_data;
  logic         input_clk;
  logic         beat;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (|partial_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 4'd0;
    end else begin
      input_valid <= partial_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= partial_data;
  end

  // the partitions answer in lockstep
  assign beat = &input_valid;

  // statistics of the eight heads; the current head is the oldest entry
  logic         stats_pending;
  logic [2:0]   stats_count;
  logic         stats_beat;
  logic         advance;
  logic         stats_clk;
  logic [259:0] stats [8];
  logic [31:0]  maximum_in [4];
  logic [31:0]  sum_in [4];
  logic [3:0]   valid_in;

  assign stats_beat = beat && stats_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      stats_pending <= 1'b0;
      stats_count <= 3'd0;
    end else if (stats_issue) begin
      stats_pending <= 1'b1;
      stats_count <= 3'd0;
    end else if (stats_beat) begin
      stats_count <= stats_count + 3'd1;
      stats_pending <= stats_count != 3'd7;
    end
  end

  clock_gate u_stats_gate (
    .clk         (clk),
    .enable      (stats_beat || advance),
    .test_enable (scan_en),
    .gated_clk   (stats_clk)
  );

  always_ff @(posedge stats_clk) begin
    for (int p = 0; p < 4; p++) begin
      stats[0][65*p +: 65] <= input_data[128*p +: 65];
    end
    for (int k = 1; k < 8; k++) begin
      stats[k] <= stats[k-1];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      maximum_in[p] = stats[7][65*p +: 32];
      sum_in[p] = stats[7][65*p + 32 +: 32];
      valid_in[p] = stats[7][65*p + 64];
    end
  end

  // b > a, zero exponent fields taken as zeros of either sign
  function automatic logic greater(logic [31:0] b, logic [31:0] a);
    logic a_zero;
    logic b_zero;
    logic a_negative;
    logic b_negative;
    logic [30:0] a_magnitude;
    logic [30:0] b_magnitude;

    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_negative = a[31] && !a_zero;
    b_negative = b[31] && !b_zero;
    a_magnitude = a_zero ? 31'd0 : a[30:0];
    b_magnitude = b_zero ? 31'd0 : b[30:0];
    if (a_negative != b_negative) begin
      return a_negative;
    end
    return b_negative ? b_magnitude < a_magnitude : b_magnitude > a_magnitude;
  endfunction

  // per-head control
  logic [2:0] phase;
  logic [4:0] cycle;
  logic [2:0] head;
  logic       found;
  logic [3:0] reads_left;
  logic [2:0] read_head;
  logic [2:0] read_beat;
  logic [3:0] spacing;
  logic       reciprocal_start;
  logic       reciprocal_done;
  logic [1:0] slot;

  assign slot = cycle[1:0];
  assign advance = phase == FACTOR && cycle == 5'd7;
  assign reciprocal_start = phase == SUM && cycle == 5'd16;
  assign read_issue = reads_left != 4'd0 && read_space && spacing == 4'd0;
  assign read_index = {read_head, read_beat};

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      cycle <= 5'd0;
      head <= 3'd0;
      reads_left <= 4'd0;
      spacing <= 4'd0;
    end else begin
      cycle <= cycle + 5'd1;
      case (phase)
        IDLE: begin
          if (stats_beat && stats_count == 3'd7) begin
            phase <= MAXIMUM;
            cycle <= 5'd0;
            head <= 3'd0;
          end
        end
        MAXIMUM: begin
          if (cycle == 5'd3) begin
            phase <= EXPONENT;
            cycle <= 5'd0;
          end
        end
        EXPONENT: begin
          if (cycle == 5'd15) begin
            phase <= SUM;
            cycle <= 5'd0;
          end
        end
        SUM: begin
          if (cycle == 5'd16) begin
            phase <= RECIPROCAL;
          end
        end
        RECIPROCAL: begin
          if (reciprocal_done) begin
            phase <= HOLD;
          end
        end
        HOLD: begin
          if (reads_left == 4'd0) begin
            phase <= FACTOR;
            cycle <= 5'd0;
          end
        end
        FACTOR: begin
          if (cycle == 5'd7) begin
            head <= head + 3'd1;
            phase <= head == 3'd7 ? FINISH : MAXIMUM;
            cycle <= 5'd0;
          end
        end
        default: begin
          if (readout_done) begin
            phase <= IDLE;
          end
        end
      endcase

      // each read takes the sum lanes for 12 cycles and a free result entry
      if (advance) begin
        reads_left <= 4'd8;
        read_head <= head;
        read_beat <= 3'd0;
      end else if (read_issue) begin
        reads_left <= reads_left - 4'd1;
        read_beat <= read_beat + 3'd1;
      end
      if (read_issue) begin
        spacing <= 4'd11;
      end else if (spacing != 4'd0) begin
        spacing <= spacing - 4'd1;
      end
    end
  end

  // shared arithmetic behind operand registers, clocked while a head is worked on
  logic        process_clk;
  logic [31:0] adder_a;
  logic [31:0] adder_b;
  logic [31:0] adder_a_q;
  logic [31:0] adder_b_q;
  logic        adder_subtract_q;
  logic [31:0] adder_y;
  logic [16:0] power;
  logic [31:0] power_float;
  logic [31:0] weight;
  logic [31:0] multiplier_a;
  logic [31:0] multiplier_b;
  logic [31:0] multiplier_a_q;
  logic [31:0] multiplier_b_q;
  logic [31:0] multiplier_y;
  logic [31:0] reciprocal;
  logic [31:0] maximum;
  logic [31:0] weights [4];
  logic [31:0] products [4];
  logic [1:0]  weight_slot;
  logic [1:0]  product_slot;
  logic [1:0]  sum_slot;

  // one more edge after the reciprocal is done clears its done flag
  clock_gate u_process_gate (
    .clk         (clk),
    .enable      (reset || reciprocal_done || phase == MAXIMUM || phase == EXPONENT || phase == SUM || phase == RECIPROCAL || phase == FACTOR),
    .test_enable (scan_en),
    .gated_clk   (process_clk)
  );

  assign weight_slot = 2'(cycle - 5'd8);
  assign product_slot = 2'(cycle - 5'd12);
  assign sum_slot = cycle[3:2];

  // an operand chosen in cycle c gives its adder or multiplier result in cycle c + 4
  always_comb begin
    if (phase == EXPONENT) begin
      adder_a = maximum_in[slot];
      adder_b = maximum;
      multiplier_a = sum_in[weight_slot];
      multiplier_b = weight;
    end else begin
      adder_a = cycle == 5'd0 ? 32'd0 : adder_y;
      adder_b = valid_in[sum_slot] ? products[sum_slot] : 32'd0;
      multiplier_a = weights[slot];
      multiplier_b = reciprocal;
    end
  end

  always_ff @(posedge process_clk) begin
    adder_a_q <= adder_a;
    adder_b_q <= adder_b;
    adder_subtract_q <= phase == EXPONENT;
    multiplier_a_q <= multiplier_a;
    multiplier_b_q <= multiplier_b;
  end

  fp32_add u_adder (
    .clk      (process_clk),
    .a        (adder_a_q),
    .b        (adder_b_q),
    .subtract (adder_subtract_q),
    .y        (adder_y)
  );

  exp2_fixed u_power (
    .clk (process_clk),
    .x   (adder_y),
    .y   (power)
  );

  fp32_from_int #(
    .WIDTH (18)
  ) u_power_float (
    .clk (process_clk),
    .n   ({1'b0, power}),
    .y   (power_float)
  );

  // 2^-16 scaling is exact, and the integer is never below 1 when not zero
  assign weight = power_float[30:23] == 8'd0 ? 32'd0 : {power_float[31], power_float[30:23] - 8'd16, power_float[22:0]};

  fp32_mul u_multiplier (
    .clk (process_clk),
    .a   (multiplier_a_q),
    .b   (multiplier_b_q),
    .y   (multiplier_y)
  );

  fp32_reciprocal u_reciprocal (
    .clk   (process_clk),
    .reset (reset),
    .start (reciprocal_start),
    .a     (adder_y),
    .done  (reciprocal_done),
    .y     (reciprocal)
  );

  // M over the valid partitions in order, then e_i, l_i e_i, L and f_i
  always_ff @(posedge process_clk) begin
    if (phase == MAXIMUM) begin
      if (valid_in[slot] && (cycle == 5'd0 || !found || greater(maximum_in[slot], maximum))) begin
        maximum <= maximum_in[slot];
        found <= 1'b1;
      end else if (cycle == 5'd0) begin
        found <= 1'b0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (phase == EXPONENT && cycle >= 5'd8 && cycle <= 5'd11 && weight_slot == 2'(p)) begin
        weights[p] <= weight;
      end
      if (phase == EXPONENT && cycle >= 5'd12 && product_slot == 2'(p)) begin
        products[p] <= multiplier_y;
      end
      if (phase == FACTOR && cycle >= 5'd4 && slot == 2'(p)) begin
        read_factors[32*p +: 32] <= valid_in[p] ? multiplier_y : 32'd0;
      end
    end
  end

  // four-way sum in partition order, with one adder per lane taking the three additions of each
  // partial beat 4 cycles apart and interleaving the four beats of a read
  logic        read_beat_in;
  logic [1:0]  partial_in;
  logic [11:0] sum_valid;
  logic [1:0]  sum_partial [12];
  logic        sum_clk;
  logic [63:0] rounded;
  logic [63:0] pack [3];
  logic [5:0]  result_count;
  logic        first_step;
  logic        second_step;
  logic [1:0]  second_partial;
  logic [1:0]  third_partial;
  logic [1:0]  done_partial;
  logic [255:0] later [4];

  assign read_beat_in = beat && !stats_pending;
  assign first_step = read_beat_in;
  assign second_step = sum_valid[3];
  assign second_partial = sum_partial[3];
  assign third_partial = sum_partial[7];
  assign done_partial = sum_partial[11];

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_in <= 2'd0;
      sum_valid <= 12'd0;
      result_count <= 6'd0;
    end else begin
      sum_valid <= {sum_valid[10:0], read_beat_in};
      if (read_beat_in) begin
        partial_in <= partial_in + 2'd1;
      end
      if (push) begin
        result_count <= result_count + 6'd1;
      end
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (read_beat_in || |sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_partial[0] <= partial_in;
    for (int k = 1; k < 12; k++) begin
      sum_partial[k] <= sum_partial[k-1];
    end
  end

  // the third and fourth partitions' values of each beat wait for their turn
  for (genvar j = 0; j < 4; j++) begin : g_later
    logic         later_clk;
    logic [255:0] held;

    clock_gate u_later_gate (
      .clk         (clk),
      .enable      (read_beat_in && partial_in == 2'(j)),
      .test_enable (scan_en),
      .gated_clk   (later_clk)
    );

    always_ff @(posedge later_clk) begin
      held <= input_data[511:256];
    end

    assign later[j] = held;
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] total;
    logic [32:0] round_sum;

    always_ff @(posedge sum_clk) begin
      if (first_step) begin
        operand_a <= input_data[32*k +: 32];
        operand_b <= input_data[128 + 32*k +: 32];
      end else if (second_step) begin
        operand_a <= total;
        operand_b <= later[second_partial][32*k +: 32];
      end else begin
        operand_a <= total;
        operand_b <= later[third_partial][128 + 32*k +: 32];
      end
    end

    fp32_add u_adder (
      .clk      (sum_clk),
      .a        (operand_a),
      .b        (operand_b),
      .subtract (1'b0),
      .y        (total)
    );

    // round to bf16, nearest even
    assign round_sum = {1'b0, total} + 33'h7FFF + {32'd0, total[16]};
    assign rounded[16*k +: 16] = round_sum[31:16];
  end

  // four partial beats make one result beat
  always_ff @(posedge sum_clk) begin
    for (int j = 0; j < 3; j++) begin
      if (sum_valid[11] && done_partial == 2'(j)) begin
        pack[j] <= rounded;
      end
    end
  end

  assign push = sum_valid[11] && done_partial == 2'd3;
  assign push_data = {rounded, pack[2], pack[1], pack[0]};
  assign push_last = result_count == 6'd63;
  assign readout_done = push && push_last;

endmodule
