module query_quantizer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic [63:0]  exponents,
  input  logic [255:0] read_data,
  output logic         buffer_enable,
  output logic         buffer_write,
  output logic [5:0]   buffer_address,
  output logic [255:0] codes,
  output logic         busy,
  output logic         done,
  output logic [119:0] sums
);

  // raw words 2c and 2c + 1 are read, then code word c - 1 is written over a raw word already read
  logic       active;
  logic [1:0] phase;
  logic [5:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      phase <= 2'd0;
      word <= 6'd0;
    end else if (start) begin
      active <= 1'b1;
      phase <= 2'd0;
      word <= 6'd0;
    end else if (active) begin
      if (phase == 2'd2) begin
        phase <= 2'd0;
        word <= word + 6'd1;
        active <= word != 6'd32;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  logic read;

  assign read = active && phase != 2'd2 && word != 6'd32;
  assign buffer_write = phase == 2'd2;
  assign buffer_enable = active && (read || (buffer_write && word != 6'd0));
  assign buffer_address = buffer_write ? word - 6'd1 : {word[4:0], phase[0]};

  // read data arrives two cycles after the read
  logic       read1_valid;
  logic [5:0] read1_word;
  logic       read2_valid;
  logic [5:0] read2_word;
  logic       stage1_valid;
  logic [5:0] stage1_word;
  logic       stage2_valid;
  logic [5:0] stage2_word;
  logic       stage3_valid;
  logic [5:0] stage3_word;
  logic       stage4_valid;
  logic [5:0] stage4_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      read1_valid <= read;
      read2_valid <= read1_valid;
      stage1_valid <= read2_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= stage4_valid && stage4_word == 6'd63;
    end
  end

  logic data_clk;

  assign busy = active || read1_valid || read2_valid || stage1_valid || stage2_valid || stage3_valid || stage4_valid;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // the head's maximum exponent, aligned with its read data
  logic [7:0] head_exponent;

  always_ff @(posedge data_clk) begin
    read1_word <= {word[4:0], phase[0]};
    read2_word <= read1_word;
    head_exponent <= exponents[8*read1_word[5:3] +: 8];
    stage1_word <= read2_word;
    stage2_word <= stage1_word;
    stage3_word <= stage2_word;
    stage4_word <= stage3_word;
  end

  // shift the significand by Eq - e
  logic [7:0]  stage1_shifted [16];
  logic [15:0] stage1_negative;
  logic [15:0] stage1_zero;

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0] exponent;
      logic [7:0] distance;

      exponent = read_data[16*i + 7 +: 8];
      distance = head_exponent - exponent;
      stage1_shifted[i] <= {1'b1, read_data[16*i +: 7]} >> distance[2:0];
      stage1_negative[i] <= read_data[16*i + 15];
      stage1_zero[i] <= exponent == 8'd0 || distance[7:3] != 5'd0;
    end
  end

  // round half up, limit to 127 and apply the sign
  logic [127:0] next_codes;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0] magnitude;

      magnitude = {1'b0, stage1_shifted[i][7:1]} + {7'd0, stage1_shifted[i][0]};
      if (stage1_zero[i]) begin
        magnitude = 8'd0;
      end else if (magnitude[7]) begin
        magnitude = 8'd127;
      end
      next_codes[8*i +: 8] = stage1_negative[i] ? -magnitude : magnitude;
    end
  end

  // the latest half's codes feed the write data and the code sum, while the first half waits
  logic [127:0] half_codes;
  logic [127:0] first_codes;

  always_ff @(posedge data_clk) begin
    half_codes <= next_codes;
    if (stage1_valid && !stage1_word[0]) begin
      first_codes <= next_codes;
    end
  end

  assign codes = {half_codes, first_codes};

  // code sum per head: quarters, halves, then the head total
  logic [9:0]   stage3_quarter [4];
  logic [10:0]  stage4_half [2];

  always_ff @(posedge data_clk) begin
    for (int q = 0; q < 4; q++) begin
      stage3_quarter[q] <= 10'($signed(half_codes[32*q +: 8])) + 10'($signed(half_codes[32*q + 8 +: 8])) + 10'($signed(half_codes[32*q + 16 +: 8])) + 10'($signed(half_codes[32*q + 24 +: 8]));
    end
    for (int h = 0; h < 2; h++) begin
      stage4_half[h] <= 11'($signed(stage3_quarter[2*h])) + 11'($signed(stage3_quarter[2*h + 1]));
    end
  end

  logic [14:0] head_sum;

  assign head_sum = stage4_word[2:0] == 3'd0 ? 15'd0 : sums[15*stage4_word[5:3] +: 15];

  always_ff @(posedge data_clk) begin
    for (int h = 0; h < 8; h++) begin
      if (stage4_valid && stage4_word[5:3] == 3'(h)) begin
        sums[15*h +: 15] <= head_sum + 15'($signed(stage4_half[0])) + 15'($signed(stage4_half[1]));
      end
    end
  end

endmodule
