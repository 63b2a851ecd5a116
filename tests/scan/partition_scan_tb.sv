`timescale 1ns/1ps

module partition_scan_tb;

  logic       clk;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // functional inputs float, so nothing but the chains can reach the outputs
  attn_part dut (
    .core_clk (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_shift #(.CHAINS(4)) shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
