module tile_memory #(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [1:0]   kv_write,
  input  logic [7:0]   kv_write_address,
  input  logic [511:0] kv_write_data,
  input  logic [1:0]   outlier_write,
  input  logic [7:0]   outlier_write_address,
  input  logic [63:0]  outlier_write_data,
  input  logic [1:0]   scale_write,
  input  logic [6:0]   scale_write_address,
  input  logic [63:0]  scale_write_data,

  input  logic [1:0]   kv_read,
  input  logic [7:0]   kv_read_address,
  input  logic [1:0]   outlier_read,
  input  logic [7:0]   outlier_read_address,
  input  logic [1:0]   scale_read,
  input  logic [6:0]   scale_read_address,

  output logic [4*LANES-1:0] key_codes,
  output logic [4*LANES-1:0] value_codes,
  output logic [511:0] key_row,
  output logic [63:0]  outlier_data [2],
  output logic [63:0]  scale_data [2]
);

  // write stage: one port register set beside each macro, a fill write taking precedence
  logic         kv_ce [2][4];
  logic         kv_we [2][4];
  logic [7:0]   kv_address [2][4];
  logic [127:0] kv_wdata [2][4];
  logic [127:0] kv_rdata [2][4];
  logic         outlier_ce [2];
  logic         outlier_we [2];
  logic [7:0]   outlier_address [2];
  logic [63:0]  outlier_wdata [2];
  logic         scale_ce [2];
  logic         scale_we [2];
  logic [6:0]   scale_address [2];
  logic [63:0]  scale_wdata [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 4; j++) begin
        if (rst) begin
          kv_ce[b][j] <= 1'b0;
        end else begin
          kv_ce[b][j] <= kv_write[b] || kv_read[b];
        end
        kv_we[b][j] <= kv_write[b];
        if (kv_write[b] || kv_read[b]) begin
          kv_address[b][j] <= kv_write[b] ? kv_write_address : kv_read_address;
        end
        if (kv_write[b]) begin
          kv_wdata[b][j] <= kv_write_data[128*j +: 128];
        end
      end
      if (rst) begin
        outlier_ce[b] <= 1'b0;
        scale_ce[b] <= 1'b0;
      end else begin
        outlier_ce[b] <= outlier_write[b] || outlier_read[b];
        scale_ce[b] <= scale_write[b] || scale_read[b];
      end
      outlier_we[b] <= outlier_write[b];
      scale_we[b] <= scale_write[b];
      if (outlier_write[b] || outlier_read[b]) begin
        outlier_address[b] <= outlier_write[b] ? outlier_write_address : outlier_read_address;
      end
      if (outlier_write[b]) begin
        outlier_wdata[b] <= outlier_write_data;
      end
      if (scale_write[b] || scale_read[b]) begin
        scale_address[b] <= scale_write[b] ? scale_write_address : scale_read_address;
      end
      if (scale_write[b]) begin
        scale_wdata[b] <= scale_write_data;
      end
    end
  end

  sram_256x128 u_kv_a0 (
    .clk   (clk),
    .ce    (kv_ce[0][0]),
    .we    (kv_we[0][0]),
    .addr  (kv_address[0][0]),
    .wdata (kv_wdata[0][0]),
    .rdata (kv_rdata[0][0])
  );

  sram_256x128 u_kv_a1 (
    .clk   (clk),
    .ce    (kv_ce[0][1]),
    .we    (kv_we[0][1]),
    .addr  (kv_address[0][1]),
    .wdata (kv_wdata[0][1]),
    .rdata (kv_rdata[0][1])
  );

  sram_256x128 u_kv_a2 (
    .clk   (clk),
    .ce    (kv_ce[0][2]),
    .we    (kv_we[0][2]),
    .addr  (kv_address[0][2]),
    .wdata (kv_wdata[0][2]),
    .rdata (kv_rdata[0][2])
  );

  sram_256x128 u_kv_a3 (
    .clk   (clk),
    .ce    (kv_ce[0][3]),
    .we    (kv_we[0][3]),
    .addr  (kv_address[0][3]),
    .wdata (kv_wdata[0][3]),
    .rdata (kv_rdata[0][3])
  );

  sram_256x128 u_kv_b0 (
    .clk   (clk),
    .ce    (kv_ce[1][0]),
    .we    (kv_we[1][0]),
    .addr  (kv_address[1][0]),
    .wdata (kv_wdata[1][0]),
    .rdata (kv_rdata[1][0])
  );

  sram_256x128 u_kv_b1 (
    .clk   (clk),
    .ce    (kv_ce[1][1]),
    .we    (kv_we[1][1]),
    .addr  (kv_address[1][1]),
    .wdata (kv_wdata[1][1]),
    .rdata (kv_rdata[1][1])
  );

  sram_256x128 u_kv_b2 (
    .clk   (clk),
    .ce    (kv_ce[1][2]),
    .we    (kv_we[1][2]),
    .addr  (kv_address[1][2]),
    .wdata (kv_wdata[1][2]),
    .rdata (kv_rdata[1][2])
  );

  sram_256x128 u_kv_b3 (
    .clk   (clk),
    .ce    (kv_ce[1][3]),
    .we    (kv_we[1][3]),
    .addr  (kv_address[1][3]),
    .wdata (kv_wdata[1][3]),
    .rdata (kv_rdata[1][3])
  );

  sram_256x64 u_outlier_a (
    .clk   (clk),
    .ce    (outlier_ce[0]),
    .we    (outlier_we[0]),
    .addr  (outlier_address[0]),
    .wdata (outlier_wdata[0]),
    .rdata (outlier_data[0])
  );

  sram_256x64 u_outlier_b (
    .clk   (clk),
    .ce    (outlier_ce[1]),
    .we    (outlier_we[1]),
    .addr  (outlier_address[1]),
    .wdata (outlier_wdata[1]),
    .rdata (outlier_data[1])
  );

  sram_128x64 u_scale_a (
    .clk   (clk),
    .ce    (scale_ce[0]),
    .we    (scale_we[0]),
    .addr  (scale_address[0]),
    .wdata (scale_wdata[0]),
    .rdata (scale_data[0])
  );

  sram_128x64 u_scale_b (
    .clk   (clk),
    .ce    (scale_ce[1]),
    .we    (scale_we[1]),
    .addr  (scale_address[1]),
    .wdata (scale_wdata[1]),
    .rdata (scale_data[1])
  );

  // row registers: the row read three edges earlier, from the buffer that was read, and
  // at 64 lanes its upper half one edge later
  localparam int ROW_STAGES = (LANES == 128) ? 3 : 4;

  logic [ROW_STAGES-1:0] row_read;
  logic [ROW_STAGES-1:0] row_buffer;
  logic [ROW_STAGES-1:0] row_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_read <= '0;
    end else begin
      row_read <= {row_read[ROW_STAGES-2:0], kv_read[0] || kv_read[1]};
    end
    row_buffer <= {row_buffer[ROW_STAGES-2:0], kv_read[1]};
    row_key <= {row_key[ROW_STAGES-2:0], !kv_read_address[7]};
  end

  // key rows stay for the outlier gather, which looks at them a cycle after the array
  always_ff @(posedge clk) begin
    if (row_read[2] && row_key[2]) begin
      for (int j = 0; j < 4; j++) begin
        key_row[128*j +: 128] <= kv_rdata[row_buffer[2]][j];
      end
    end
  end

  // At 128 lanes the array reads the held key row. Value rows have a register of their
  // own, so that neither array loads the other's row.
  if (LANES == 128) begin : g_row
    assign key_codes = key_row;

    always_ff @(posedge clk) begin
      if (row_read[2] && !row_key[2]) begin
        for (int j = 0; j < 4; j++) begin
          value_codes[128*j +: 128] <= kv_rdata[row_buffer[2]][j];
        end
      end
    end
  end else begin : g_half_row
    // half rows for 64 lanes: the lower half on the first cycle, the upper on the second,
    // while the wrapper still holds the row
    always_ff @(posedge clk) begin
      if (row_read[2] && row_key[2]) begin
        key_codes <= {kv_rdata[row_buffer[2]][1], kv_rdata[row_buffer[2]][0]};
      end else if (row_read[3] && row_key[3]) begin
        key_codes <= {kv_rdata[row_buffer[3]][3], kv_rdata[row_buffer[3]][2]};
      end
      if (row_read[2] && !row_key[2]) begin
        value_codes <= {kv_rdata[row_buffer[2]][1], kv_rdata[row_buffer[2]][0]};
      end else if (row_read[3] && !row_key[3]) begin
        value_codes <= {kv_rdata[row_buffer[3]][3], kv_rdata[row_buffer[3]][2]};
      end
    end
  end

endmodule
