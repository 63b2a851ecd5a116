`timescale 1ns/1ps

module berwick_attn_tb;
  import attn_model_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STEP_LEN = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] STEPS = 12'h00C;
  localparam logic [11:0] BEATS = 12'h010;
  localparam logic [11:0] ERRORS = 12'h014;
  localparam logic [11:0] CONTROL = 12'h018;

  localparam logic [31:0] LEN_PENDING = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] BUSY = 32'h4;
  localparam logic [31:0] PARKED = 32'h8;
  localparam logic [31:0] PARK_DISABLE = 32'h1;

  // STATUS.PARKED reads 0 for a read whose address phase begins this many hclk cycles after the
  // end of the CONTROL write that sets PARK_DISABLE, or later
  localparam int WAKE_LIMIT = 16;
  localparam int WAKE_READS = 32;

  // hclk cycles by which the status snapshot may lag the core
  localparam int STATUS_LAG = 12;

  localparam int FEW_OUTLIERS = 0;
  localparam int ALL_OUTLIERS = 1;
  localparam logic [23:0] SINK = {1'b1, 7'd127, 16'hC3C0};

  // the partitions run 64 lanes, so a slot takes 512 cycles; a buffer comes free nine slots
  // after its pass starts, which is at most nine slots less one round of fill after the stall
  localparam int SLOT = 512;
  localparam int STALL_LIMIT = 9*SLOT - 4*TILE_BEATS + 128;
  localparam int SILENCE_LIMIT = 20*SLOT;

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
  logic result_ready = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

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
    .result_ready  (result_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control

  string test_name;
  int unsigned seed;
  real core_period;
  longint cycle = 0;
  bit finished = 0;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d, %0.3f ns)", reason, test_name, seed, cycle, $realtime);
      $finish;
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.7407;
    void'($urandom(seed));
  end

  // clocks

  initial begin
    #0.001;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.313;
    forever begin
      #1.0;
      hclk = ~hclk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // fill fabric

  attn_tile fill_tiles [$];
  int fill_beat = 0;
  int credits = 0;
  longint credits_returned = 0;
  longint beats_allowed = 0;
  longint beats_sent = 0;
  longint last_credit_cycle = 0;
  longint last_beat_cycle = 0;
  bit fill_pause = 0;
  int fill_gap_percent = 0;
  int fill_last_error_percent = 0;
  int fill_last_errors = 0;
  int stall_cycles = 0;
  int stall_limit = 0;
  int longest_stall = 0;
  int credit_run = 0;

  // a fabric that leaves reset up to 16 cycles after the engine must see every credit
  longint release_cycle = 0;

  always @(posedge core_rst_n)
    release_cycle = cycle;

  always @(posedge core_clk)
    if (core_rst_n && fill_credit === 1'b1 && cycle - release_cycle < 16)
      fail($sformatf("fill_credit %0d cycles after core reset release, before the fabric may be out of reset", cycle - release_cycle));
  longint resume_cycles [$];
  realtime resume_times [$];

  always @(posedge core_clk) begin
    bit misplaced;

    if (core_rst_n) begin
      if (fill_credit === 1'b1) begin
        credits++;
        credits_returned++;
        if (credits > 16)
          fail("fill_credit returned a 17th credit to the fabric");
        if (credits_returned > beats_allowed)
          fail($sformatf("fill_credit beyond the tiles of the lengths written (%0d credits, %0d beats)", credits_returned, beats_allowed));

        // a credit after a quiet spell, with no beat in flight, starts at least 16 in a row
        if (credits == 1 && cycle - last_credit_cycle > 8 && cycle - last_beat_cycle > 8) begin
          if (stall_cycles >= 64 && credits_returned > 1) begin
            resume_cycles.push_back(cycle);
            resume_times.push_back($realtime);
          end
          credit_run = 15;
        end else if (credit_run > 0) begin
          credit_run--;
        end
        last_credit_cycle = cycle;
        stall_cycles = 0;
      end else begin
        if (fill_credit !== 1'b0)
          fail("fill_credit unknown");
        if (credit_run > 0)
          fail($sformatf("fill_credit stopped after %0d of the first 16 credits", 16 - credit_run));
        if (credits == 0 && !fill_pause && fill_tiles.size() > 0 && beats_sent < beats_allowed) begin
          stall_cycles++;
          if (stall_cycles > longest_stall)
            longest_stall = stall_cycles;
          if (stall_limit > 0 && stall_cycles > stall_limit)
            fail($sformatf("fill stalled for a credit longer than %0d cycles", stall_limit));
        end
      end

      if (credits > 0 && fill_tiles.size() > 0 && !fill_pause && $urandom_range(99) >= fill_gap_percent) begin
        fill_valid <= 1'b1;
        fill_data <= fill_tiles[0].beat(fill_beat);
        misplaced = $urandom_range(99) < fill_last_error_percent;
        fill_last <= (fill_beat == TILE_BEATS - 1) ^ misplaced;
        if (misplaced)
          fill_last_errors++;
        credits--;
        beats_sent++;
        last_beat_cycle = cycle;
        fill_beat++;
        if (fill_beat == TILE_BEATS) begin
          fill_beat = 0;
          void'(fill_tiles.pop_front());
        end
      end else begin
        fill_valid <= 1'b0;
        fill_last <= 1'b0;
      end
    end
  end

  // query fabric

  attn_step query_steps [$];
  int query_beat = 0;
  bit query_pause = 0;
  int query_gap_percent = 0;
  int query_last_errors = 0;
  int query_last_inject [$];
  bit query_group_taken = 0;
  bit query_ready_seen = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (query_ready !== 1'b0 && query_ready !== 1'b1)
        fail("query_ready unknown");
      if (query_group_taken && query_ready)
        fail("query_ready high in the cycle after beat 63 was taken");
      if (query_ready_seen && !query_ready && !query_group_taken)
        fail("query_ready fell before beat 63 was taken");
      query_group_taken = 0;
      if (query_ready)
        query_ready_seen = 1;

      if (query_valid && query_ready) begin
        if (query_last != (query_beat == QUERY_BEATS - 1))
          query_last_errors++;
        query_beat++;
        if (query_beat == QUERY_BEATS) begin
          query_beat = 0;
          void'(query_steps.pop_front());
          query_group_taken = 1;
          query_ready_seen = 0;
        end
      end

      if (!query_valid || query_ready) begin
        if (query_steps.size() > 0 && !query_pause && $urandom_range(99) >= query_gap_percent) begin
          query_valid <= 1'b1;
          query_data <= query_steps[0].query[query_beat];
          query_last <= (query_beat == QUERY_BEATS - 1) ^ (query_last_inject.size() > 0 && query_last_inject[0] == query_beat);
          if (query_last_inject.size() > 0 && query_last_inject[0] == query_beat)
            void'(query_last_inject.pop_front());
        end else begin
          query_valid <= 1'b0;
          query_last <= 1'b0;
        end
      end
    end
  end

  // result sink and scoreboard

  attn_step result_steps [$];
  int result_beat = 0;
  int ready_percent = 100;
  int hold_percent = 0;
  int hold_cycles = 0;
  bit result_block = 0;
  int steps_done = 0;
  int take_limit = -1;
  realtime last_take = 0;
  bit result_stalled = 0;
  logic [255:0] stalled_data;
  logic stalled_last;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (result_valid === 1'b1) begin
        if (result_stalled && (result_data !== stalled_data || result_last !== stalled_last))
          fail("result beat changed before it was taken");
        if (result_ready) begin
          if (result_steps.size() == 0)
            fail("result beat with no step outstanding");
          else if (result_data !== result_steps[0].result[result_beat])
            fail($sformatf("result beat %0d of step %0d: got %h expected %h", result_beat, steps_done, result_data, result_steps[0].result[result_beat]));
          else if (result_last !== (result_beat == QUERY_BEATS - 1))
            fail($sformatf("result_last %b on beat %0d", result_last, result_beat));
          result_beat++;
          if (result_beat == QUERY_BEATS) begin
            result_beat = 0;
            void'(result_steps.pop_front());
            steps_done++;
            last_take = $realtime;
          end
          if (result_beat == take_limit)
            result_block = 1;
          if ($urandom_range(99) < hold_percent)
            hold_cycles = $urandom_range(300, 100);
        end
      end else begin
        if (result_valid !== 1'b0)
          fail("result_valid unknown");
        if (result_stalled)
          fail("result_valid fell before the beat was taken");
      end
      result_stalled = result_valid && !result_ready;
      stalled_data = result_data;
      stalled_last = result_last;
    end

    if (hold_cycles > 0) begin
      hold_cycles--;
      result_ready <= 1'b0;
    end else begin
      result_ready <= !result_block && $urandom_range(99) < ready_percent;
    end
  end

  // core reset

  always @(negedge core_rst_n) begin
    #0.01;
    if (fill_credit !== 1'b0 || query_ready !== 1'b0 || result_valid !== 1'b0)
      fail($sformatf("port live in the cycle core_rst_n asserted: credit %b ready %b valid %b", fill_credit, query_ready, result_valid));
  end

  always @(negedge core_clk)
    if (!core_rst_n && (fill_credit !== 1'b0 || query_ready !== 1'b0 || result_valid !== 1'b0))
      fail($sformatf("port live during core reset: credit %b ready %b valid %b", fill_credit, query_ready, result_valid));

  // a transfer in the cycle of assertion is void on both sides
  task automatic core_reset_assert(bit at_once = 0);
    if (!at_once) begin
      @(posedge core_clk);
      #(core_period / 4.0);
    end
    core_rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_last = 1'b0;
    query_valid = 1'b0;
    query_last = 1'b0;
    fill_tiles.delete();
    fill_beat = 0;
    credits = 0;
    credits_returned = 0;
    beats_allowed = 0;
    beats_sent = 0;
    credit_run = 0;
    stall_cycles = 0;
    fill_last_errors = 0;
    query_steps.delete();
    query_beat = 0;
    query_last_errors = 0;
    query_last_inject.delete();
    query_group_taken = 0;
    query_ready_seen = 0;
    result_steps.delete();
    result_beat = 0;
    result_stalled = 0;
    steps_done = 0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(core_period / 3.0);
    core_rst_n = 1'b1;
  endtask

  // the engine's ports come back within a few cycles of release
  task automatic expect_query_ready(int limit);
    for (int i = 0; i < limit && query_ready !== 1'b1; i++)
      @(posedge core_clk);
    if (query_ready !== 1'b1)
      fail($sformatf("query_ready still low %0d cycles after core reset", limit));
  endtask

  // port silence

  bit quiet = 0;
  longint last_activity = 0;

  always @(posedge core_clk) begin
    if (fill_credit || fill_valid || (query_valid && query_ready) || result_valid)
      last_activity <= cycle;
    if (quiet && (fill_credit || result_valid))
      fail("fill_credit or result_valid while parked");
    if (quiet && query_ready !== 1'b1)
      fail("query_ready low while parked with a free query buffer");
    if (core_rst_n && !finished && (result_steps.size() > 0 || fill_tiles.size() > 0) && !fill_pause && !query_pause && !result_block
        && hold_cycles == 0 && cycle - last_activity > SILENCE_LIMIT)
      fail($sformatf("no progress on any port for %0d cycles", SILENCE_LIMIT));
  end

  // AHB-Lite manager and response checks

  bit data_phase = 0;
  bit error_phase = 0;
  bit length_phase = 0;
  bit waited = 0;

  // a write to STEP_LEN takes exactly one wait state, in which its value is checked
  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      data_phase = 0;
      error_phase = 0;
      length_phase = 0;
      waited = 0;
    end else begin
      if (error_phase) begin
        if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
          fail("ERROR response not held for its second cycle");
        error_phase = 0;
        data_phase = 0;
      end else if (data_phase) begin
        if (length_phase && !waited && !(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0))
          fail($sformatf("STEP_LEN write without its wait state: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        if (length_phase && !waited)
          waited = 1;
        else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
          data_phase = 0;
        else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)
          error_phase = 1;
        else
          fail($sformatf("AHB wait state or bad response: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("AHB response with no transfer: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        data_phase = 1;
        length_phase = ahb_hwrite && ahb_haddr == STEP_LEN && ahb_hsize == 3'd2;
        waited = 0;
      end
    end
  end

  // the manager drives 0.2 ns after the rising edge and samples at the falling edge
  task automatic ahb_edge();
    @(posedge hclk);
    #0.2;
  endtask

  task automatic ahb_address(bit write, logic [11:0] address, logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_expect_wait(string what);
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: no wait state, hreadyout %b hresp %b", what, ahb_hreadyout, ahb_hresp));
    @(posedge hclk);
    #0.2;
  endtask

  task automatic ahb_expect_okay(string what, logic [31:0] rdata, logic [31:0] expected);
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: hreadyout %b hresp %b", what, ahb_hreadyout, ahb_hresp));
    if ((ahb_hrdata & rdata) !== expected)
      fail($sformatf("%s: hrdata %h, expected %h", what, ahb_hrdata, expected));
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit done;

    ahb_edge();
    ahb_address(write, address, size);
    ahb_edge();
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'd0;
    error = 0;
    do begin
      @(negedge hclk);
      error |= ahb_hresp;
      done = ahb_hreadyout;
      rdata = ahb_hrdata;
      @(posedge hclk);
    end while (!done);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error, logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit error;

    ahb_transfer(1, address, size, data, unused, error);
    if (error != expect_error)
      fail($sformatf("write %h to %h: %s response, expected %s", data, address, error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0, input logic [2:0] size = 3'd2);
    bit error;

    ahb_transfer(0, address, size, 32'd0, data, error);
    if (error != expect_error)
      fail($sformatf("read of %h: %s response", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;

    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // snapshots of core state lag by up to 12 hclk cycles
  task automatic wait_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;

    for (int i = 0; i < limit; i++) begin
      read_register(address, data);
      if ((data & mask) === value)
        return;
    end
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  function automatic logic [31:0] error_counts();
    return {16'(query_last_errors > 16'hFFFF ? 16'hFFFF : query_last_errors), 16'(fill_last_errors > 16'hFFFF ? 16'hFFFF : fill_last_errors)};
  endfunction

  task automatic check_counters(string what);
    wait_register(STEPS, '1, steps_done, 20, {what, ", STEPS"});
    wait_register(BEATS, '1, 32'(beats_sent), 20, {what, ", BEATS"});
    wait_register(ERRORS, '1, error_counts(), 20, {what, ", ERRORS"});
  endtask

  // stimulus

  function automatic bf16_t random_bf16(int exponent_low, int exponent_high, bit signed_value);
    bf16_t x;

    x[15] = signed_value ? 1'($urandom) : 1'b0;
    x[14:7] = 8'($urandom_range(exponent_high, exponent_low));
    x[6:0] = 7'($urandom);
    return x;
  endfunction

  function automatic bf16_t zero_point();
    return $urandom_range(99) < 3 ? 16'h0000 : random_bf16(128, 129, 0);
  endfunction

  function automatic bf16_t query_element(int base);
    int pick;

    pick = $urandom_range(99);
    if (pick < 2)
      return {1'($urandom), 15'd0};
    if (pick < 3)
      return {1'($urandom), 8'd0, 7'($urandom)};
    if (pick < 6)
      return random_bf16(base - 14, base - 8, 1);
    return random_bf16(base - 3, base, 1);
  endfunction

  function automatic attn_tile make_tile(int outlier_mode);
    attn_tile tile;
    logic [23:0] entry;

    tile = new();
    for (int t = 0; t < TOKENS; t++) begin
      for (int d = 0; d < DIMS; d++) begin
        tile.key[t][d] = 4'($urandom);
        tile.value[t][d] = 4'($urandom);
      end
      tile.scales[t] = {zero_point(), random_bf16(120, 122, 0), zero_point(), random_bf16(120, 123, 0)};

      // invalid entries carry random channels and values, which must be ignored
      for (int i = 0; i < 4; i++) begin
        entry = {1'b0, 7'($urandom), random_bf16(123, 126, 1)};
        if (outlier_mode == ALL_OUTLIERS || $urandom_range(5) == 0)
          entry[23] = 1'b1;
        if (outlier_mode == ALL_OUTLIERS && i > 0 && $urandom_range(3) == 0)
          entry[22:16] = tile.outliers[t][22:16];
        tile.outliers[t][24*i +: 24] = entry;
      end

      // a large negative value on the last channel, where every head's query is positive,
      // puts the token more than 32 below the maximum
      if ($urandom_range(15) == 0)
        tile.outliers[t][95:72] = SINK;
    end
    return tile;
  endfunction

  function automatic attn_step make_step(int length, int outlier_mode, bit sink_last = 0);
    attn_step step;
    int base [HEADS];
    int worst_head;
    real error;

    step = new();
    step.length = length;
    for (int h = 0; h < HEADS; h++)
      base[h] = $urandom_range(124, 122);
    for (int n = 0; n < 16 * QUERY_BEATS; n++)
      step.query[n/16][16*(n%16) +: 16] = query_element(base[n/128]);
    for (int h = 0; h < HEADS; h++)
      step.query[8*h + 7][255:240] = random_bf16(base[h], base[h], 0);
    for (int j = 0; j < step.tile_count(); j++)
      step.tiles.push_back(make_tile(outlier_mode));
    if (sink_last)
      step.tiles[step.tile_count() - 1].outliers[(length - 1) % TOKENS][95:72] = SINK;

    step.compute();
    check_accuracy(step);
    return step;
  endfunction

  function automatic void check_accuracy(attn_step step);
    int worst_head;
    real error;

    step.compute_reference();
    error = step.worst_error(worst_head);
    if (error > 0.02)
      fail($sformatf("model differs from the float64 attention by %0.2f%% of head %0d's largest output", 100.0 * error, worst_head));
  endfunction

  // +-count * 2^scale, exact for counts of 1 to 255
  function automatic bf16_t bf16_exact(bit negative, int count, int scale);
    int top;

    top = 7;
    while (((count >> top) & 1) == 0)
      top--;
    return {negative, 8'(127 + scale + top), 7'(count << (7 - top))};
  endfunction

  localparam int MAXIMUM = 0;
  localparam int TIE = 1;
  localparam int LOOSE = 2;
  localparam int FILLER = 3;

  // scores from the outlier terms alone, in units U = 2^(126 - Eq), 1/128 of a score for a head
  // whose exponent is Eq and whose codes at the four channels are 64; only the sticky bit of
  // the final add sets a maximum's last bit, after a normalizing subtraction for u = 0
  //   maximum  2^11 + 8u + 2^-12, or 2^11 - 2^-13 for u = 0
  //   tie      the maximum less 2n + 1, half a step of exp2fix below it
  //   loose    2^11 + 8u - 128 sigma
  //   filler   2^11 - 128 sigma
  function automatic logic [95:0] score_list(int role, int exponent, int channel [4], int u, int n);
    logic [95:0] list;

    list = '0;
    list[23:0] = {1'b1, 7'(channel[0]), bf16_exact(0, 1, 131 - exponent)};
    if (role != FILLER && u != 0)
      list[47:24] = {1'b1, 7'(channel[1]), bf16_exact(0, u, 123 - exponent)};
    case (role)
      MAXIMUM: begin
        if (u == 0) begin
          list[71:48] = {1'b1, 7'(channel[2]), bf16_exact(1, 3, 106 - exponent)};
          list[95:72] = {1'b1, 7'(channel[3]), bf16_exact(0, 1, 96 - exponent)};
        end else begin
          list[71:48] = {1'b1, 7'(channel[2]), bf16_exact(0, 1, 107 - exponent)};
          list[95:72] = {1'b1, 7'(channel[3]), bf16_exact(0, 1, 102 - exponent)};
        end
      end
      TIE: begin
        list[71:48] = {1'b1, 7'(channel[2]), u == 0 ? bf16_exact(1, 1, 107 - exponent) : bf16_exact(0, 1, 108 - exponent)};
        list[95:72] = {1'b1, 7'(channel[3]), bf16_exact(1, 2*n + 1, 120 - exponent)};
      end
      default:
        list[95:72] = {1'b1, 7'(channel[3]), bf16_exact(1, n, 127 - exponent)};
    endcase
    return list;
  endfunction

  // u_part0 and u_part1 get tiles that differ only in their value codes, mirrored about a zero
  // point of 7.5 on three dimensions in four, and in the zero points of a few loose tokens, so
  // those outputs nearly cancel and show a one-ulp difference between the two partitions; each
  // later round raises their maximum, u_part2 and u_part3 get fillers whose combine factor is 0,
  // and the odd heads' other exponents scale all their scores
  function automatic attn_step make_mirror_step();
    attn_step step;
    attn_tile first;
    attn_tile second;
    int exponent;
    int offset [HEADS] = '{0, -1, 0, 1, 0, 2, 0, -2};
    int channel [4];
    int role [TOKENS];
    int tie [TOKENS];
    int sigma [TOKENS];
    int u;

    step = new();
    step.length = 10 * TOKENS;
    exponent = $urandom_range(126, 124);
    channel[0] = $urandom_range(DIMS - 1);
    for (int i = 1; i < 4; i++)
      channel[i] = (channel[i-1] + $urandom_range(40, 1)) % DIMS;
    for (int h = 0; h < HEADS; h++)
      for (int d = 0; d < DIMS; d++)
        step.query[8*h + d/16][16*(d%16) +: 16] = random_bf16(exponent + offset[h] - 4, exponent + offset[h], 1);
    for (int h = 0; h < HEADS; h++)
      foreach (channel[i])
        step.query[8*h + channel[i]/16][16*(channel[i]%16) +: 16] = {1'b0, 8'(exponent + offset[h]), 7'd0};

    u = 0;
    for (int j = 0; j < step.tile_count(); j++) begin
      if (j % 4 >= 2) begin
        first = make_tile(FEW_OUTLIERS);
        for (int t = 0; t < TOKENS; t++) begin
          for (int d = 0; d < DIMS; d++)
            first.key[t][d] = 4'd0;
          first.scales[t][31:0] = {16'd0, random_bf16(120, 122, 0)};
          first.outliers[t] = score_list(FILLER, exponent, channel, 0, $urandom_range(200, 150));
        end
        step.tiles.push_back(first);
        continue;
      end
      if (j % 4 == 1)
        continue;

      for (int t = 0; t < TOKENS; t++) begin
        role[t] = TIE;
        tie[t] = $urandom_range(127);
        sigma[t] = $urandom_range(9, 7);
      end
      role[$urandom_range(TOKENS - 1)] = MAXIMUM;
      for (int i = 0; i < 4; i++)
        role[$urandom_range(TOKENS - 1)] = LOOSE;
      if (j > 0)
        u += $urandom_range(100, 8);

      first = new();
      second = new();
      for (int t = 0; t < TOKENS; t++) begin
        first.outliers[t] = score_list(role[t], exponent, channel, u, role[t] == LOOSE ? sigma[t] : tie[t]);
        first.scales[t] = {16'h40F0, random_bf16(120, 122, 0), 16'd0, random_bf16(120, 122, 0)};
        second.outliers[t] = first.outliers[t];
        second.scales[t] = first.scales[t];
        if (role[t] == LOOSE)
          second.scales[t][63:48] = $urandom_range(1) ? 16'h40F1 : 16'h40EF;
        for (int d = 0; d < DIMS; d++) begin
          first.key[t][d] = 4'd0;
          second.key[t][d] = 4'd0;
          first.value[t][d] = 4'($urandom);
          second.value[t][d] = d % 4 == 0 ? 4'($urandom) : 4'd15 - first.value[t][d];
        end
      end
      step.tiles.push_back(first);
      step.tiles.push_back(second);
    end

    step.compute();
    check_accuracy(step);
    return step;
  endfunction

  // scores near 144 from one outlier channel, two higher each round, so that m and the stored
  // scores are large and later tiles mostly raise m; value codes low, high or at the token's
  // zero point by dimension, and zero points from 0.5 to 16; these ranges are outside the
  // accuracy bound, so only the bit-exact model is checked
  function automatic attn_step make_wide_step(int length);
    attn_step step;
    attn_tile tile;
    int anchor;
    int pattern [DIMS];
    int level;
    int near;
    logic [23:0] entry;
    bf16_t zero;

    step = new();
    step.length = length;
    anchor = $urandom_range(DIMS - 1);
    for (int n = 0; n < 16 * QUERY_BEATS; n++)
      step.query[n/16][16*(n%16) +: 16] = random_bf16(123, 127, 1);
    for (int h = 0; h < HEADS; h++)
      step.query[8*h + anchor/16][16*(anchor%16) +: 16] = {1'b0, 8'd127, 7'd127};

    for (int j = 0; j < step.tile_count(); j++) begin
      tile = new();
      foreach (pattern[d])
        pattern[d] = $urandom_range(3);
      for (int t = 0; t < TOKENS; t++) begin
        zero = $urandom_range(1) ? bf16_exact(0, $urandom_range(14, 1), 0) : random_bf16(126, 130, 0);
        level = int'(bf16_real(zero) + 0.5);
        tile.scales[t] = {zero, random_bf16(119, 123, 0), zero_point(), random_bf16(122, 123, 0)};
        for (int d = 0; d < DIMS; d++) begin
          tile.key[t][d] = 4'($urandom);
          case (pattern[d])
            0: tile.value[t][d] = 4'($urandom);
            1: tile.value[t][d] = 4'($urandom_range(3));
            2: tile.value[t][d] = 4'($urandom_range(15, 12));
            default: begin
              near = level;
              if ($urandom_range(3) == 0)
                near += $urandom_range(1) ? 1 : -1;
              tile.value[t][d] = 4'(near < 0 ? 0 : (near > 15 ? 15 : near));
            end
          endcase
        end
        tile.outliers[t][23:0] = {1'b1, 7'(anchor), bf16_exact(0, 142 + 2*(j/4) + $urandom_range(4), -1)};
        for (int i = 1; i < 4; i++) begin
          entry = {1'b0, 7'($urandom), random_bf16(123, 126, 1)};
          if ($urandom_range(5) == 0)
            entry[23] = 1'b1;
          tile.outliers[t][24*i +: 24] = entry;
        end
      end
      step.tiles.push_back(tile);
    end

    step.compute();
    return step;
  endfunction

  // key codes and key zero points are 0 and each token's one valid outlier entry holds a
  // negative value on a shared channel, so every score of a head has the opposite sign of the
  // head's query element there: heads 0 to 2 see only negative maxima, heads 3 and 4 only zeros;
  // the outlier magnitudes fall by half from u_part0 to u_part3, which keeps the four maxima
  // far enough apart to give different combine factors
  function automatic attn_step make_sign_step(int length);
    attn_step step;
    attn_tile tile;
    int channel;
    int base;
    bf16_t element;

    step = new();
    step.length = length;
    channel = $urandom_range(DIMS - 1);
    for (int h = 0; h < HEADS; h++) begin
      base = $urandom_range(124, 122);
      for (int d = 0; d < DIMS; d++)
        step.query[8*h + d/16][16*(d%16) +: 16] = query_element(base);
      element = random_bf16(125, 125, 0);
      if (h == 3)
        element = 16'h0000;
      else if (h == 4)
        element = 16'h8000;
      else if (h > 4)
        element[15] = 1'b1;
      step.query[8*h + channel/16][16*(channel%16) +: 16] = element;
    end

    for (int j = 0; j < step.tile_count(); j++) begin
      tile = make_tile(FEW_OUTLIERS);
      for (int t = 0; t < TOKENS; t++) begin
        for (int d = 0; d < DIMS; d++)
          tile.key[t][d] = 4'd0;
        tile.scales[t][31:16] = 16'h0000;
        tile.outliers[t][23:0] = {1'b1, 7'(channel), random_bf16(126 - j % 4, 126 - j % 4, 0) | 16'h8000};
        for (int i = 1; i < 4; i++)
          tile.outliers[t][24*i + 23] = 1'b0;
      end
      step.tiles.push_back(tile);
    end

    step.compute();
    check_accuracy(step);
    return step;
  endfunction

  task automatic queue_step(attn_step step);
    query_steps.push_back(step);
    foreach (step.tiles[j])
      fill_tiles.push_back(step.tiles[j]);
    result_steps.push_back(step);
  endtask

  int last_length = 0;

  // the engine takes one length at a time
  task automatic write_length(attn_step step);
    wait_register(STATUS, LEN_PENDING | CORE_RESET, 32'd0, 20000, "STEP_LEN free");
    write_register(STEP_LEN, 32'(step.length), 0);
    beats_allowed += step.tile_count() * TILE_BEATS;
    last_length = step.length;
  endtask

  task automatic wait_results();
    while (result_steps.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // a later test of the same run first clears the fabric with the core reset
  task automatic reset_all();
    if (cycle > 0) begin
      core_reset_assert();
      result_block = 0;
      fill_pause = 0;
      query_pause = 0;
    end else begin
      #0.1;
      core_rst_n = 1'b0;
    end
    ahb_hresetn = 1'b0;
    wait_cycles(8);
    core_reset_release();
    ahb_edge();
    ahb_hresetn = 1'b1;
    expect_query_ready(32);
  endtask

`ifdef RTL_PROBES
  // The bus side takes the snapshot no sooner than one core period after the core last reloaded
  // it, because a take inside that window could catch the snapshot registers changing.
  realtime snapshot_reload = -1000.0;
  bit take_next = 0;
  int status_loads = 0;
  int early_loads = 0;

  always @(posedge dut.u_status_sender.snapshot_clk)
    snapshot_reload = $realtime;

  always @(negedge hclk)
    take_next = dut.u_registers.status_take === 1'b1 && dut.u_registers.status_clear === 1'b0;

  always @(posedge hclk)
    if (take_next) begin
      status_loads++;
      if ($realtime - snapshot_reload < core_period) begin
        early_loads++;
        if (early_loads <= 5)
          $display("status snapshot taken on hclk %0.3f ns after the core reloaded it", $realtime - snapshot_reload);
      end
    end
