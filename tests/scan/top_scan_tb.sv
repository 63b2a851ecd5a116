`timescale 1ns/1ps

module top_scan_tb;

  logic        clk;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // both clocks shift at 10 ns; functional inputs and resets float
  berwick_attn dut (
    .core_clk (clk),
    .hclk     (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_shift #(.CHAINS(20), .PARTITION_CHAINS(16)) shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
