module length_receiver (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        reset,
  input  logic        length_request,
  input  logic [15:0] length_data,
  output logic        length_acknowledge,
  output logic        pending_valid,
  output logic [15:0] pending_length,
  input  logic        pending_take,
  output logic        request,
  output logic        quiet
);

  logic capture;

  // ahead of the park gate, so that a request wakes the engine
  sync_2ff u_request_sync (
    .clk (free_clk),
    .d   (length_request),
    .q   (request)
  );

  assign capture = request && !length_acknowledge;

  // the acknowledge stays high while the length waits, so the bus side reads it as pending
  always_ff @(posedge clk) begin
    if (reset) begin
      length_acknowledge <= 1'b0;
      pending_valid <= 1'b0;
    end else if (capture) begin
      length_acknowledge <= 1'b1;
      pending_valid <= 1'b1;
    end else begin
      if (pending_take) begin
        pending_valid <= 1'b0;
      end
      if (!request && !pending_valid) begin
        length_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      pending_length <= length_data;
    end
  end

  // a length that waits for a free slot holds the acknowledge high without a change
  assign quiet = !request && length_acknowledge == pending_valid;

endmodule
