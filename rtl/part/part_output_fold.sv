module part_output_fold
  import attn_part_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               hand_over,
  input  logic               hand_over_fold,
  input  logic [2:0]         hand_over_head,
  input  logic [31:0]        pv_max,
  input  logic               pv_head_valid,
  input  logic [31:0]        pv_head_max,
  input  logic [7:0]         pv_value_scale_max,
  input  logic               copy,

  output logic [4:0]         fold_group,
  input  logic signed [29:0] fold_integer [4],
  input  logic [23:0]        fold_probability,

  input  logic               clear,
  input  logic               stats,
  input  logic               read,
  input  logic [5:0]         read_index,
  input  logic [31:0]        read_factor,

  output logic [31:0]        head_max [8],
  output logic [7:0]         head_valid,

  output logic               prt_valid,
  output logic [127:0]       prt_data,
  output logic               busy
);

  localparam int GROUP_START = 10;
  localparam int LAST_STEP = GROUP_START + 64 + 10;

  // head state
  logic [31:0] head_sum [8];

  // parameters of the PV part being folded
  logic        fold_enable;
  logic [2:0]  fold_head;
  logic        fold_valid;
  logic [31:0] fold_old_max;
  logic [31:0] fold_new_max;
  logic [7:0]  fold_value_scale_max;
  logic [31:0] rescale;

  always_ff @(posedge clk) begin
    if (hand_over) begin
      fold_enable <= hand_over_fold;
      fold_head <= hand_over_head;
      fold_valid <= pv_head_valid;
      fold_old_max <= pv_head_max;
      fold_new_max <= pv_max;
      fold_value_scale_max <= pv_value_scale_max;
    end
  end

  // fold sequence: r first, then 32 groups of four dimensions, then l
  logic       running;
  logic [6:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
    end else if (copy && fold_enable) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= step != 7'(LAST_STEP);
      step <= step + 7'd1;
    end
  end

  typedef struct packed {
    logic       group;
    logic       sum;
    logic [4:0] index;
  } fold_tag_t;

  logic [3:0] old_sum_select;
  logic       rescale_term;
  logic       rescale_float;
  logic       rescale_done;
  fold_tag_t  issue;
  fold_tag_t  tag [9];
  logic [6:0] group_step;

  assign group_step = step - 7'(GROUP_START);
  assign rescale_done = running && step == 7'd10;
  assign rescale_term = running && step == 7'd2;

  // r = fsub(m, mn) runs through lane 0 as fadd(fmul(m, 1.0), -mn), so that no select
  // stands in front of the adder. Lane 0 multiplies m there, and l after the groups; its
  // select comes in four copies, one for each byte of the operand.
  always_ff @(posedge clk) begin
    if (rst) begin
      old_sum_select <= 4'd0;
      rescale_float <= 1'b0;
    end else begin
      old_sum_select <= {4{(copy && fold_enable) || tag[1].sum}};
      rescale_float <= running && step == 7'd7;
    end
  end

  assign issue.group = running && step >= 7'(GROUP_START) && group_step < 7'd64 && !group_step[0];
  assign issue.sum = running && group_step == 7'd64;
  assign issue.index = group_step[5:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 9; i++) begin
        tag[i] <= '0;
      end
    end else begin
      tag[0] <= issue;
      for (int i = 1; i < 9; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  assign fold_group = tag[0].index;

  // readout: four beats of a READ, eight of STATS
  logic [3:0]  read_issue;
  logic [2:0]  read_head;
  logic [4:0]  read_word;
  logic [1:0]  read_tag [6];
  logic [3:0]  stats_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue <= 4'd0;
      stats_count <= 4'd0;
    end else begin
      read_issue <= {read_issue[2:0], read};
      if (stats) begin
        stats_count <= 4'd8;
      end else if (stats_count != 4'd0) begin
        stats_count <= stats_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_head <= read_index[5:3];
      read_word <= {read_index[2:0], 2'd1};
    end else if (|read_issue[2:0]) begin
      read_word <= read_word + 5'd1;
    end
  end

  logic read_request;
  logic read_request_valid;

  assign read_request = read || (|read_issue[2:0]);
  assign read_request_valid = read ? head_valid[read_index[5:3]] : head_valid[read_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 6; i++) begin
        read_tag[i] <= '0;
      end
    end else begin
      read_tag[0] <= {read_request, read_request_valid};
      for (int i = 1; i < 6; i++) begin
        read_tag[i] <= read_tag[i-1];
      end
    end
  end

  // running-output macros: macro j holds dimensions 4k + 2j and 4k + 2j + 1 of word 32h + k
  logic        output_ce [2];
  logic        output_we [2];
  logic [7:0]  output_address [2];
  logic [63:0] output_wdata [2];
  logic [63:0] output_rdata [2];
  logic [31:0] result [4];
  logic        fold_read;
  logic        fold_write;

  assign fold_read = issue.group && fold_valid;
  assign fold_write = tag[8].group;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (rst) begin
        output_ce[j] <= 1'b0;
      end else begin
        output_ce[j] <= fold_read || fold_write || read_request;
      end
      output_we[j] <= fold_write;
      if (fold_write) begin
        output_address[j] <= {fold_head, tag[8].index};
        output_wdata[j] <= {result[2*j+1], result[2*j]};
      end else if (fold_read) begin
        output_address[j] <= {fold_head, issue.index};
      end else if (read_request) begin
        output_address[j] <= read ? {read_index[5:3], read_index[2:0], 2'd0} : {read_head, read_word};
      end
    end
  end

  sram_256x64 u_output_0 (
    .clk   (clk),
    .ce    (output_ce[0]),
    .we    (output_we[0]),
    .addr  (output_address[0]),
    .wdata (output_wdata[0]),
    .rdata (output_rdata[0])
  );

  sram_256x64 u_output_1 (
    .clk   (clk),
    .ce    (output_ce[1]),
    .we    (output_we[1]),
    .addr  (output_address[1]),
    .wdata (output_wdata[1]),
    .rdata (output_rdata[1])
  );

  // four lanes: term = ldexp(i2f(A), Gv - 143), O = fadd(fmul(O, r), term)
  logic [16:0]        rescale_power;
  logic signed [29:0] lane_integer [4];
  logic [31:0]        lane_float [4];
  logic [31:0]        lane_product [4];
  logic [31:0]        lane_sum [4];
  logic [31:0]        term [4];
  logic [31:0]        term_delayed [4][3];
  logic [31:0]        old_value [4];
  logic [31:0]        factor [2];

  // a READ may follow four cycles after another, so its factor travels with its beats
  always_ff @(posedge clk) begin
    factor[0] <= read_factor;
    factor[1] <= factor[0];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      lane_integer[i] <= fold_integer[i];
    end
  end

  logic [31:0] old_sum;

  always_ff @(posedge clk) begin
    if (copy && fold_enable) begin
      old_sum <= fold_old_max;
    end else begin
      old_sum <= head_sum[fold_head];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      old_value[0][8*k +: 8] = old_sum_select[k] ? old_sum[8*k +: 8] : output_rdata[0][8*k +: 8];
    end
    old_value[1] = output_rdata[0][63:32];
    old_value[2] = output_rdata[1][31:0];
    old_value[3] = output_rdata[1][63:32];
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic signed [29:0] convert_input;
    logic [31:0]        multiplier;

    // each lane keeps its own copy of r or the factor, to spare the fan-out
    always_ff @(posedge clk) begin
      if (copy && fold_enable) begin
        multiplier <= 32'h3f80_0000;
      end else begin
        multiplier <= read_tag[1][1] ? factor[1] : rescale;
      end
    end

    if (i == 0) begin : g_first
      always_comb begin
        if (rescale_float) begin
          convert_input = {13'd0, rescale_power};
        end else if (tag[2].sum) begin
          convert_input = {6'd0, fold_probability};
        end else begin
          convert_input = lane_integer[0];
        end
      end
    end else begin : g_other
      assign convert_input = lane_integer[i];
    end

    fp32_from_int #(
      .WIDTH (30)
    ) u_convert (
      .clk (clk),
      .n   (convert_input),
      .y   (lane_float[i])
    );

    // the held multiplier goes to the wide side of the partial products
    fp32_mul u_multiply (
      .clk (clk),
      .a   (multiplier),
      .b   (old_value[i]),
      .y   (lane_product[i])
    );

    fp32_add u_add (
      .clk      (clk),
      .a        (lane_product[i]),
      .b        (term[i]),
      .subtract (1'b0),
      .y        (lane_sum[i])
    );
  end

  // r = ldexp(i2f(exp2fix(fsub(m, mn))), -16)
  exp2_fixed u_rescale_power (
    .clk (clk),
    .x   (lane_sum[0]),
    .y   (rescale_power)
  );

  always_ff @(posedge clk) begin
    if (rescale_done) begin
      rescale <= scale_exponent(lane_float[0], -10'sd16);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rescale_term) begin
        term[i] <= {~fold_new_max[31], fold_new_max[30:0]};
      end else if (tag[4].sum) begin
        term[i] <= scale_exponent(lane_float[i], -10'sd16);
      end else begin
        term[i] <= scale_exponent(lane_float[i], $signed({2'b00, fold_value_scale_max}) - 10'sd143);
      end
      term_delayed[i][0] <= term[i];
      term_delayed[i][1] <= term_delayed[i][0];
      term_delayed[i][2] <= term_delayed[i][1];
    end
  end

  // the new O, or the term alone while the head has no state
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      result[i] = fold_valid ? lane_sum[i] : term_delayed[i][2];
    end
  end

  // head state: m, l and valid
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 8'd0;
    end else if (clear) begin
      head_valid <= 8'd0;
    end else if (tag[8].sum) begin
      head_valid[fold_head] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag[8].sum) begin
      head_max[fold_head] <= fold_new_max;
      head_sum[fold_head] <= result[0];
    end
  end

  // partial beats
  always_ff @(posedge clk) begin
    if (rst) begin
      prt_valid <= 1'b0;
    end else begin
      prt_valid <= read_tag[5][1] || stats_count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_tag[5][1]) begin
      prt_data <= read_tag[5][0] ? {lane_product[3], lane_product[2], lane_product[1], lane_product[0]} : 128'd0;
    end else if (stats_count != 4'd0) begin
      prt_data <= {63'd0, head_valid[3'(4'd8 - stats_count)], head_sum[3'(4'd8 - stats_count)], head_max[3'(4'd8 - stats_count)]};
    end
  end

  assign busy = running || (|read_issue) || stats_count != 4'd0 || prt_valid || read_tag[0][1] || read_tag[1][1] || read_tag[2][1] || read_tag[3][1] || read_tag[4][1] || read_tag[5][1];

endmodule
