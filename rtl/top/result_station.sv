module result_station (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   valid_in,
  input  logic [1:0]   tick_in,
  input  logic [255:0] data_in,
  output logic [1:0]   valid,
  output logic [1:0]   tick,
  output logic [255:0] data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 2'd0;
      tick <= 2'd0;
    end else begin
      valid <= valid_in;
      tick <= tick_in;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic         data_clk;
    logic [127:0] side_data;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (valid_in[s]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      side_data <= data_in[128*s +: 128];
    end

    assign data[128*s +: 128] = side_data;
  end

endmodule
