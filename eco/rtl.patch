--- a/rtl/hdu_clock_divider.sv
+++ b/rtl/hdu_clock_divider.sv
@@ -6,11 +6,12 @@
   input  logic axil_reset_seen_n,
   output logic clk_axi,
   output logic axil_phase,
-  output logic axil_reset_n
+  output logic axil_reset_n,
+  output logic axil_edge,
+  output logic axil_release
 );
 
   logic hold;
-  logic axil_release;
   logic [3:0] held_recently;
   logic [3:0] axil_quiet;
   logic toggle;
@@ -46,6 +47,9 @@
 
   assign gate_enable = toggle && !hold;
 
+  // The next clk edge is a clk_axi edge
+  assign axil_edge = gate_enable;
+
   // Pass every second clk edge
   hdu_clock_gate u_gate (
     .clk(clk),
--- a/rtl/hdu_event_counters.sv
+++ b/rtl/hdu_event_counters.sv
@@ -8,6 +8,7 @@
   input  logic [TILES-1:0][1:0] event_late,
   input  logic [TILES-1:0][1:0] event_stray,
   input  logic [TILES-1:0][4:0] held_slots,
+  input  logic [2:0] clear,
   output logic [31:0] count_timeout,
   output logic [31:0] count_late,
   output logic [31:0] count_stray,
@@ -58,16 +59,16 @@
     end
   end
 
-  // Accumulate
+  // Accumulate; a clear restarts a counter from the events added at its edge
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       count_timeout <= '0;
       count_late <= '0;
       count_stray <= '0;
     end else begin
-      count_timeout <= count_timeout + 32'(total_timeouts);
-      count_late <= count_late + 32'(total_late);
-      count_stray <= count_stray + 32'(total_stray);
+      count_timeout <= clear[0] ? 32'(total_timeouts) : count_timeout + 32'(total_timeouts);
+      count_late <= clear[1] ? 32'(total_late) : count_late + 32'(total_late);
+      count_stray <= clear[2] ? 32'(total_stray) : count_stray + 32'(total_stray);
     end
   end
 
--- a/rtl/hdu_pkg.sv
+++ b/rtl/hdu_pkg.sv
@@ -50,6 +50,6 @@
   localparam logic [11:0] ADDRESS_COUNT_STRAY = 12'h028;
   localparam logic [11:0] ADDRESS_HELD = 12'h02C;
   localparam logic [11:0] ADDRESS_ROUTE0 = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4844_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4844_5502;
 
 endpackage
--- a/rtl/hdu_register_file.sv
+++ b/rtl/hdu_register_file.sv
@@ -31,7 +31,8 @@
   output logic [CORES*WEIGHT_BITS-1:0] config_weights,
   output logic table_write,
   output logic [3:0] table_index,
-  output logic [ROUTE_ENTRY_BITS-1:0] table_entry
+  output logic [ROUTE_ENTRY_BITS-1:0] table_entry,
+  output logic [2:0] count_clear
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -186,6 +187,13 @@
 
   assign config_weights = weight;
 
+  // Clear an event counter on a write to it with any strobe, from the write's own handshake registers. The
+  // counters take it at the clk edge at which the write is accepted, which the top picks out with the
+  // divider's phase.
+  assign count_clear[0] = write_fire && reset_n && |write_strobe && write_address == ADDRESS_COUNT_TIMEOUT;
+  assign count_clear[1] = write_fire && reset_n && |write_strobe && write_address == ADDRESS_COUNT_LATE;
+  assign count_clear[2] = write_fire && reset_n && |write_strobe && write_address == ADDRESS_COUNT_STRAY;
+
   // Select the read value
   always_comb begin
     read_value = '0;
--- a/rtl/hdu_top.sv
+++ b/rtl/hdu_top.sv
@@ -96,6 +96,10 @@
   logic [31:0] count_late;
   logic [31:0] count_stray;
   logic [31:0] held;
+  logic axil_edge;
+  logic axil_release;
+  logic [2:0] count_clear;
+  logic [2:0] counter_clear;
 
   // Resets and divided clock
   hdu_reset_control u_reset_control (
@@ -113,13 +117,19 @@
     .axil_reset_seen_n(axil_reset_seen_n),
     .clk_axi(clk_axi),
     .axil_phase(axil_phase),
-    .axil_reset_n(axil_reset_n)
+    .axil_reset_n(axil_reset_n),
+    .axil_edge(axil_edge),
+    .axil_release(axil_release)
   );
 
   assign table_reset = !axil_reset_n;
 
-  // Hold the tiles' enable low while the AXI4-Lite domain is in reset, whose registers see no edge while the divider is stopped
-  assign tile_enable = config_enable && axil_reset_n;
+  // Hold the tiles' enable low while the AXI4-Lite domain is in reset, whose registers see no edge
+  // while the divider is stopped, and from the clk edge at which the divider decides to reset it,
+  // one or two clk edges before axil_reset_n falls. A tile then accepts no beat 0 after the edge
+  // that follows that fall, so every accepted call looks up its tile's copy of the routing table
+  // before the copy is cleared, two clk edges after the fall.
+  assign tile_enable = config_enable && axil_reset_n && axil_release;
 
   // Bring the gate override into clk
   always_ff @(posedge clk) begin
@@ -157,9 +167,13 @@
     .config_weights(config_weights),
     .table_write(table_write),
     .table_index(table_index),
-    .table_entry(table_entry)
+    .table_entry(table_entry),
+    .count_clear(count_clear)
   );
 
+  // A counter clears at the clk edge at which its clearing write is accepted, the clk_axi edge
+  assign counter_clear = count_clear & {3{axil_edge}};
+
   // Event counters
   hdu_event_counters u_event_counters (
     .clk(clk),
@@ -168,6 +182,7 @@
     .event_late(event_late),
     .event_stray(event_stray),
     .held_slots(held_slots),
+    .clear(counter_clear),
     .count_timeout(count_timeout),
     .count_late(count_late),
     .count_stray(count_stray),
