module part_query_register #(
  parameter int LANES = 64
) (
  input  logic          clk,
  input  logic          scan_en,

  input  logic          qry_valid,
  input  logic          qry_bank,
  input  logic [1:0]    qry_word,
  input  logic [255:0]  qry_data,
  input  logic [7:0]    qry_exp,
  input  logic [14:0]   qry_sum,

  input  logic          load_active,
  input  logic          active_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          load_first_half,
  input  logic          load_second_half,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1023:0] active_codes,
  output logic [511:0]  active_half,
  output logic [7:0]    query_exponent [2],
  output logic [14:0]   query_sum [2]
);

  logic [1023:0] bank_codes [2];

  // one gate per word of each bank; the bank is the parity of the head
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic         word_enable;
      logic         word_clk;
      logic [255:0] word_codes;

      assign word_enable = qry_valid && qry_bank == 1'(b) && qry_word == 2'(w);

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_codes <= qry_data;
      end

      assign bank_codes[b][256*w +: 256] = word_codes;

      // the head's Eq and Q come with word 0
      if (w == 0) begin : g_head
        logic [7:0]  exponent;
        logic [14:0] sum;

        always_ff @(posedge word_clk) begin
          exponent <= qry_exp;
          sum <= qry_sum;
        end

        assign query_exponent[b] = exponent;
        assign query_sum[b] = sum;
      end
    end
  end

  // codes of the running QK part, loaded at its first token, so that no bank select
  // stands in front of the dot product and the gather
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_active),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_codes <= bank_codes[active_bank];
  end

  // at 64 lanes, the half of the codes that goes with the half row of the next cycle
  if (LANES == 64) begin : g_half
    logic half_clk;

    clock_gate u_half_gate (
      .clk         (clk),
      .enable      (load_first_half || load_second_half),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      active_half <= load_second_half ? active_codes[1023:512] : active_codes[511:0];
    end
  end else begin : g_no_half
    assign active_half = '0;
  end

endmodule
