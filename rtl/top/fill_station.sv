module fill_station (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   valid_in,
  input  logic [1:0]   kind_in,
  input  logic         buffer_in,
  input  logic [6:0]   index_in,
  input  logic [511:0] data_in,
  output logic [1:0]   valid,
  output logic [1:0]   kind,
  output logic         buffer,
  output logic [6:0]   index,
  output logic [511:0] data
);

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|valid_in),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 2'd0;
    end else begin
      valid <= valid_in;
    end
  end

  always_ff @(posedge data_clk) begin
    kind <= kind_in;
    buffer <= buffer_in;
    index <= index_in;
    data <= data_in;
  end

endmodule
