diff --git a/tb/berwick_attn_tb.sv b/tb/berwick_attn_tb.sv
index 8ce3e3b..d28b04d 100644
--- a/tb/berwick_attn_tb.sv
+++ b/tb/berwick_attn_tb.sv
@@ -9,11 +9,18 @@ module berwick_attn_tb;
   localparam logic [11:0] STEPS = 12'h00C;
   localparam logic [11:0] BEATS = 12'h010;
   localparam logic [11:0] ERRORS = 12'h014;
+  localparam logic [11:0] CONTROL = 12'h018;
 
   localparam logic [31:0] LEN_PENDING = 32'h1;
   localparam logic [31:0] CORE_RESET = 32'h2;
   localparam logic [31:0] BUSY = 32'h4;
   localparam logic [31:0] PARKED = 32'h8;
+  localparam logic [31:0] PARK_DISABLE = 32'h1;
+
+  // STATUS.PARKED reads 0 for a read whose address phase begins this many hclk cycles after the
+  // end of the CONTROL write that sets PARK_DISABLE, or later
+  localparam int WAKE_LIMIT = 16;
+  localparam int WAKE_READS = 32;
 
   localparam int FEW_OUTLIERS = 0;
   localparam int ALL_OUTLIERS = 1;
@@ -955,8 +962,15 @@ module berwick_attn_tb;
     attn_step step;
     realtime idle_start;
     longint period;
+    bit park_disable;
 
+    // +park_disable keeps the engine from parking, so that the idle window runs with the clock on
+    park_disable = $test$plusargs("park_disable");
     reset_all();
+    if (park_disable) begin
+      write_register(CONTROL, PARK_DISABLE, 0);
+      check_register(CONTROL, PARK_DISABLE, "CONTROL before the workload");
+    end
     stall_limit = STALL_LIMIT;
     step = make_step(20 * TOKENS, FEW_OUTLIERS);
     queue_step(step);
@@ -968,13 +982,19 @@ module berwick_attn_tb;
     $display("longest fill stall %0d cycles; fill restarts at cycles %0d %0d %0d", longest_stall, resume_cycles[0], resume_cycles[1], resume_cycles[2]);
     check_counters("workload");
 
