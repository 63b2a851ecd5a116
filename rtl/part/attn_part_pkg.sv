package attn_part_pkg;

  localparam logic [2:0] OP_SLOT = 3'd1;
  localparam logic [2:0] OP_CLEAR = 3'd2;
  localparam logic [2:0] OP_STATS = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_PARK = 3'd5;

  typedef struct packed {
    logic       valid;
    logic [6:0] token;
    logic       buffer;
    logic [2:0] head;
    logic       first;
    logic       last;
  } token_tag_t;

  // cycles between tokens: a row takes one cycle per LANES codes, and a slot interleaves keys and values
  function automatic int token_period(int lanes);
    return 256 / lanes;
  endfunction

  // stage at which the dot product D is registered, counted from the key read
  localparam int QK_DOT_STAGE = 7;

  // stage at which a score enters the score buffer; the running maximum follows one later
  localparam int QK_WRITE_STAGE = QK_DOT_STAGE + 13;

  // stage at which a token's weight and value row reach the value lanes, counted from its
  // score read
  localparam int PV_WEIGHT_STAGE = 11;

  // cycle of the token period on which value rows are read, clear of the key reads and, at
  // 64 lanes, of the second half of the key row
  function automatic int value_phase(int lanes);
    return (lanes == 128) ? 1 : 2;
  endfunction

  // The PV part of a slot starts this many cycles after its QK part. It must read score t
  // no later than the edge on which the QK part writes it, and it must find the running
  // maximum of the previous slot complete, which leaves the window [write + 1 - period,
  // write - 1]. Within it, the lag puts value reads on the cycles of the token period that
  // key reads leave free. At 128 lanes the window holds one lag, so the two stages above
  // must differ by an odd number, and at 64 lanes the window misses one phase of four.
  function automatic int pv_lag(int lanes);
    int lag;
    lag = QK_WRITE_STAGE - 1;
    for (int i = 1; i < token_period(lanes); i++) begin
      if ((lag + PV_WEIGHT_STAGE - 3 - value_phase(lanes)) % token_period(lanes) != 0) begin
        lag = lag - 1;
      end
    end
    return lag;
  endfunction

  // zero point as an unsigned count of 1/256 code steps, rounded half up, at most 4095
  function automatic logic [11:0] zero_point_fixed(logic [15:0] zero_point);
    logic [7:0]  exponent;
    logic [7:0]  significand;
    logic [3:0]  right_shift;
    logic [8:0]  rounded;
    logic [11:0] result;
    exponent = zero_point[14:7];
    significand = {1'b1, zero_point[6:0]};
    right_shift = 4'(8'd126 - exponent);
    rounded = 9'(({1'b0, significand} + (9'd1 << (right_shift - 4'd1))) >> right_shift);
    if (zero_point[15] || exponent == 8'd0 || exponent < 8'd118) begin
      result = 12'd0;
    end else if (exponent > 8'd130) begin
      result = 12'd4095;
    end else if (exponent >= 8'd126) begin
      result = 12'({4'd0, significand} << (exponent - 8'd126));
    end else begin
      result = {3'd0, rounded};
    end
    return result;
  endfunction

  // order key for fmax: zero fields compare equal, so +0 and -0 tie
  function automatic logic [31:0] order_key(logic [31:0] value);
    logic [31:0] key;
    if (value[30:23] == 8'd0) begin
      key = 32'h8000_0000;
    end else if (value[31]) begin
      key = {1'b0, ~value[30:0]};
    end else begin
      key = {1'b1, value[30:0]};
    end
    return key;
  endfunction

  // x times 2^k on the exponent field; a result under 2^-126 becomes a zero of the same sign,
  // and one past the largest exponent an infinity
  function automatic logic [31:0] scale_exponent(logic [31:0] value, logic signed [9:0] shift);
    logic signed [10:0] exponent;
    logic [31:0]        result;
    exponent = $signed({3'd0, value[30:23]}) + 11'(shift);
    if (value[30:23] == 8'd0 || exponent <= 11'sd0) begin
      result = {value[31], 31'd0};
    end else if (exponent > 11'sd254) begin
      result = {value[31], 8'hFF, 23'd0};
    end else begin
      result = {value[31], exponent[7:0], value[22:0]};
    end
    return result;
  endfunction

endpackage
