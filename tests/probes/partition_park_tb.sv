`timescale 1ns/1ps

module partition_park_tb;
  import attn_model_pkg::*;

  localparam logic [2:0] OP_SLOT = 3'd1;
  localparam logic [2:0] OP_CLEAR = 3'd2;
  localparam logic [2:0] OP_STATS = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_PARK = 3'd5;

  localparam int KEY = 0;
  localparam int VALUE = 1;
  localparam int OUTLIER = 2;
  localparam int SCALE = 3;
  localparam string KIND_NAMES [4] = '{"key row", "value row", "outlier beat", "scale beat"};

  localparam int REPLY_LIMIT = 16;

  localparam real PERIOD = 0.7407;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;

  logic         fill_valid = 1'b0;
  logic [1:0]   fill_kind = '0;
  logic         fill_buf = 1'b0;
  logic [6:0]   fill_index = '0;
  logic [511:0] fill_data = '0;

  logic         qry_valid = 1'b0;
  logic         qry_bank = 1'b0;
  logic [1:0]   qry_word = '0;
  logic [255:0] qry_data = '0;
  logic [7:0]   qry_exp = '0;
  logic [14:0]  qry_sum = '0;

  logic         cmd_valid = 1'b0;
  logic [2:0]   cmd_op = '0;
  logic         cmd_qk_en = 1'b0;
  logic         cmd_qk_buf = 1'b0;
  logic [2:0]   cmd_qk_head = '0;
  logic [7:0]   cmd_qk_count = '0;
  logic         cmd_pv_en = 1'b0;
  logic         cmd_pv_buf = 1'b0;
  logic [2:0]   cmd_pv_head = '0;
  logic [7:0]   cmd_pv_count = '0;
  logic [5:0]   cmd_index = '0;
  logic [31:0]  cmd_factor = '0;

  logic         prt_valid;
  logic [127:0] prt_data;
  logic         prt_tick;
  logic [3:0]   scan_out;

  attn_part dut (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .fill_valid   (fill_valid),
    .fill_kind    (fill_kind),
    .fill_buf     (fill_buf),
    .fill_index   (fill_index),
    .fill_data    (fill_data),
    .qry_valid    (qry_valid),
    .qry_bank     (qry_bank),
    .qry_word     (qry_word),
    .qry_data     (qry_data),
    .qry_exp      (qry_exp),
    .qry_sum      (qry_sum),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_qk_en    (cmd_qk_en),
    .cmd_qk_buf   (cmd_qk_buf),
    .cmd_qk_head  (cmd_qk_head),
    .cmd_qk_count (cmd_qk_count),
    .cmd_pv_en    (cmd_pv_en),
    .cmd_pv_buf   (cmd_pv_buf),
    .cmd_pv_head  (cmd_pv_head),
    .cmd_pv_count (cmd_pv_count),
    .cmd_index    (cmd_index),
    .cmd_factor   (cmd_factor),
    .prt_valid    (prt_valid),
    .prt_data     (prt_data),
    .prt_tick     (prt_tick),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // run control

  string variant;
  int unsigned seed;
  int errors = 0;
  bit finished = 0;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s (variant %s, seed %0d, edge %0d)", reason, variant, seed, edge_now());
      $finish;
    end
  endfunction

  // checks that go on after a miss, so that every kind of input is reported
  int misses [string];

  function automatic void miss(string group, string reason);
    errors++;
    if (!misses.exists(group))
      misses[group] = 0;
    misses[group]++;
    if (misses[group] <= 3)
      $display("BENCH FAIL %s (variant %s, seed %0d, edge %0d)", reason, variant, seed, edge_now());
  endfunction

  initial begin
    #0.001;
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // index of the latest rising edge, read only between edges
  longint edges = -1;

  always @(posedge core_clk)
    edges++;

  function automatic longint edge_now();
    return edges;
  endfunction

  // inputs change 0.1 ns after an edge and are sampled by the next one
  task automatic next_cycle();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic idle_cycles(int count);
    repeat (count)
      next_cycle();
  endtask

  // partial beats and ticks, as the top's registers sample them

  longint reply_edge [$];
  logic [127:0] reply_data [$];
  longint tick_edge [$];

  always @(negedge core_clk) begin
    if (prt_valid === 1'b1) begin
      reply_edge.push_back(edge_now() + 1);
      reply_data.push_back(prt_data);
    end else if (prt_valid !== 1'b0) begin
      fail("prt_valid unknown");
    end
    if (prt_tick === 1'b1)
      tick_edge.push_back(edge_now() + 1);
  end

  // first word of each fill beat at its macro

  longint beat_arrival [int];
  int beat_kind [int];
  string beat_name [int];
  int fill_latency [4] = '{-1, -1, -1, -1};
  bit reference_fill = 0;

  function automatic int write_key(int memory, int buffer, int address);
    return (memory * 2 + buffer) * 256 + address;
  endfunction

  function automatic void write_seen(int memory, int buffer, int address);
    int key;
    int latency;

    key = write_key(memory, buffer, address);
    if (!beat_arrival.exists(key))
      return;
    latency = int'(edge_now() - beat_arrival[key]);
    if (reference_fill) begin
      if (fill_latency[beat_kind[key]] < 0)
        fill_latency[beat_kind[key]] = latency;
      else if (fill_latency[beat_kind[key]] != latency)
        fail($sformatf("%s reached its macro after %0d edges, another after %0d, with the clock running", KIND_NAMES[beat_kind[key]], latency, fill_latency[beat_kind[key]]));
    end else if (latency != fill_latency[beat_kind[key]]) begin
      miss(KIND_NAMES[beat_kind[key]], $sformatf("%s of buffer B reached its macro %0d edges after the partition input register, %0d when running", beat_name[key], latency, fill_latency[beat_kind[key]]));
    end
    beat_arrival.delete(key);
  endfunction

  // The enables are read while the clock is low. A write takes place on the next edge only if
  // that edge reaches the macro, which is checked half a cycle later.
  `define WRITE_PROBE(MACRO, MEMORY, BUFFER) \
    bit MACRO``_write = 0; \
    bit MACRO``_clocked = 0; \
    logic [7:0] MACRO``_address; \
    always @(posedge dut.u_tile_memory.MACRO.clk) \
      MACRO``_clocked = 1; \
    always @(negedge core_clk) begin \
      if (MACRO``_write && MACRO``_clocked) \
        write_seen(MEMORY, BUFFER, int'(MACRO``_address)); \
      MACRO``_clocked = 0; \
      MACRO``_write = dut.u_tile_memory.MACRO.ce === 1'b1 && dut.u_tile_memory.MACRO.we === 1'b1; \
      MACRO``_address = 8'(dut.u_tile_memory.MACRO.addr); \
    end

  // each query word at its register in the query bank

  longint word_arrival [8] = '{default: -1};
  int word_latency = -1;
  bit reference_words = 0;

  function automatic void word_seen(int bank, int word);
    int latency;

    if (word_arrival[4*bank + word] < 0)
      return;
    latency = int'(edge_now() - word_arrival[4*bank + word]);
    if (reference_words) begin
      if (word_latency < 0)
        word_latency = latency;
      else if (word_latency != latency)
        fail($sformatf("query word reached its register after %0d edges, another after %0d, with the clock running", latency, word_latency));
    end else if (latency != word_latency) begin
      miss("query word", $sformatf("query word %0d of bank %0d reached its register %0d edges after the partition input register, %0d when running", word, bank, latency, word_latency));
    end
    word_arrival[4*bank + word] = -1;
  endfunction

  `define WORD_PROBE(BANK, WORD) \
    bit word_clocked_``BANK``_``WORD = 0; \
    always @(posedge dut.u_query_register.g_bank[BANK].g_word[WORD].word_clk) \
      word_clocked_``BANK``_``WORD = 1; \
    always @(negedge core_clk) \
      if (word_clocked_``BANK``_``WORD) begin \
        word_clocked_``BANK``_``WORD = 0; \
        word_seen(BANK, WORD); \
      end

  `WORD_PROBE(0, 0)
  `WORD_PROBE(0, 1)
  `WORD_PROBE(0, 2)
  `WORD_PROBE(0, 3)
  `WORD_PROBE(1, 0)
  `WORD_PROBE(1, 1)
  `WORD_PROBE(1, 2)
  `WORD_PROBE(1, 3)

  `WRITE_PROBE(u_kv_a0, KEY, 0)
  `WRITE_PROBE(u_kv_b0, KEY, 1)
  `WRITE_PROBE(u_outlier_a, OUTLIER, 0)
  `WRITE_PROBE(u_outlier_b, OUTLIER, 1)
  `WRITE_PROBE(u_scale_a, SCALE, 0)
  `WRITE_PROBE(u_scale_b, SCALE, 1)

  // stimulus

  function automatic bf16_t random_bf16(int exponent_low, int exponent_high, bit signed_value);
    return {signed_value ? 1'($urandom) : 1'b0, 8'($urandom_range(exponent_high, exponent_low)), 7'($urandom)};
  endfunction

  function automatic attn_tile make_tile();
    attn_tile tile;
    logic [23:0] entry;

    tile = new();
    for (int t = 0; t < TOKENS; t++) begin
      for (int d = 0; d < DIMS; d++) begin
        tile.key[t][d] = 4'($urandom);
        tile.value[t][d] = 4'($urandom);
      end
      tile.scales[t] = {random_bf16(128, 129, 0), random_bf16(120, 123, 0), random_bf16(128, 129, 0), random_bf16(120, 122, 0)};
      for (int i = 0; i < 4; i++) begin
        entry = {1'($urandom_range(3) == 0), 7'($urandom), random_bf16(123, 126, 1)};
        tile.outliers[t][24*i +: 24] = entry;
      end
    end
    return tile;
  endfunction

  function automatic attn_query make_query();
    logic [255:0] beats [QUERY_BEATS];
    attn_query query;
    int base;

    for (int h = 0; h < HEADS; h++) begin
      base = $urandom_range(124, 122);
      for (int d = 0; d < DIMS; d++)
        beats[8*h + d/16][16*(d%16) +: 16] = random_bf16(base - 3, base, 1);
    end
    query = new(beats);
    return query;
  endfunction

  // position in a segment of 37 beats: outliers at 0, 12 and 24, scales at 6 and 30
  function automatic void beat_identity(int number, output int kind, output int index);
    int segment;
    int position;

    segment = number / 37;
    position = number % 37;
    if (position == 0 || position == 12 || position == 24) begin
      kind = OUTLIER;
      index = 3 * segment + position / 12;
    end else if (position == 6 || position == 30) begin
      kind = SCALE;
      index = 2 * segment + position / 30;
    end else if (position < 19) begin
      kind = KEY;
      index = 16 * segment + position - (position < 6 ? 1 : position < 12 ? 2 : 3);
    end else begin
      kind = VALUE;
      index = 16 * segment + position - (position < 24 ? 19 : position < 30 ? 20 : 21);
    end
  endfunction

  function automatic int first_word(int kind, int index);
    case (kind)
      KEY: return index;
      VALUE: return TOKENS + index;
      default: return 8 * index;
    endcase
  endfunction

  task automatic drive_fill(attn_tile tile, int number, bit buffer);
    int kind;
    int index;
    int key;

    beat_identity(number, kind, index);
    fill_valid = 1'b1;
    fill_kind = 2'(kind);
    fill_buf = buffer;
    fill_index = 7'(index);
    fill_data = tile.beat(number);
    key = write_key(kind == VALUE ? KEY : kind, buffer, first_word(kind, index));
    beat_arrival[key] = edge_now() + 1;
    beat_kind[key] = kind;
    beat_name[key] = $sformatf("%s %0d", KIND_NAMES[kind], index);
  endtask

  task automatic drive_word(attn_query query, int head, int word);
    qry_valid = 1'b1;
    qry_bank = head[0];
    qry_word = 2'(word);
    for (int d = 0; d < 32; d++)
      qry_data[8*d +: 8] = 8'(query.code[head][32*word + d]);
    qry_exp = 8'(query.exponent[head]);
    qry_sum = 15'(query.code_sum[head]);
    word_arrival[4*head[0] + word] = edge_now() + 1;
  endtask

  task automatic drive_command(logic [2:0] op);
    cmd_valid = 1'b1;
    cmd_op = op;
  endtask

  task automatic release_inputs();
    fill_valid = 1'b0;
    qry_valid = 1'b0;
    cmd_valid = 1'b0;
  endtask

  // PARK, then nothing for gap - 1 cycles, so that the next input arrives gap cycles after it
  task automatic park(int gap);
    if (gap == 0)
      return;
    drive_command(OP_PARK);
    next_cycle();
    release_inputs();
    idle_cycles(gap - 1);
  endtask

  task automatic send_slot(bit qk_enable, int qk_head, bit pv_enable, int pv_head, bit buffer, int count, int gap, output longint arrival);
    park(gap);
    drive_command(OP_SLOT);
    cmd_qk_en = qk_enable;
    cmd_qk_buf = buffer;
    cmd_qk_head = 3'(qk_head);
    cmd_qk_count = qk_enable ? 8'(count) : 8'd0;
    cmd_pv_en = pv_enable;
    cmd_pv_buf = buffer;
    cmd_pv_head = 3'(pv_head);
    cmd_pv_count = pv_enable ? 8'(count) : 8'd0;
    arrival = edge_now() + 1;
    next_cycle();
    release_inputs();
  endtask

  task automatic wait_ticks(int count);
    for (int i = 0; i < 4000 && tick_edge.size() < count; i++)
      next_cycle();
    if (tick_edge.size() < count)
      fail($sformatf("%0d of %0d slot ends seen", tick_edge.size(), count));
  endtask

  // one tile through all eight heads, as the top runs it: head h's query words go into bank
  // h mod 2 once the slot that last read that bank has ended, and the slot follows them
  task automatic run_pass(attn_query query, bit buffer, int count, output longint first_arrival);
    longint arrival;

    tick_edge.delete();
    for (int slot = 0; slot < HEADS + 2; slot++) begin
      if (slot >= 2)
        wait_ticks(slot - 1);
      if (slot < HEADS)
        for (int w = 0; w < 4; w++) begin
          drive_word(query, slot, w);
          next_cycle();
          release_inputs();
        end
      send_slot(slot < HEADS, slot, slot >= 1 && slot <= HEADS, slot - 1, buffer, count, 0, arrival);
      if (slot == 0)
        first_arrival = arrival;
    end
    wait_ticks(HEADS + 2);

    // back to back, every slot takes as long
    for (int i = 2; i < HEADS + 2; i++)
      if (tick_edge[i] - tick_edge[i-1] != tick_edge[1] - tick_edge[0])
        fail($sformatf("slot %0d ended %0d edges after the one before it, slot 1 after %0d", i, tick_edge[i] - tick_edge[i-1], tick_edge[1] - tick_edge[0]));
  endtask

  // A slot starts on the next cycle of its token phase, so on a running clock it ends a range of
  // edges after its arrival. Empty slots that arrive on eight cycles in a row give that range.
  int tick_low = 0;
  int tick_high = 0;

  task automatic measure_slot_range();
    longint arrival;
    int latency;

    tick_low = 1 << 30;
    tick_high = 0;
    for (int k = 0; k < 8; k++) begin
      tick_edge.delete();
      send_slot(0, 0, 0, 0, 1'b0, 0, 0, arrival);
      wait_ticks(1);
      latency = int'(tick_edge[0] - arrival);
      if (latency < tick_low)
        tick_low = latency;
      if (latency > tick_high)
        tick_high = latency;
      idle_cycles(k + 1);
    end
  endtask

  // the same pass with each query word and each slot after a PARK, and each slot sent only once
  // the one before it has ended

  task automatic run_parked_pass(attn_query query, bit buffer, int count);
    longint arrival;
    int gap;

    for (int slot = 0; slot < HEADS + 2; slot++) begin
      gap = 1 + slot % 2;
      if (slot < HEADS)
        for (int w = 0; w < 4; w++) begin
          park(1 + (slot + w) % 2);
          drive_word(query, slot, w);
          next_cycle();
          release_inputs();
          idle_cycles(12);
        end
      tick_edge.delete();
      send_slot(slot < HEADS, slot, slot >= 1 && slot <= HEADS, slot - 1, buffer, count, gap, arrival);
      for (int i = 0; i < tick_high + 40 && tick_edge.size() == 0; i++)
        next_cycle();
      if (tick_edge.size() == 0)
        miss("slot", $sformatf("slot %0d sent %0d cycles after PARK has not ended %0d edges after its arrival", slot, gap, tick_high + 40));
      else if (tick_edge[0] - arrival < tick_low || tick_edge[0] - arrival > tick_high)
        miss("slot", $sformatf("slot %0d sent %0d cycles after PARK ended %0d edges after its arrival, %0d to %0d when running", slot, gap, tick_edge[0] - arrival, tick_low, tick_high));
      idle_cycles(60);
    end
    foreach (word_arrival[i])
      if (word_arrival[i] >= 0)
        miss("query word", $sformatf("query word %0d of bank %0d never reached its register", i % 4, i / 4));
  endtask

  task automatic fill_tile(attn_tile tile, bit buffer);
    for (int n = 0; n < TILE_BEATS; n++) begin
      drive_fill(tile, n, buffer);
      next_cycle();
    end
    release_inputs();
    idle_cycles(12);
  endtask

  // every beat after a PARK, one or two cycles after it, with the partition idle in between
  task automatic fill_parked_tile(attn_tile tile, bit buffer);
    for (int n = 0; n < TILE_BEATS; n++) begin
      park(1 + n % 2);
      drive_fill(tile, n, buffer);
      next_cycle();
      release_inputs();
      idle_cycles(12);
    end
    if (beat_arrival.size() != 0)
      miss("fill", $sformatf("%0d fill beats never reached their macros", beat_arrival.size()));
  endtask

  // replies

  attn_partition model;

  function automatic logic [127:0] stats_beat(int head);
    return {63'd0, model.valid[head] ? 1'b1 : 1'b0, model.sum[head], model.maximum[head]};
  endfunction

  function automatic logic [127:0] read_beat(int index, int beat, logic [31:0] factor);
    logic [127:0] data;
    int head;
    int d;

    head = index / 8;
    for (int i = 0; i < 4; i++) begin
      d = 16 * (index % 8) + 4 * beat + i;
      data[32*i +: 32] = model.valid[head] ? fmul(model.out[head][d], factor) : 32'd0;
    end
    return data;
  endfunction

  task automatic check_reply(logic [2:0] op, int gap, int index, logic [31:0] factor, inout int latency, input string what);
    int beats;
    longint arrival;
    logic [127:0] expected;
    logic [127:0] mask;

    beats = op == OP_STATS ? HEADS : 4;
    park(gap);
    reply_edge.delete();
    reply_data.delete();
    drive_command(op);
    cmd_index = 6'(index);
    cmd_factor = factor;
    arrival = edge_now() + 1;
    next_cycle();
    release_inputs();
    idle_cycles(REPLY_LIMIT + 24);

    if (reply_edge.size() != beats)
      fail($sformatf("%s: %0d partial beats within %0d cycles, expected %0d", what, reply_edge.size(), REPLY_LIMIT + 24, beats));
    for (int j = 0; j < beats; j++) begin
      expected = op == OP_STATS ? stats_beat(j) : read_beat(index, j, factor);

      // m and l are free while valid is clear
      mask = op == OP_STATS && !model.valid[j] ? {64'hFFFF_FFFF_FFFF_FFFF, 64'd0} : '1;
      if ((reply_data[j] & mask) !== (expected & mask))
        fail($sformatf("%s: beat %0d is %h, expected %h", what, j, reply_data[j] & mask, expected & mask));
      if (reply_edge[j] != reply_edge[0] + j)
        fail($sformatf("%s: beat %0d %0d edges after beat 0", what, j, reply_edge[j] - reply_edge[0]));
    end
    if (reply_edge[beats-1] - arrival > REPLY_LIMIT)
      fail($sformatf("%s: last beat %0d edges after the command's arrival, limit %0d", what, reply_edge[beats-1] - arrival, REPLY_LIMIT));
    if (latency < 0)
      latency = int'(reply_edge[0] - arrival);
    else if (reply_edge[0] - arrival != latency)
      fail($sformatf("%s: first beat %0d edges after the command's arrival, %0d when running", what, reply_edge[0] - arrival, latency));
    idle_cycles(8);
  endtask

  int stats_latency = -1;
  int read_latency = -1;

  task automatic check_replies(int gap, string what);
    int index;
    logic [31:0] factor;

    index = $urandom_range(QUERY_BEATS - 1);
    factor = {1'b0, 8'($urandom_range(126, 120)), 23'($urandom)};
    if (variant != "read")
      check_reply(OP_STATS, gap, 0, 32'd0, stats_latency, $sformatf("STATS %0d cycles after PARK, %s", gap, what));
    if (variant != "stats")
      check_reply(OP_READ, gap, index, factor, read_latency, $sformatf("READ %0d %0d cycles after PARK, %s", index, gap, what));
  endtask

  initial begin
    attn_tile first;
    attn_tile second;
    attn_query query;
    int count;
    longint arrival;

    if (!$value$plusargs("variant=%s", variant))
      variant = "all";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (variant != "all" && variant != "stats" && variant != "read" && variant != "pass")
      fail({"unknown variant ", variant});

    // reset
    #0.1;
    idle_cycles(6);
    core_rst = 1'b0;
    idle_cycles(4);

    // a pass over buffer A on a running clock gives the reference latencies
    model = new();
    first = make_tile();
    query = make_query();
    count = $urandom_range(TOKENS, 90);
    reference_fill = 1;
    fill_tile(first, 1'b0);
    reference_fill = 0;
    foreach (fill_latency[k])
      if (fill_latency[k] < 0)
        fail({"no write of a ", KIND_NAMES[k], " seen"});
    drive_command(OP_CLEAR);
    next_cycle();
    release_inputs();
    idle_cycles(4);
    reference_words = 1;
    run_pass(query, 1'b0, count, arrival);
    reference_words = 0;
    model.run_tile(query, first, count);
    $display("from the partition input register: key row %0d, value row %0d, outlier beat %0d, scale beat %0d and query word %0d edges",
      fill_latency[KEY], fill_latency[VALUE], fill_latency[OUTLIER], fill_latency[SCALE], word_latency);
    idle_cycles(40);

    if (variant == "all" || variant == "pass")
      measure_slot_range();

    // gap 0 is the reference on a running clock, before any PARK
    if (variant != "pass")
      for (int gap = 0; gap <= 2; gap++)
        check_replies(gap, "after the first pass");

    // buffer B and the second pass, every input after a PARK
    if (variant == "all" || variant == "pass") begin
      if (variant == "pass")
        check_replies(0, "after the first pass");
      second = make_tile();
      query = make_query();
      count = $urandom_range(TOKENS, 1);
      fill_parked_tile(second, 1'b1);
      run_parked_pass(query, 1'b1, count);
      model.run_tile(query, second, count);
      idle_cycles(40);
      for (int gap = 1; gap <= 2; gap++)
        check_replies(gap, "after the second pass");
    end

    $display("STATS reply after %0d edges, READ after %0d, slot end after %0d to %0d", stats_latency, read_latency, tick_low, tick_high);
    foreach (misses[group])
      $display("%0d misses of %s", misses[group], group);
    if (errors > 0)
      fail($sformatf("%0d misses", errors));
    if (!finished)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #60000;
    fail("watchdog");
  end

endmodule
