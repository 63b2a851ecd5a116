module command_station (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        reset_in,
  input  logic        valid_in,
  input  logic [2:0]  op_in,
  input  logic        qk_enable_in,
  input  logic [2:0]  qk_head_in,
  input  logic        pv_enable_in,
  input  logic [2:0]  pv_head_in,
  input  logic [5:0]  index_in,
  input  logic [1:0]  qk_buffer_in,
  input  logic [15:0] qk_count_in,
  input  logic [1:0]  pv_buffer_in,
  input  logic [15:0] pv_count_in,
  input  logic [63:0] factor_in,
  output logic        partition_reset,
  output logic [1:0]  valid,
  output logic [5:0]  op,
  output logic [1:0]  qk_enable,
  output logic [5:0]  qk_head,
  output logic [1:0]  pv_enable,
  output logic [5:0]  pv_head,
  output logic [11:0] index,
  output logic [1:0]  qk_buffer,
  output logic [15:0] qk_count,
  output logic [1:0]  pv_buffer,
  output logic [15:0] pv_count,
  output logic [63:0] factor
);

  // the core reset takes the same station as the commands
  always_ff @(posedge clk) begin
    partition_reset <= reset_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 2'd0;
    end else begin
      valid <= {2{valid_in}};
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // one register set per partition, so per-partition fields reach only their own
  for (genvar s = 0; s < 2; s++) begin : g_side
    always_ff @(posedge data_clk) begin
      op[3*s +: 3] <= op_in;
      qk_enable[s] <= qk_enable_in;
      qk_head[3*s +: 3] <= qk_head_in;
      pv_enable[s] <= pv_enable_in;
      pv_head[3*s +: 3] <= pv_head_in;
      index[6*s +: 6] <= index_in;
      qk_buffer[s] <= qk_buffer_in[s];
      qk_count[8*s +: 8] <= qk_count_in[8*s +: 8];
      pv_buffer[s] <= pv_buffer_in[s];
      pv_count[8*s +: 8] <= pv_count_in[8*s +: 8];
      factor[32*s +: 32] <= factor_in[32*s +: 32];
    end
  end

endmodule
