--- a/tests/README.rst
+++ b/tests/README.rst
@@ -153,9 +153,13 @@
   alone that moves the phase then fails the run.
 * Ports of a domain that has not yet had its first reset are not judged.
 * Every register read is compared with a shadow of the writes and resets, and
-  unmapped addresses must answer SLVERR. ``COUNT_TIMEOUT``, ``COUNT_LATE``,
-  ``COUNT_STRAY`` and ``HELD`` are read at the end of each run, when all calls
-  and responses are complete, and compared with what the ports showed.
+  unmapped addresses must answer SLVERR. ``ID`` must read ``0x4844_5502``
+  (revision 2). ``COUNT_TIMEOUT``, ``COUNT_LATE``, ``COUNT_STRAY`` and
+  ``HELD`` are read at the end of each run, when all calls and responses are
+  complete, and compared with what the ports showed less what clears took
+  out (see Counter clears below).
+* ``axil_bvalid`` is high at the second ``clk_axi`` edge after the edge at
+  which its write was accepted, unless ``axil_aresetn`` intervened.
 
 The bench counts cycles in ``clk`` edges. A call's cycle 0 is the edge at
 which its last beat is accepted, and its request latency is the edge at
@@ -163,6 +167,39 @@
 which the response is accepted to the edge at which ``core_wb_valid`` first
 shows the result.
 
+Counter clears
+~~~~~~~~~~~~~~
+
+A write to ``COUNT_TIMEOUT``, ``COUNT_LATE`` or ``COUNT_STRAY`` with any
+strobe set clears the counter at its acceptance edge W (Masbate-HDU
+interface, section Clearing the event counters). The bench follows every
+clear in its count of the events that the counter must still hold:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Clear
+     - Events taken out of the count
+   * - With a read of the same counter accepted at edge W
+     - The value that the read returns
+   * - Without such a read, on an idle block
+     - Every event seen so far
+   * - Without such a read, between two clears of a stray stream
+     - One for every ``clk`` edge since the clear before
+   * - Accepted while the core domain is in reset
+     - None
+   * - Written when ``axil_aresetn`` took the write away from the port
+     - Either every event seen so far or none, and the next check of the
+       counters decides which
+
+A stray stream is a run of exactly one stray response per ``clk`` edge on
+an idle block. The bench takes a counter to add one event at every edge from
+64 edges into the stream on, so that the response path may take up to 64
+cycles to reach the counter. In a stream, a read accepted at edge R after a
+clear at edge W must return exactly R - W. The runs clear counters under
+traffic only with a read beside the clear, so that the count stays exact
+whatever the delay from the ports to the counters.
+
 Reset model
 ~~~~~~~~~~~
 
@@ -266,11 +303,14 @@
        response. Last, with every writeback port held behind a -ENOSYS, every
        slot times out, half get their late responses while their -ETIMEDOUT
        waits, and the other half after it has been written back, once for
-       each parity
+       each parity. Each counter is cleared with a read beside it while the
+       strays arrive, and again while timeouts and late responses come, and
+       ``HELD`` is written while it reads 1 and 128
      - ``HELD`` is 1 while the timed-out slot waits. Every tile keeps exactly
        16 timed-out slots and ``HELD`` reads 128 until the late responses
-       come. Every call without a result gets its -ETIMEDOUT within
-       ``TIMEOUT`` + 8 cycles, and none is missing. Late and stray counts.
+       come, also after a write to it. Every call without a result gets its
+       -ETIMEDOUT within ``TIMEOUT`` + 8 cycles, and none is missing. Late
+       and stray counts, exact across the clears.
        Each call keeps the ``TIMEOUT`` of its last beat: the kept calls time
        out in time and the calls with timeouts off never do. ``COUNT_LATE``
        rises by 64 for the late responses that meet a waiting -ETIMEDOUT,
@@ -297,12 +337,19 @@
        Then ``axil_aresetn`` alone for 8 ``clk_axi`` cycles in mid-traffic,
        twice, with a read in the first cycle after it, and only the even
        entries, then only the odd ones, written again before ``enable``.
-       Then ``ROUTE15`` is written during ``rst_n`` for a helper that had no
-       route
+       Strays arrive across the first of these resets, and the second clears
+       ``COUNT_STRAY`` with its first access. Then ``axil_aresetn`` alone four
+       times in mid-traffic, 0 to 6 ``clk`` edges after a clear of
+       ``COUNT_STRAY`` was offered, with strays only well before each reset.
+       Then ``ROUTE15`` is written and ``COUNT_STRAY`` cleared during
+       ``rst_n`` for a helper that had no route
      - Every entry routes to each port value from every tile. Calls in flight
        complete and no beat is taken until ``enable`` is set. Helpers whose
        entries were not written again complete -ENOSYS in every tile. The new
-       entry reads back and at least 20 calls use it
+       entry reads back and at least 20 calls use it. The counters keep
+       counting across ``axil_aresetn``, and after each reset with a clear
+       offered ``COUNT_STRAY`` reads either the count with the clear or the
+       count without it
    * - Power-up with the resets alone (``+first``, in ``axireset`` with
        ``axil_aresetn`` first and in ``resets`` at seed 19 with ``rst_n``
        first)