-    wait_register(STATUS, PARKED | BUSY | LEN_PENDING, PARKED, 200, "parked after the workload");
+    if (park_disable)
+      wait_register(STATUS, PARKED | BUSY | LEN_PENDING, 32'd0, 200, "idle after the workload with PARK_DISABLE set");
+    else
+      wait_register(STATUS, PARKED | BUSY | LEN_PENDING, PARKED, 200, "parked after the workload");
     wait_cycles(16);
     quiet = 1;
     idle_start = $realtime;
     wait_cycles(1200);
     quiet = 0;
-    check_register(STATUS, PARKED, "still parked");
+    if (park_disable)
+      check_register(STATUS, 32'd0, "still running with PARK_DISABLE set");
+    else
+      check_register(STATUS, PARKED, "still parked");
 
     $display("FIGURE tile_cycles %0d", period);
     $display("FIGURE busy_start_ns %0d", longint'(resume_times[0]));
@@ -1081,7 +1101,7 @@ module berwick_attn_tb;
     queue_step(step);
     write_length(step);
     wait_results();
-    finish_test();
+    end_of_test();
   endtask
 
   task automatic test_core_reset();
@@ -1095,7 +1115,9 @@ module berwick_attn_tb;
     write_length(step);
     wait_results();
 
-    // mid-query, with a refused length during the reset
+    // mid-query with PARK_DISABLE set, which the core reset leaves as it is, and a refused
+    // length during the reset
+    write_register(CONTROL, PARK_DISABLE, 0);
     query_gap_percent = 50;
     step = make_step(300, FEW_OUTLIERS);
     queue_step(step);
@@ -1107,6 +1129,7 @@ module berwick_attn_tb;
       @(posedge hclk);
     write_register(STEP_LEN, 32'd500, 1);
     wait_register(STATUS, CORE_RESET, CORE_RESET, 1, "core in reset");
+    check_register(CONTROL, PARK_DISABLE, "CONTROL during the core reset");
     wait_cycles(8);
     query_gap_percent = 0;
     step = make_step(257, FEW_OUTLIERS);
@@ -1116,8 +1139,10 @@ module berwick_attn_tb;
     write_length(step);
     wait_results();
     check_counters("after the reset in mid-query");
+    check_register(CONTROL, PARK_DISABLE, "CONTROL after the core reset in mid-query");
 
-    // mid-fill with the first pass running, dropping a length that the core has not taken
+    // mid-fill with the first pass running and PARK_DISABLE still set, dropping a length that
+    // the core has not taken
     step = make_step(1100, FEW_OUTLIERS);
     next = make_step(129, FEW_OUTLIERS);
     first_beat = beats_sent;
@@ -1134,9 +1159,12 @@ module berwick_attn_tb;
     expect_query_ready(32);
     wait_register(STATUS, CORE_RESET | LEN_PENDING, 32'd0, 20, "length dropped by the core reset");
     check_counters("after the reset in mid-fill");
+    check_register(CONTROL, PARK_DISABLE, "CONTROL after the core reset in mid-fill");
+    stay_awake(40, "idle after the core reset with PARK_DISABLE set");
     queue_step(next);
     write_length(next);
     wait_results();
+    write_register(CONTROL, 32'd0, 0);
 
     // mid-result
     step = make_step(200, FEW_OUTLIERS);
@@ -1165,6 +1193,7 @@ module berwick_attn_tb;
     attn_step next;
     attn_step last;
     logic [31:0] data;
+    longint first_beat;
 
     #0.1;
     core_rst_n = 1'b0;
@@ -1192,12 +1221,16 @@ module berwick_attn_tb;
     ahb_idle();
     ahb_expect_okay("STEP_LEN read after the first write", '1, 32'(step.length));
     beats_allowed += step.tile_count() * TILE_BEATS;
+    check_register(CONTROL, 32'd0, "CONTROL reset value");
     write_length(next);
     repeat (40)
       @(posedge hclk);
     wait_register(STATUS, LEN_PENDING, LEN_PENDING, 1, "second length held by the core");
 
-    // AHB reset in mid-step; the core keeps the length it took
+    // AHB reset in mid-step with PARK_DISABLE set; the core keeps the length it took, and the
+    // bit goes back to 0
+    write_register(CONTROL, PARK_DISABLE, 0);
+    check_register(CONTROL, PARK_DISABLE, "CONTROL set in mid-step");
     ahb_edge();
     ahb_hresetn = 1'b0;
     repeat (4)
@@ -1208,12 +1241,16 @@ module berwick_attn_tb;
     ahb_address(0, STEP_LEN, 3'd2);
     ahb_expect_okay("ID read in the first cycle after the AHB reset", '1, 32'h4257_4131);
     ahb_edge();
-    ahb_idle();
+    ahb_address(0, CONTROL, 3'd2);
     ahb_expect_okay("STEP_LEN read after the AHB reset", '1, 32'd0);
+    ahb_edge();
+    ahb_idle();
+    ahb_expect_okay("CONTROL read after the AHB reset", '1, 32'd0);
     wait_register(STATUS, LEN_PENDING, LEN_PENDING, 20, "length still queued after the AHB reset");
     write_register(STEP_LEN, 32'd64, 1);
     wait_results();
     check_counters("after the AHB reset");
+    wait_parked("parked after the step, with PARK_DISABLE cleared by the AHB reset");
 
     // register map
     check_register(ID, 32'h4257_4131, "ID");
@@ -1224,14 +1261,64 @@ module berwick_attn_tb;
     write_register(STEP_LEN, 32'd0, 1);
     wait_register(STATUS, LEN_PENDING, 32'd0, 1, "no length taken from refused writes");
     check_register(STEP_LEN, 32'd0, "STEP_LEN after refused writes");
-    write_register(12'h018, 32'hFFFF_FFFF, 0);
+    write_register(12'h01C, 32'hFFFF_FFFF, 0);
     write_register(12'h804, 32'd99, 0);
-    check_register(12'h018, 32'd0, "unlisted address");
+    check_register(12'h01C, 32'd0, "unlisted address");
     check_register(12'h804, 32'd0, "unlisted address");
     check_register(12'hFFC, 32'd0, "unlisted address");
     check_register(STEP_LEN, 32'd0, "STEP_LEN after writes to unlisted addresses");
+    check_register(CONTROL, 32'd0, "CONTROL after writes to unlisted addresses");
     wait_register(STATUS, LEN_PENDING, 32'd0, 1, "no length taken from unlisted addresses");
 
+    // CONTROL holds bit 0 alone and takes only word accesses
+    write_register(CONTROL, 32'hFFFF_FFFF, 0);
+    check_register(CONTROL, PARK_DISABLE, "CONTROL after a write of all ones");
+    write_register(CONTROL, 32'd0, 1, 3'd1);
+    write_register(CONTROL, 32'd0, 1, 3'd0);
+    write_register(CONTROL, 32'd0, 1, 3'd3);
+    read_register(CONTROL, data, 1, 3'd1);
+    read_register(CONTROL, data, 1, 3'd0);
+    check_register(CONTROL, PARK_DISABLE, "CONTROL after accesses of the wrong size");
+    write_register(CONTROL, 32'hFFFF_FFFE, 0);
+    check_register(CONTROL, 32'd0, "CONTROL after a write of 0 to bit 0");
+    write_register(CONTROL, PARK_DISABLE, 1, 3'd1);
+    write_register(CONTROL, PARK_DISABLE, 1, 3'd0);
+    check_register(CONTROL, 32'd0, "CONTROL after writes of 1 of the wrong size");
+    write_register(CONTROL, PARK_DISABLE, 0);
+    check_register(CONTROL, PARK_DISABLE, "CONTROL after a write of 1");
+    write_register(CONTROL, 32'd0, 0);
+    check_register(CONTROL, 32'd0, "CONTROL after a write of 0");
+    check_register(STEP_LEN, 32'd0, "STEP_LEN after CONTROL accesses");
+    wait_register(STATUS, LEN_PENDING, 32'd0, 1, "no length taken from CONTROL accesses");
+
+    // AHB reset in mid-step with PARK_DISABLE set, which is written again in the first cycle
+    // after release
+    step = make_step($urandom_range(600, 300), FEW_OUTLIERS);
+    queue_step(step);
+    write_register(CONTROL, PARK_DISABLE, 0);
+    first_beat = beats_sent;
+    write_length(step);
+    while (beats_sent < first_beat + 200)
+      @(posedge core_clk);
+    ahb_edge();
+    ahb_hresetn = 1'b0;
+    repeat (4)
+      ahb_edge();
+    ahb_hresetn = 1'b1;
+    ahb_address(1, CONTROL, 3'd2);
+    ahb_edge();
+    ahb_address(0, CONTROL, 3'd2);
+    ahb_hwdata = PARK_DISABLE;
+    ahb_expect_okay("CONTROL write in the first cycle after the AHB reset", '0, '0);
+    ahb_edge();
+    ahb_idle();
+    ahb_expect_okay("CONTROL read after the first-cycle write", '1, PARK_DISABLE);
+    wait_results();
+    check_counters("after the AHB reset with CONTROL written again");
+    stay_awake(40, "idle with PARK_DISABLE written after the AHB reset");
+    write_register(CONTROL, 32'd0, 0);
+    wait_parked("parked once CONTROL is cleared");
+
     // a second first-cycle write starts the last step
     last = make_step(1, FEW_OUTLIERS);
     queue_step(last);
@@ -1387,6 +1474,177 @@ module berwick_attn_tb;
 `endif
   endtask
 
+  // park disable
+
+`ifdef PARK_PROBES
+  // Once the synchronized bit has stood for one edge, the park gate is open. The controller's
+  // state on the edge at which the bit arrives, and the edges from the end of a CONTROL write
+  // to an open gate, are kept for the tests.
+  string arrival = "";
+  string state_before = "";
+  bit hold_before = 0;
+  longint open_checked = 0;
+  bit open_watch = 0;
+  int open_edges = 0;
+
+  // the sequencer's idle count is held at zero while the bit is set, so once it clears the
+  // sequencer parks no earlier than after its 15 quiet cycles
+  int cleared_edges = -1;
+  bit sequencer_before = 0;
+
+  function automatic string controller_state();
+    if (dut.u_park_controller.park_open !== 1'b1)
+      return "parked";
+    if (dut.u_park_controller.quiet && dut.u_park_controller.count_full)
+      return "as the gate closes";
+    if (dut.u_park_controller.quiet)
+      return "in the idle count";
+    if (dut.u_registers.status_parked)
+      return "after the parked snapshot reached the registers";
+    if (dut.u_status_sender.snapshot_parked && dut.u_status_sender.status_request)
+      return "after the parked snapshot was taken";
+    return "while running";
+  endfunction
+
+  always @(posedge core_clk)
+    if (open_watch)
+      open_edges++;
+
+  always @(negedge core_clk) begin
+    if (cycle > 32 && dut.u_park_controller.hold_open === 1'b1) begin
+      if (!hold_before)
+        arrival = state_before;
+      else if (dut.u_park_controller.park_open !== 1'b1)
+        fail("park gate closed with PARK_DISABLE set");
+      else
+        open_checked++;
+    end
+    if (open_watch && dut.u_park_controller.park_open === 1'b1)
+      open_watch = 0;
+
+    if (cleared_edges >= 0)
+      cleared_edges++;
+    if (cycle > 32 && hold_before && dut.u_park_controller.hold_open === 1'b0)
+      cleared_edges = 0;
+    if (cleared_edges > 0 && dut.parked === 1'b1 && !sequencer_before) begin
+      if (cleared_edges < 16)
+        fail($sformatf("sequencer parked %0d edges after PARK_DISABLE cleared", cleared_edges));
+      $display("sequencer parked %0d edges after PARK_DISABLE cleared", cleared_edges);
+      cleared_edges = -1;
+    end
+
+    sequencer_before = dut.parked === 1'b1;
+    hold_before = dut.u_park_controller.hold_open === 1'b1;
+    state_before = controller_state();
+  end
+`endif
+
+  // A CONTROL write of PARK_DISABLE, then a STATUS read whose address phase begins in each hclk
+  // cycle from the end of the write's data phase. The figure is the first of those cycles from
+  // which every read shows PARKED clear.
+  task automatic disable_parking(string what, output int figure);
+    ahb_edge();
+    disable_parking_now(what, figure);
+  endtask
+
+  // CONTROL cleared, a STATUS read in every hclk cycle from the end of that write until one shows
+  // PARKED set, and CONTROL set again in the next address phase. When that snapshot lets the
+  // engine park, its synchronized acknowledge starts the park controller's idle count, and in
+  // most phases of the two clocks the bit then reaches the controller on the edge that closes
+  // the gate. The sequencer's 15 quiet cycles, its snapshot and the request's synchronizer keep
+  // PARKED clear in any read whose address phase begins within 8 hclk cycles of the clearing write.
+  task automatic disable_parking_after_snapshot(string what, output int parked_after, output int figure);
+    bit parked;
+
+    ahb_edge();
+    ahb_address(1, CONTROL, 3'd2);
+    ahb_edge();
+    ahb_idle();
+    ahb_hwdata = 32'd0;
+    ahb_expect_okay({what, ", CONTROL cleared"}, '0, '0);
+    @(posedge hclk);
+    #0.2;
+    ahb_address(0, STATUS, 3'd2);
+    parked = 0;
+    parked_after = 0;
+    for (int n = 0; n < 400 && !parked; n++) begin
+      ahb_edge();
+      @(negedge hclk);
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+        fail($sformatf("%s, STATUS read: hreadyout %b hresp %b", what, ahb_hreadyout, ahb_hresp));
+      parked = ahb_hrdata[3];
+      parked_after = n;
+    end
+    if (!parked)
+      fail({what, ": STATUS.PARKED never set"});
+    if (parked_after < 8)
+      fail($sformatf("%s: STATUS.PARKED set in a read %0d hclk cycles after CONTROL was cleared", what, parked_after));
+    ahb_edge();
+    disable_parking_now(what, figure);
+  endtask
+
+  task automatic disable_parking_now(string what, output int figure);
+    logic [31:0] data;
+`ifdef PARK_PROBES
+    bit closed;
+`endif
+
+    ahb_address(1, CONTROL, 3'd2);
+    ahb_edge();
+    ahb_idle();
+    ahb_hwdata = PARK_DISABLE;
+    ahb_expect_okay({what, ", CONTROL write"}, '0, '0);
+    @(posedge hclk);
+`ifdef PARK_PROBES
+    closed = dut.u_park_controller.park_open === 1'b0;
+    arrival = "";
+    open_edges = 0;
+    open_watch = closed;
+`endif
+
+    #0.2;
+    ahb_address(0, STATUS, 3'd2);
+    figure = 0;
+    for (int n = 0; n < WAKE_READS; n++) begin
+      ahb_edge();
+      if (n == WAKE_READS - 1)
+        ahb_idle();
+      @(negedge hclk);
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+        fail($sformatf("%s, STATUS read: hreadyout %b hresp %b", what, ahb_hreadyout, ahb_hresp));
+      data = ahb_hrdata;
+      if ((data & ~PARKED) !== 32'd0)
+        fail($sformatf("%s: STATUS reads %h with no other traffic", what, data));
+      if (data[3])
+        figure = n + 1;
+    end
+    @(posedge hclk);
+
+`ifdef PARK_PROBES
+    // the synchronizer's two edges and the controller's register
+    if (closed && open_watch)
+      fail({what, ": park gate still closed"});
+    if (closed && open_edges > 3)
+      fail($sformatf("%s: park gate opened %0d core edges after the CONTROL write, expected 3", what, open_edges));
+    if (closed)
+      $display("%s: park gate open %0d core edges after the CONTROL write", what, open_edges);
+`endif
+    $display("%s: STATUS.PARKED clear from %0d hclk cycles after the CONTROL write", what, figure);
+    if (figure > WAKE_LIMIT)
+      fail($sformatf("%s: STATUS.PARKED read 1 in a read %0d hclk cycles after the CONTROL write, limit %0d", what, figure - 1, WAKE_LIMIT));
+  endtask
+
+  // with the bit set the engine never parks, through many idle counts
+  task automatic stay_awake(int reads, string what);
+    logic [31:0] data;
+
+    for (int i = 0; i < reads; i++) begin
+      read_register(STATUS, data);
+      if ((data & PARKED) !== 32'd0)
+        fail($sformatf("%s: STATUS reads %h after %0d reads", what, data, i));
+    end
+  endtask
+
   // the fabric's next beat, driven between edges
   task automatic fill_beat_now();
     if (credits == 0 || fill_tiles.size() == 0)
@@ -1519,6 +1777,7 @@ module berwick_attn_tb;
   task automatic test_park_core_reset();
     attn_step step;
     int width;
+    int figure;
 
     // edges after the one in which core_rst_n falls; 3 holds it just over the 4-cycle minimum
     if (!$value$plusargs("park_reset_edges=%d", width))
@@ -1549,6 +1808,19 @@ module berwick_attn_tb;
     wait_register(STATUS, CORE_RESET | LEN_PENDING, 32'd0, 20, "out of the core reset as the gate closed");
     check_counters("after the core reset as the gate closed");
 
+    // with PARK_DISABLE set, for the same width: the bit stays, and the engine stays awake
+    disable_parking("CONTROL set before the core reset", figure);
+    stay_awake(20, "awake with PARK_DISABLE set before the core reset");
+    core_reset_assert();
+    wait_cycles(width);
+    core_reset_release();
+    expect_query_ready(32);
+    check_register(CONTROL, PARK_DISABLE, "CONTROL after the core reset");
+    wait_register(STATUS, CORE_RESET | LEN_PENDING, 32'd0, 20, "out of the core reset with PARK_DISABLE set");
+    stay_awake(40, "idle after the core reset with PARK_DISABLE set");
+    write_register(CONTROL, 32'd0, 0);
+    wait_parked("parked once CONTROL is cleared after the core reset");
+
     step = make_step($urandom_range(512, 129), FEW_OUTLIERS);
     queue_step(step);
     write_length(step);
@@ -1558,6 +1830,7 @@ module berwick_attn_tb;
 
   task automatic test_park_ahb_reset();
     attn_step step;
+    int figure;
 
     reset_all();
     first_step();
@@ -1596,6 +1869,16 @@ module berwick_attn_tb;
     check_counters("fresh snapshot after the AHB reset");
     wait_parked("parked again after the AHB reset");
 
+    // an AHB reset alone clears PARK_DISABLE, and the engine parks after its idle count
+    disable_parking("CONTROL set before the AHB reset", figure);
+    stay_awake(20, "awake with PARK_DISABLE set before the AHB reset");
+    ahb_reset_parked();
+    ahb_address(0, CONTROL, 3'd2);
+    ahb_edge();
+    ahb_idle();
+    ahb_expect_okay("CONTROL read in the first cycle after the AHB reset", '1, 32'd0);
+    stay_parked(200, "parked after the AHB reset cleared PARK_DISABLE");
+
     step = make_step($urandom_range(512, 1), FEW_OUTLIERS);
     queue_step(step);
     write_length(step);
@@ -1693,6 +1976,94 @@ module berwick_attn_tb;
     end_of_test();
   endtask
 
+  task automatic test_park_disable();
+    attn_step step;
+    int figure;
+
+    // set while parked, with no other traffic
+    stay_parked(200, "parked before CONTROL is set");
+    check_register(CONTROL, 32'd0, "CONTROL while parked");
+    disable_parking("CONTROL set while parked", figure);
+    check_register(CONTROL, PARK_DISABLE, "CONTROL after the wake");
+    stay_awake(60, "idle with PARK_DISABLE set");
+
+    // a step that fills both buffers of u_part0, then idle again
+    stall_limit = STALL_LIMIT;
+    step = make_step($urandom_range(1100, 900), FEW_OUTLIERS);
+    queue_step(step);
+    write_length(step);
+    wait_results();
+    stall_limit = 0;
+    check_counters("after a step with PARK_DISABLE set");
+    stay_awake(60, "idle after a step with PARK_DISABLE set");
+
+    // cleared, the engine parks after its idle count as after a step
+    write_register(CONTROL, 32'd0, 0);
+    check_register(CONTROL, 32'd0, "CONTROL cleared");
+    stay_parked(200, "parked once CONTROL is cleared");
+    end_of_test();
+  endtask
+
+  // CONTROL cleared, then set again a growing number of hclk cycles later, so that the bit
+  // reaches the park controller while the engine runs, after its parked snapshot, in its idle
+  // count, as the gate closes and once it is closed
+  task automatic test_park_wake_control();
+    int figure;
+    int worst;
+    int parked_after;
+`ifdef PARK_PROBES
+    string required [4] = '{"after the parked snapshot reached the registers", "in the idle count", "as the gate closes", "parked"};
+    int trials [string];
+    int figures [string];
+`endif
+
+    reset_all();
+    wait_parked("parked before CONTROL is set");
+    disable_parking("CONTROL set while parked", worst);
+    for (int trial = 0; trial < 48; trial++) begin
+      wait_cycles(40 + trial / 12);
+      repeat (trial % 7)
+        @(posedge hclk);
+      if (trial < 36) begin
+        write_register(CONTROL, 32'd0, 0);
+        repeat (5 + trial % 12)
+          @(posedge hclk);
+        disable_parking($sformatf("CONTROL set %0d hclk cycles after it was cleared", 5 + trial % 12), figure);
+      end else begin
+        disable_parking_after_snapshot("CONTROL set after the parked snapshot", parked_after, figure);
+        $display("  STATUS.PARKED set %0d hclk cycles after CONTROL was cleared", parked_after);
+      end
+      if (figure > worst)
+        worst = figure;
+`ifdef PARK_PROBES
+      if (arrival == "")
+        fail("PARK_DISABLE never reached the park controller");
+      $display("  the bit reached the park controller %s", arrival);
+      if (trials.exists(arrival)) begin
+        trials[arrival]++;
+        if (figure > figures[arrival])
+          figures[arrival] = figure;
+      end else begin
+        trials[arrival] = 1;
+        figures[arrival] = figure;
+      end
+`endif
+    end
+    $display("CONTROL set again: STATUS.PARKED clear after at most %0d hclk cycles", worst);
+`ifdef PARK_PROBES
+    foreach (trials[state])
+      $display("CONTROL set %s: %0d trials, STATUS.PARKED clear after at most %0d hclk cycles", state, trials[state], figures[state]);
+    foreach (required[i])
+      if (!trials.exists(required[i]))
+        fail({"no trial in which the bit reached the park controller ", required[i]});
+    $display("park gate checked open on %0d edges with PARK_DISABLE set", open_checked);
+`endif
+
+    write_register(CONTROL, 32'd0, 0);
+    stay_parked(200, "parked once CONTROL is cleared after the trials");
+    end_of_test();
+  endtask
+
 `ifdef RTL_PROBES
   // STEPS across bit 19 and across the wrap, from a counter placed near each by a deposit
   task automatic test_steps_wrap();
@@ -1726,7 +2097,11 @@ module berwick_attn_tb;
       "workload": test_workload();
       "outliers": test_outliers();
       "steps": test_steps();
-      "park": test_park();
+      "park": begin
+        test_park();
+        test_park_disable();
+        finish_test();
+      end
       "core_reset": test_core_reset();
       "ahb_reset": test_ahb_reset();
       "stress": test_stress();
@@ -1737,6 +2112,7 @@ module berwick_attn_tb;
         test_park_wake_fill();
         test_park_wake_query();
         test_park_wake_length();
+        test_park_wake_control();
         finish_test();
       end
       "park_reset": begin
@@ -1753,6 +2129,8 @@ module berwick_attn_tb;
       "park_ahb_reset": begin test_park_ahb_reset(); finish_test(); end
       "park_credits": begin test_park_credits(); finish_test(); end
       "park_status": begin test_park_status(); finish_test(); end
+      "park_disable": begin reset_all(); test_park_disable(); finish_test(); end
+      "park_wake_control": begin test_park_wake_control(); finish_test(); end
 `ifdef RTL_PROBES
       "steps_wrap": test_steps_wrap();
 `endif
diff --git a/tests/latency/latency_tb.sv b/tests/latency/latency_tb.sv
index 3a01ece..179436a 100644
--- a/tests/latency/latency_tb.sv
+++ b/tests/latency/latency_tb.sv
@@ -354,7 +354,7 @@ module latency_tb;
     do begin
       @(negedge hclk);
       if (ahb_hresp)
-        fail("STEP_LEN write refused");
+        fail($sformatf("write to %h refused", address));
       @(posedge hclk);
     end while (!ahb_hreadyout);
   endtask
@@ -437,13 +437,96 @@ module latency_tb;
     return a > b ? a : b;
   endfunction
 
-  initial begin
-    string tighten;
+  // figures of one step: fill, last word of a side beat, credit, query, partial result
+  localparam int FIGURES = 5;
+  localparam string FIGURE_NAMES [FIGURES] = '{"fill", "fill_side_last", "credit", "query", "partial"};
+
+  task automatic measure_step(bit parked, output int figures [FIGURES]);
     int fill_figure;
     int side_last;
     int partial_figure;
+
+    ahb_write(12'h004, 32'(STEP_TOKENS));
+    if (!parked)
+      query_beat = 0;
+    measure_credit(parked);
+    if (parked)
+      wait_parked("before the fill");
+    hold = 0;
+    if (parked) begin
+      for (int i = 0; i < 20000 && tile_number < 4; i++)
+        @(posedge core_clk);
+      wait_parked("before the query group");
+      query_beat = 0;
+    end
+    for (int i = 0; i < 60000 && result_beats < QUERY_BEATS; i++)
+      @(posedge core_clk);
+    if (result_beats < QUERY_BEATS)
+      fail("step did not finish");
+
+    for (int p = 0; p < 4; p++)
+      $display("u_part%0d: fill pin to first word written: key %0d, value %0d, outlier %0d, scale %0d; to the last word of a side beat: outlier %0d, scale %0d; partial result to combine input %0d",
+        p, fill_worst[p][KEY], fill_worst[p][VALUE], fill_worst[p][OUTLIER], fill_worst[p][SCALE],
+        fill_worst[p][OUTLIER_LAST], fill_worst[p][SCALE_LAST], partial_worst[p]);
+    fill_figure = 0;
+    side_last = 0;
+    partial_figure = 0;
+    for (int p = 0; p < 4; p++) begin
+      if (worst_of(p, KEY, VALUE) > fill_figure)
+        fill_figure = worst_of(p, KEY, VALUE);
+      if (worst_of(p, OUTLIER, SCALE) > fill_figure)
+        fill_figure = worst_of(p, OUTLIER, SCALE);
+      if (worst_of(p, OUTLIER_LAST, SCALE_LAST) > side_last)
+        side_last = worst_of(p, OUTLIER_LAST, SCALE_LAST);
+      if (partial_worst[p] > partial_figure)
+        partial_figure = partial_worst[p];
+    end
+    figures = '{fill_figure, side_last, credit_worst, query_worst, partial_figure};
+  endtask
+
+  // the next step starts from a core reset, which both sides of the links take, so that its
+  // tiles go to buffer A again
+  task automatic restart();
+    @(posedge core_clk);
+    #0.2;
+    core_rst_n = 1'b0;
+    hold = 1;
+    credits = 0;
+    beat_number = 0;
+    tile_number = 0;
+    in_flight.delete();
+    pin_edge.delete();
+    query_beat = QUERY_BEATS;
+    repeat (8)
+      @(posedge core_clk);
+    #0.2;
+    core_rst_n = 1'b1;
+    result_beats = 0;
+    fill_worst = '{default: 0};
+    partial_worst = '{default: 0};
+    credit_worst = 0;
+    query_worst = 0;
+    repeat (20)
+      @(posedge hclk);
+  endtask
+
+  // with PARK_DISABLE set, the park gate stays open
+  bit gate_check;
+
+`ifndef NETLIST
+  always @(posedge core_clk)
+    if (gate_check && dut.u_park_controller.park_open !== 1'b1)
+      fail("park gate closed with PARK_DISABLE set");
+`endif
+
+  initial begin
+    string tighten;
+    int figures [FIGURES];
+    int disabled [FIGURES];
+    logic [31:0] control;
     bit failed;
     bit parked;
+    bit park_disable;
 
     for (int b = 0; b < QUERY_BEATS; b++)
       for (int i = 0; i < 16; i++)
@@ -476,78 +559,61 @@ module latency_tb;
       @(posedge hclk);
 
     // +parked: every single beat, the fill and the query group each start from a parked engine
+    // +park_disable: the step is measured again with PARK_DISABLE set, and every figure must match
     parked = $test$plusargs("parked");
-    ahb_write(12'h004, 32'(STEP_TOKENS));
-    if (!parked)
-      query_beat = 0;
-    measure_credit(parked);
-    if (parked)
-      wait_parked("before the fill");
-    hold = 0;
-    if (parked) begin
-      for (int i = 0; i < 20000 && tile_number < 4; i++)
+    park_disable = $test$plusargs("park_disable");
+    if (parked && park_disable)
+      fail("+parked and +park_disable exclude each other");
+    measure_step(parked, figures);
+    foreach (figures[i])
+      $display("FIGURE latency_%s %0d", FIGURE_NAMES[i], figures[i]);
+
+    if (park_disable) begin
+      restart();
+      ahb_write(12'h018, 32'h1);
+      ahb_read(12'h018, control);
+      if (control !== 32'h1)
+        fail($sformatf("CONTROL reads %h after a write of 1", control));
+      repeat (8)
         @(posedge core_clk);
-      wait_parked("before the query group");
-      query_beat = 0;
-    end
-    for (int i = 0; i < 60000 && result_beats < QUERY_BEATS; i++)
-      @(posedge core_clk);
-    if (result_beats < QUERY_BEATS)
-      fail("step did not finish");
-
-    // report
-    for (int p = 0; p < 4; p++)
-      $display("u_part%0d: fill pin to first word written: key %0d, value %0d, outlier %0d, scale %0d; to the last word of a side beat: outlier %0d, scale %0d; partial result to combine input %0d",
-        p, fill_worst[p][KEY], fill_worst[p][VALUE], fill_worst[p][OUTLIER], fill_worst[p][SCALE],
-        fill_worst[p][OUTLIER_LAST], fill_worst[p][SCALE_LAST], partial_worst[p]);
-    fill_figure = 0;
-    side_last = 0;
-    for (int p = 0; p < 4; p++) begin
-      if (worst_of(p, KEY, VALUE) > fill_figure)
-        fill_figure = worst_of(p, KEY, VALUE);
-      if (worst_of(p, OUTLIER, SCALE) > fill_figure)
-        fill_figure = worst_of(p, OUTLIER, SCALE);
-      if (worst_of(p, OUTLIER_LAST, SCALE_LAST) > side_last)
-        side_last = worst_of(p, OUTLIER_LAST, SCALE_LAST);
+      gate_check = 1;
+      measure_step(0, disabled);
+      gate_check = 0;
+      foreach (disabled[i]) begin
+        $display("latency %s with PARK_DISABLE set %0d, without %0d", FIGURE_NAMES[i], disabled[i], figures[i]);
+        if (disabled[i] != figures[i])
+          fail($sformatf("latency %s %0d with PARK_DISABLE set, %0d without", FIGURE_NAMES[i], disabled[i], figures[i]));
+      end
     end
-    $display("FIGURE latency_fill %0d", fill_figure);
-    $display("FIGURE latency_fill_side_last %0d", side_last);
-    $display("FIGURE latency_credit %0d", credit_worst);
-    $display("FIGURE latency_query %0d", query_worst);
-    partial_figure = 0;
-    for (int p = 0; p < 4; p++)
-      if (partial_worst[p] > partial_figure)
-        partial_figure = partial_worst[p];
-    $display("FIGURE latency_partial %0d", partial_figure);
 
     // a bound set one below its figure shows that the check can fail
     if ($value$plusargs("tighten=%s", tighten)) begin
       case (tighten)
-        "fill": fill_bound = fill_figure - 1;
-        "credit": credit_bound = credit_worst - 1;
-        "query": query_bound = query_worst - 1;
-        "partial": partial_bound = partial_figure - 1;
+        "fill": fill_bound = figures[0] - 1;
+        "credit": credit_bound = figures[2] - 1;
+        "query": query_bound = figures[3] - 1;
+        "partial": partial_bound = figures[4] - 1;
         default: fail({"unknown bound ", tighten});
       endcase
       $display("bound %s tightened to one below its figure", tighten);
     end
 
-    $display("latency fill %0d, bound %0d", fill_figure, fill_bound);
-    $display("latency credit %0d, bound %0d", credit_worst, credit_bound);
-    $display("latency query %0d, bound %0d", query_worst, query_bound);
-    $display("latency partial %0d, bound %0d", partial_figure, partial_bound);
+    $display("latency fill %0d, bound %0d", figures[0], fill_bound);
+    $display("latency credit %0d, bound %0d", figures[2], credit_bound);
+    $display("latency query %0d, bound %0d", figures[3], query_bound);
+    $display("latency partial %0d, bound %0d", figures[4], partial_bound);
 
     failed = 0;
-    if (fill_figure == 0 || fill_figure > fill_bound) begin
-      $display("BENCH FAIL fill latency %0d, bound %0d", fill_figure, fill_bound);
+    if (figures[0] == 0 || figures[0] > fill_bound) begin
+      $display("BENCH FAIL fill latency %0d, bound %0d", figures[0], fill_bound);
       failed = 1;
     end
-    if (credit_worst == 0 || credit_worst > credit_bound) begin
-      $display("BENCH FAIL credit latency %0d, bound %0d", credit_worst, credit_bound);
+    if (figures[2] == 0 || figures[2] > credit_bound) begin
+      $display("BENCH FAIL credit latency %0d, bound %0d", figures[2], credit_bound);
       failed = 1;
     end
-    if (query_worst == 0 || query_worst > query_bound) begin
-      $display("BENCH FAIL query latency %0d, bound %0d", query_worst, query_bound);
+    if (figures[3] == 0 || figures[3] > query_bound) begin
+      $display("BENCH FAIL query latency %0d, bound %0d", figures[3], query_bound);
       failed = 1;
     end
     for (int p = 0; p < 4; p++)
diff --git a/tests/reset/reset_tb.sv b/tests/reset/reset_tb.sv
index 3420283..c3d577c 100644
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -10,6 +10,7 @@ module reset_tb;
   localparam logic [11:0] STEPS = 12'h00C;
   localparam logic [11:0] BEATS = 12'h010;
   localparam logic [11:0] ERRORS = 12'h014;
+  localparam logic [11:0] CONTROL = 12'h018;
 
   // every input starts unknown; data inputs stay so
   logic         core_clk = 1'b0;
@@ -101,6 +102,16 @@ module reset_tb;
     end
   end
 
+  // the park disable bit as the park controller sees it, through its synchronizer
+  always @(negedge core_clk) begin
+    if (core_acted && bus_acted) begin
+      checks++;
+      if ($isunknown(dut.u_park_controller.hold_open)) begin
+        $error("reset: at %t synchronized park disable %b", $realtime, dut.u_park_controller.hold_open);
+      end
+    end
+  end
+
   always @(negedge hclk) begin
     if (bus_acted) begin
       checks++;
@@ -163,6 +174,39 @@ module reset_tb;
     data = ahb_hrdata;
   endtask
 
+  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
+    @(posedge hclk);
+    #0.1;
+    ahb_hsel = 1'b1;
+    ahb_haddr = address;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 1'b1;
+    ahb_hsize = 3'd2;
+    @(posedge hclk);
+    #0.1;
+    ahb_hsel = 1'b0;
+    ahb_haddr = 'x;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'bx;
+    ahb_hsize = 3'bx;
+    ahb_hwdata = data;
+    @(negedge hclk);
+    checks++;
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+      $error("reset: write of 0x%03h: ahb_hreadyout %b ahb_hresp %b", address, ahb_hreadyout, ahb_hresp);
+    end
+    @(posedge hclk);
+    #0.1;
+    ahb_hwdata = 'x;
+  endtask
+
+  task automatic disable_expect(input logic expected);
+    checks++;
+    if (dut.u_park_controller.hold_open !== expected) begin
+      $error("reset: at %t synchronized park disable %b, expected %b", $realtime, dut.u_park_controller.hold_open, expected);
+    end
+  endtask
+
   task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
     logic [31:0] data;
     bus_read(address, data);
@@ -179,6 +223,7 @@ module reset_tb;
     read_expect(STEPS, 32'd0, '1);
     read_expect(BEATS, 32'd0, '1);
     read_expect(ERRORS, 32'd0, '1);
+    read_expect(CONTROL, 32'd0, '1);
   endtask
 
   initial begin
@@ -211,15 +256,22 @@ module reset_tb;
     @(negedge core_clk);
     check_idle();
 
-    // each reset alone
+    @(negedge core_clk);
+    disable_expect(1'b0);
+
+    // each reset alone, the core's with park disable set, which it keeps
+    bus_write(CONTROL, 32'h1);
+    read_expect(CONTROL, 32'h1, '1);
     #0.1;
     core_rst_n = 1'b0;
     repeat (RESET_CYCLES) @(posedge core_clk);
     #0.3;
     core_rst_n = 1'b1;
+    read_expect(CONTROL, 32'h1, '1);
     repeat (SETTLE_CYCLES) @(posedge core_clk);
     @(negedge core_clk);
     check_idle();
+    disable_expect(1'b1);
 
     @(posedge hclk);
     #0.1;
@@ -231,6 +283,7 @@ module reset_tb;
     repeat (SETTLE_CYCLES) @(posedge core_clk);
     @(negedge core_clk);
     check_idle();
+    disable_expect(1'b0);
 
     $display("reset: %0d checks", checks);
     $finish;