`endif

`ifdef RTL_PROBES
  // +late_sync: the first flop of each handshake synchronizer takes a change one edge late in a
  // quarter of the edges that would take it, as a flop that resolves late after a near miss
  bit late_sync = 0;
  int late_edges = 0;

  initial
    late_sync = $test$plusargs("late_sync");

  `define LATE_SYNC(NAME, CLOCK, SYNC) \
    logic NAME``_before; \
    always @(negedge CLOCK) \
      NAME``_before = SYNC.first; \
    always @(posedge CLOCK) \
      if (late_sync) begin \
        #0.001; \
        if (SYNC.first !== NAME``_before && $urandom_range(3) == 0) begin \
          SYNC.first = NAME``_before; \
          late_edges++; \
        end \
      end

  `LATE_SYNC(length_acknowledge, hclk, dut.u_registers.u_length_acknowledge_sync)
  `LATE_SYNC(status_request, hclk, dut.u_registers.u_status_request_sync)
  `LATE_SYNC(length_request, core_clk, dut.u_length_receiver.u_request_sync)
  `LATE_SYNC(status_acknowledge, core_clk, dut.u_status_sender.u_acknowledge_sync)
`endif

  task automatic end_of_test();
`ifdef RTL_PROBES
    if (late_sync)
      $display("%0d synchronizer edges resolved late", late_edges);
    if (early_loads > 0)
      fail($sformatf("%0d of %0d status snapshot takes on hclk within one core period of the core's reload", early_loads, status_loads));
`endif
    check_counters("end of test");
    if (fill_tiles.size() > 0 || query_steps.size() > 0)
      fail("stimulus left unsent");
    if (credits != 0)
      fail($sformatf("fabric holds %0d credits after the last tile", credits));
  endtask

  task automatic finish_test();
    end_of_test();
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // tests

  task automatic test_workload();
    attn_step step;
    realtime idle_start;
    longint period;
    bit park_disable;

    // +park_disable keeps the engine from parking, so that the idle window runs with the clock on
    park_disable = $test$plusargs("park_disable");
    reset_all();
    if (park_disable) begin
      write_register(CONTROL, PARK_DISABLE, 0);
      check_register(CONTROL, PARK_DISABLE, "CONTROL before the workload");
    end
    stall_limit = STALL_LIMIT;
    step = make_step(20 * TOKENS, FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_results();
    if (resume_cycles.size() != 3)
      fail($sformatf("expected three buffer releases to restart the fill, saw %0d", resume_cycles.size()));
    period = (resume_cycles[2] - resume_cycles[0]) / 2;
    $display("longest fill stall %0d cycles; fill restarts at cycles %0d %0d %0d", longest_stall, resume_cycles[0], resume_cycles[1], resume_cycles[2]);
    check_counters("workload");

    if (park_disable)
      wait_register(STATUS, PARKED | BUSY | LEN_PENDING, 32'd0, 200, "idle after the workload with PARK_DISABLE set");
    else
      wait_register(STATUS, PARKED | BUSY | LEN_PENDING, PARKED, 200, "parked after the workload");
    wait_cycles(16);
    quiet = 1;
    idle_start = $realtime;
    wait_cycles(1200);
    quiet = 0;
    if (park_disable)
      check_register(STATUS, 32'd0, "still running with PARK_DISABLE set");
    else
      check_register(STATUS, PARKED, "still parked");

    $display("FIGURE tile_cycles %0d", period);
    $display("FIGURE busy_start_ns %0d", longint'(resume_times[0]));
    $display("FIGURE busy_end_ns %0d", longint'(resume_times[2] + (resume_times[2] - resume_times[0]) / 2.0));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start) + 1);
    $display("FIGURE idle_end_ns %0d", longint'(idle_start + 1200.0 * core_period) - 1);
    finish_test();
  endtask

  task automatic test_outliers();
    attn_step first;
    attn_step second;

    reset_all();
    first = make_step(4 * TOKENS, ALL_OUTLIERS);
    second = make_step(333, ALL_OUTLIERS);
    queue_step(first);
    queue_step(second);
    write_length(first);
    write_length(second);
    wait_results();
    finish_test();
  endtask

  task automatic test_steps();
    int lengths [4] = '{1100, 1030, 600, 1};
    attn_step steps [4];

    reset_all();
    ready_percent = 80;
    foreach (lengths[i]) begin
      steps[i] = make_step(lengths[i], FEW_OUTLIERS);
      queue_step(steps[i]);
    end
    write_register(STEP_LEN, 32'd0, 1);
    check_register(STEP_LEN, 32'd0, "STEP_LEN after a write of 0");

    // each next length goes in while the previous step runs, and waits until its ninth tile has a buffer
    foreach (steps[i]) begin
      write_length(steps[i]);
      if (i == 1 || i == 2) begin
        write_register(STEP_LEN, 32'd77, 1);
        check_register(STEP_LEN, 32'(lengths[i]), "STEP_LEN after a refused write");
      end
      if (i == 1) begin
        while (beats_sent < 1600)
          @(posedge core_clk);
        wait_register(STATUS, BUSY | LEN_PENDING, BUSY | LEN_PENDING, 20, "busy with a length pending");
      end
    end
    wait_results();
    finish_test();
  endtask

  task automatic test_park();
    attn_step step;

    reset_all();
    wait_register(STATUS, PARKED | BUSY, PARKED, 200, "parked after reset");
    step = make_step(200, FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_results();
    check_counters("first step");

    // wake by fill
    wait_register(STATUS, PARKED | BUSY, PARKED, 200, "parked between steps");
    fill_pause = 1;
    step = make_step(300, FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    for (int i = 0; i < 400 && (query_steps.size() > 0 || credits < 16); i++)
      @(posedge core_clk);
    if (credits != 16)
      fail($sformatf("fabric holds %0d credits with its fill held back", credits));
    wait_register(STATUS, PARKED, PARKED, 200, "parked with a query and no tile");
    wait_cycles(50);
    fill_pause = 0;
    wait_results();

    // wake by query
    wait_register(STATUS, PARKED | BUSY, PARKED, 200, "parked after the fill wake");
    query_pause = 1;
    step = make_step(130, FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    for (int i = 0; i < 2000 && fill_tiles.size() > 0; i++)
      @(posedge core_clk);
    wait_register(STATUS, PARKED, PARKED, 200, "parked with tiles and no query");
    wait_cycles(50);
    query_pause = 0;
    wait_results();
    check_counters("after both wakes");

    // core reset while parked
    wait_register(STATUS, PARKED | BUSY, PARKED, 200, "parked before the core reset");
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    expect_query_ready(32);
    wait_register(STATUS, CORE_RESET | LEN_PENDING, 32'd0, 20, "out of core reset");
    check_counters("after the core reset");
    step = make_step(100, FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_results();
    end_of_test();
  endtask

  task automatic test_core_reset();
    attn_step step;
    attn_step next;
    longint first_beat;

    reset_all();
    step = make_step(256, FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_results();

    // mid-query with PARK_DISABLE set, which the core reset leaves as it is, and a refused
    // length during the reset
    write_register(CONTROL, PARK_DISABLE, 0);
    query_gap_percent = 50;
    step = make_step(300, FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    while (query_beat < 30)
      @(posedge core_clk);
    core_reset_assert();
    repeat (4)
      @(posedge hclk);
    write_register(STEP_LEN, 32'd500, 1);
    wait_register(STATUS, CORE_RESET, CORE_RESET, 1, "core in reset");
    check_register(CONTROL, PARK_DISABLE, "CONTROL during the core reset");
    wait_cycles(8);
    query_gap_percent = 0;
    step = make_step(257, FEW_OUTLIERS);
    queue_step(step);
    core_reset_release();
    expect_query_ready(32);
    write_length(step);
    wait_results();
    check_counters("after the reset in mid-query");
    check_register(CONTROL, PARK_DISABLE, "CONTROL after the core reset in mid-query");

    // mid-fill with the first pass running and PARK_DISABLE still set, dropping a length that
    // the core has not taken
    step = make_step(1100, FEW_OUTLIERS);
    next = make_step(129, FEW_OUTLIERS);
    first_beat = beats_sent;
    queue_step(step);
    queue_step(next);
    write_length(step);
    write_length(next);
    while (beats_sent < first_beat + 1500)
      @(posedge core_clk);
    wait_register(STATUS, LEN_PENDING, LEN_PENDING, 1, "second length queued behind a 9-tile step");
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    expect_query_ready(32);
    wait_register(STATUS, CORE_RESET | LEN_PENDING, 32'd0, 20, "length dropped by the core reset");
    check_counters("after the reset in mid-fill");
    check_register(CONTROL, PARK_DISABLE, "CONTROL after the core reset in mid-fill");
    stay_awake(40, "idle after the core reset with PARK_DISABLE set");
    queue_step(next);
    write_length(next);
    wait_results();
    write_register(CONTROL, 32'd0, 0);

    // mid-result
    step = make_step(200, FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    while (result_beat < 10)
      @(posedge core_clk);
    result_block = 1;
    wait_cycles(60);
    if (result_valid !== 1'b1)
      fail("no result beat waiting under back-pressure");
    core_reset_assert();
    wait_cycles(5);
    result_block = 0;
    core_reset_release();
    expect_query_ready(32);
    step = make_step(384, FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_results();
    finish_test();
  endtask

  task automatic test_ahb_reset();
    attn_step step;
    attn_step next;
    attn_step last;
    logic [31:0] data;
    longint first_beat;
    bit error;
    real phase;

    #0.1;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    wait_cycles(8);
    core_reset_release();
    expect_query_ready(32);
    repeat (8)
      @(posedge hclk);

    // write and read in the first cycle out of reset
    step = make_step(1100, FEW_OUTLIERS);
    next = make_step($urandom_range(TOKENS, 1), FEW_OUTLIERS);
    queue_step(step);
    queue_step(next);
    ahb_edge();
    ahb_hresetn = 1'b1;
    ahb_address(1, STEP_LEN, 3'd2);
    ahb_edge();
    ahb_address(0, STEP_LEN, 3'd2);
    ahb_hwdata = 32'(step.length);
    ahb_expect_wait("STEP_LEN write in the first cycle after the AHB reset");
    ahb_expect_okay("STEP_LEN write in the first cycle after the AHB reset", '0, '0);
    ahb_edge();
    ahb_idle();
    ahb_expect_okay("STEP_LEN read after the first write", '1, 32'(step.length));
    beats_allowed += step.tile_count() * TILE_BEATS;
    check_register(CONTROL, 32'd0, "CONTROL reset value");

    // a one-edge AHB reset ends the second length's OKAY cycle; the core holds that length, so
    // the write after release is refused and the step runs with the second length
    wait_register(STATUS, LEN_PENDING | CORE_RESET, 32'd0, 20000, "STEP_LEN free");
    cut_length_write(next.length, $urandom_range(512, TOKENS + 1), 0, error, phase);
    beats_allowed += next.tile_count() * TILE_BEATS;
    last_length = next.length;
    if (!error)
      fail($sformatf("STEP_LEN write after a one-edge AHB reset at %0.2f of the core period: OKAY while the core holds a length", phase));
    check_register(STEP_LEN, 32'd0, "STEP_LEN after the one-edge AHB reset");
    repeat (40)
      @(posedge hclk);
    wait_register(STATUS, LEN_PENDING, LEN_PENDING, 1, "second length held by the core");

    // AHB reset in mid-step with PARK_DISABLE set; the core keeps the length it took, and the
    // bit goes back to 0
    write_register(CONTROL, PARK_DISABLE, 0);
    check_register(CONTROL, PARK_DISABLE, "CONTROL set in mid-step");
    ahb_edge();
    ahb_hresetn = 1'b0;
    repeat (4)
      ahb_edge();
    ahb_hresetn = 1'b1;
    ahb_address(0, ID, 3'd2);
    ahb_edge();
    ahb_address(0, STEP_LEN, 3'd2);
    ahb_expect_okay("ID read in the first cycle after the AHB reset", '1, 32'h4257_4131);
    ahb_edge();
    ahb_address(0, CONTROL, 3'd2);
    ahb_expect_okay("STEP_LEN read after the AHB reset", '1, 32'd0);
    ahb_edge();
    ahb_idle();
    ahb_expect_okay("CONTROL read after the AHB reset", '1, 32'd0);
    wait_register(STATUS, LEN_PENDING, LEN_PENDING, 20, "length still queued after the AHB reset");
    write_register(STEP_LEN, 32'd64, 1);
    wait_results();
    check_counters("after the AHB reset");
    wait_parked("parked after the step, with PARK_DISABLE cleared by the AHB reset");

    // register map
    check_register(ID, 32'h4257_4131, "ID");
    read_register(ID, data, 1, 3'd1);
    read_register(ID, data, 1, 3'd0);
    write_register(STEP_LEN, 32'd10, 1, 3'd1);
    write_register(STEP_LEN, 32'd10, 1, 3'd0);
    write_register(STEP_LEN, 32'd0, 1);
    wait_register(STATUS, LEN_PENDING, 32'd0, 1, "no length taken from refused writes");
    check_register(STEP_LEN, 32'd0, "STEP_LEN after refused writes");
    write_register(12'h01C, 32'hFFFF_FFFF, 0);
    write_register(12'h804, 32'd99, 0);
    check_register(12'h01C, 32'd0, "unlisted address");
    check_register(12'h804, 32'd0, "unlisted address");
    check_register(12'hFFC, 32'd0, "unlisted address");
    check_register(STEP_LEN, 32'd0, "STEP_LEN after writes to unlisted addresses");
    check_register(CONTROL, 32'd0, "CONTROL after writes to unlisted addresses");
    wait_register(STATUS, LEN_PENDING, 32'd0, 1, "no length taken from unlisted addresses");

    // CONTROL holds bit 0 alone and takes only word accesses
    write_register(CONTROL, 32'hFFFF_FFFF, 0);
    check_register(CONTROL, PARK_DISABLE, "CONTROL after a write of all ones");
    write_register(CONTROL, 32'd0, 1, 3'd1);
    write_register(CONTROL, 32'd0, 1, 3'd0);
    write_register(CONTROL, 32'd0, 1, 3'd3);
    read_register(CONTROL, data, 1, 3'd1);
    read_register(CONTROL, data, 1, 3'd0);
    check_register(CONTROL, PARK_DISABLE, "CONTROL after accesses of the wrong size");
    write_register(CONTROL, 32'hFFFF_FFFE, 0);
    check_register(CONTROL, 32'd0, "CONTROL after a write of 0 to bit 0");
    write_register(CONTROL, PARK_DISABLE, 1, 3'd1);
    write_register(CONTROL, PARK_DISABLE, 1, 3'd0);
    check_register(CONTROL, 32'd0, "CONTROL after writes of 1 of the wrong size");
    write_register(CONTROL, PARK_DISABLE, 0);
    check_register(CONTROL, PARK_DISABLE, "CONTROL after a write of 1");
    write_register(CONTROL, 32'd0, 0);
    check_register(CONTROL, 32'd0, "CONTROL after a write of 0");
    check_register(STEP_LEN, 32'd0, "STEP_LEN after CONTROL accesses");
    wait_register(STATUS, LEN_PENDING, 32'd0, 1, "no length taken from CONTROL accesses");

    // AHB reset in mid-step with PARK_DISABLE set, which is written again in the first cycle
    // after release
    step = make_step($urandom_range(600, 300), FEW_OUTLIERS);
    queue_step(step);
    write_register(CONTROL, PARK_DISABLE, 0);
    first_beat = beats_sent;
    write_length(step);
    while (beats_sent < first_beat + 200)
      @(posedge core_clk);
    ahb_edge();
    ahb_hresetn = 1'b0;
    repeat (4)
      ahb_edge();
    ahb_hresetn = 1'b1;
    ahb_address(1, CONTROL, 3'd2);
    ahb_edge();
    ahb_address(0, CONTROL, 3'd2);
    ahb_hwdata = PARK_DISABLE;
    ahb_expect_okay("CONTROL write in the first cycle after the AHB reset", '0, '0);
    ahb_edge();
    ahb_idle();
    ahb_expect_okay("CONTROL read after the first-cycle write", '1, PARK_DISABLE);
    wait_results();
    check_counters("after the AHB reset with CONTROL written again");
    stay_awake(40, "idle with PARK_DISABLE written after the AHB reset");
    write_register(CONTROL, 32'd0, 0);
    wait_parked("parked once CONTROL is cleared");

    // a second first-cycle write starts the last step
    last = make_step(1, FEW_OUTLIERS);
    queue_step(last);
    ahb_edge();
    ahb_hresetn = 1'b0;
    repeat (3)
      ahb_edge();
    ahb_hresetn = 1'b1;
    ahb_address(1, STEP_LEN, 3'd2);
    ahb_edge();
    ahb_idle();
    ahb_hwdata = 32'(last.length);
    ahb_expect_wait("STEP_LEN write in the first cycle after the second AHB reset");
    ahb_expect_okay("STEP_LEN write in the first cycle after the second AHB reset", '0, '0);
    beats_allowed += last.tile_count() * TILE_BEATS;
    check_register(STEP_LEN, 32'(last.length), "STEP_LEN written in the first cycle");
    wait_results();
    end_of_test();
  endtask

  // phase of the latest hclk edge in the core period
  realtime core_rise = 0;

  always @(posedge core_clk)
    core_rise = $realtime;

  // A STEP_LEN write of the first length with ahb_hresetn low for one hclk edge only: the edge
  // that ends its OKAY cycle, or with cut_wait the edge that ends its wait state. The address
  // phase of a write of the second length follows in the first cycle after release.
  task automatic cut_length_write(int first, int second, bit cut_wait, output bit second_error, output real phase);
    bit done;

    ahb_edge();
    ahb_address(1, STEP_LEN, 3'd2);
    ahb_edge();
    ahb_idle();
    ahb_hwdata = 32'(first);
    if (cut_wait)
      ahb_hresetn = 1'b0;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
      fail($sformatf("STEP_LEN write without its wait state: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    @(posedge hclk);
    if (!cut_wait) begin
      #0.2;
      ahb_hresetn = 1'b0;
      ahb_expect_okay("STEP_LEN write whose OKAY cycle ends in an AHB reset", '0, '0);
      @(posedge hclk);
    end
    phase = ($realtime - core_rise) / core_period;
    #0.2;
    ahb_hresetn = 1'b1;
    ahb_address(1, STEP_LEN, 3'd2);
    ahb_edge();
    ahb_idle();
    ahb_hwdata = 32'(second);
    second_error = 0;
    do begin
      @(negedge hclk);
      second_error |= ahb_hresp;
      done = ahb_hreadyout;
      @(posedge hclk);
    end while (!done);
  endtask

  // Each trial starts from a core reset, with a nine-tile step whose length the fill tracker
  // holds because its fill is held back. The two periods put an hclk edge on any of 37 phases
  // of core_clk, and each trial waits for one that puts the reset edge in the middle of its
  // eighth of the core period. +cut=okay ends the first write's OKAY cycle with the reset,
  // +cut=wait its wait state.
  localparam int PHASE_BINS = 8;

  task automatic wait_phase(int bin, int edges);
    real phase;
    real place;

    for (int i = 0; i < 100; i++) begin
      @(posedge hclk);
      phase = ($realtime + 2.0 * edges - core_rise) / core_period;
      place = (phase - $floor(phase)) * PHASE_BINS;
      if (int'($floor(place)) == bin && place - $floor(place) > 0.25 && place - $floor(place) < 0.75)
        return;
    end
    fail($sformatf("no hclk edge in phase bin %0d", bin));
  endtask

  task automatic test_ahb_reset_edge();
    int trials;
    string cut;
    int first;
    int second;
    bit error;
    real phase;
    int phase_hits [2][PHASE_BINS];
    string cuts [2] = '{"OKAY cycle", "wait state"};

    if (!$value$plusargs("trials=%d", trials))
      trials = 24;
    if (!$value$plusargs("cut=%s", cut))
      cut = "both";
    if (cut != "okay" && cut != "wait" && cut != "both")
      fail({"unknown cut ", cut});
    reset_all();
    fill_pause = 1;
    query_pause = 1;
    foreach (phase_hits[i, j])
      phase_hits[i][j] = 0;
    for (int cut_wait = 0; cut_wait < 2; cut_wait++) begin
      if (cut == (cut_wait ? "okay" : "wait"))
        continue;
      for (int trial = 0; trial < trials; trial++) begin
        if ((cut_wait > 0 && cut == "both") || trial > 0) begin
          core_reset_assert();
          wait_cycles(4);
          core_reset_release();
          expect_query_ready(32);
        end
        wait_register(STATUS, LEN_PENDING | CORE_RESET, 32'd0, 40, "out of the core reset");
        write_register(STEP_LEN, 32'(9 * TOKENS - 50), 0);
        beats_allowed += 9 * TILE_BEATS;
        wait_register(STATUS, LEN_PENDING, 32'd0, 40, "nine-tile length taken by the fill tracker");
        wait_phase(trial % PHASE_BINS, cut_wait ? 3 : 4);

        first = $urandom_range(TOKENS, 1);
        second = $urandom_range(512, TOKENS + 1);
        cut_length_write(first, second, cut_wait, error, phase);
        beats_allowed += ((cut_wait ? second : first) + TOKENS - 1) / TOKENS * TILE_BEATS;
        phase_hits[cut_wait][int'($floor(phase * PHASE_BINS)) % PHASE_BINS]++;

        // the core holds the accepted length, and refuses the next
        if (!cut_wait) begin
          if (!error)
            fail($sformatf("STEP_LEN write of %0d after a one-edge AHB reset at %0.2f of the core period that ended the OKAY cycle of %0d: OKAY", second, phase, first));
          check_register(STEP_LEN, 32'd0, "STEP_LEN after a refused write");
          repeat (40)
            @(posedge hclk);
          wait_register(STATUS, LEN_PENDING, LEN_PENDING, 1, $sformatf("length %0d held by the core after the reset at %0.2f of the core period", first, phase));
          write_register(STEP_LEN, 32'(second), 1);
        end

        // the cut write is lost, and the next is taken
        if (cut_wait) begin
          if (error)
            fail($sformatf("STEP_LEN write of %0d after a one-edge AHB reset at %0.2f of the core period that ended the wait state of %0d: ERROR", second, phase, first));
          check_register(STEP_LEN, 32'(second), "STEP_LEN after the write that followed the reset");
          wait_register(STATUS, LEN_PENDING, LEN_PENDING, 1, "length taken after the reset");
        end
      end

      foreach (phase_hits[cut_wait][b])
        if (phase_hits[cut_wait][b] == 0)
          fail($sformatf("no trial with the AHB reset ending the %s in phase bin %0d of %0d", cuts[cut_wait], b, PHASE_BINS));
      $display("one-edge AHB reset ending the %s of a STEP_LEN write: %0d trials in every eighth of the core period", cuts[cut_wait], trials);
    end

    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    expect_query_ready(32);
    fill_pause = 0;
    query_pause = 0;
    first_step();
    finish_test();
  endtask

  task automatic test_stress();
    attn_step steps [3];

    // the fill is slower than the passes, and the middle step leaves u_part3 one token far
    // below every other maximum
    reset_all();
    fill_gap_percent = 80;
    fill_last_error_percent = 1;
    query_gap_percent = 40;
    ready_percent = 60;
    hold_percent = 8;
    steps[0] = make_step($urandom_range(1100, 520), FEW_OUTLIERS);
    steps[1] = make_step(3 * TOKENS + 1, ALL_OUTLIERS, 1);
    steps[2] = make_step($urandom_range(300, 1), FEW_OUTLIERS);
    query_last_inject = '{5, 40, 63};
    foreach (steps[i])
      queue_step(steps[i]);
    foreach (steps[i])
      write_length(steps[i]);
    wait_results();
    fill_last_error_percent = 0;
    finish_test();
  endtask

  task automatic test_mirror();
    attn_step step;

    reset_all();
    step = make_mirror_step();
    queue_step(step);
    write_length(step);
    wait_results();
    finish_test();
  endtask

  task automatic test_ranges();
    attn_step steps [2];

    reset_all();
    steps[0] = make_wide_step(12 * TOKENS);
    steps[1] = make_wide_step($urandom_range(900, 520));
    foreach (steps[i])
      queue_step(steps[i]);
    foreach (steps[i])
      write_length(steps[i]);
    wait_results();
    finish_test();
  endtask

  task automatic test_maxima();
    attn_step step;
    longint round_filled;

    // one round of fill takes longer than one round of passes, so the second round is not
    // ready when the first round's last QK part has gone out
    reset_all();
    fill_gap_percent = 75;
    step = make_sign_step(8 * TOKENS - $urandom_range(100));
    queue_step(step);
    write_length(step);
    while (beats_sent < 4 * TILE_BEATS)
      @(posedge core_clk);
    round_filled = cycle;
    while (beats_sent < 8 * TILE_BEATS - 16)
      @(posedge core_clk);
    if (cycle - round_filled <= 8 * SLOT)
      fail($sformatf("second round filled in %0d cycles, within one round of passes", cycle - round_filled));

    // a step waiting for its next round is in progress, so the engine must not park
    wait_register(STATUS, BUSY | PARKED, BUSY, 20, "busy while the second round fills");
    wait_results();
    finish_test();
  endtask

  // parking

  // held outputs of a stopped clock; park_open is read only in RTL runs, where the bench may reach it
  bit hold_check = 0;
  logic ready_before;

  always @(posedge core_clk) begin
    if (hold_check) begin
      if (fill_credit !== 1'b0 || result_valid !== 1'b0)
        fail($sformatf("fill_credit %b or result_valid %b while parked", fill_credit, result_valid));
      if (query_ready !== ready_before)
        fail("query_ready changed while parked");
`ifdef PARK_PROBES
      if (dut.u_park_controller.park_open !== 1'b0)
        fail("park gate open while parked");
`endif
    end
    ready_before = query_ready;
  end

  task automatic wait_parked(string what);
    wait_register(STATUS, PARKED | BUSY, PARKED, 200, what);
`ifdef PARK_PROBES
    for (int i = 0; i < 200 && dut.u_park_controller.park_open !== 1'b0; i++)
      @(posedge core_clk);
    if (dut.u_park_controller.park_open !== 1'b0)
      fail({what, ": STATUS.PARKED reads 1 and the park gate stays open"});
`endif
  endtask

  task automatic stay_parked(int count, string what);
    wait_parked(what);
    @(posedge core_clk);
    hold_check = 1;
    wait_cycles(count);
    hold_check = 0;
  endtask

  // Returns just after park_open falls, so that a pin driven now is sampled on the first
  // edge the gate holds back. Without the probe, the wait ends once STATUS.PARKED reads 1.
  task automatic wait_gate_closing(string what);
`ifdef PARK_PROBES
    if (dut.u_park_controller.park_open !== 1'b1)
      fail({what, ": park gate already closed"});
    fork
      begin
        fork
          @(negedge dut.u_park_controller.park_open);
          wait_cycles(20000);
        join_any
        disable fork;
      end
    join
    if (dut.u_park_controller.park_open !== 1'b0)
      fail({what, ": park gate never closed"});
    #0.01;
`else
    wait_parked(what);
`endif
  endtask

  // park disable

`ifdef PARK_PROBES
  // Once the synchronized bit has stood for one edge, the park gate is open. The controller's
  // state on the edge at which the bit arrives, and the edges from the end of a CONTROL write
  // to an open gate, are kept for the tests.
  string arrival = "";
  string state_before = "";
  bit hold_before = 0;
  longint open_checked = 0;
  bit open_watch = 0;
  int open_edges = 0;

  // the sequencer's idle count is held at zero while the bit is set, so once it clears the
  // sequencer parks no earlier than after its 15 quiet cycles
  int cleared_edges = -1;
  bit sequencer_before = 0;

  function automatic string controller_state();
    if (dut.u_park_controller.park_open !== 1'b1)
      return "parked";
    if (dut.u_park_controller.quiet && dut.u_park_controller.count_full)
      return "as the gate closes";
    if (dut.u_park_controller.quiet)
      return "in the idle count";
    if (dut.u_registers.status_parked)
      return "after the parked snapshot reached the registers";
    if (dut.u_status_sender.snapshot_parked && dut.u_status_sender.status_request)
      return "after the parked snapshot was taken";
    return "while running";
  endfunction

  always @(posedge core_clk)
    if (open_watch)
      open_edges++;

  always @(negedge core_clk) begin
    if (cycle > 32 && dut.u_park_controller.hold_open === 1'b1) begin
      if (!hold_before)
        arrival = state_before;
      else if (dut.u_park_controller.park_open !== 1'b1)
        fail("park gate closed with PARK_DISABLE set");
      else
        open_checked++;
    end
    if (open_watch && dut.u_park_controller.park_open === 1'b1)
      open_watch = 0;

    if (cleared_edges >= 0)
      cleared_edges++;
    if (cycle > 32 && hold_before && dut.u_park_controller.hold_open === 1'b0)
      cleared_edges = 0;
    if (cleared_edges > 0 && dut.parked === 1'b1 && !sequencer_before) begin
      if (cleared_edges < 16)
        fail($sformatf("sequencer parked %0d edges after PARK_DISABLE cleared", cleared_edges));
      $display("sequencer parked %0d edges after PARK_DISABLE cleared", cleared_edges);
      cleared_edges = -1;
    end

    sequencer_before = dut.parked === 1'b1;
    hold_before = dut.u_park_controller.hold_open === 1'b1;
    state_before = controller_state();
  end
`endif

  // A CONTROL write of PARK_DISABLE, then a STATUS read whose address phase begins in each hclk
  // cycle from the end of the write's data phase. The figure is the first of those cycles from
  // which every read shows PARKED clear.
  task automatic disable_parking(string what, output int figure);
    ahb_edge();
    disable_parking_now(what, figure);
  endtask

  // CONTROL cleared, a STATUS read in every hclk cycle from the end of that write until one shows
  // PARKED set, and CONTROL set again in the next address phase. When that snapshot lets the
  // engine park, its synchronized acknowledge starts the park controller's idle count, and in
  // most phases of the two clocks the bit then reaches the controller on the edge that closes
  // the gate. The sequencer's 15 quiet cycles, its snapshot and the request's synchronizer keep
  // PARKED clear in any read whose address phase begins within 8 hclk cycles of the clearing write.
  task automatic disable_parking_after_snapshot(string what, output int parked_after, output int figure);
    bit parked;

    ahb_edge();
    ahb_address(1, CONTROL, 3'd2);
    ahb_edge();
    ahb_idle();
    ahb_hwdata = 32'd0;
    ahb_expect_okay({what, ", CONTROL cleared"}, '0, '0);
    @(posedge hclk);
    #0.2;
    ahb_address(0, STATUS, 3'd2);
    parked = 0;
    parked_after = 0;
    for (int n = 0; n < 400 && !parked; n++) begin
      ahb_edge();
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("%s, STATUS read: hreadyout %b hresp %b", what, ahb_hreadyout, ahb_hresp));
      parked = ahb_hrdata[3];
      parked_after = n;
    end
    if (!parked)
      fail({what, ": STATUS.PARKED never set"});
    if (parked_after < 8)
      fail($sformatf("%s: STATUS.PARKED set in a read %0d hclk cycles after CONTROL was cleared", what, parked_after));
    ahb_edge();
    disable_parking_now(what, figure);
  endtask

  task automatic disable_parking_now(string what, output int figure);
    logic [31:0] data;
`ifdef PARK_PROBES
    bit closed;
`endif

    ahb_address(1, CONTROL, 3'd2);
    ahb_edge();
    ahb_idle();
    ahb_hwdata = PARK_DISABLE;
    ahb_expect_okay({what, ", CONTROL write"}, '0, '0);
    @(posedge hclk);
`ifdef PARK_PROBES
    closed = dut.u_park_controller.park_open === 1'b0;
    arrival = "";
    open_edges = 0;
    open_watch = closed;
`endif

    #0.2;
    ahb_address(0, STATUS, 3'd2);
    figure = 0;
    for (int n = 0; n < WAKE_READS; n++) begin
      ahb_edge();
      if (n == WAKE_READS - 1)
        ahb_idle();
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("%s, STATUS read: hreadyout %b hresp %b", what, ahb_hreadyout, ahb_hresp));
      data = ahb_hrdata;
      if ((data & ~PARKED) !== 32'd0)
        fail($sformatf("%s: STATUS reads %h with no other traffic", what, data));
      if (data[3])
        figure = n + 1;
    end
    @(posedge hclk);

`ifdef PARK_PROBES
    // the synchronizer's two edges and the controller's register
    if (closed && open_watch)
      fail({what, ": park gate still closed"});
    if (closed && open_edges > 3)
      fail($sformatf("%s: park gate opened %0d core edges after the CONTROL write, expected 3", what, open_edges));
    if (closed)
      $display("%s: park gate open %0d core edges after the CONTROL write", what, open_edges);
`endif
    $display("%s: STATUS.PARKED clear from %0d hclk cycles after the CONTROL write", what, figure);
    if (figure > WAKE_LIMIT)
      fail($sformatf("%s: STATUS.PARKED read 1 in a read %0d hclk cycles after the CONTROL write, limit %0d", what, figure - 1, WAKE_LIMIT));
  endtask

  // with the bit set the engine never parks, through many idle counts
  task automatic stay_awake(int reads, string what);
    logic [31:0] data;

    for (int i = 0; i < reads; i++) begin
      read_register(STATUS, data);
      if ((data & PARKED) !== 32'd0)
        fail($sformatf("%s: STATUS reads %h after %0d reads", what, data, i));
    end
  endtask

  // the fabric's next beat, driven between edges
  task automatic fill_beat_now();
    if (credits == 0 || fill_tiles.size() == 0)
      fail("no credit or no tile for the wake beat");
    fill_valid = 1'b1;
    fill_data = fill_tiles[0].beat(fill_beat);
    fill_last = fill_beat == TILE_BEATS - 1;
    credits--;
    beats_sent++;
    last_beat_cycle = cycle;
    fill_beat++;
    if (fill_beat == TILE_BEATS) begin
      fill_beat = 0;
      void'(fill_tiles.pop_front());
    end
  endtask

  task automatic query_beat_now();
    if (query_steps.size() == 0 || query_valid)
      fail("no query beat to wake with");
    query_valid = 1'b1;
    query_data = query_steps[0].query[query_beat];
    query_last = query_beat == QUERY_BEATS - 1;
  endtask

  task automatic first_step();
    attn_step step;

    step = make_step($urandom_range(200, 1), FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_results();
    check_counters("first step");
  endtask

  // a query group and 16 credits, and no beat sent
  task automatic hold_fill(attn_step step);
    fill_pause = 1;
    queue_step(step);
    write_length(step);
    for (int i = 0; i < 2000 && (query_steps.size() > 0 || credits < 16); i++)
      @(posedge core_clk);
    if (query_steps.size() > 0 || credits != 16)
      fail($sformatf("fabric holds %0d credits and %0d query groups with its fill held back", credits, query_steps.size()));
  endtask

  // every tile of the first round sent, and no query beat
  task automatic hold_query(attn_step step);
    query_pause = 1;
    queue_step(step);
    write_length(step);
    for (int i = 0; i < 4000 && fill_tiles.size() > 0; i++)
      @(posedge core_clk);
    if (fill_tiles.size() > 0)
      fail("tiles left unsent with the query held back");
  endtask

  task automatic test_park_wake_fill();
    reset_all();
    first_step();

    hold_fill(make_step($urandom_range(512, 300), FEW_OUTLIERS));
    wait_gate_closing("fill wake as the gate closes");
    fill_beat_now();
    fill_pause = 0;
    wait_results();
    check_counters("after the fill wake as the gate closes");

    hold_fill(make_step($urandom_range(512, 129), ALL_OUTLIERS));
    stay_parked(300, "parked with a query group and no tile");
    @(posedge core_clk);
    #(core_period / 4.0);
    fill_beat_now();
    fill_pause = 0;
    wait_results();
    end_of_test();
  endtask

  task automatic test_park_wake_query();
    reset_all();

    hold_query(make_step($urandom_range(512, 200), FEW_OUTLIERS));
    wait_gate_closing("query wake as the gate closes");
    query_beat_now();
    query_pause = 0;
    wait_results();
    check_counters("after the query wake as the gate closes");

    hold_query(make_step($urandom_range(512, 129), ALL_OUTLIERS));
    stay_parked(300, "parked with tiles and no query group");
    @(posedge core_clk);
    #(core_period / 4.0);
    query_beat_now();
    query_pause = 0;
    wait_results();
    end_of_test();
  endtask

  task automatic test_park_wake_length();
    attn_step step;
    longint written;

    reset_all();

    // only the length can wake the engine, and the credits show that it did
    stay_parked(300, "parked after reset");
    fill_pause = 1;
    query_pause = 1;
    step = make_step($urandom_range(512, 1), FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    written = cycle;
    for (int i = 0; i < 200 && credits < 16; i++)
      @(posedge core_clk);
    if (credits != 16)
      fail($sformatf("%0d credits in the %0d cycles after a STEP_LEN write to a parked engine", credits, cycle - written));
    fill_pause = 0;
    query_pause = 0;
    wait_results();
    check_counters("after the length wake");

    wait_parked("parked after the second step");
    step = make_step($urandom_range(300, 1), FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_results();
    end_of_test();
  endtask

  task automatic test_park_core_reset();
    attn_step step;
    int width;
    int figure;

    // edges after the one in which core_rst_n falls; 3 holds it just over the 4-cycle minimum
    if (!$value$plusargs("park_reset_edges=%d", width))
      width = 3;

    reset_all();
    first_step();

    // while parked, for the minimum width of just over 4 cycles
    stay_parked(200, "parked before the core reset");
    core_reset_assert();
    wait_cycles(width);
    core_reset_release();
    expect_query_ready(32);
    wait_register(STATUS, CORE_RESET | LEN_PENDING, 32'd0, 20, "out of the core reset while parked");
    check_counters("after the core reset while parked");

    // in the cycle the gate closes, which follows the step's last result beat by a few cycles
    step = make_step($urandom_range(200, 1), FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_results();
    wait_gate_closing("core reset as the gate closes");
    core_reset_assert(1);
    wait_cycles(width);
    core_reset_release();
    expect_query_ready(32);
    wait_register(STATUS, CORE_RESET | LEN_PENDING, 32'd0, 20, "out of the core reset as the gate closed");
    check_counters("after the core reset as the gate closed");

    // with PARK_DISABLE set, for the same width: the bit stays, and the engine stays awake
    disable_parking("CONTROL set before the core reset", figure);
    stay_awake(20, "awake with PARK_DISABLE set before the core reset");
    core_reset_assert();
    wait_cycles(width);
    core_reset_release();
    expect_query_ready(32);
    check_register(CONTROL, PARK_DISABLE, "CONTROL after the core reset");
    wait_register(STATUS, CORE_RESET | LEN_PENDING, 32'd0, 20, "out of the core reset with PARK_DISABLE set");
    stay_awake(40, "idle after the core reset with PARK_DISABLE set");
    write_register(CONTROL, 32'd0, 0);
    wait_parked("parked once CONTROL is cleared after the core reset");

    step = make_step($urandom_range(512, 129), FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_results();
    end_of_test();
  endtask

  task automatic test_park_ahb_reset();
    attn_step step;
    int figure;

    reset_all();
    first_step();
    check_register(STEP_LEN, 32'(last_length), "STEP_LEN before the AHB reset");

    // The register file takes its reset with the engine parked and HTRANS idle. A read whose
    // address phase is in the first cycle after release sees the parked snapshot again.
    stay_parked(200, "parked before the first AHB reset");
    ahb_reset_parked();
    ahb_address(0, STEP_LEN, 3'd2);
    ahb_edge();
    ahb_address(0, STEPS, 3'd2);
    ahb_expect_okay("STEP_LEN read in the first cycle after the AHB reset", '1, 32'd0);
    ahb_edge();
    ahb_idle();
    ahb_expect_okay("STEPS read in the second cycle after the AHB reset", '1, 32'(steps_done));

    wait_parked("parked after the first AHB reset");
    ahb_reset_parked();
    ahb_address(0, STATUS, 3'd2);
    ahb_edge();
    ahb_address(0, BEATS, 3'd2);
    ahb_expect_okay("STATUS read in the first cycle after the AHB reset", '1, PARKED);
    ahb_edge();
    ahb_idle();
    ahb_expect_okay("BEATS read in the second cycle after the AHB reset", '1, 32'(beats_sent));

    wait_parked("parked after the second AHB reset");
    ahb_reset_parked();
    ahb_address(0, STEPS, 3'd2);
    ahb_edge();
    ahb_idle();
    ahb_expect_okay("STEPS read in the first cycle after the AHB reset", '1, 32'(steps_done));

    // the fresh snapshot, then parked again
    check_counters("fresh snapshot after the AHB reset");
    wait_parked("parked again after the AHB reset");

    // an AHB reset alone clears PARK_DISABLE, and the engine parks after its idle count
    disable_parking("CONTROL set before the AHB reset", figure);
    stay_awake(20, "awake with PARK_DISABLE set before the AHB reset");
    ahb_reset_parked();
    ahb_address(0, CONTROL, 3'd2);
    ahb_edge();
    ahb_idle();
    ahb_expect_okay("CONTROL read in the first cycle after the AHB reset", '1, 32'd0);
    stay_parked(200, "parked after the AHB reset cleared PARK_DISABLE");

    step = make_step($urandom_range(512, 1), FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_results();
    end_of_test();
  endtask

  // the address phase of the next transfer goes in the first cycle after release
  task automatic ahb_reset_parked();
    ahb_edge();
    ahb_hresetn = 1'b0;
    repeat (4)
      ahb_edge();
    ahb_hresetn = 1'b1;
  endtask

  task automatic test_park_credits();
    attn_step step;
    longint first_beat;

    // after a core reset with no traffic: no credit before a length, then exactly 16
    reset_all();
    stay_parked(300, "parked with no length");
    if (credits_returned != 0)
      fail($sformatf("%0d credits with no length written", credits_returned));
    step = make_step($urandom_range(512, 300), FEW_OUTLIERS);
    fill_pause = 1;
    query_pause = 1;
    queue_step(step);
    write_length(step);
    for (int i = 0; i < 200 && credits < 16; i++)
      @(posedge core_clk);
    stay_parked(600, "parked with 16 credits at the fabric");
    if (credits_returned != 16 || credits != 16)
      fail($sformatf("%0d credits returned after the core reset, the fabric holds %0d, expected 16", credits_returned, credits));
    query_pause = 0;
    fill_pause = 0;
    wait_results();
    check_counters("after the first 16 credits");

    // parked in mid-tile, with the fabric holding credits
    step = make_step($urandom_range(512, 300), FEW_OUTLIERS);
    query_pause = 1;
    first_beat = beats_sent;
    queue_step(step);
    write_length(step);
    while (beats_sent < first_beat + 100)
      @(posedge core_clk);
    fill_pause = 1;
    stay_parked(400, "parked in mid-tile");
    if (credits != 16)
      fail($sformatf("fabric holds %0d credits while parked in mid-tile, expected 16", credits));
    fill_pause = 0;
    query_pause = 0;
    wait_results();
    end_of_test();
  endtask

  task automatic test_park_status();
    attn_step step;
    logic [31:0] data;
    longint first_beat;

    reset_all();
    first_step();

    // parked with no AHB traffic: the snapshot with PARKED set must still reach the register
    step = make_step(700, FEW_OUTLIERS);
    fill_pause = 1;
    query_pause = 1;
    queue_step(step);
    write_length(step);
    wait_register(STATUS, LEN_PENDING, 32'd0, 40, "length taken");
    wait_cycles(2000);
`ifdef PARK_PROBES
    if (dut.u_park_controller.park_open !== 1'b0)
      fail("park gate open 2,000 cycles after the last AHB access");
`endif
    hold_check = 1;
    read_register(STATUS, data);
    hold_check = 0;
    if ((data & (PARKED | BUSY | LEN_PENDING | CORE_RESET)) !== PARKED)
      fail($sformatf("first STATUS read after parking with no AHB traffic: %h", data));

    // woken with no AHB traffic, the first read must not show the old snapshot
    first_beat = beats_sent;
    fill_pause = 0;
    query_pause = 0;
    while (beats_sent < first_beat + 5 * TILE_BEATS)
      @(posedge core_clk);
    read_register(STATUS, data);
    if ((data & (PARKED | BUSY)) !== BUSY)
      fail($sformatf("first STATUS read after the wake: %h, expected BUSY and not PARKED", data));
    wait_results();
    end_of_test();
  endtask

  task automatic test_park_disable();
    attn_step step;
    int figure;

    // set while parked, with no other traffic
    stay_parked(200, "parked before CONTROL is set");
    check_register(CONTROL, 32'd0, "CONTROL while parked");
    disable_parking("CONTROL set while parked", figure);
    check_register(CONTROL, PARK_DISABLE, "CONTROL after the wake");
    stay_awake(60, "idle with PARK_DISABLE set");

    // a step that fills both buffers of u_part0, then idle again
    stall_limit = STALL_LIMIT;
    step = make_step($urandom_range(1100, 900), FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_results();
    stall_limit = 0;
    check_counters("after a step with PARK_DISABLE set");
    stay_awake(60, "idle after a step with PARK_DISABLE set");

    // cleared, the engine parks after its idle count as after a step
    write_register(CONTROL, 32'd0, 0);
    check_register(CONTROL, 32'd0, "CONTROL cleared");
    stay_parked(200, "parked once CONTROL is cleared");
    end_of_test();
  endtask

  // The fabric stops taking result beats after beat 60, and then takes one more after each hold,
  // so that three, two and one beats wait. The step stays in progress and the engine awake until
  // the last beat is taken, and the snapshot shows it within its lag.
  task automatic test_park_result_hold();
    attn_step step;
    logic [31:0] data;
    realtime address_edge;
    longint hold_start;

    wait_parked("parked before a step whose results are held back");
    step = make_step($urandom_range(300, 1), FEW_OUTLIERS);
    queue_step(step);
    take_limit = QUERY_BEATS - 3;
    write_length(step);
    for (int left = 3; left > 0; left--) begin
      while (!result_block)
        @(posedge core_clk);

      // held
      hold_start = cycle;
      while (cycle - hold_start < 400) begin
        read_register(STATUS, data);
        if ((data & (BUSY | PARKED)) !== BUSY)
          fail($sformatf("STATUS reads %h %0d cycles after the fabric stopped with %0d result beats left", data, cycle - hold_start, left));
      end
      if (result_valid !== 1'b1)
        fail($sformatf("result_valid %b with %0d result beats left", result_valid, left));
      check_register(STEPS, steps_done, "STEPS with the last result beats held back");
      check_register(STATUS, BUSY, "STATUS with the last result beats held back");
      take_limit = left > 1 ? QUERY_BEATS - left + 1 : -1;
      result_block = 0;
    end

    // released
    wait_results();
    do begin
      ahb_edge();
      ahb_address(0, STATUS, 3'd2);
      @(posedge hclk);
      address_edge = $realtime;
      #0.2;
      ahb_idle();
      @(negedge hclk);
      data = ahb_hrdata;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("STATUS read: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if ((data & BUSY) !== 32'd0 && address_edge - last_take >= STATUS_LAG * 2.0)
        fail($sformatf("STATUS.BUSY still set %0.1f ns after the last result beat was taken", address_edge - last_take));
    end while ((data & BUSY) !== 32'd0);
    check_register(STEPS, steps_done, "STEPS after the last result beat");
    wait_parked("parked after the held result beats were taken");
  endtask

  // CONTROL cleared, then set again a growing number of hclk cycles later, so that the bit
  // reaches the park controller while the engine runs, after its parked snapshot, in its idle
  // count, as the gate closes and once it is closed
  task automatic test_park_wake_control();
    int figure;
    int worst;
    int parked_after;
`ifdef PARK_PROBES
    string required [4] = '{"after the parked snapshot reached the registers", "in the idle count", "as the gate closes", "parked"};
    int trials [string];
    int figures [string];
`endif

    reset_all();
    wait_parked("parked before CONTROL is set");
    disable_parking("CONTROL set while parked", worst);
    for (int trial = 0; trial < 48; trial++) begin
      wait_cycles(40 + trial / 12);
      repeat (trial % 7)
        @(posedge hclk);
      if (trial < 36) begin
        write_register(CONTROL, 32'd0, 0);
        repeat (5 + trial % 12)
          @(posedge hclk);
        disable_parking($sformatf("CONTROL set %0d hclk cycles after it was cleared", 5 + trial % 12), figure);
      end else begin
        disable_parking_after_snapshot("CONTROL set after the parked snapshot", parked_after, figure);
        $display("  STATUS.PARKED set %0d hclk cycles after CONTROL was cleared", parked_after);
      end
      if (figure > worst)
        worst = figure;
`ifdef PARK_PROBES
      if (arrival == "")
        fail("PARK_DISABLE never reached the park controller");
      $display("  the bit reached the park controller %s", arrival);
      if (trials.exists(arrival)) begin
        trials[arrival]++;
        if (figure > figures[arrival])
          figures[arrival] = figure;
      end else begin
        trials[arrival] = 1;
        figures[arrival] = figure;
      end
`endif
    end
    $display("CONTROL set again: STATUS.PARKED clear after at most %0d hclk cycles", worst);
`ifdef PARK_PROBES
    foreach (trials[state])
      $display("CONTROL set %s: %0d trials, STATUS.PARKED clear after at most %0d hclk cycles", state, trials[state], figures[state]);
    foreach (required[i])
      if (!trials.exists(required[i]))
        fail({"no trial in which the bit reached the park controller ", required[i]});
    $display("park gate checked open on %0d edges with PARK_DISABLE set", open_checked);
`endif

    write_register(CONTROL, 32'd0, 0);
    stay_parked(200, "parked once CONTROL is cleared after the trials");
    end_of_test();
  endtask

`ifdef RTL_PROBES
  // One-edge AHB resets at random hclk edges while a step's fill runs. After each, BEATS reads 0 or
  // a current count, and a current count once 12 hclk cycles have passed since release.
  task automatic test_ahb_reset_status();
    attn_step step;
    int resets;
    logic [31:0] data;
    realtime released;
    realtime address_edge;
    longint beats_before;

    if (!$value$plusargs("resets=%d", resets))
      resets = 60;
    reset_all();
    fill_gap_percent = 60;
    step = make_step(9 * TOKENS - $urandom_range(100), FEW_OUTLIERS);
    queue_step(step);
    write_length(step);
    wait_register(STATUS, LEN_PENDING, 32'd0, 40, "length taken by the fill tracker");
    while (beats_sent < 16)
      @(posedge core_clk);

    for (int n = 0; n < resets; n++) begin
      repeat ($urandom_range(36))
        @(posedge hclk);
      ahb_edge();
      ahb_hresetn = 1'b0;
      @(posedge hclk);
      released = $realtime + 2.0;
      beats_before = beats_sent;
      #0.2;
      ahb_hresetn = 1'b1;

      for (int r = 0; r < 10; r++) begin
        ahb_address(0, BEATS, 3'd2);
        @(posedge hclk);
        address_edge = $realtime;
        #0.2;
        ahb_idle();
        @(negedge hclk);
        data = ahb_hrdata;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("BEATS read after an AHB reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        if (data == 32'd0 && address_edge - released >= STATUS_LAG * 2.0)
          fail($sformatf("BEATS reads 0 %0.1f ns after a one-edge AHB reset was released", address_edge - released));
        if (data != 32'd0 && (data > beats_sent || data + 64 < beats_before))
          fail($sformatf("BEATS reads %0d after a one-edge AHB reset, with %0d beats sent before it and %0d now", data, beats_before, beats_sent));
        @(posedge hclk);
        #0.2;
      end
    end
    $display("%0d one-edge AHB resets: %0d status snapshot takes on hclk, %0d within one core period of the core's reload", resets, status_loads, early_loads);
    fill_gap_percent = 0;
    wait_results();
    finish_test();
  endtask

  // STEPS across bit 19 and across the wrap, from a counter placed near each by a deposit
  task automatic test_steps_wrap();
    logic [31:0] starts [2] = '{32'h0007_FFFE, 32'hFFFF_FFFE};
    logic [31:0] count;
    attn_step step;

    reset_all();
    foreach (starts[i]) begin
      wait_register(STATUS, PARKED | BUSY, PARKED, 200, "parked before the deposit");
      // the parked snapshot is not refreshed, so STEPS shows the deposit after the next step
      dut.u_result_fifo.steps = starts[i];
      count = starts[i];
      for (int n = 0; n < 3; n++) begin
        step = make_step($urandom_range(200, 1), FEW_OUTLIERS);
        queue_step(step);
        write_length(step);
        wait_results();
        count++;
        wait_register(STEPS, '1, count, 20, $sformatf("STEPS after step %0d from %h", n, starts[i]));
      end
    end
    steps_done = int'(count);
    finish_test();
  endtask
`endif

  initial begin
    #0.05;
    case (test_name)
      "workload": test_workload();
      "outliers": test_outliers();
      "steps": test_steps();
      "park": begin
        test_park();
        test_park_disable();
        test_park_result_hold();
        finish_test();
      end
      "core_reset": test_core_reset();
      "ahb_reset": begin
        test_ahb_reset();
        test_ahb_reset_edge();
      end
      "ahb_reset_edge": test_ahb_reset_edge();
      "stress": test_stress();
      "mirror": test_mirror();
      "ranges": test_ranges();
      "maxima": test_maxima();
      "park_wake": begin
        test_park_wake_fill();
        test_park_wake_query();
        test_park_wake_length();
        test_park_wake_control();
        finish_test();
      end
      "park_reset": begin
        test_park_core_reset();
        test_park_ahb_reset();
        test_park_credits();
        test_park_status();
        finish_test();
      end
      "park_wake_fill": begin test_park_wake_fill(); finish_test(); end
      "park_wake_query": begin test_park_wake_query(); finish_test(); end
      "park_wake_length": begin test_park_wake_length(); finish_test(); end
      "park_core_reset": begin test_park_core_reset(); finish_test(); end
      "park_ahb_reset": begin test_park_ahb_reset(); finish_test(); end
      "park_credits": begin test_park_credits(); finish_test(); end
      "park_status": begin test_park_status(); finish_test(); end
      "park_disable": begin reset_all(); test_park_disable(); finish_test(); end
      "park_wake_control": begin test_park_wake_control(); finish_test(); end
`ifdef RTL_PROBES
      "steps_wrap": test_steps_wrap();
      "ahb_reset_status": test_ahb_reset_status();
`endif
      default: fail({"unknown test ", test_name});
    endcase
  end

  // watchdog
  initial begin
    #100000;
    fail("watchdog");
  end

endmodule