@@ -333,13 +380,22 @@
        one reset leading or trailing the other by 1 or 2 edges, at assertion
        and at release. Every release comes with an access: core beats and a
        stray response, and an AXI4-Lite read after ``axil_aresetn`` or a read
-       of ``ROUTE14`` at the next ``clk_axi`` edge after ``rst_n``
+       of ``ROUTE14`` at the next ``clk_axi`` edge after ``rst_n``. Last, on
+       an idle block with strays: a clear with a read accepted in the middle
+       of ``rst_n`` alone, and ten more accepted from 2 edges before to 7
+       edges after the ``rst_n`` release; ``axil_aresetn`` alone inside a stray stream,
+       released with a clear and a read; and both resets released together
+       with a clear and a read
      - The reset model above at every edge. Calls after each ``rst_n`` are
        framed from beat 0, the ``ROUTE14`` write survives ``rst_n`` alone,
        reads back and routes the sweep helper's calls to its new port, and
        the first read after an AXI4-Lite reset returns ``CONTROL`` as 0. The
        first core beat and first AXI4-Lite access after each release are
-       printed
+       printed. A counter read accepted from edge 3 of ``rst_n`` to edge 3 of
+       its release returns 0, and a clear accepted in that time changes no
+       later count. The read with the ``axil_aresetn`` release returns every
+       stray since the clear before the reset, and a later read the strays
+       since the release
    * - ``directed``
      - Register map and reset values, write strobes, read and write of one
        register together, routing rules, uncontended latency, one call on
@@ -353,7 +409,11 @@
        in the same cycle. Then three cores of each tile in turn sending one
        call each to ports 0, 1 and 2 in the same cycle, three times, started
        on each residue of the cycle count modulo 3. Last, weighted shares in
-       every tile
+       every tile. Before the calls, on an idle block with strays: a write to
+       ``COUNT_STRAY`` with no strobes, writes to ``ID`` and ``HELD``, clears
+       with each strobe alone, and a stray stream cleared eight times at
+       ``clk_axi`` edges of both ``axil_phase`` values, half of them with a
+       read at the clear's edge and half with a read 2 to 8 edges later
      - Request latency at most 6 and return latency at most 5 cycles, and
        return latency 3 for the calls with nothing else in flight, the
        three results by cycle 5, neighbours of the held core complete at
@@ -365,7 +425,11 @@
        order (0, 1, 2 or 1, 2, 0 or 2, 0, 1), and each port is first once in
        the three tries. Weights 3/0/1/0 give the larger
        shares to the heavier cores of every tile, and every core at least a
-       sixteenth
+       sixteenth. The writes with no strobes and to ``ID`` and ``HELD`` clear
+       nothing, and each clear takes out only its own counter. In the stream,
+       the read at a clear's edge returns one stray per edge since the clear
+       before, and a later read at edge R one per edge since the clear at W,
+       R - W
 
 Results on the current RTL
 --------------------------
@@ -682,6 +746,14 @@
 of one idle tile sent to the three ports together (``directed``). Under load
 the bench checks the allocator through its bounds and least shares.
 
+A clear in the first ``clk_axi`` cycle after ``rst_n`` finds its counter at
+0, since no event reaches the counters before edge 3 of the release, so only
+its response and the count after it are checked there. Whether a clear acts
+at exactly its own edge is checked on ``COUNT_STRAY`` alone, the one counter
+that the bench can step at every ``clk`` edge. ``COUNT_TIMEOUT`` and
+``COUNT_LATE`` are cleared under traffic with a read beside the clear and
+checked by their totals.
+
 The top's mutant 9 (port 2's mark register loaded with the inverse of its
 next value) passed every run of the earlier bench, and was at first taken
 for a reset value of the ``skipped`` register, which the allocator's reset
--- a/tests/hdu_tb.sv
+++ b/tests/hdu_tb.sv
@@ -10,7 +10,7 @@
   localparam logic [63:0] RETVAL_EINVAL = 64'hFFFF_FFFF_FFFF_FFEA;
   localparam logic [63:0] RETVAL_ENOSYS = 64'hFFFF_FFFF_FFFF_FFDA;
   localparam logic [63:0] RETVAL_ETIMEDOUT = 64'hFFFF_FFFF_FFFF_FF92;
-  localparam logic [31:0] ID_VALUE = 32'h4844_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4844_5502;
   localparam logic [11:0] CONTROL = 12'h004;
   localparam logic [11:0] TIMEOUT = 12'h008;
   localparam logic [11:0] WEIGHT0 = 12'h010;
@@ -196,6 +196,21 @@
   int timeouts_seen = 0;
   int late_seen = 0;
   int stray_seen = 0;
