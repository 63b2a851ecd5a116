module park_controller #(
  parameter int IDLE_CYCLES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic fill_wake,
  input  logic query_wake,
  input  logic length_wake,
  input  logic idle,
  input  logic hold_open,
  output logic park_open
);

  logic [$clog2(IDLE_CYCLES)-1:0] count;
  logic                           quiet;
  logic                           count_full;
  logic                           open;

  assign quiet = idle && !fill_wake && !query_wake && !length_wake && !hold_open;
  assign count_full = count == ($clog2(IDLE_CYCLES))'(IDLE_CYCLES - 1);

  // idle cycles in a row
  always_ff @(posedge clk) begin
    if (reset || !quiet) begin
      count <= '0;
    end else if (!count_full) begin
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b1;
    end else begin
      open <= !(quiet && count_full);
    end
  end

  // The pin registers' valids bypass the count and the register, so that the
  // gate passes the edge after a captured beat. Keep this to one gate level:
  // its budget is one period from the pin registers' clock latency.
  assign park_open = open || fill_wake || query_wake;

endmodule
