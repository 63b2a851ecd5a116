module part_fill_port (
  input  logic         clk,
  input  logic         rst,

  input  logic         fill_valid,
  input  logic [1:0]   fill_kind,
  input  logic         fill_buf,
  input  logic [6:0]   fill_index,
  input  logic [511:0] fill_data,

  output logic [1:0]   kv_write,
  output logic [7:0]   kv_write_address,
  output logic [511:0] kv_write_data,
  output logic [1:0]   outlier_write,
  output logic [7:0]   outlier_write_address,
  output logic [63:0]  outlier_write_data,
  output logic [1:0]   scale_write,
  output logic [6:0]   scale_write_address,
  output logic [63:0]  scale_write_data,

  output logic [7:0]   value_scale_max [2],
  output logic         busy
);

  // decode
  logic         decode_valid;
  logic [1:0]   decode_kind;
  logic         decode_buf;
  logic [6:0]   decode_index;
  logic [511:0] decode_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      decode_kind <= fill_kind;
      decode_buf <= fill_buf;
      decode_index <= fill_index;
      decode_data <= fill_data;
    end
  end

  logic row_beat;
  logic outlier_beat;
  logic scale_beat;

  assign row_beat = decode_valid && !decode_kind[1];
  assign outlier_beat = decode_valid && decode_kind == 2'd2;
  assign scale_beat = decode_valid && decode_kind == 2'd3;

  // side beats: word 0 goes out at once, words 1 to 7 drain from staging
  logic [2:0]   outlier_count;
  logic         outlier_buf;
  logic [4:0]   outlier_beat_index;
  logic [447:0] outlier_staging;
  logic [2:0]   scale_count;
  logic         scale_buf;
  logic [3:0]   scale_beat_index;
  logic [447:0] scale_staging;

  always_ff @(posedge clk) begin
    if (rst) begin
      outlier_count <= 3'd0;
      scale_count <= 3'd0;
    end else begin
      if (outlier_beat) begin
        outlier_count <= 3'd1;
      end else if (outlier_count != 3'd0) begin
        outlier_count <= outlier_count + 3'd1;
      end
      if (scale_beat) begin
        scale_count <= 3'd1;
      end else if (scale_count != 3'd0) begin
        scale_count <= scale_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (outlier_beat) begin
      outlier_buf <= decode_buf;
      outlier_beat_index <= decode_index[4:0];
      outlier_staging <= decode_data[511:64];
    end else if (outlier_count != 3'd0) begin
      outlier_staging <= {64'd0, outlier_staging[447:64]};
    end
    if (scale_beat) begin
      scale_buf <= decode_buf;
      scale_beat_index <= decode_index[3:0];
      scale_staging <= decode_data[511:64];
    end else if (scale_count != 3'd0) begin
      scale_staging <= {64'd0, scale_staging[447:64]};
    end
  end

  // write requests into the write stage
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      kv_write[b] = row_beat && decode_buf == 1'(b);
      outlier_write[b] = outlier_beat ? decode_buf == 1'(b) : (outlier_count != 3'd0 && outlier_buf == 1'(b));
      scale_write[b] = scale_beat ? decode_buf == 1'(b) : (scale_count != 3'd0 && scale_buf == 1'(b));
    end
  end

  assign kv_write_address = {decode_kind[0], decode_index};
  assign kv_write_data = decode_data;
  assign outlier_write_address = outlier_beat ? {decode_index[4:0], 3'd0} : {outlier_beat_index, outlier_count};
  assign outlier_write_data = outlier_beat ? decode_data[63:0] : outlier_staging[63:0];
  assign scale_write_address = scale_beat ? {decode_index[3:0], 3'd0} : {scale_beat_index, scale_count};
  assign scale_write_data = scale_beat ? decode_data[63:0] : scale_staging[63:0];

  // Gv: largest value-scale exponent field of each buffer, restarted by scale beat 0,
  // taken from the word one cycle after it is written
  logic [1:0] scale_written;
  logic       scale_restart;
  logic [7:0] value_exponent;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_written <= 2'b00;
    end else begin
      scale_written <= scale_write;
    end
    scale_restart <= scale_write_address == 7'd0;
    value_exponent <= scale_write_data[46:39];
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (scale_written[b]) begin
        if (scale_restart || value_exponent > value_scale_max[b]) begin
          value_scale_max[b] <= value_exponent;
        end
      end
    end
  end

  assign busy = decode_valid || outlier_count != 3'd0 || scale_count != 3'd0 || scale_written != 2'b00;

endmodule
