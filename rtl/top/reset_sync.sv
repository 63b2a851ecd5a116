module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b1;
      reset <= 1'b1;
    end else begin
      first <= 1'b0;
      reset <= first;
    end
  end

endmodule
