module part_pass_control
  import attn_part_pkg::*;
#(
  parameter int LANES = 64,
  parameter int QK_TAGS = QK_WRITE_STAGE + 1,
  parameter int PV_TAGS = PV_WEIGHT_STAGE + 2,
  parameter int WINDOW_TAGS = PV_WEIGHT_STAGE + 2
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          cmd_valid,
  input  logic [2:0]                    cmd_op,
  input  logic                          cmd_qk_en,
  input  logic                          cmd_qk_buf,
  input  logic [2:0]                    cmd_qk_head,
  input  logic [7:0]                    cmd_qk_count,
  input  logic                          cmd_pv_en,
  input  logic                          cmd_pv_buf,
  input  logic [2:0]                    cmd_pv_head,
  input  logic [7:0]                    cmd_pv_count,
  input  logic [5:0]                    cmd_index,
  input  logic [31:0]                   cmd_factor,

  output token_tag_t [QK_TAGS-1:0]      qk_tag,
  output token_tag_t [PV_TAGS-1:0]      pv_tag,
  output logic [WINDOW_TAGS-1:0]        window_end,
  output logic                          window_fold,
  output logic [2:0]                    window_head,

  output logic [1:0]                    kv_read,
  output logic [7:0]                    kv_read_address,
  output logic [1:0]                    outlier_read,
  output logic [7:0]                    outlier_read_address,
  output logic [1:0]                    scale_read,
  output logic [6:0]                    scale_read_address,

  output logic                          clear,
  output logic                          stats,
  output logic                          read,
  output logic [5:0]                    read_index,
  output logic [31:0]                   read_factor,

  output logic                          tick,
  input  logic                          units_busy,
  output logic                          busy
);

  localparam int PERIOD = token_period(LANES);
  localparam int SLOT = 128 * PERIOD;
  localparam int CYCLE_BITS = $clog2(SLOT);
  localparam int SUB_BITS = $clog2(PERIOD);
  localparam int LAG = pv_lag(LANES);

  // PV tags that issue the value row and value scale reads
  localparam int VALUE_READ = PV_WEIGHT_STAGE - 4;
  localparam int SCALE_READ = PV_WEIGHT_STAGE - 8;

  if (LAG < QK_WRITE_STAGE + 1 - PERIOD || (LAG + PV_WEIGHT_STAGE - 3 - value_phase(LANES)) % PERIOD != 0) begin : g_lag_check
    $error("no PV lag fits the QK write and PV weight stages");
  end

  typedef struct packed {
    logic       qk_en;
    logic       qk_buf;
    logic [2:0] qk_head;
    logic [7:0] qk_count;
    logic       pv_en;
    logic       pv_buf;
    logic [2:0] pv_head;
    logic [7:0] pv_count;
  } slot_t;

  typedef struct packed {
    logic       en;
    logic       buffer;
    logic [2:0] head;
    logic [7:0] count;
  } part_t;

  // command decode
  logic  decode_slot;
  slot_t decode_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_slot <= 1'b0;
      clear <= 1'b0;
      stats <= 1'b0;
      read <= 1'b0;
    end else begin
      decode_slot <= cmd_valid && cmd_op == OP_SLOT;
      clear <= cmd_valid && cmd_op == OP_CLEAR;
      stats <= cmd_valid && cmd_op == OP_STATS;
      read <= cmd_valid && cmd_op == OP_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      decode_fields <= '{cmd_qk_en, cmd_qk_buf, cmd_qk_head, cmd_qk_count, cmd_pv_en, cmd_pv_buf, cmd_pv_head, cmd_pv_count};
      read_index <= cmd_index;
      read_factor <= cmd_factor;
    end
  end

  // slot queue
  slot_t      queue [2];
  logic [1:0] queue_valid;
  logic       start;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
    end else begin
      case ({decode_slot, start})
        2'b10: begin
          if (queue_valid[0]) begin
            queue_valid[1] <= 1'b1;
          end else begin
            queue_valid[0] <= 1'b1;
          end
        end
        2'b01: begin
          queue_valid <= {1'b0, queue_valid[1]};
        end
        2'b11: begin
          queue_valid <= queue_valid;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      queue[0] <= (decode_slot && !queue_valid[1]) ? decode_fields : queue[1];
      queue[1] <= decode_fields;
    end else if (decode_slot) begin
      if (queue_valid[0]) begin
        queue[1] <= decode_fields;
      end else begin
        queue[0] <= decode_fields;
      end
    end
  end

  // token phase, so that every slot keeps keys and values on their own cycles
  logic [SUB_BITS-1:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // QK window
  logic                  qk_active;
  logic [CYCLE_BITS-1:0] qk_cycle;
  part_t                 qk_part;
  logic [6:0]            qk_token;
  logic                  qk_issue;
  logic                  qk_last_cycle;

  assign qk_last_cycle = qk_cycle == CYCLE_BITS'(SLOT - 1);
  assign start = queue_valid[0] && (!qk_active || qk_last_cycle) && phase == SUB_BITS'(PERIOD - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      qk_active <= 1'b0;
      qk_cycle <= '0;
    end else if (start) begin
      qk_active <= 1'b1;
      qk_cycle <= '0;
    end else if (qk_active) begin
      qk_active <= !qk_last_cycle;
      qk_cycle <= qk_cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      qk_part <= '{queue[0].qk_en, queue[0].qk_buf, queue[0].qk_head, queue[0].qk_count};
    end
  end

  assign qk_token = 7'(qk_cycle >> SUB_BITS);
  assign qk_issue = qk_active && qk_cycle[SUB_BITS-1:0] == '0 && qk_part.en && {1'b0, qk_token} < qk_part.count;

  // PV window, LAG cycles behind the QK window
  logic [4:0]            pv_delay;
  logic                  pv_pending;
  part_t                 pv_next;
  logic                  pv_active;
  logic [CYCLE_BITS-1:0] pv_cycle;
  part_t                 pv_part;
  logic [6:0]            pv_token;
  logic                  pv_event;
  logic                  pv_begin;
  logic                  pv_last_cycle;

  assign pv_begin = pv_pending && pv_delay == 5'd0;
  assign pv_last_cycle = pv_cycle == CYCLE_BITS'(SLOT - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      pv_pending <= 1'b0;
      pv_delay <= '0;
    end else if (start) begin
      pv_pending <= 1'b1;
      pv_delay <= 5'(LAG - 1);
    end else begin
      if (pv_begin) begin
        pv_pending <= 1'b0;
      end
      if (pv_delay != 5'd0) begin
        pv_delay <= pv_delay - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pv_next <= '{queue[0].pv_en, queue[0].pv_buf, queue[0].pv_head, queue[0].pv_count};
    end
    if (pv_begin) begin
      pv_part <= pv_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pv_active <= 1'b0;
      pv_cycle <= '0;
    end else if (pv_begin) begin
      pv_active <= 1'b1;
      pv_cycle <= '0;
    end else if (pv_active) begin
      pv_active <= !pv_last_cycle;
      pv_cycle <= pv_cycle + 1'b1;
    end
  end

  assign pv_token = 7'(pv_cycle >> SUB_BITS);
  assign pv_event = pv_active && pv_cycle[SUB_BITS-1:0] == '0 && pv_part.en && {1'b0, pv_token} < pv_part.count;

  // token tags
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < QK_TAGS; i++) begin
        qk_tag[i].valid <= 1'b0;
      end
      for (int i = 0; i < PV_TAGS; i++) begin
        pv_tag[i].valid <= 1'b0;
      end
    end else begin
      qk_tag[0] <= '{qk_issue, qk_token, qk_part.buffer, qk_part.head, qk_token == 7'd0, {1'b0, qk_token} == qk_part.count - 8'd1};
      for (int i = 1; i < QK_TAGS; i++) begin
        qk_tag[i] <= qk_tag[i-1];
      end
      pv_tag[0] <= '{pv_event, pv_token, pv_part.buffer, pv_part.head, pv_token == 7'd0, {1'b0, pv_token} == pv_part.count - 8'd1};
      for (int i = 1; i < PV_TAGS; i++) begin
        pv_tag[i] <= pv_tag[i-1];
      end
    end
  end

  // end of the PV window: fold hand-over, copy and tick follow at fixed distances
  always_ff @(posedge clk) begin
    if (rst) begin
      window_end <= '0;
    end else begin
      window_end <= {window_end[WINDOW_TAGS-2:0], pv_active && pv_last_cycle};
    end
  end

  always_ff @(posedge clk) begin
    if (pv_active && pv_last_cycle) begin
      window_fold <= pv_part.en && pv_part.count != 8'd0;
      window_head <= pv_part.head;
    end
  end

  // the tick comes after the part's last value read
  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= 1'b0;
    end else begin
      tick <= window_end[VALUE_READ];
    end
  end

  // Memory reads: keys on the QK cycles, values and value scales on the PV cycles. The
  // value scale is read four cycles ahead of the value row, an even distance, which keeps
  // it off the QK part's scale reads.
  logic       qk_scale_issue;
  logic [6:0] qk_scale_token;
  logic       qk_scale_buffer;

  if (LANES == 128) begin : g_scale_128
    assign qk_scale_issue = qk_issue;
    assign qk_scale_token = qk_token;
    assign qk_scale_buffer = qk_part.buffer;
  end else begin : g_scale_64
    assign qk_scale_issue = qk_tag[0].valid;
    assign qk_scale_token = qk_tag[0].token;
    assign qk_scale_buffer = qk_tag[0].buffer;
  end

  // token t's outlier list starts in word floor(3t / 2)
  function automatic logic [7:0] outlier_word(logic [6:0] token);
    return 8'(({2'b00, token} + {1'b0, token, 1'b0}) >> 1);
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      kv_read[b] = (qk_issue && qk_part.buffer == 1'(b)) || (pv_tag[VALUE_READ].valid && pv_tag[VALUE_READ].buffer == 1'(b));
      outlier_read[b] = (qk_issue && qk_part.buffer == 1'(b)) || (qk_tag[0].valid && qk_tag[0].buffer == 1'(b));
      scale_read[b] = (qk_scale_issue && qk_scale_buffer == 1'(b)) || (pv_tag[SCALE_READ].valid && pv_tag[SCALE_READ].buffer == 1'(b));
    end
    kv_read_address = qk_issue ? {1'b0, qk_token} : {1'b1, pv_tag[VALUE_READ].token};
    outlier_read_address = qk_issue ? outlier_word(qk_token) : outlier_word(qk_tag[0].token) + 8'd1;
    scale_read_address = qk_scale_issue ? qk_scale_token : pv_tag[SCALE_READ].token;
  end

  // activity for parking
  logic tags_busy;

  always_comb begin
    tags_busy = |window_end;
    for (int i = 0; i < QK_TAGS; i++) begin
      tags_busy = tags_busy | qk_tag[i].valid;
    end
    for (int i = 0; i < PV_TAGS; i++) begin
      tags_busy = tags_busy | pv_tag[i].valid;
    end
  end

  assign busy = tags_busy || units_busy || decode_slot || clear || stats || read || (|queue_valid) || qk_active || pv_pending || pv_active || tick;

endmodule
