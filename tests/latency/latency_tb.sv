`timescale 1ns/1ps

module latency_tb;
  import attn_model_pkg::*;

  localparam int KEY = 0;
  localparam int VALUE = 1;
  localparam int OUTLIER = 2;
  localparam int SCALE = 3;
  localparam int OUTLIER_LAST = 4;
  localparam int SCALE_LAST = 5;
  localparam int STEP_TOKENS = 4 * TOKENS;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  logic fill_valid = 1'b0;
  logic fill_last = 1'b0;
  logic [511:0] fill_data = '0;
  logic fill_credit;
  logic query_valid = 1'b0;
  logic query_last = 1'b0;
  logic [255:0] query_data = '0;
  logic query_ready;
  logic result_valid;
  logic result_last;
  logic [255:0] result_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [19:0] scan_out;

  berwick_attn dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .fill_valid    (fill_valid),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .query_valid   (query_valid),
    .query_last    (query_last),
    .query_data    (query_data),
    .query_ready   (query_ready),
    .result_valid  (result_valid),
    .result_last   (result_last),
    .result_data   (result_data),
    .result_ready  (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  initial begin
    #0.001;
    forever #0.37035 core_clk = ~core_clk;
  end

  initial begin
    #0.313;
    forever #1.0 hclk = ~hclk;
  end

  longint cycle;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1);
  endfunction

  // worst latency per path and partition, in core_clk edges

  int fill_worst [4][6];
  int credit_worst;
  int query_worst;
  int partial_worst [4];
  longint query_loaded [4][$];

  function automatic void note(ref int worst, input longint latency);
    if (latency > worst)
      worst = int'(latency);
  endfunction

  // fill pin to the tile macros

  longint pin_edge [int];

  function automatic int beat_key(int part, int buffer, int kind, int index);
    return ((part * 2 + buffer) * 4 + kind) * 256 + index;
  endfunction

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
      index = 2 * segment + (position == 30 ? 1 : 0);
    end else if (position < 19) begin
      kind = KEY;
      index = 16 * segment + position - (position < 6 ? 1 : position < 12 ? 2 : 3);
    end else begin
      kind = VALUE;
      index = 16 * segment + position - (position < 24 ? 19 : position < 30 ? 20 : 21);
    end
  endfunction

  function automatic void record_write(int part, int memory, int buffer, int address);
    int kind;
    int index;
    int word;

    if (memory == KEY) begin
      kind = address < TOKENS ? KEY : VALUE;
      index = address % TOKENS;
      word = 0;
    end else begin
      kind = memory;
      index = address / 8;
      word = address % 8;
    end
    if (!pin_edge.exists(beat_key(part, buffer, kind, index)))
      fail($sformatf("u_part%0d writes buffer %0d word %0d with no beat for it", part, buffer, address));
    if (word == 0)
      note(fill_worst[part][kind], cycle - pin_edge[beat_key(part, buffer, kind, index)]);
    if (word == 7)
      note(fill_worst[part][kind + 2], cycle - pin_edge[beat_key(part, buffer, kind, index)]);
  endfunction

  // probe points of the RTL and of the final netlists

`ifdef NETLIST
  // A gate-level flop changes inside the time step of its clock edge, so the
  // netlist's probes are read 10 ps ahead of every rising edge instead.
  logic probe_clk = 1'b0;

  always @(negedge core_clk) begin
    #0.36;
    probe_clk = 1'b1;
    #0.005;
    probe_clk = 1'b0;
  end

  // scan flops keep only QN
  wire [3:0] query_load = ~{
    dut.u_part3.\qry_valid_q$_SDFF_PP0_ .QN,
    dut.u_part2.\qry_valid_q$_SDFF_PP0_ .QN,
    dut.u_part1.\qry_valid_q$_SDFF_PP0_ .QN,
    dut.u_part0.\qry_valid_q$_SDFF_PP0_ .QN};
  wire [3:0] combine_input = ~{
    dut.\u_combine.input_valid[3]$_DFF_P_ .QN,
    dut.\u_combine.input_valid[2]$_DFF_P_ .QN,
    dut.\u_combine.input_valid[1]$_DFF_P_ .QN,
    dut.\u_combine.input_valid[0]$_DFF_P_ .QN};
  wire word_read = !dut.\u_step_sequencer.word_read$_DFF_P_ .QN
    && dut.\u_query_buffer.u_macro .ce_in && !dut.\u_query_buffer.u_macro .we_in;

  `define PROBE_EDGE posedge probe_clk
  `define QUERY_LOAD(PART) query_load[PART]
  `define COMBINE_INPUT(PART) combine_input[PART]
  `define WORD_READ word_read
  `define TILE_PROBES(PART) \
    `WRITE_PROBE(PART, \u_tile_memory.u_kv_a0.u_macro , KEY, 0) \
    `WRITE_PROBE(PART, \u_tile_memory.u_kv_a1.u_macro , KEY, 0) \
    `WRITE_PROBE(PART, \u_tile_memory.u_kv_a2.u_macro , KEY, 0) \
    `WRITE_PROBE(PART, \u_tile_memory.u_kv_a3.u_macro , KEY, 0) \
    `WRITE_PROBE(PART, \u_tile_memory.u_kv_b0.u_macro , KEY, 1) \
    `WRITE_PROBE(PART, \u_tile_memory.u_kv_b1.u_macro , KEY, 1) \
    `WRITE_PROBE(PART, \u_tile_memory.u_kv_b2.u_macro , KEY, 1) \
    `WRITE_PROBE(PART, \u_tile_memory.u_kv_b3.u_macro , KEY, 1) \
    `WRITE_PROBE(PART, \u_tile_memory.u_outlier_a.u_macro , OUTLIER, 0) \
    `WRITE_PROBE(PART, \u_tile_memory.u_outlier_b.u_macro , OUTLIER, 1) \
    `WRITE_PROBE(PART, \u_tile_memory.u_scale_a.u_macro , SCALE, 0) \
    `WRITE_PROBE(PART, \u_tile_memory.u_scale_b.u_macro , SCALE, 1)
`else
  `define PROBE_EDGE posedge core_clk
  `define QUERY_LOAD(PART) dut.u_part``PART.u_query_register.qry_valid
  `define COMBINE_INPUT(PART) dut.u_combine.input_valid[PART]
  `define WORD_READ (dut.word_read && dut.buffer_enable && !dut.buffer_write)
  `define TILE_PROBES(PART) \
    `WRITE_PROBE(PART, u_tile_memory.u_kv_a0.u_macro, KEY, 0) \
    `WRITE_PROBE(PART, u_tile_memory.u_kv_a1.u_macro, KEY, 0) \
    `WRITE_PROBE(PART, u_tile_memory.u_kv_a2.u_macro, KEY, 0) \
    `WRITE_PROBE(PART, u_tile_memory.u_kv_a3.u_macro, KEY, 0) \
    `WRITE_PROBE(PART, u_tile_memory.u_kv_b0.u_macro, KEY, 1) \
    `WRITE_PROBE(PART, u_tile_memory.u_kv_b1.u_macro, KEY, 1) \
    `WRITE_PROBE(PART, u_tile_memory.u_kv_b2.u_macro, KEY, 1) \
    `WRITE_PROBE(PART, u_tile_memory.u_kv_b3.u_macro, KEY, 1) \
    `WRITE_PROBE(PART, u_tile_memory.u_outlier_a.u_macro, OUTLIER, 0) \
    `WRITE_PROBE(PART, u_tile_memory.u_outlier_b.u_macro, OUTLIER, 1) \
    `WRITE_PROBE(PART, u_tile_memory.u_scale_a.u_macro, SCALE, 0) \
    `WRITE_PROBE(PART, u_tile_memory.u_scale_b.u_macro, SCALE, 1)
`endif

  // the space before each pin ends an escaped instance name of the netlist
  `define WRITE_PROBE(PART, MACRO, MEMORY, BUFFER) \
    always @(`PROBE_EDGE) \
      if (dut.u_part``PART.MACRO .ce_in && dut.u_part``PART.MACRO .we_in) \
        record_write(PART, MEMORY, BUFFER, int'(dut.u_part``PART.MACRO .addr_in));

  `define PARTITION_PROBES(PART) \
    `TILE_PROBES(PART) \
    always @(`PROBE_EDGE) \
      if (`QUERY_LOAD(PART)) \
        query_loaded[PART].push_back(cycle); \
    always @(`PROBE_EDGE) \
      if (dut.u_part``PART.prt_valid) \
        partial_sent[PART].push_back(cycle); \
    always @(`PROBE_EDGE) \
      if (`COMBINE_INPUT(PART)) begin \
        if (partial_sent[PART].size() == 0) \
          fail($sformatf("combine input takes a partial beat of u_part%0d that it never sent", PART)); \
        note(partial_worst[PART], cycle - partial_sent[PART].pop_front()); \
      end

  longint partial_sent [4][$];

  `PARTITION_PROBES(0)
  `PARTITION_PROBES(1)
  `PARTITION_PROBES(2)
  `PARTITION_PROBES(3)

  // query buffer output register to the four query registers, which must load on one edge
  longint word_sent [$];

  always @(`PROBE_EDGE)
    if (`WORD_READ)
      word_sent.push_back(cycle + 1);

  always @(negedge core_clk) begin
    longint loaded;

    if (query_loaded[0].size() + query_loaded[1].size() + query_loaded[2].size() + query_loaded[3].size() > 0) begin
      loaded = query_loaded[0].size() > 0 ? query_loaded[0][0] : -1;
      for (int p = 0; p < 4; p++)
        if (query_loaded[p].size() == 0 || query_loaded[p][0] != loaded)
          fail($sformatf("query word not loaded into all four partitions on one edge (u_part%0d)", p));
      if (word_sent.size() == 0)
        fail("query register loads a word the buffer never sent");
      note(query_worst, loaded - word_sent.pop_front());
      for (int p = 0; p < 4; p++)
        void'(query_loaded[p].pop_front());
    end
  end

  // fabric

  // four tiles, one per partition, all into buffer A after reset
  attn_tile tiles [4];
  int credits;
  int beat_number;
  int tile_number;
  int in_flight [$];
  bit hold;
  bit single;
  longint single_edge;
  bit single_pending;

  always @(posedge core_clk) begin
    int kind;
    int index;

    if (fill_valid)
      pin_edge[in_flight.pop_front()] = cycle;

    if (fill_credit) begin
      credits++;
      if (single_pending) begin
        note(credit_worst, cycle - 1 - single_edge);
        single_pending = 0;
      end
    end

    if (credits > 0 && tile_number < 4 && (!hold || single)) begin
      beat_identity(beat_number, kind, index);
      in_flight.push_back(beat_key(tile_number, 0, kind, index));
      fill_valid <= 1'b1;
      fill_data <= tiles[tile_number].beat(beat_number);
      fill_last <= beat_number == TILE_BEATS - 1;
      credits--;
      beat_number++;
      if (beat_number == TILE_BEATS) begin
        beat_number = 0;
        tile_number++;
      end
      if (single) begin
        single = 0;
        single_pending = 1;
        single_edge = cycle + 1;
      end
    end else begin
      fill_valid <= 1'b0;
      fill_last <= 1'b0;
    end
  end

  // the engine answers a beat with a credit only while the fabric holds all 16
  task automatic measure_credit(bit parked);
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 200 && credits < 16; i++)
        @(posedge core_clk);
      if (credits < 16)
        fail("fabric never reached 16 credits");
      if (parked)
        wait_parked("before a single beat");
      single = 1;
      for (int i = 0; i < 40 && (single || single_pending); i++)
        @(posedge core_clk);
      if (single_pending)
        fail("no credit came back for a single beat");
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do begin
      @(negedge hclk);
      if (ahb_hresp)
        fail($sformatf("write to %h refused", address));
      @(posedge hclk);
    end while (!ahb_hreadyout);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      @(negedge hclk);
      if (ahb_hresp)
        fail("register read refused");
      data = ahb_hrdata;
      @(posedge hclk);
    end while (!ahb_hreadyout);
  endtask

  // STATUS.PARKED with BUSY clear, read after the snapshot's lag of up to 12 hclk cycles
  task automatic wait_parked(string what);
    logic [31:0] status;

    repeat (100)
      @(posedge core_clk);
    status = '0;
    for (int i = 0; i < 400 && (status & 32'hC) != 32'h8; i++)
      ahb_read(12'h008, status);
    if ((status & 32'hC) != 32'h8)
      fail({"engine never parked ", what});
`ifndef NETLIST
    for (int i = 0; i < 200 && dut.u_park_controller.park_open !== 1'b0; i++)
      @(posedge core_clk);
    if (dut.u_park_controller.park_open !== 1'b0)
      fail({"park gate open with STATUS.PARKED set ", what});
`endif
  endtask

  // query group

  logic [255:0] group [QUERY_BEATS];
  int query_beat;

  always @(posedge core_clk) begin
    if (query_valid && query_ready)
      query_beat++;
    if (query_beat < QUERY_BEATS) begin
      query_valid <= 1'b1;
      query_data <= group[query_beat];
      query_last <= query_beat == QUERY_BEATS - 1;
    end else begin
      query_valid <= 1'b0;
    end
  end

  int result_beats;

  always @(posedge core_clk)
    if (result_valid)
      result_beats++;

  // bounds of the specification's latency table

  int fill_bound = 5;
  int credit_bound = 5;
  int query_bound = 5;
  int partial_bound = 4;

  function automatic int worst_of(int part, int kind_a, int kind_b);
    int a;
    int b;

    a = fill_worst[part][kind_a];
    b = fill_worst[part][kind_b];
    return a > b ? a : b;
  endfunction

  // figures of one step: fill, last word of a side beat, credit, query, partial result
  localparam int FIGURES = 5;
  localparam string FIGURE_NAMES [FIGURES] = '{"fill", "fill_side_last", "credit", "query", "partial"};

  task automatic measure_step(bit parked, output int figures [FIGURES]);
    int fill_figure;
    int side_last;
    int partial_figure;

    ahb_write(12'h004, 32'(STEP_TOKENS));
    if (!parked)
      query_beat = 0;
    measure_credit(parked);
    if (parked)
      wait_parked("before the fill");
    hold = 0;
    if (parked) begin
      for (int i = 0; i < 20000 && tile_number < 4; i++)
        @(posedge core_clk);
      wait_parked("before the query group");
      query_beat = 0;
    end
    for (int i = 0; i < 60000 && result_beats < QUERY_BEATS; i++)
      @(posedge core_clk);
    if (result_beats < QUERY_BEATS)
      fail("step did not finish");

    for (int p = 0; p < 4; p++)
      $display("u_part%0d: fill pin to first word written: key %0d, value %0d, outlier %0d, scale %0d; to the last word of a side beat: outlier %0d, scale %0d; partial result to combine input %0d",
        p, fill_worst[p][KEY], fill_worst[p][VALUE], fill_worst[p][OUTLIER], fill_worst[p][SCALE],
        fill_worst[p][OUTLIER_LAST], fill_worst[p][SCALE_LAST], partial_worst[p]);
    fill_figure = 0;
    side_last = 0;
    partial_figure = 0;
    for (int p = 0; p < 4; p++) begin
      if (worst_of(p, KEY, VALUE) > fill_figure)
        fill_figure = worst_of(p, KEY, VALUE);
      if (worst_of(p, OUTLIER, SCALE) > fill_figure)
        fill_figure = worst_of(p, OUTLIER, SCALE);
      if (worst_of(p, OUTLIER_LAST, SCALE_LAST) > side_last)
        side_last = worst_of(p, OUTLIER_LAST, SCALE_LAST);
      if (partial_worst[p] > partial_figure)
        partial_figure = partial_worst[p];
    end
    figures = '{fill_figure, side_last, credit_worst, query_worst, partial_figure};
  endtask

  // the next step starts from a core reset, which both sides of the links take, so that its
  // tiles go to buffer A again
  task automatic restart();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    hold = 1;
    credits = 0;
    beat_number = 0;
    tile_number = 0;
    in_flight.delete();
    pin_edge.delete();
    query_beat = QUERY_BEATS;
    repeat (8)
      @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    result_beats = 0;
    fill_worst = '{default: 0};
    partial_worst = '{default: 0};
    credit_worst = 0;
    query_worst = 0;
    repeat (20)
      @(posedge hclk);
  endtask

  // with PARK_DISABLE set, the park gate stays open
  bit gate_check;

`ifndef NETLIST
  always @(posedge core_clk)
    if (gate_check && dut.u_park_controller.park_open !== 1'b1)
      fail("park gate closed with PARK_DISABLE set");
`endif

  initial begin
    string tighten;
    int figures [FIGURES];
    int disabled [FIGURES];
    logic [31:0] control;
    bit failed;
    bit parked;
    bit park_disable;

    for (int b = 0; b < QUERY_BEATS; b++)
      for (int i = 0; i < 16; i++)
        group[b][16*i +: 16] = {1'($urandom), 8'($urandom_range(124, 120)), 7'($urandom)};
    for (int j = 0; j < 4; j++) begin
      tiles[j] = new();
      for (int t = 0; t < TOKENS; t++) begin
        for (int d = 0; d < DIMS; d++) begin
          tiles[j].key[t][d] = 4'($urandom);
          tiles[j].value[t][d] = 4'($urandom);
        end
        tiles[j].scales[t] = {16'h4100, 16'h3D00, 16'h4100, 16'h3D00};
        tiles[j].outliers[t] = {48'd0, 1'b1, 7'($urandom), 16'h3F80, 1'b1, 7'($urandom), 16'hBF00};
      end
    end
    query_beat = QUERY_BEATS;
    hold = 1;

    #0.1;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (8)
      @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    @(posedge hclk);
    #0.2;
    ahb_hresetn = 1'b1;
    repeat (20)
      @(posedge hclk);

    // +parked: every single beat, the fill and the query group each start from a parked engine
    // +park_disable: the step is measured again with PARK_DISABLE set, and every figure must match
    parked = $test$plusargs("parked");
    park_disable = $test$plusargs("park_disable");
    if (parked && park_disable)
      fail("+parked and +park_disable exclude each other");
    measure_step(parked, figures);
    foreach (figures[i])
      $display("FIGURE latency_%s %0d", FIGURE_NAMES[i], figures[i]);

    if (park_disable) begin
      restart();
      ahb_write(12'h018, 32'h1);
      ahb_read(12'h018, control);
      if (control !== 32'h1)
        fail($sformatf("CONTROL reads %h after a write of 1", control));
      repeat (8)
        @(posedge core_clk);
      gate_check = 1;
      measure_step(0, disabled);
      gate_check = 0;
      foreach (disabled[i]) begin
        $display("latency %s with PARK_DISABLE set %0d, without %0d", FIGURE_NAMES[i], disabled[i], figures[i]);
        if (disabled[i] != figures[i])
          fail($sformatf("latency %s %0d with PARK_DISABLE set, %0d without", FIGURE_NAMES[i], disabled[i], figures[i]));
      end
    end

    // a bound set one below its figure shows that the check can fail
    if ($value$plusargs("tighten=%s", tighten)) begin
      case (tighten)
        "fill": fill_bound = figures[0] - 1;
        "credit": credit_bound = figures[2] - 1;
        "query": query_bound = figures[3] - 1;
        "partial": partial_bound = figures[4] - 1;
        default: fail({"unknown bound ", tighten});
      endcase
      $display("bound %s tightened to one below its figure", tighten);
    end

    $display("latency fill %0d, bound %0d", figures[0], fill_bound);
    $display("latency credit %0d, bound %0d", figures[2], credit_bound);
    $display("latency query %0d, bound %0d", figures[3], query_bound);
    $display("latency partial %0d, bound %0d", figures[4], partial_bound);

    failed = 0;
    if (figures[0] == 0 || figures[0] > fill_bound) begin
      $display("BENCH FAIL fill latency %0d, bound %0d", figures[0], fill_bound);
      failed = 1;
    end
    if (figures[2] == 0 || figures[2] > credit_bound) begin
      $display("BENCH FAIL credit latency %0d, bound %0d", figures[2], credit_bound);
      failed = 1;
    end
    if (figures[3] == 0 || figures[3] > query_bound) begin
      $display("BENCH FAIL query latency %0d, bound %0d", figures[3], query_bound);
      failed = 1;
    end
    for (int p = 0; p < 4; p++)
      if (partial_worst[p] == 0 || partial_worst[p] > partial_bound) begin
        $display("BENCH FAIL partial result latency of u_part%0d %0d, bound %0d", p, partial_worst[p], partial_bound);
        failed = 1;
      end
    if (failed)
      $fatal(1);
    $display("BENCH PASS");
    $finish;
  end

endmodule
