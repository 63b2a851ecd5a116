module part_outlier_gather
  import attn_part_pkg::*;
(
  input  logic               clk,
  input  logic [63:0]        outlier_data [2],
  input  logic [511:0]       key_row,
  input  logic [1023:0]      codes,
  /* verilator lint_off UNUSEDSIGNAL */
  input  token_tag_t         first_word_tag,
  input  token_tag_t         gather_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [15:0] dot_outlier,
  output logic signed [9:0]  sum_outlier,
  output logic [31:0]        value_sum
);

  // first outlier word, held while the second is read
  logic [63:0] first_word;

  always_ff @(posedge clk) begin
    if (first_word_tag.valid) begin
      first_word <= outlier_data[first_word_tag.buffer];
    end
  end

  // token t's list starts at bit 96t, so odd tokens start in the upper half of a word
  logic [63:0]   second_word;
  logic [95:0]   list;

  assign second_word = outlier_data[gather_tag.buffer];
  assign list = gather_tag.token[0] ? {second_word, first_word[63:32]} : {second_word[31:0], first_word};

  // entries of the list
  logic       list_valid [4];
  logic [6:0] list_channel [4];
  logic [15:0] list_value [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      list_valid[i] <= list[24*i+23];
      list_channel[i] <= list[24*i+16 +: 7];
      list_value[i] <= list[24*i +: 16];
    end
  end

  // gather the query and key codes at the listed channels
  logic              entry_valid [4];
  logic signed [7:0] entry_query [4];
  logic [3:0]        entry_key [4];
  logic [15:0]       entry_value [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      entry_valid[i] <= list_valid[i];
      entry_query[i] <= codes[8*list_channel[i] +: 8];
      entry_key[i] <= key_row[4*list_channel[i] +: 4];
      entry_value[i] <= list_value[i];
    end
  end

  // products of the entries
  logic              product_valid [4];
  logic signed [7:0] product_query [4];
  logic signed [11:0] product_key [4];
  logic              product_sign [4];
  logic [7:0]        product_exponent [4];
  logic [14:0]       product_significand [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [6:0] magnitude;
      magnitude = entry_query[i][7] ? 7'(-entry_query[i]) : entry_query[i][6:0];
      product_valid[i] <= entry_valid[i] && magnitude != 7'd0 && entry_value[i][14:7] != 8'd0;
      product_query[i] <= entry_valid[i] ? entry_query[i] : 8'sd0;
      product_key[i] <= entry_valid[i] ? 12'(entry_query[i] * $signed({1'b0, entry_key[i]})) : 12'sd0;
      product_sign[i] <= entry_query[i][7] ^ entry_value[i][15];
      product_exponent[i] <= entry_value[i][14:7];
      product_significand[i] <= magnitude * {1'b1, entry_value[i][6:0]};
    end
  end

  // outlier sums, and the products q[c] * v as FP32, which are exact
  logic [31:0] product [4];

  always_ff @(posedge clk) begin
    logic signed [15:0] dot_sum;
    logic signed [9:0]  code_sum;
    dot_sum = '0;
    code_sum = '0;
    for (int i = 0; i < 4; i++) begin
      dot_sum = dot_sum + 16'(product_key[i]);
      code_sum = code_sum + 10'(product_query[i]);
    end
    dot_outlier <= dot_sum;
    sum_outlier <= code_sum;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0]  shift;
      logic [13:0] normalized;
      shift = 3'd7;
      for (int b = 7; b <= 14; b++) begin
        if (product_significand[i][b]) begin
          shift = 3'(14 - b);
        end
      end
      normalized = 14'(product_significand[i] << shift);
      if (!product_valid[i]) begin
        product[i] <= 32'd0;
      end else begin
        product[i] <= {product_sign[i], product_exponent[i] + 8'd7 - {5'd0, shift}, normalized, 9'd0};
      end
    end
  end

  // P = (p0 + p1) + (p2 + p3), with adders of three stages, because P has time to spare
  logic [31:0] low_pair;
  logic [31:0] high_pair;

  fp32_add u_low_pair (
    .clk      (clk),
    .a        (product[0]),
    .b        (product[1]),
    .subtract (1'b0),
    .y        (low_pair)
  );

  fp32_add u_high_pair (
    .clk      (clk),
    .a        (product[2]),
    .b        (product[3]),
    .subtract (1'b0),
    .y        (high_pair)
  );

  fp32_add u_pair_sum (
    .clk      (clk),
    .a        (low_pair),
    .b        (high_pair),
    .subtract (1'b0),
    .y        (value_sum)
  );

endmodule
