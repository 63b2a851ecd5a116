`timescale 1ns/1ps

// a command, beat or word in an input register keeps the partition's clock for the edge after
module partition_clock_check (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic fill_valid_q,
  input logic qry_valid_q,
  input logic cmd_valid_q,
  input logic clock_enable
);

  bit waiting = 0;
  string held = "";

  // the gate's latch is open while the clock is low, so the enable is read at the falling edge
  always @(negedge clk) begin
    if (waiting && clock_enable !== 1'b1 && rst !== 1'b1 && scan_en !== 1'b1)
      $error("%m: partition clock stopped with %s in its input register", held);
    waiting = fill_valid_q === 1'b1 || qry_valid_q === 1'b1 || cmd_valid_q === 1'b1;
    held = fill_valid_q === 1'b1 ? "a fill beat" : qry_valid_q === 1'b1 ? "a query word" : "a command";
  end

endmodule

bind attn_part partition_clock_check u_clock_check (
  .clk          (core_clk),
  .rst          (rst),
  .scan_en      (scan_en),
  .fill_valid_q (fill_valid_q),
  .qry_valid_q  (qry_valid_q),
  .cmd_valid_q  (cmd_valid_q),
  .clock_enable (clock_enable)
);
