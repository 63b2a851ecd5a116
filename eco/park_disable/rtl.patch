--- a/rtl/top/ahb_registers.sv
+++ b/rtl/top/ahb_registers.sv
@@ -22,7 +22,8 @@
   input  logic        snapshot_parked,
   input  logic [31:0] snapshot_steps,
   input  logic [31:0] snapshot_beats,
-  input  logic [31:0] snapshot_errors
+  input  logic [31:0] snapshot_errors,
+  output logic        park_disable
 );
 
   localparam logic [31:0] IDENTIFICATION = 32'h4257_4131;
@@ -32,6 +33,7 @@
   localparam logic [9:0] WORD_STEPS = 10'd3;
   localparam logic [9:0] WORD_BEATS = 10'd4;
   localparam logic [9:0] WORD_ERRORS = 10'd5;
+  localparam logic [9:0] WORD_CONTROL = 10'd6;
 
   // crossings
   logic length_taken;
@@ -139,6 +141,19 @@
     end
   end
 
+  // control, loaded in the data phase on the free hclk
+  logic control_write;
+
+  assign control_write = access_valid && access_write && !access_bad_size && access_word == WORD_CONTROL;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      park_disable <= 1'b0;
+    end else if (control_write) begin
+      park_disable <= hwdata[0];
+    end
+  end
+
   // status snapshot
   logic        status_busy;
   logic        status_parked;
@@ -199,6 +214,7 @@
       WORD_STEPS: hrdata = status_steps;
       WORD_BEATS: hrdata = status_beats;
       WORD_ERRORS: hrdata = status_errors;
+      WORD_CONTROL: hrdata = {31'd0, park_disable};
       default: hrdata = 32'd0;
     endcase
   end
--- a/rtl/top/berwick_attn.sv
+++ b/rtl/top/berwick_attn.sv
@@ -43,6 +43,16 @@
     .gated_clk   (engine_clk)
   );
 
+  // park disable, ahead of the gate
+  logic park_disable;
+  logic park_disable_synchronized;
+
+  sync_2ff u_park_disable_sync (
+    .clk (core_clk),
+    .d   (park_disable),
+    .q   (park_disable_synchronized)
+  );
+
   // core reset pipeline
   logic reset_wake;
   logic reset_synchronized;
@@ -122,7 +132,8 @@
     .snapshot_parked    (snapshot_parked),
     .snapshot_steps     (snapshot_steps),
     .snapshot_beats     (snapshot_beats),
-    .snapshot_errors    (snapshot_errors)
+    .snapshot_errors    (snapshot_errors),
+    .park_disable       (park_disable)
   );
 
   logic        pending_valid;
@@ -473,6 +484,7 @@
     .read_factors    (read_factors),
     .readout_done    (readout_done),
     .activity        (fill_seen || query_seen || quantize_busy),
+    .park_disable    (park_disable_synchronized),
     .busy            (busy),
     .parked          (parked)
   );
@@ -675,6 +687,7 @@
     .query_wake  (query_seen),
     .length_wake (length_wake),
     .idle        (engine_quiet && status_settled),
+    .hold_open   (park_disable_synchronized),
     .park_open   (park_open)
   );
 
--- a/rtl/top/park_controller.sv
+++ b/rtl/top/park_controller.sv
@@ -7,6 +7,7 @@
   input  logic query_wake,
   input  logic length_wake,
   input  logic idle,
+  input  logic hold_open,
   output logic park_open
 );
 
@@ -15,7 +16,7 @@
   logic                           count_full;
   logic                           open;
 
-  assign quiet = idle && !fill_wake && !query_wake && !length_wake;
+  assign quiet = idle && !fill_wake && !query_wake && !length_wake && !hold_open;
   assign count_full = count == ($clog2(IDLE_CYCLES))'(IDLE_CYCLES - 1);
 
   // idle cycles in a row
--- a/rtl/top/step_sequencer.sv
+++ b/rtl/top/step_sequencer.sv
@@ -38,6 +38,7 @@
   input  logic [127:0] read_factors,
   input  logic         readout_done,
   input  logic         activity,
+  input  logic         park_disable,
   output logic         busy,
   output logic         parked
 );
@@ -176,7 +177,7 @@
   assign park = state == IDLE && !step_start && !parked && quiet == 4'd15 && !activity;
 
   always_ff @(posedge clk) begin
-    if (reset || activity) begin
+    if (reset || activity || park_disable) begin
       quiet <= 4'd0;
     end else if (quiet != 4'd15) begin
       quiet <= quiet + 4'd1;
@@ -184,7 +185,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (reset || activity || step_start) begin
+    if (reset || activity || step_start || park_disable) begin
       parked <= 1'b0;
     end else if (park) begin
       parked <= 1'b1;