+
+  // Event counters across clears, in the order COUNT_TIMEOUT, COUNT_LATE, COUNT_STRAY
+  localparam int COUNTERS = 3;
+  int cleared_events [COUNTERS];
+  int cleared_events_if [COUNTERS];
+  bit clear_undecided [COUNTERS];
+  int clear_edge [COUNTERS];
+  int clear_read_counter = -1;
+  int clear_read_edge = -100;
+  int core_reset_last = -100;
+  int write_accepted_at = -100;
+  bit write_accepted_phase = 0;
+  int read_accepted_at = -100;
+  int strays_before_edge = 0;
+  int stream_from = 1 << 30;
   int calls_accepted = 0;
   int calls_completed = 0;
   int requests_total = 0;
@@ -331,6 +346,12 @@
     end
     for (int w = 0; w < 4; w++)
       weight_value[w] = '0;
+    for (int k = 0; k < COUNTERS; k++) begin
+      cleared_events[k] = 0;
+      cleared_events_if[k] = 0;
+      clear_undecided[k] = 0;
+      clear_edge[k] = -100;
+    end
   end
 
   // Route lookup as the tile makes it
@@ -395,6 +416,9 @@
       route_new[k] = '0;
     route_window = 1;
     enable_changed = edge_count;
+    if (read_pending && clear_read_counter >= 0)
+      fail("the read beside a counter clear was lost with axil_aresetn (bench error)");
+    clear_read_counter = -1;
     read_pending = 0;
     write_pending = 0;
   endfunction
@@ -670,9 +694,67 @@
     calls.delete(id);
   endfunction
 
+  // Event counter behind an address, or -1
+  function automatic int counter_of(logic [11:0] address);
+    if (address == COUNT_TIMEOUT) return 0;
+    if (address == COUNT_LATE) return 1;
+    if (address == COUNT_STRAY) return 2;
+    return -1;
+  endfunction
+
+  function automatic string counter_name(int counter);
+    case (counter)
+      0: return "COUNT_TIMEOUT";
+      1: return "COUNT_LATE";
+      default: return "COUNT_STRAY";
+    endcase
+  endfunction
+
+  function automatic int events_seen(int counter);
+    case (counter)
+      0: return timeouts_seen;
+      1: return late_seen;
+      default: return stray_seen;
+    endcase
+  endfunction
+
+  // A stray stream adds one event at every clk edge, given this lead for the counter to see it
+  localparam int STREAM_LEAD = 64;
+
+  function automatic bit in_stream(int edge_number);
+    return stream_from != NEVER && stream_from <= edge_number - STREAM_LEAD;
+  endfunction
+
+  // Clearing write accepted at this edge
+  // A read of the counter accepted at the same edge accounts for the events before the clear. Without one,
+  // the events cleared are known only on an idle block, or between two clears of one stray stream.
+  function automatic void clear_counter(int counter, bit with_read, bit certain);
+    if (rsp_in_reset)
+      return;
+    if (!certain) begin
+      cleared_events_if[counter] = events_seen(counter);
+      clear_undecided[counter] = 1;
+      return;
+    end
+    if (with_read) begin
+      clear_read_counter = counter;
+      clear_read_edge = edge_count;
+    end else if (counter == 2 && in_stream(edge_count) && clear_edge[2] >= stream_from + STREAM_LEAD &&
+                 clear_edge[2] > core_reset_last) begin
+      cleared_events[2] += edge_count - clear_edge[2];
+      cleared_events_if[2] += edge_count - clear_edge[2];
+    end else begin
+      cleared_events[counter] = events_seen(counter);
+      cleared_events_if[counter] = events_seen(counter);
+      clear_undecided[counter] = 0;
+    end
+    clear_edge[counter] = edge_count;
+  endfunction
+
   // Register-file shadow at an accepted read or write
   function automatic void take_read();
     read_pending = 1;
+    read_accepted_at = edge_count;
     read_address = axil_araddr;
     read_mask = mapped(axil_araddr) ? field_mask(axil_araddr) : 32'hFFFF_FFFF;
     read_checked = !(axil_araddr >= COUNT_TIMEOUT && axil_araddr <= HELD);
@@ -680,10 +762,18 @@
     read_response = mapped(axil_araddr) ? OKAY : SLVERR;
   endfunction
 
-  function automatic void take_write();
+  function automatic void take_write(bit certain = 1);
+    int counter = counter_of(axil_awaddr);
     write_pending = 1;
     write_response = mapped(axil_awaddr) ? OKAY : SLVERR;
     apply_write(axil_awaddr, axil_wdata, axil_wstrb);
+    if (certain) begin
+      write_accepted_at = edge_count;
+      write_accepted_phase = axil_phase;
+    end
+    if (counter >= 0 && axil_wstrb != '0)
+      clear_counter(counter, read_pending && read_accepted_at == edge_count && counter_of(read_address) == counter,
+                    certain);
   endfunction
 
   function automatic logic [41:0] axi_outputs();
@@ -926,8 +1016,18 @@
                          read_expect & read_mask, read_response));
         else if (!read_checked && axil_rresp != OKAY)
           fail($sformatf("read of %03h answered %0d", read_address, axil_rresp));
+        if (read_pending && clear_read_counter >= 0) begin
+          if (core_reset_last < clear_read_edge) begin
+            cleared_events[clear_read_counter] += int'(axil_rdata);
+            cleared_events_if[clear_read_counter] += int'(axil_rdata);
+          end
+          clear_read_counter = -1;
+        end
         read_pending = 0;
       end
