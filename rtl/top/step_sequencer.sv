module step_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         group_ready,
  output logic         group_take,
  output logic         group_release,
  output logic         word_read,
  output logic [5:0]   word_address,
  output logic         word_valid,
  output logic [2:0]   word_head,
  output logic [1:0]   word_index,
  input  logic         round_ready,
  input  logic         round_last,
  input  logic [3:0]   round_tiles,
  input  logic [3:0]   round_buffers,
  input  logic [31:0]  round_counts,
  output logic         round_take,
  output logic         release_valid,
  output logic [3:0]   release_tiles,
  output logic [3:0]   release_buffers,
  input  logic [3:0]   tick,
  output logic         command_valid,
  output logic [2:0]   command_op,
  output logic         qk_enable,
  output logic [2:0]   qk_head,
  output logic         pv_enable,
  output logic [2:0]   pv_head,
  output logic [5:0]   command_index,
  output logic [3:0]   qk_buffers,
  output logic [31:0]  qk_counts,
  output logic [3:0]   pv_buffers,
  output logic [31:0]  pv_counts,
  output logic [127:0] factors,
  output logic         stats_issue,
  input  logic         read_issue,
  input  logic [5:0]   read_index,
  input  logic [127:0] read_factors,
  input  logic         readout_done,
  input  logic         activity,
  input  logic         park_disable,
  output logic         busy,
  output logic         parked
);

  localparam logic [2:0] OP_SLOT = 3'd1;
  localparam logic [2:0] OP_CLEAR = 3'd2;
  localparam logic [2:0] OP_STATS = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_PARK = 3'd5;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PREPARE = 3'd1;
  localparam logic [2:0] LOAD = 3'd2;
  localparam logic [2:0] SETTLE = 3'd3;
  localparam logic [2:0] ISSUE = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] COMBINE = 3'd6;

  logic [2:0] state;

  // slot ends, counted once all four partitions have reported
  logic [3:0] tick_seen;
  logic       tick_all;

  assign tick_all = &(tick_seen | tick);

  always_ff @(posedge clk) begin
    if (reset || tick_all) begin
      tick_seen <= 4'd0;
    end else begin
      tick_seen <= tick_seen | tick;
    end
  end

  // queued and running slots, oldest first
  logic [1:0] outstanding;
  logic       push;
  logic       pop;
  logic [1:0] remaining;

  logic       older_qk;
  logic       older_parity;
  logic       older_release;
  logic [3:0] older_tiles;
  logic [3:0] older_buffers;
  logic       newer_qk;
  logic       newer_parity;
  logic       newer_release;
  logic [3:0] newer_tiles;
  logic [3:0] newer_buffers;

  // current round and the previous slot's QK part, which becomes the next PV part
  logic        qk_open;
  logic        round_final;
  logic [2:0]  next_head;
  logic        slot_qk;
  logic        slot_final;
  logic [3:0]  current_tiles;
  logic [3:0]  current_buffers;
  logic [31:0] current_counts;
  logic        previous_qk;
  logic [2:0]  previous_head;
  logic [3:0]  previous_tiles;
  logic [3:0]  previous_buffers;
  logic [31:0] previous_counts;
  logic        previous_release;

  assign push = state == ISSUE;
  assign pop = tick_all && outstanding != 2'd0;
  assign remaining = outstanding - {1'b0, pop};
  assign previous_release = previous_qk && previous_head == 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= remaining + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      older_qk <= newer_qk;
      older_parity <= newer_parity;
      older_release <= newer_release;
      older_tiles <= newer_tiles;
      older_buffers <= newer_buffers;
    end
    if (push && remaining == 2'd0) begin
      older_qk <= slot_qk;
      older_parity <= next_head[0];
      older_release <= previous_release;
      older_tiles <= previous_tiles;
      older_buffers <= previous_buffers;
    end
    if (push && remaining != 2'd0) begin
      newer_qk <= slot_qk;
      newer_parity <= next_head[0];
      newer_release <= previous_release;
      newer_tiles <= previous_tiles;
      newer_buffers <= previous_buffers;
    end
  end

  // a buffer is free again once the slot with head 7's PV part has ended
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= pop && older_release;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      release_tiles <= older_tiles;
      release_buffers <= older_buffers;
    end
  end

  // query bank h mod 2 is written only while no queued or running slot reads it
  logic [1:0] bank_busy;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = (outstanding != 2'd0 && older_qk && older_parity == b[0]) || (outstanding == 2'd2 && newer_qk && newer_parity == b[0]);
    end
  end

  // parking
  logic [3:0] quiet;
  logic       step_start;
  logic       park;

  assign step_start = state == IDLE && group_ready && round_ready;
  assign park = state == IDLE && !step_start && !parked && quiet == 4'd15 && !activity;

  always_ff @(posedge clk) begin
    if (reset || activity || park_disable) begin
      quiet <= 4'd0;
    end else if (quiet != 4'd15) begin
      quiet <= quiet + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || activity || step_start || park_disable) begin
      parked <= 1'b0;
    end else if (park) begin
      parked <= 1'b1;
    end
  end

  assign busy = state != IDLE;

  // step control
  logic [1:0] load_count;
  logic [1:0] settle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      group_take <= 1'b0;
      group_release <= 1'b0;
      round_take <= 1'b0;
      stats_issue <= 1'b0;
      word_read <= 1'b0;
      qk_open <= 1'b0;
      round_final <= 1'b0;
      previous_qk <= 1'b0;
    end else begin
      group_take <= 1'b0;
      group_release <= 1'b0;
      round_take <= 1'b0;
      stats_issue <= 1'b0;
      word_read <= 1'b0;
      case (state)
        IDLE: begin
          if (step_start) begin
            group_take <= 1'b1;
            qk_open <= 1'b0;
            round_final <= 1'b0;
            previous_qk <= 1'b0;
            state <= PREPARE;
          end
        end
        PREPARE: begin
          if (outstanding != 2'd2) begin
            if (qk_open) begin
              if (!bank_busy[next_head[0]]) begin
                slot_qk <= 1'b1;
                slot_final <= 1'b0;
                load_count <= 2'd0;
                state <= LOAD;
              end
            end else if (!round_final) begin
              if (round_ready && !bank_busy[0]) begin
                round_take <= 1'b1;
                round_final <= round_last;
                current_tiles <= round_tiles;
                current_buffers <= round_buffers;
                current_counts <= round_counts;
                next_head <= 3'd0;
                qk_open <= 1'b1;
                slot_qk <= 1'b1;
                slot_final <= 1'b0;
                load_count <= 2'd0;
                state <= LOAD;
              end else if (previous_qk) begin
                slot_qk <= 1'b0;
                slot_final <= 1'b0;
                state <= ISSUE;
              end
            end else begin
              // after the step's last PV part comes one empty slot, in which its fold ends
              slot_qk <= 1'b0;
              slot_final <= !previous_qk;
              state <= ISSUE;
            end
          end
        end
        LOAD: begin
          word_read <= 1'b1;
          word_address <= {1'b0, next_head, load_count};
          load_count <= load_count + 2'd1;
          if (load_count == 2'd3) begin
            group_release <= round_final && next_head == 3'd7;
            settle_count <= 2'd0;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          previous_qk <= slot_qk;
          previous_head <= next_head;
          previous_tiles <= current_tiles;
          previous_buffers <= current_buffers;
          previous_counts <= current_counts;
          if (slot_qk) begin
            next_head <= next_head + 3'd1;
            qk_open <= next_head != 3'd7;
          end
          state <= slot_final ? DRAIN : PREPARE;
        end
        DRAIN: begin
          if (outstanding == 2'd0) begin
            stats_issue <= 1'b1;
            state <= COMBINE;
          end
        end
        default: begin
          if (readout_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // query words, aligned with the buffer's read data
  logic       word1_valid;
  logic [4:0] word1_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      word1_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word1_valid <= word_read;
      word_valid <= word1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_read) begin
      word1_address <= word_address[4:0];
    end
    if (word1_valid) begin
      word_head <= word1_address[4:2];
      word_index <= word1_address[1:0];
    end
  end

  // commands
  logic [2:0] op;
  logic       send;

  always_comb begin
    send = 1'b1;
    op = OP_SLOT;
    if (step_start) begin
      op = OP_CLEAR;
    end else if (park) begin
      op = OP_PARK;
    end else if (state == DRAIN && outstanding == 2'd0) begin
      op = OP_STATS;
    end else if (state == COMBINE && read_issue) begin
      op = OP_READ;
    end else if (state != ISSUE) begin
      send = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= send;
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= op;
    if (push) begin
      qk_enable <= slot_qk;
      qk_head <= next_head;
      pv_enable <= previous_qk;
      pv_head <= previous_head;
      qk_buffers <= current_buffers;
      qk_counts <= slot_qk ? current_counts : 32'd0;
      pv_buffers <= previous_buffers;
      pv_counts <= previous_qk ? previous_counts : 32'd0;
    end
    if (op == OP_READ) begin
      command_index <= read_index;
      factors <= read_factors;
    end
  end

endmodule
