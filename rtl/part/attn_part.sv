module attn_part
  import attn_part_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic         fill_valid,
  input  logic [1:0]   fill_kind,
  input  logic         fill_buf,
  input  logic [6:0]   fill_index,
  input  logic [511:0] fill_data,

  input  logic         qry_valid,
  input  logic         qry_bank,
  input  logic [1:0]   qry_word,
  input  logic [255:0] qry_data,
  input  logic [7:0]   qry_exp,
  input  logic [14:0]  qry_sum,

  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic         cmd_qk_en,
  input  logic         cmd_qk_buf,
  input  logic [2:0]   cmd_qk_head,
  input  logic [7:0]   cmd_qk_count,
  input  logic         cmd_pv_en,
  input  logic         cmd_pv_buf,
  input  logic [2:0]   cmd_pv_head,
  input  logic [7:0]   cmd_pv_count,
  input  logic [5:0]   cmd_index,
  input  logic [31:0]  cmd_factor,

  output logic         prt_valid,
  output logic [127:0] prt_data,
  output logic         prt_tick,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int QK_TAGS = QK_WRITE_STAGE + 1;
  localparam int PV_TAGS = PV_WEIGHT_STAGE + 2;
  localparam int WINDOW_TAGS = PV_WEIGHT_STAGE + 2;
  localparam int WEIGHT_COPIES = LANES / 4;

  // The copy of the lane sums comes after the last carry of a PV part and no later than
  // the first add of the next.
  localparam int COPY_TAG = PV_WEIGHT_STAGE + 1;

  // scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // input valids, reset and clock enable on the free clock
  logic rst;
  logic fill_valid_q;
  logic qry_valid_q;
  logic cmd_valid_q;
  logic clock_enable;
  logic park_pending;
  logic busy;
  logic stop;

  always_ff @(posedge core_clk) begin
    rst <= core_rst;
    if (core_rst) begin
      fill_valid_q <= 1'b0;
      qry_valid_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      qry_valid_q <= qry_valid;
      cmd_valid_q <= cmd_valid;
    end
  end

  // input data registers, each gated by its own valid
  logic         fill_clk;
  logic         qry_clk;
  logic         cmd_clk;
  logic [1:0]   fill_kind_q;
  logic         fill_buf_q;
  logic [6:0]   fill_index_q;
  logic [511:0] fill_data_q;
  logic         qry_bank_q;
  logic [1:0]   qry_word_q;
  logic [255:0] qry_data_q;
  logic [7:0]   qry_exp_q;
  logic [14:0]  qry_sum_q;
  logic [2:0]   cmd_op_q;
  logic         cmd_qk_en_q;
  logic         cmd_qk_buf_q;
  logic [2:0]   cmd_qk_head_q;
  logic [7:0]   cmd_qk_count_q;
  logic         cmd_pv_en_q;
  logic         cmd_pv_buf_q;
  logic [2:0]   cmd_pv_head_q;
  logic [7:0]   cmd_pv_count_q;
  logic [5:0]   cmd_index_q;
  logic [31:0]  cmd_factor_q;

  clock_gate u_fill_input_gate (
    .clk         (core_clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  clock_gate u_query_input_gate (
    .clk         (core_clk),
    .enable      (qry_valid),
    .test_enable (scan_en),
    .gated_clk   (qry_clk)
  );

  clock_gate u_command_input_gate (
    .clk         (core_clk),
    .enable      (cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_kind_q <= fill_kind;
    fill_buf_q <= fill_buf;
    fill_index_q <= fill_index;
    fill_data_q <= fill_data;
  end

  always_ff @(posedge qry_clk) begin
    qry_bank_q <= qry_bank;
    qry_word_q <= qry_word;
    qry_data_q <= qry_data;
    qry_exp_q <= qry_exp;
    qry_sum_q <= qry_sum;
  end

  always_ff @(posedge cmd_clk) begin
    cmd_op_q <= cmd_op;
    cmd_qk_en_q <= cmd_qk_en;
    cmd_qk_buf_q <= cmd_qk_buf;
    cmd_qk_head_q <= cmd_qk_head;
    cmd_qk_count_q <= cmd_qk_count;
    cmd_pv_en_q <= cmd_pv_en;
    cmd_pv_buf_q <= cmd_pv_buf;
    cmd_pv_head_q <= cmd_pv_head;
    cmd_pv_count_q <= cmd_pv_count;
    cmd_index_q <= cmd_index;
    cmd_factor_q <= cmd_factor;
  end

  // partition clock: a valid or the reset starts it, PARK stops it once the partition is idle.
  // A valid in an input register counts as busy, because the edge that would take it is the last.
  logic part_clk;

  assign stop = park_pending && !busy && !fill_valid_q && !qry_valid_q && !cmd_valid_q;

  always_ff @(posedge core_clk) begin
    clock_enable <= core_rst || fill_valid || qry_valid || cmd_valid || (clock_enable && !stop);
    if (rst || stop) begin
      park_pending <= 1'b0;
    end else if (cmd_valid_q && cmd_op_q == OP_PARK) begin
      park_pending <= 1'b1;
    end
  end

  clock_gate u_partition_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  // fill port and tile memory
  logic [1:0]   kv_write;
  logic [7:0]   kv_write_address;
  logic [511:0] kv_write_data;
  logic [1:0]   outlier_write;
  logic [7:0]   outlier_write_address;
  logic [63:0]  outlier_write_data;
  logic [1:0]   scale_write;
  logic [6:0]   scale_write_address;
  logic [63:0]  scale_write_data;
  logic [7:0]   value_scale_max [2];
  logic         fill_busy;
  logic [1:0]   kv_read;
  logic [7:0]   kv_read_address;
  logic [1:0]   outlier_read;
  logic [7:0]   outlier_read_address;
  logic [1:0]   scale_read;
  logic [6:0]   scale_read_address;
  logic [4*LANES-1:0] key_codes;
  logic [4*LANES-1:0] value_codes;
  logic [511:0] key_row;
  logic [63:0]  outlier_data [2];
  logic [63:0]  scale_data [2];

  part_fill_port u_fill_port (
    .clk                   (part_clk),
    .rst                   (rst),
    .fill_valid            (fill_valid_q),
    .fill_kind             (fill_kind_q),
    .fill_buf              (fill_buf_q),
    .fill_index            (fill_index_q),
    .fill_data             (fill_data_q),
    .kv_write              (kv_write),
    .kv_write_address      (kv_write_address),
    .kv_write_data         (kv_write_data),
    .outlier_write         (outlier_write),
    .outlier_write_address (outlier_write_address),
    .outlier_write_data    (outlier_write_data),
    .scale_write           (scale_write),
    .scale_write_address   (scale_write_address),
    .scale_write_data      (scale_write_data),
    .value_scale_max       (value_scale_max),
    .busy                  (fill_busy)
  );

  tile_memory #(
    .LANES (LANES)
  ) u_tile_memory (
    .clk                   (part_clk),
    .rst                   (rst),
    .kv_write              (kv_write),
    .kv_write_address      (kv_write_address),
    .kv_write_data         (kv_write_data),
    .outlier_write         (outlier_write),
    .outlier_write_address (outlier_write_address),
    .outlier_write_data    (outlier_write_data),
    .scale_write           (scale_write),
    .scale_write_address   (scale_write_address),
    .scale_write_data      (scale_write_data),
    .kv_read               (kv_read),
    .kv_read_address       (kv_read_address),
    .outlier_read          (outlier_read),
    .outlier_read_address  (outlier_read_address),
    .scale_read            (scale_read),
    .scale_read_address    (scale_read_address),
    .key_codes             (key_codes),
    .value_codes           (value_codes),
    .key_row               (key_row),
    .outlier_data          (outlier_data),
    .scale_data            (scale_data)
  );

  // query register
  token_tag_t [QK_TAGS-1:0] qk_tag;
  logic [1023:0] codes;
  logic [7:0]    query_exponent [2];
  logic [14:0]   query_sum [2];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] active_half;
  token_tag_t   active_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  // The codes of a QK part are taken with its first token, as late as the array allows,
  // because the gather of the previous part's last token still reads them. At 64 lanes
  // the half codes are one register further on.
  assign active_tag = (LANES == 128) ? qk_tag[2] : qk_tag[1];

  part_query_register #(
    .LANES (LANES)
  ) u_query_register (
    .clk            (part_clk),
    .scan_en        (scan_en),
    .qry_valid      (qry_valid_q),
    .qry_bank       (qry_bank_q),
    .qry_word       (qry_word_q),
    .qry_data       (qry_data_q),
    .qry_exp        (qry_exp_q),
    .qry_sum        (qry_sum_q),
    .load_active      (active_tag.valid && active_tag.first),
    .active_bank      (active_tag.head[0]),
    .load_first_half  (qk_tag[2].valid),
    .load_second_half (qk_tag[3].valid),
    .active_codes     (codes),
    .active_half      (active_half),
    .query_exponent (query_exponent),
    .query_sum      (query_sum)
  );

  // pass control
  token_tag_t [PV_TAGS-1:0] pv_tag;
  logic [WINDOW_TAGS-1:0]   window_end;
  logic                     window_fold;
  logic [2:0]               window_head;
  logic                     clear;
  logic                     stats;
  logic                     read;
  logic [5:0]               read_index;
  logic [31:0]              read_factor;
  logic                     fold_busy;

  part_pass_control #(
    .LANES       (LANES),
    .QK_TAGS     (QK_TAGS),
    .PV_TAGS     (PV_TAGS),
    .WINDOW_TAGS (WINDOW_TAGS)
  ) u_pass_control (
    .clk                  (part_clk),
    .rst                  (rst),
    .cmd_valid            (cmd_valid_q),
    .cmd_op               (cmd_op_q),
    .cmd_qk_en            (cmd_qk_en_q),
    .cmd_qk_buf           (cmd_qk_buf_q),
    .cmd_qk_head          (cmd_qk_head_q),
    .cmd_qk_count         (cmd_qk_count_q),
    .cmd_pv_en            (cmd_pv_en_q),
    .cmd_pv_buf           (cmd_pv_buf_q),
    .cmd_pv_head          (cmd_pv_head_q),
    .cmd_pv_count         (cmd_pv_count_q),
    .cmd_index            (cmd_index_q),
    .cmd_factor           (cmd_factor_q),
    .qk_tag               (qk_tag),
    .pv_tag               (pv_tag),
    .window_end           (window_end),
    .window_fold          (window_fold),
    .window_head          (window_head),
    .kv_read              (kv_read),
    .kv_read_address      (kv_read_address),
    .outlier_read         (outlier_read),
    .outlier_read_address (outlier_read_address),
    .scale_read           (scale_read),
    .scale_read_address   (scale_read_address),
    .clear                (clear),
    .stats                (stats),
    .read                 (read),
    .read_index           (read_index),
    .read_factor          (read_factor),
    .tick                 (prt_tick),
    .units_busy           (fill_busy || fold_busy),
    .busy                 (busy)
  );

  // QK datapath
  logic signed [18:0] dot;
  logic signed [15:0] dot_outlier;
  logic signed [9:0]  sum_outlier;
  logic [31:0]        value_sum;

  logic [8*LANES-1:0] query_codes;

  if (LANES == 128) begin : g_full_row
    assign query_codes = codes;
  end else begin : g_half_row
    assign query_codes = active_half;
  end

  part_dot_product_array #(
    .LANES (LANES)
  ) u_dot_product_array (
    .clk         (part_clk),
    .key_codes   (key_codes),
    .query_codes (query_codes),
    .dot         (dot)
  );

  part_outlier_gather u_outlier_gather (
    .clk            (part_clk),
    .outlier_data   (outlier_data),
    .key_row        (key_row),
    .codes          (codes),
    .first_word_tag (qk_tag[2]),
    .gather_tag     (qk_tag[3]),
    .dot_outlier    (dot_outlier),
    .sum_outlier    (sum_outlier),
    .value_sum      (value_sum)
  );

  // online softmax
  logic [31:0] head_max [8];
  logic [7:0]  head_valid;
  logic [8:0]  weight [WEIGHT_COPIES];
  logic [20:0] zero_term;
  logic [16:0] probability;
  logic [31:0] pv_max;
  logic        pv_head_valid;
  logic [31:0] pv_head_max;
  logic [7:0]  pv_value_scale_max;

  part_online_softmax #(
    .LANES         (LANES),
    .QK_TAGS       (QK_TAGS),
    .PV_TAGS       (PV_TAGS),
    .WEIGHT_COPIES (WEIGHT_COPIES)
  ) u_online_softmax (
    .clk                (part_clk),
    .scan_en            (scan_en),
    .qk_tag             (qk_tag),
    .pv_tag             (pv_tag),
    .scale_data         (scale_data),
    .query_exponent     (query_exponent),
    .query_sum          (query_sum),
    .value_scale_max    (value_scale_max),
    .head_max           (head_max),
    .head_valid         (head_valid),
    .dot                (dot),
    .dot_outlier        (dot_outlier),
    .sum_outlier        (sum_outlier),
    .value_sum          (value_sum),
    .weight             (weight),
    .zero_term          (zero_term),
    .probability        (probability),
    .pv_max             (pv_max),
    .pv_head_valid      (pv_head_valid),
    .pv_head_max        (pv_head_max),
    .pv_value_scale_max (pv_value_scale_max)
  );

  // value accumulator and fold
  logic [4:0]         fold_group;
  logic signed [29:0] fold_integer [4];
  logic [23:0]        fold_probability;

  part_value_accumulator #(
    .LANES         (LANES),
    .WEIGHT_COPIES (WEIGHT_COPIES)
  ) u_value_accumulator (
    .clk              (part_clk),
    .scan_en          (scan_en),
    .value_codes      (value_codes),
    .weight_tag       (pv_tag[PV_WEIGHT_STAGE-1]),
    .first_half_tag   (pv_tag[PV_WEIGHT_STAGE]),
    .second_half_tag  (pv_tag[PV_WEIGHT_STAGE+1]),
    .weight           (weight),
    .zero_term        (zero_term),
    .probability      (probability),
    .copy             (window_end[COPY_TAG] && window_fold),
    .fold_group       (fold_group),
    .fold_integer     (fold_integer),
    .fold_probability (fold_probability)
  );

  part_output_fold u_output_fold (
    .clk                (part_clk),
    .rst                (rst),
    .hand_over          (window_end[0]),
    .hand_over_fold     (window_fold),
    .hand_over_head     (window_head),
    .pv_max             (pv_max),
    .pv_head_valid      (pv_head_valid),
    .pv_head_max        (pv_head_max),
    .pv_value_scale_max (pv_value_scale_max),
    .copy               (window_end[COPY_TAG]),
    .fold_group         (fold_group),
    .fold_integer       (fold_integer),
    .fold_probability   (fold_probability),
    .clear              (clear),
    .stats              (stats),
    .read               (read),
    .read_index         (read_index),
    .read_factor        (read_factor),
    .head_max           (head_max),
    .head_valid         (head_valid),
    .prt_valid          (prt_valid),
    .prt_data           (prt_data),
    .busy               (fold_busy)
  );


endmodule