+      if (edge_count == write_accepted_at + 4 && axi_reset_fall < write_accepted_at && !axil_bvalid)
+        fail($sformatf("no write response at the clk_axi edge after the write accepted at clk edge %0d",
+                       write_accepted_at));
       if (axil_bvalid && axil_bready) begin
         if (!write_pending)
           fail("write response with no write outstanding");
@@ -952,7 +1052,7 @@
       if (axil_arvalid && !(is_axi && axil_arready))
         take_read();
       if (axil_awvalid && !(is_axi && axil_awready))
-        take_write();
+        take_write(0);
     end
 
     // Core call ports, judged once reset has acted
@@ -999,6 +1099,7 @@
     end
 
     // Accelerator response ports
+    strays_before_edge = stray_seen;
     for (int q = 0; q < PORTS; q++) begin
       if (rsp_in_reset && acc_rsp_ready[q])
         fail($sformatf("acc_rsp_ready[%0d] high while the core domain is in reset", q));
@@ -1011,6 +1112,12 @@
       end
     end
 
+    // Follow a run of exactly one stray response per clk edge
+    if (stray_seen - strays_before_edge != 1)
+      stream_from = NEVER;
+    else if (stream_from == NEVER)
+      stream_from = edge_count;
+
     // Slots counted against each core port
     // A result shown on the writeback port has already left its slot.
     for (int c = 0; c < CORES; c++) begin
@@ -1059,6 +1166,12 @@
       timeouts_seen = 0;
       late_seen = 0;
       stray_seen = 0;
+      for (int k = 0; k < COUNTERS; k++) begin
+        cleared_events[k] = 0;
+        cleared_events_if[k] = 0;
+        clear_undecided[k] = 0;
+      end
+      core_reset_last = edge_count;
     end
     if (rst_high_run == 1 && edge_count > 1) begin
       first_ready_after_reset = -1;
@@ -1305,22 +1418,69 @@
              calls_accepted, calls_completed, requests_total, requests_port[0], requests_port[1], requests_port[2]);
   endtask
 
-  // Event counters against what the ports showed
-  task automatic check_counters(int held_expected = 0);
+  // Event counters against what the ports showed, less what clears took out
+  // A clear whose write was lost with axil_aresetn may have acted or not, and the value read decides it.
+  task automatic check_counters(int held_expected = 0, string after = "");
     logic [31:0] value;
