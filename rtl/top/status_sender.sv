module status_sender (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        busy,
  input  logic        parked,
  input  logic        quiet,
  input  logic [31:0] steps,
  input  logic [31:0] beats,
  input  logic [31:0] errors,
  output logic        status_request,
  input  logic        status_acknowledge,
  output logic        settled,
  output logic        snapshot_busy,
  output logic        snapshot_parked,
  output logic [31:0] snapshot_steps,
  output logic [31:0] snapshot_beats,
  output logic [31:0] snapshot_errors
);

  logic acknowledge;
  logic load;
  logic keep;
  logic snapshot_current;

  // ahead of the park gate, so that a falling acknowledge wakes the engine
  sync_2ff u_acknowledge_sync (
    .clk (free_clk),
    .d   (status_acknowledge),
    .q   (acknowledge)
  );

  // A reset on the bus side drops the acknowledge at any point, and its synchronized copy of the
  // request can then show one that was dropped here up to three hclk cycles before. The snapshot
  // is reloaded only once that copy has caught up, so that such a stale request takes the old one.
  localparam logic [3:0] GUARD_CYCLES = 4'd10;

  logic [3:0] guard;

  always_ff @(posedge clk) begin
    if (reset || status_request) begin
      guard <= 4'd0;
    end else if (guard != GUARD_CYCLES) begin
      guard <= guard + 4'd1;
    end
  end

  assign load = !status_request && !acknowledge && guard == GUARD_CYCLES;

  // A snapshot taken while the engine was quiet stays current until it wakes,
  // so its request is held high after the acknowledge and the handshake rests.
  // The bus side asks for it again by dropping the acknowledge.
  assign keep = snapshot_current && quiet;
  assign settled = status_request && acknowledge && keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_current <= 1'b0;
    end else if (load) begin
      snapshot_current <= quiet;
    end else if (!quiet) begin
      snapshot_current <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else if (load) begin
      status_request <= 1'b1;
    end else if (acknowledge && !keep) begin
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
