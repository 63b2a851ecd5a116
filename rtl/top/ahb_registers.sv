module ahb_registers (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        core_reset,
  output logic        length_request,
  output logic [15:0] length_data,
  input  logic        length_acknowledge,
  input  logic        status_request,
  output logic        status_acknowledge,
  input  logic        snapshot_busy,
  input  logic        snapshot_parked,
  input  logic [31:0] snapshot_steps,
  input  logic [31:0] snapshot_beats,
  input  logic [31:0] snapshot_errors,
  output logic        park_disable
);

  localparam logic [31:0] IDENTIFICATION = 32'h4257_4131;
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_STEP_LEN = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_STEPS = 10'd3;
  localparam logic [9:0] WORD_BEATS = 10'd4;
  localparam logic [9:0] WORD_ERRORS = 10'd5;
  localparam logic [9:0] WORD_CONTROL = 10'd6;

  // crossings
  logic length_taken;
  logic status_ready;

  sync_2ff u_length_acknowledge_sync (
    .clk (hclk),
    .d   (length_acknowledge),
    .q   (length_taken)
  );

  sync_2ff u_status_request_sync (
    .clk (hclk),
    .d   (status_request),
    .q   (status_ready)
  );

  // data phase
  logic       access_valid;
  logic       access_write;
  logic       access_bad_size;
  logic [9:0] access_word;
  logic       error_tail;

  logic transfer;
  logic access_clk;

  assign transfer = hsel && htrans[1] && hready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= transfer;
    end
  end

  // every hclk gate is open during the bus reset, so that the synchronous reset reaches its flops
  clock_gate u_access_gate (
    .clk         (hclk),
    .enable      (transfer || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!hresetn) begin
      access_write <= 1'b0;
      access_bad_size <= 1'b0;
      access_word <= 10'd0;
    end else begin
      access_write <= hwrite;
      access_bad_size <= hsize != 3'd2;
      access_word <= haddr[11:2];
    end
  end

  // a step length is checked in one wait state, because its data arrives too late for the
  // response of the same cycle; every other transfer completes at once
  logic length_pending;
  logic length_write;
  logic length_refused;
  logic length_accept;
  logic length_error;
  logic error_start;

  assign length_pending = length_request || length_taken;
  assign length_write = access_valid && access_write && !access_bad_size && access_word == WORD_STEP_LEN;
  assign length_refused = length_pending || core_reset || hwdata[15:0] == 16'd0;
  assign length_accept = length_write && !length_refused && hresetn;
  assign error_start = (access_valid && access_bad_size) || length_error;

  assign hreadyout = !(length_write || error_start);
  assign hresp = error_start || error_tail;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      length_error <= 1'b0;
      error_tail <= 1'b0;
    end else begin
      length_error <= length_write && length_refused;
      error_tail <= error_start;
    end
  end

  // step length
  logic length_written;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      length_written <= 1'b0;
    end else if (length_accept) begin
      length_written <= 1'b1;
    end
  end

  // A bus reset leaves an accepted length's request up until the core takes it. Dropped, it
  // would read as not pending while the core's acknowledge is still on its way, and that
  // acknowledge would then end the request of the next length.
  always_ff @(posedge hclk) begin
    if (core_reset) begin
      length_request <= 1'b0;
    end else if (length_accept) begin
      length_request <= 1'b1;
    end else if (length_taken) begin
      length_request <= 1'b0;
    end
  end

  // not reset, because the core may still be sampling it after a bus reset
  always_ff @(posedge hclk) begin
    if (length_accept) begin
      length_data <= hwdata[15:0];
    end
  end

  // control, loaded in the data phase on the free hclk
  logic control_write;

  assign control_write = access_valid && access_write && !access_bad_size && access_word == WORD_CONTROL;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      park_disable <= 1'b0;
    end else if (control_write) begin
      park_disable <= hwdata[0];
    end
  end

  // status snapshot
  logic        status_busy;
  logic        status_parked;
  logic [31:0] status_steps;
  logic [31:0] status_beats;
  logic [31:0] status_errors;

  // The acknowledge stays on the free hclk, so that the core's request is taken
  // with no bus transfer. A bus reset drops it, which asks a parked core for
  // its snapshot again.
  logic status_clear;
  logic status_take;
  logic status_clk;

  assign status_clear = !hresetn || core_reset;
  assign status_take = status_ready && !status_acknowledge;

  always_ff @(posedge hclk) begin
    if (status_clear) begin
      status_acknowledge <= 1'b0;
    end else if (status_take) begin
      status_acknowledge <= 1'b1;
    end else if (!status_ready) begin
      status_acknowledge <= 1'b0;
    end
  end

  clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (status_clear || status_take),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // the core's counters are zero while it is in reset
  always_ff @(posedge status_clk) begin
    if (status_clear) begin
      status_busy <= 1'b0;
      status_parked <= 1'b0;
      status_steps <= 32'd0;
      status_beats <= 32'd0;
      status_errors <= 32'd0;
    end else begin
      status_busy <= snapshot_busy;
      status_parked <= snapshot_parked;
      status_steps <= snapshot_steps;
      status_beats <= snapshot_beats;
      status_errors <= snapshot_errors;
    end
  end

  // read data
  always_comb begin
    case (access_word)
      WORD_ID: hrdata = IDENTIFICATION;
      WORD_STEP_LEN: hrdata = {16'd0, length_written ? length_data : 16'd0};
      WORD_STATUS: hrdata = {28'd0, status_parked, status_busy, core_reset, length_pending};
      WORD_STEPS: hrdata = status_steps;
      WORD_BEATS: hrdata = status_beats;
      WORD_ERRORS: hrdata = status_errors;
      WORD_CONTROL: hrdata = {31'd0, park_disable};
      default: hrdata = 32'd0;
    endcase
  end

endmodule