-    read_register(COUNT_TIMEOUT, value);
-    if (value != 32'(timeouts_seen))
-      fail($sformatf("COUNT_TIMEOUT %0d, %0d calls completed -ETIMEDOUT", value, timeouts_seen));
-    read_register(COUNT_LATE, value);
-    if (value != 32'(late_seen))
-      fail($sformatf("COUNT_LATE %0d, %0d late responses sent", value, late_seen));
-    read_register(COUNT_STRAY, value);
-    if (value != 32'(stray_seen))
-      fail($sformatf("COUNT_STRAY %0d, %0d stray responses sent", value, stray_seen));
+    string suffix = (after == "") ? "" : {", ", after};
+    string events [COUNTERS] = '{"calls completed -ETIMEDOUT", "late responses sent", "stray responses sent"};
+    for (int k = 0; k < COUNTERS; k++) begin
+      int expected = events_seen(k) - cleared_events[k];
+      int expected_if = events_seen(k) - cleared_events_if[k];
+      read_register(COUNT_TIMEOUT + 12'(4 * k), value);
+      if (clear_undecided[k] && value == 32'(expected_if) && expected_if != expected) begin
+        $display("[%0d] counters: the clear of %s lost with axil_aresetn acted, %0d read", edge_count, counter_name(k), value);
+        cleared_events[k] = cleared_events_if[k];
+      end else if (value != 32'(expected)) begin
+        if (clear_undecided[k])
+          fail($sformatf("%s %0d, expected %0d, or %0d had the clear lost with axil_aresetn acted (%0d %s, %0d cleared)%s",
+                         counter_name(k), value, expected, expected_if, events_seen(k), events[k], cleared_events[k],
+                         suffix));
+        else
+          fail($sformatf("%s %0d, expected %0d (%0d %s, %0d cleared)%s", counter_name(k), value, expected,
+                         events_seen(k), events[k], cleared_events[k], suffix));
+      end else if (clear_undecided[k] && expected_if != expected) begin
+        $display("[%0d] counters: the clear of %s lost with axil_aresetn did not act, %0d read", edge_count,
+                 counter_name(k), value);
+      end
+      clear_undecided[k] = 0;
+      cleared_events_if[k] = cleared_events[k];
+    end
     read_register(HELD, value);
     if (value != 32'(held_expected))
       fail($sformatf("HELD %0d, expected %0d", value, held_expected));
-    $display("[%0d] counters: %0d timeouts, %0d late, %0d stray", edge_count, timeouts_seen, late_seen, stray_seen);
+    $display("[%0d] counters: %0d timeouts, %0d late, %0d stray, of which %0d, %0d, %0d cleared", edge_count, timeouts_seen,
+             late_seen, stray_seen, cleared_events[0], cleared_events[1], cleared_events[2]);
+  endtask
+
+  // Clear a counter with a read of it accepted at the same clk_axi edge, and return the value read
+  task automatic clear_with_read(int counter, output logic [31:0] value, input logic [3:0] strobe = 4'hF,
+                                 input logic [31:0] data = 32'hFFFF_FFFF);
+    logic [1:0] write_response_value;
+    logic [1:0] read_response_value;
+    logic [11:0] address = COUNT_TIMEOUT + 12'(4 * counter);
+    axi_wait();
+    fork
+      write_access(address, data, strobe, write_response_value);
+      read_access(address, value, read_response_value);
+    join
+    if (write_accepted_at != read_accepted_at)
+      fail($sformatf("the clearing write and the read of %s were accepted at clk edges %0d and %0d, not together (bench error)",
+                     counter_name(counter), write_accepted_at, read_accepted_at));
+    if (write_response_value != OKAY || read_response_value != OKAY)
+      fail($sformatf("clear of %s answered %0d, its read %0d", counter_name(counter), write_response_value,
+                     read_response_value));
+  endtask
+
+  // Queue stray responses on one port, which offers them one per clk cycle
+  task automatic inject_strays(int count, int port);
+    for (int i = 0; i < count; i++) begin
+      logic [9:0] tag;
+      do
+        tag = 10'($urandom_range(1023));
+      while (live_tag[tag] != 0);
+      accelerators.inject(port, tag, 64'h5354_5241_5900_0000 | 64'(i));
+    end
   endtask
 
   task automatic report_latency();
@@ -1578,6 +1738,9 @@
       for (int g = 1; g < 4; g++)
         accelerators.inject(g - 1, {tag[9:2], tag[1:0] + 2'(g)}, 64'(g));
       accelerators.inject(2, {3'd6, 5'(i), 2'(i)}, 64'hFEED);
+
+      // Clear each counter in turn while the strays arrive
+      clear_with_read(i % COUNTERS, value);
       while (completed_by_core[5] == completed && waited < 400) begin
         @(posedge clk);
         waited++;
@@ -1585,6 +1748,7 @@
       if (late) begin
         if (timeouts_seen != timeouts + 1)
           fail($sformatf("call %0d with a 100-cycle accelerator did not time out", i));
+        write_register(HELD, 32'hFFFF_FFFF);
         read_register(HELD, value);
         if (value != 32'd1)
           fail($sformatf("HELD %0d while one timed-out slot waits for its response", value));
@@ -1603,7 +1767,12 @@
     write_register(TIMEOUT, 50);
     accelerators_set(1, 100, 30, 70);
     cores_call(5, 6, 3'b010);
-    progress("timeout mix", 800, 400);
+    progress("timeout mix", 400);
+    clear_with_read(0, value);
+    $display("[%0d] timeout: COUNT_TIMEOUT read %0d as it was cleared", edge_count, value);
+    clear_with_read(1, value);
+    $display("[%0d] timeout: COUNT_LATE read %0d as it was cleared", edge_count, value);
+    progress("timeout mix", 400);
     drain();
     check_counters();
 
@@ -1620,12 +1789,21 @@
     read_register(HELD, value);
     if (value != 32'd128)
       fail($sformatf("HELD %0d with all 128 slots timed out", value));
+    write_register(HELD, 32'h0000_0000);
+    read_register(HELD, value);
+    if (value != 32'd128)
+      fail($sformatf("HELD %0d after a write to it with all 128 slots timed out", value));
     cores_stop();
     wait_cycles(80);
     check_tiles_full("timeout");
     $display("[%0d] timeout: all 128 slots timed out and held, %0d timeouts, HELD %0d", edge_count, timeouts_seen, value);
+
+    // Clear COUNT_LATE while the 128 late responses arrive
     for (int p = 0; p < PORTS; p++)
       accelerators.hold[p] = 0;
+    wait_cycles(12);
+    clear_with_read(1, value);
+    $display("[%0d] timeout: COUNT_LATE read %0d as it was cleared among the late responses", edge_count, value);
     drain();
     check_counters();
 
@@ -1658,10 +1836,13 @@
       for (int p = 0; p < PORTS; p++)
         accelerators_set(p, 100, 30, 60);
       cores_call(0, CORES - 1, 3'b111);
-      wait_cycles(150);
+      wait_cycles(70);
+      clear_with_read(limit % 2, value);
+      wait_cycles(70);
       cores_stop();
       drain();
-      $display("[%0d] timeout: TIMEOUT %0d, %0d issued calls timed out", edge_count, limit, issued_expired - expired_before);
+      $display("[%0d] timeout: TIMEOUT %0d, %0d issued calls timed out, %s read %0d as it was cleared", edge_count, limit,
+               issued_expired - expired_before, counter_name(limit % 2), value);
     end
     check_counters();
   endtask
@@ -1803,18 +1984,48 @@
   endtask
 
   // AXI4-Lite reset alone for 8 clk_axi cycles, with a read in the first cycle after it
-  task automatic axi_reset_alone(string name);
+  // With clear_at_release, a clear of COUNT_STRAY goes with that read. With clear_delay 0 or more, the reset
+  // comes that many clk edges after a clear of COUNT_STRAY has been offered.
+  task automatic axi_reset_alone(string name, bit clear_at_release = 0, int clear_delay = -1);
     logic [31:0] value;
     logic [1:0] response;
+    logic [1:0] clear_response;
     int held = 0;
-    axi_wait();
-    assert_axi_reset();
-    $display("[%0d] %s: axil_aresetn low for 8 clk_axi cycles", edge_count, name);
+    int offered;
+    if (clear_delay < 0) begin
+      axi_wait();
+      assert_axi_reset();
+      $display("[%0d] %s: axil_aresetn low for 8 clk_axi cycles", edge_count, name);
+    end else begin
+      axi_wait();
+      fork
+        write_access(COUNT_STRAY, 32'h0, 4'hF, clear_response);
+      join_none
+      while (write_state != 2)
+        @(posedge clk);
+      offered = edge_count;
+      wait_cycles(clear_delay);
+      assert_axi_reset();
+      $display("[%0d] %s: axil_aresetn low for 8 clk_axi cycles, %0d clk edges after a clear of COUNT_STRAY was offered",
+               edge_count, name, edge_count - offered);
+    end
     repeat (8) axi_wait();
-    read_access(CONTROL, value, response, 1);
+    if (clear_delay >= 0)
+      $display("[%0d] %s: the clear was %s and %s", edge_count, name,
+               write_accepted_at >= offered ? $sformatf("accepted at clk edge %0d", write_accepted_at) : "not accepted",
+               clear_response == ABANDONED ? "lost its response" : "answered");
+    fork
+      if (clear_at_release)
+        write_access(COUNT_STRAY, 32'h0, 4'h1, clear_response, 1);
+      read_access(CONTROL, value, response, 1);
+    join
     if (response != OKAY)
       fail($sformatf("first read after the AXI4-Lite reset answered %0d", response));
-    $display("[%0d] %s: first access after the reset returned CONTROL %08h", edge_count, name, value);
+    if (clear_at_release && write_accepted_at != read_accepted_at)
+      fail($sformatf("the clear of COUNT_STRAY offered with the release was accepted at clk edge %0d, the read at %0d",
+                     write_accepted_at, read_accepted_at));
+    $display("[%0d] %s: first access after the reset returned CONTROL %08h%s", edge_count, name, value,
+             clear_at_release ? ", with a clear of COUNT_STRAY" : "");
     read_register(TIMEOUT, value);
     read_register(ROUTE0, value);
     wait_cycles(200);
@@ -1855,7 +2066,16 @@
     cores_call_table();
     progress("axireset", 300);
     for (int half = 0; half < 2; half++) begin
-      axi_reset_alone("axireset");
+      // Strays across the first reset, which must leave the counters counting
+      // The second clears COUNT_STRAY with its first access, when no stray is on its way.
+      if (half == 0)
+        fork
+          for (int i = 0; i < 40; i++) begin
+            inject_strays(1, i % PORTS);
+            wait_cycles(4);
+          end
+        join_none
+      axi_reset_alone("axireset", half == 1);
       write_table_entries(half, 2, -1);
       enable();
       $display("[%0d] axireset: only the %0s entries written again, calls enabled", edge_count, half ? "odd" : "even");
@@ -1865,11 +2085,23 @@
     cores_call(0, CORES - 1, 3'b111);
     progress("axireset", 200);
 
-    // Write a new route while the core domain is in reset
+    // AXI4-Lite reset while a clear of COUNT_STRAY waits for acceptance or for its response
+    // Strays come only well before the reset, so that the clear acting and not acting give exact counts.
+    for (int delay = 0; delay < 8; delay += 2) begin
+      inject_strays(6, delay % PORTS);
+      wait_cycles(60);
+      axi_reset_alone("axireset", 0, delay);
+      write_routes();
+      enable();
+      check_counters();
+    end
+
+    // Write a new route and clear COUNT_STRAY while the core domain is in reset
     rst_n <= 1'b0;
     $display("[%0d] axireset: rst_n low, writing ROUTE15", edge_count);
     wait_cycles(2);
     write_register(ROUTE0 + 12'd60, route_entry(LATE_ROUTE_HELPER, 2));
+    write_register(COUNT_STRAY, 32'h0);
     wait_cycles(8);
     rst_n <= 1'b1;
     read_register(ROUTE0 + 12'd60, value);
@@ -2091,6 +2323,118 @@
              edge_count, sweep_core_first[0], sweep_core_first[1], sweep_axi_first[0], sweep_axi_first[1]);
     drain();
     check_counters();
+    reset_counter_clears();
+    drain();
+    check_counters();
+  endtask
+
+  // Counter clears around each kind of reset, on an idle block with stray responses
+  task automatic reset_counter_clears();
+    logic [31:0] value;
+    logic [1:0] write_response_value;
+    logic [1:0] read_response_value;
+    int clear_at;
+
+    // rst_n alone with a clear accepted while it is asserted, which answers OKAY and changes nothing after it
+    inject_strays(20, 1);
+    wait_cycles(40);
+    rst_n <= 1'b0;
+    fork
+      begin
+        wait_cycles(12);
+        rst_n <= 1'b1;
+        wait_cycles(1);
+        inject_strays(30, 0);
+      end
+      begin
+        wait_cycles(2);
+        clear_with_read(2, value);
+      end
+    join
+    if (write_accepted_at < reset_fall + 3 || write_accepted_at >= rst_release)
+      fail($sformatf("resets: the clear meant for the middle of rst_n was accepted at clk edge %0d, rst_n low at edges %0d to %0d (bench error)",
+                     write_accepted_at, reset_fall, rst_release - 1));
+    else if (value != 32'h0)
+      fail($sformatf("resets: COUNT_STRAY read %0d at clk edge %0d of rst_n, expected 0", value, write_accepted_at - reset_fall));
+    $display("[%0d] resets: clear of COUNT_STRAY accepted at clk edge %0d of rst_n, read %0d", edge_count,
+             write_accepted_at - reset_fall, value);
+    wait_cycles(60);
+    check_counters();
+
+    // rst_n alone released about the edge of a clear with a read, in the first clk_axi cycles after it
+    // Strays start with the release. The counters stay in reset through edge 1 of the release, and the
+    // first stray is taken at edge 3, so a read accepted up to edge 3 returns 0.
+    for (int delay = 0; delay < 10; delay++) begin
+      int counter = (delay + 2) % COUNTERS;
+      inject_strays(10, 2);
+      wait_cycles(30);
+      rst_n <= 1'b0;
+      wait_cycles(10);
+      axi_wait();
+      fork
+        begin
+          wait_cycles(delay);
+          rst_n <= 1'b1;
+          wait_cycles(1);
+          inject_strays(40, delay % PORTS);
+        end
+        clear_with_read(counter, value, 4'(1 << (delay % 4)));
+      join
+      clear_at = write_accepted_at - rst_release;
+      if (clear_at <= 3 && value != 32'h0)
+        fail($sformatf("resets: %s read %0d at clk edge %0d of the rst_n release, expected 0", counter_name(counter),
+                       value, clear_at));
+      $display("[%0d] resets: clear of %s with a read at clk edge %0d of the rst_n release, read %0d", edge_count,
+               counter_name(counter), clear_at, value);
+      wait_cycles(60);
+      check_counters();
+    end
+
+    // axil_aresetn alone inside a stray stream, released with a clear and a read
+    // The read at the release returns every stray since the clear before the reset, so the reset neither
+    // cleared nor stopped the counter. A later read returns the strays since the release clear.
+    inject_strays(STREAM_LEAD + 160, 0);
+    wait_cycles(STREAM_LEAD + 8);
+    clear_with_read(2, value);
+    clear_at = write_accepted_at;
+    assert_axi_reset();
+    wait_cycles(16);
+    fork
+      write_access(COUNT_STRAY, 32'h0, 4'h2, write_response_value, 1);
+      read_access(COUNT_STRAY, value, read_response_value, 1);
+    join
+    if (write_accepted_at != read_accepted_at || write_response_value != OKAY || read_response_value != OKAY)
+      fail($sformatf("resets: clear and read of COUNT_STRAY with the axil_aresetn release accepted at clk edges %0d and %0d, answered %0d and %0d",
+                     write_accepted_at, read_accepted_at, write_response_value, read_response_value));
+    check_stream_read("axil_aresetn release", value, clear_at, write_accepted_at);
+    $display("[%0d] resets: clear of COUNT_STRAY with the axil_aresetn release at clk edge %0d, %0d edges after the one before, read %0d",
+             edge_count, write_accepted_at, write_accepted_at - clear_at, value);
+    clear_at = write_accepted_at;
+    read_register(COUNT_STRAY, value);
+    check_stream_read("after the axil_aresetn release", value, clear_at, read_accepted_at);
+    $display("[%0d] resets: COUNT_STRAY read %0d at clk edge %0d", edge_count, value, read_accepted_at);
+    drain();
+    check_counters();
+
+    // Both resets, released together with a clear and a read in the first clk_axi cycle after them
+    rst_n <= 1'b0;
+    assert_axi_reset();
+    wait_cycles(17);
+    fork
+      begin
+        rst_n <= 1'b1;
+        wait_cycles(1);
+        inject_strays(40, 1);
+      end
+      write_access(COUNT_STRAY, 32'h0, 4'h8, write_response_value, 1);
+      read_access(COUNT_STRAY, value, read_response_value, 1);
+    join
+    if (write_accepted_at != read_accepted_at || write_response_value != OKAY || read_response_value != OKAY)
+      fail($sformatf("resets: clear and read of COUNT_STRAY with the joint release accepted at clk edges %0d and %0d, answered %0d and %0d",
+                     write_accepted_at, read_accepted_at, write_response_value, read_response_value));
+    $display("[%0d] resets: clear of COUNT_STRAY with the joint release at clk edge %0d after it, read %0d", edge_count,
+             write_accepted_at - rst_release, value);
+    sweep_configure();
   endtask
 
   // One reset alone at exactly its minimum length
@@ -2202,6 +2546,85 @@
              parity_word(), stray_seen, calls_completed);
   endtask
 
+  // Check a read of COUNT_STRAY against a stray stream that ran through the clear and the read
+  function automatic void check_stream_read(string name, logic [31:0] value, int clear_at, int read_at);
+    if (!in_stream(clear_at) || read_at < clear_at)
+      fail($sformatf("%s: no stray at every clk edge from %0d edges before the clear at %0d to the read at %0d (bench error)",
+                     name, STREAM_LEAD, clear_at, read_at));
+    else if (value != 32'(read_at - clear_at))
+      fail($sformatf("%s: COUNT_STRAY read %0d at clk edge %0d after its clear at edge %0d, with one stray every clk edge, expected %0d",
+                     name, value, read_at, clear_at, read_at - clear_at));
+  endfunction
+
+  // Counter clears on an idle block
+  task automatic directed_counter_clears();
+    logic [31:0] value;
+    logic [1:0] response;
+    int clear_at = -1;
+    int read_at;
+    bit [1:0] phases = '0;
+
+    // Write with no strobes, and write the read-only ID and HELD, none of which clears
+    inject_strays(6, 1);
+    wait_cycles(60);
+    write_access(COUNT_STRAY, 32'hFFFF_FFFF, 4'h0, response);
+    check_counters(0, "after a write to COUNT_STRAY with no strobes");
+    write_register(HELD, 32'hFFFF_FFFF);
+    write_register(12'h000, 32'hFFFF_FFFF);
+    read_register(12'h000, value);
+    read_register(HELD, value);
+    if (value != 32'h0)
+      fail($sformatf("HELD %0d after a write to it on an idle block", value));
+    check_counters(0, "after writes to HELD and ID");
+
+    // Clear with each strobe alone and any data, and clear the other counters beside it
+    for (int b = 0; b < 4; b++) begin
+      write_register(COUNT_TIMEOUT, 32'hFFFF_FFFF, 4'(1 << b));
+      write_register(COUNT_LATE, 32'h0, 4'(1 << (3 - b)));
+      check_counters(0, "after clears of COUNT_TIMEOUT and COUNT_LATE");
+      write_register(COUNT_STRAY, b[0] ? 32'h0 : 32'hFFFF_FFFF, 4'(1 << b));
+      check_counters(0, $sformatf("after a clear of COUNT_STRAY with strobes %04b", 4'(1 << b)));
+      inject_strays(3 + b, b % PORTS);
+      wait_cycles(60);
+    end
+    $display("[%0d] directed: writes with no strobes, to ID and to HELD cleared nothing, each strobe alone cleared",
+             edge_count);
+
+    // One stray at every clk edge, cleared at clk_axi edges of both axil_phase values
+    // Even steps read the counter at the clear's own edge and get the strays since the clear before.
+    // Odd steps read it at a later clk_axi edge and get the strays since the clear.
+    inject_strays(STREAM_LEAD + 400, 0);
+    wait_cycles(STREAM_LEAD + 8);
+    for (int step = 0; step < 8; step++) begin
+      repeat (step % 3) axi_wait();
+      if (step % 2 == 0) begin
+        clear_with_read(2, value, 4'(1 << (step / 2)), step % 4 == 0 ? 32'h0 : 32'hFFFF_FFFF);
+        if (clear_at >= 0)
+          check_stream_read($sformatf("stream step %0d", step), value, clear_at, write_accepted_at);
+        $display("[%0d] directed: COUNT_STRAY cleared with a read at clk edge %0d, axil_phase %b, read %0d", edge_count,
+                 write_accepted_at, write_accepted_phase, value);
+      end else begin
+        fork
+          write_access(COUNT_STRAY, 32'h0, 4'hF, response);
+          begin
+            repeat (step / 2 + 1) axi_wait();
+            read_access(COUNT_STRAY, value, response);
+          end
+        join
+        read_at = read_accepted_at;
+        check_stream_read($sformatf("stream step %0d", step), value, write_accepted_at, read_at);
+        $display("[%0d] directed: COUNT_STRAY cleared at clk edge %0d, axil_phase %b, read %0d at edge %0d", edge_count,
+                 write_accepted_at, write_accepted_phase, value, read_at);
+      end
+      clear_at = write_accepted_at;
+      phases[write_accepted_phase] = 1'b1;
+    end
+    if (phases != 2'b11)
+      fail($sformatf("stream clears came only at clk_axi edges with axil_phase %b (bench error)", phases[1]));
+    drain();
+    check_counters();
+  endtask
+
   // Registers, routing rules, latencies and the review cases
   task automatic test_directed();
     logic [31:0] value;
@@ -2243,6 +2666,7 @@
     write_register(TIMEOUT, 32'h1000);
     check_counters();
     $display("[%0d] directed: register map checked", edge_count);
+    directed_counter_clears();
 
     // Routing rules and uncontended latency
     configure();
