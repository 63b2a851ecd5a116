module status_sender (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        busy,
  input  logic        parked,
  input  logic [31:0] steps,
  input  logic [31:0] beats,
  input  logic [31:0] errors,
  output logic        status_request,
  input  logic        status_acknowledge,
  output logic        snapshot_busy,
  output logic        snapshot_parked,
  output logic [31:0] snapshot_steps,
  output logic [31:0] snapshot_beats,
  output logic [31:0] snapshot_errors
);

  logic acknowledge;
  logic load;

  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (acknowledge)
  );

  assign load = !status_request && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else if (load) begin
      status_request <= 1'b1;
    end else if (acknowledge) begin
      status_request <= 1'b0;
    end
  end

  // held while the request is high
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_busy <= busy;
    snapshot_parked <= parked;
    snapshot_steps <= steps;
    snapshot_beats <= beats;
    snapshot_errors <= errors;
  end

endmodule
