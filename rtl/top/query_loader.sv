module query_loader (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         query_valid,
  input  logic         query_last,
  input  logic [255:0] query_data,
  output logic         ready,
  output logic         quantize_start,
  input  logic         quantize_done,
  output logic         group_ready,
  input  logic         group_take,
  input  logic         group_release,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [255:0] write_data,
  output logic [63:0]  exponents,
  output logic         beat_seen,
  output logic [15:0]  last_errors
);

  localparam logic [1:0] LOAD = 2'd0;
  localparam logic [1:0] QUANTIZE = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] IN_USE = 2'd3;

  logic [1:0] state;
  logic [5:0] count;
  logic       accept;

  assign accept = query_valid && ready;

  // Group state runs ahead of the park gate with the pin registers, because it
  // must count a beat on the edge that samples it, which may be the first
  // edge after the gate has closed.
  always_ff @(posedge free_clk) begin
    if (reset) begin
      state <= LOAD;
      ready <= 1'b0;
      count <= 6'd0;
    end else begin
      if (accept) begin
        count <= count + 6'd1;
      end
      case (state)
        LOAD: begin
          if (accept && count == 6'd63) begin
            state <= QUANTIZE;
            ready <= 1'b0;
          end else begin
            ready <= 1'b1;
          end
        end
        QUANTIZE: begin
          if (quantize_done) begin
            state <= READY;
          end
        end
        READY: begin
          if (group_take) begin
            state <= IN_USE;
          end
        end
        default: begin
          if (group_release) begin
            state <= LOAD;
            ready <= 1'b1;
          end
        end
      endcase
    end
  end

  assign group_ready = state == READY;

  // quantization may start at once, because a head's maximum is final long before its words are read
  always_ff @(posedge free_clk) begin
    if (reset) begin
      quantize_start <= 1'b0;
    end else begin
      quantize_start <= accept && count == 6'd63;
    end
  end

  // pin registers, ahead of the park gate
  logic pin_clk;
  logic pin_last;

  clock_gate u_pin_gate (
    .clk         (free_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge free_clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept;
    end
  end

  always_ff @(posedge pin_clk) begin
    pin_last <= query_last;
    write_address <= count;
    write_data <= query_data;
  end

  assign beat_seen = write_enable;

  // largest exponent, in two stages
  function automatic logic [7:0] larger(logic [7:0] a, logic [7:0] b);
    return a > b ? a : b;
  endfunction

  logic [7:0] group_maximum [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_maximum[g] = larger(larger(write_data[64*g + 7 +: 8], write_data[64*g + 23 +: 8]), larger(write_data[64*g + 39 +: 8], write_data[64*g + 55 +: 8]));
    end
  end

  logic       stage1_valid;
  logic [5:0] stage1_beat;
  logic [7:0] stage1_maximum [4];
  logic       stage2_valid;
  logic [5:0] stage2_beat;
  logic [7:0] stage2_maximum;
  logic       stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= write_enable;
      stage2_valid <= stage1_valid;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (write_enable || stage1_valid || stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage1_beat <= write_address;
    stage1_maximum <= group_maximum;
    stage2_beat <= stage1_beat;
    stage2_maximum <= larger(larger(stage1_maximum[0], stage1_maximum[1]), larger(stage1_maximum[2], stage1_maximum[3]));
  end

  // head maximum, restarted by the head's first beat
  logic [7:0] head_exponent;

  assign head_exponent = exponents[8*stage2_beat[5:3] +: 8];

  always_ff @(posedge stage_clk) begin
    for (int h = 0; h < 8; h++) begin
      if (stage2_valid && stage2_beat[5:3] == 3'(h) && (stage2_beat[2:0] == 3'd0 || stage2_maximum > head_exponent)) begin
        exponents[8*h +: 8] <= stage2_maximum;
      end
    end
  end

  // misplaced query_last
  always_ff @(posedge clk) begin
    if (reset) begin
      last_errors <= 16'd0;
    end else if (write_enable && pin_last != (write_address == 6'd63) && last_errors != 16'hFFFF) begin
      last_errors <= last_errors + 16'd1;
    end
  end

endmodule
