module fill_tracker (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic         fill_last,
  input  logic [511:0] fill_data,
  output logic         credit,
  output logic [3:0]   beat_valid,
  output logic [1:0]   beat_kind,
  output logic         beat_buffer,
  output logic [6:0]   beat_index,
  output logic [511:0] beat_data,
  input  logic         pending_valid,
  input  logic [15:0]  pending_length,
  output logic         pending_take,
  output logic         round_ready,
  output logic         round_last,
  output logic [3:0]   round_tiles,
  output logic [3:0]   round_buffers,
  output logic [31:0]  round_counts,
  input  logic         round_take,
  input  logic         release_valid,
  input  logic [3:0]   release_tiles,
  input  logic [3:0]   release_buffers,
  output logic         beat_seen,
  output logic         quiet,
  output logic [31:0]  beats,
  output logic [15:0]  last_errors
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] PROMISED = 2'd1;
  localparam logic [1:0] FILLED = 2'd2;
  localparam logic [1:0] IN_USE = 2'd3;
  localparam logic [1:0] KEY = 2'd0;
  localparam logic [1:0] VALUE = 2'd1;
  localparam logic [1:0] OUTLIER = 2'd2;
  localparam logic [1:0] SCALE = 2'd3;
  localparam logic [11:0] TILE_BEATS = 12'd296;

  // pin registers, ahead of the park gate
  logic pin_clk;
  logic pin_valid;
  logic pin_last;

  clock_gate u_pin_gate (
    .clk         (free_clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge free_clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= fill_valid;
    end
  end

  always_ff @(posedge pin_clk) begin
    pin_last <= fill_last;
    beat_data <= fill_data;
  end

  assign beat_seen = pin_valid;

  // position within the tile
  logic [5:0] position;
  logic [2:0] segment;
  logic       tile_end;

  assign tile_end = position == 6'd36 && segment == 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 6'd0;
      segment <= 3'd0;
    end else if (pin_valid) begin
      if (position == 6'd36) begin
        position <= 6'd0;
        segment <= segment + 3'd1;
      end else begin
        position <= position + 6'd1;
      end
    end
  end

  // beat decode
  logic [3:0] key_rank;
  logic [3:0] value_rank;
  logic [1:0] outlier_offset;
  logic [4:0] outlier_number;
  logic [3:0] scale_number;

  assign key_rank = 4'(position - 6'd1 - {5'd0, position > 6'd6} - {5'd0, position > 6'd12});
  assign value_rank = 4'(position - 6'd19 - {5'd0, position > 6'd24} - {5'd0, position > 6'd30});
  assign outlier_offset = position == 6'd24 ? 2'd2 : {1'b0, position == 6'd12};
  assign outlier_number = {segment, 1'b0} + {2'd0, segment} + {3'd0, outlier_offset};
  assign scale_number = {segment, position == 6'd30};

  always_comb begin
    if (position == 6'd0 || position == 6'd12 || position == 6'd24) begin
      beat_kind = OUTLIER;
      beat_index = {2'd0, outlier_number};
    end else if (position == 6'd6 || position == 6'd30) begin
      beat_kind = SCALE;
      beat_index = {3'd0, scale_number};
    end else if (position <= 6'd18) begin
      beat_kind = KEY;
      beat_index = {segment, key_rank};
    end else begin
      beat_kind = VALUE;
      beat_index = {segment, value_rank};
    end
  end

  // tile records, indexed by partition and buffer
  logic [1:0] record_state [8];
  logic [7:0] record_count [8];
  logic       record_last [8];

  logic [1:0] receive_partition;
  logic [3:0] receive_buffer;
  logic [1:0] promise_partition;
  logic [3:0] promise_buffer;
  logic [3:0] pass_buffer;

  logic [2:0] receive_record;
  logic       receive_done;

  assign receive_record = {receive_partition, receive_buffer[receive_partition]};
  assign receive_done = pin_valid && tile_end;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      beat_valid[p] = pin_valid && receive_partition == 2'(p);
    end
  end

  assign beat_buffer = receive_buffer[receive_partition];

  // promises are decided a cycle ahead, which holds because a free record stays free and a
  // pending length stays pending until this unit changes them
  logic        length_known;
  logic [15:0] remaining;
  logic [2:0]  promise_record;
  logic [15:0] promise_length;
  logic        promise;
  logic        promise_final;
  logic [7:0]  promise_count;

  assign promise_record = {promise_partition, promise_buffer[promise_partition]};
  assign promise_length = length_known ? remaining : pending_length;
  assign promise_final = promise_length <= 16'd128;
  assign promise_count = promise_final ? promise_length[7:0] : 8'd128;
  assign pending_take = promise && !length_known;

  always_ff @(posedge clk) begin
    if (reset) begin
      promise <= 1'b0;
    end else begin
      promise <= !promise && record_state[promise_record] == FREE && (length_known || pending_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      length_known <= 1'b0;
      promise_partition <= 2'd0;
      promise_buffer <= 4'd0;
    end else if (promise) begin
      length_known <= !promise_final;
      promise_partition <= promise_final ? 2'd0 : promise_partition + 2'd1;
      for (int p = 0; p < 4; p++) begin
        if (promise_partition == 2'(p)) begin
          promise_buffer[p] <= !promise_buffer[p];
        end
      end
    end
  end

  logic promise_clk;

  clock_gate u_promise_gate (
    .clk         (clk),
    .enable      (promise),
    .test_enable (scan_en),
    .gated_clk   (promise_clk)
  );

  always_ff @(posedge promise_clk) begin
    remaining <= promise_length - 16'd128;
  end

  // receive
  always_ff @(posedge clk) begin
    if (reset) begin
      receive_partition <= 2'd0;
      receive_buffer <= 4'd0;
    end else if (receive_done) begin
      receive_partition <= record_last[receive_record] ? 2'd0 : receive_partition + 2'd1;
      for (int p = 0; p < 4; p++) begin
        if (receive_partition == 2'(p)) begin
          receive_buffer[p] <= !receive_buffer[p];
        end
      end
    end
  end

  // next round
  logic [3:0] pass_filled;
  logic [3:0] pass_last;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pass_filled[p] = record_state[{2'(p), pass_buffer[p]}] == FILLED;
      pass_last[p] = record_last[{2'(p), pass_buffer[p]}];
    end
  end

  // a partition has a tile in this round unless a lower one holds the step's last
  assign round_tiles[0] = 1'b1;
  assign round_tiles[1] = !pass_last[0];
  assign round_tiles[2] = !pass_last[0] && !pass_last[1];
  assign round_tiles[3] = !pass_last[0] && !pass_last[1] && !pass_last[2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      round_counts[8*p +: 8] = round_tiles[p] ? record_count[{2'(p), pass_buffer[p]}] : 8'd0;
    end
  end

  assign round_ready = &(pass_filled | ~round_tiles);
  assign round_last = |(pass_last & round_tiles);
  assign round_buffers = pass_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_buffer <= 4'd0;
    end else if (round_take) begin
      pass_buffer <= pass_buffer ^ round_tiles;
    end
  end

  // record states
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (reset) begin
        record_state[r] <= FREE;
      end else begin
        if (promise && promise_record == 3'(r)) begin
          record_state[r] <= PROMISED;
        end
        if (receive_done && receive_record == 3'(r)) begin
          record_state[r] <= FILLED;
        end
        if (round_take && round_tiles[r/2] && pass_buffer[r/2] == r[0]) begin
          record_state[r] <= IN_USE;
        end
        if (release_valid && release_tiles[r/2] && release_buffers[r/2] == r[0]) begin
          record_state[r] <= FREE;
        end
      end
    end
  end

  always_ff @(posedge promise_clk) begin
    for (int r = 0; r < 8; r++) begin
      if (promise_record == 3'(r)) begin
        record_count[r] <= promise_count;
        record_last[r] <= promise_final;
      end
    end
  end

  // credits
  logic [4:0]  held;
  logic [11:0] free;
  logic [4:0]  held_next;
  logic [11:0] free_next;

  assign held_next = held + {4'd0, credit} - {4'd0, pin_valid};
  assign free_next = free + (promise ? TILE_BEATS : 12'd0) - {11'd0, credit};

  // the first credit waits 16 cycles after reset, so that a fabric whose side
  // leaves reset a little later still sees every credit
  logic [4:0] settle;
  logic       settled;

  assign settled = settle[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 5'd0;
    end else if (!settled) begin
      settle <= settle + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 5'd0;
      free <= 12'd0;
      credit <= 1'b0;
    end else begin
      held <= held_next;
      free <= free_next;
      credit <= settled && held_next < 5'd16 && free_next != 12'd0;
    end
  end

  // nothing left to send or promise
  logic promise_due;

  assign promise_due = record_state[promise_record] == FREE && (length_known || pending_valid);
  assign quiet = settled && !credit && !promise && !promise_due && (held == 5'd16 || free == 12'd0);

  // counters
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (reset || pin_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      beats <= 32'd0;
      last_errors <= 16'd0;
    end else begin
      beats <= beats + 32'd1;
      if (pin_last != tile_end && last_errors != 16'hFFFF) begin
        last_errors <= last_errors + 16'd1;
      end
    end
  end

endmodule
