`timescale 1ns/1ps

// read data stays in the wrapper's capture register until the next read
module sram_capture_check #(parameter int WIDTH = 64) (
  input logic clk,
  input logic ce,
  input logic we,
  input logic [WIDTH-1:0] rdata
);

  bit read_pending = 0;
  bit capture = 0;
  bit started = 0;
  logic [WIDTH-1:0] held;

  // ce and we are sampled as they stood before the edge
  always @(posedge clk) begin
    capture = read_pending;
    read_pending = ce === 1'b1 && we === 1'b0;
  end

  always @(negedge clk) begin
    if (started && !capture && rdata !== held)
      $error("%m: capture register changed with no read: %h after %h", rdata, held);
    if (capture)
      started = 1;
    held = rdata;
  end

endmodule

bind sram_128x64 sram_capture_check #(.WIDTH(64)) u_capture_check (.clk(clk), .ce(ce), .we(we), .rdata(rdata));
bind sram_256x64 sram_capture_check #(.WIDTH(64)) u_capture_check (.clk(clk), .ce(ce), .we(we), .rdata(rdata));
bind sram_256x128 sram_capture_check #(.WIDTH(128)) u_capture_check (.clk(clk), .ce(ce), .we(we), .rdata(rdata));
bind sram_64x256 sram_capture_check #(.WIDTH(256)) u_capture_check (.clk(clk), .ce(ce), .we(we), .rdata(rdata));
