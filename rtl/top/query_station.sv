module query_station (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic         bank_in,
  input  logic [1:0]   word_in,
  input  logic [255:0] data_in,
  input  logic [7:0]   exponent_in,
  input  logic [14:0]  sum_in,
  output logic         valid,
  output logic         bank,
  output logic [1:0]   word,
  output logic [255:0] data,
  output logic [7:0]   exponent,
  output logic [14:0]  sum
);

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_in;
    end
  end

  always_ff @(posedge data_clk) begin
    bank <= bank_in;
    word <= word_in;
    data <= data_in;
    exponent <= exponent_in;
    sum <= sum_in;
  end

endmodule
