--- a/tb/bsa_top_tb.sv
+++ b/tb/bsa_top_tb.sv
@@ -111,6 +111,8 @@
       return $sformatf("DEF_SHADOW[%0d][%0d]", (address - ADDRESS_DEF_SHADOW) / 16, (address / 4) % 4);
     if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * COUNTERS)
       return counter_name((address - ADDRESS_COUNTERS) / 4);
+    if (address >= ADDRESS_DEF_STATE && address < ADDRESS_DEF_STATE + 4 * DEFS)
+      return $sformatf("DEF_STATE[%0d]", (address - ADDRESS_DEF_STATE) / 4);
     case (address)
       ADDRESS_ID: return "ID";
       ADDRESS_CONFIG: return "CONFIG";
@@ -570,12 +572,15 @@
   endtask
 
   task automatic check_counters();
+    bit [8:0] state;
     for (int i = 0; i < COUNTERS; i++)
       check_read(ADDRESS_COUNTERS + 12'(4 * i));
     check_read(ADDRESS_TIMESTAMP_LO);
     check_read(ADDRESS_TIMESTAMP_HI);
     check_read(ADDRESS_STATUS);
     check_read(ADDRESS_WINDOW);
+    for (int i = 0; i < 2; i++)
+      state_read($urandom % DEFS, state);
   endtask
 
   // waits until the port serves an access after a reset of the core domain
@@ -644,6 +649,72 @@
     check_read(ADDRESS_STATUS);
   endtask
 
+  // definition state
+
+  int state_reads_moved = 0;
+  int state_reads_newer = 0;
+  int state_reads_closing = 0;
+
+  // the pins do not show the cycle in which the core domain takes a read, so
+  // every value that the model held from the start of the transfer to its
+  // OKAY is accepted
+  task automatic state_read(input int d, output bit [8:0] value);
+    response_t response;
+    bit [11:0] address = ADDRESS_DEF_STATE + 12'(4 * d);
+    bit [8:0] values [$];
+    bit found = 0;
+    longint first = cycle;
+    raw_read(address, response);
+    model.state_values(d, first, cycle, values);
+    value = response.data[8:0];
+    foreach (values[i])
+      if (response.data == {23'd0, values[i]})
+        found = 1;
+    if (response.aborted || response.error)
+      fail($sformatf("read of %s %s, expected OKAY", register_name(address),
+                     response.aborted ? "cut short" : "ended with ERROR"));
+    else if (!found)
+      fail($sformatf("read of %s returned %08h, expected %s", register_name(address), response.data,
+                     (values.size() > 1) ? $sformatf("%03h or %03h", values[0], values[values.size() - 1])
+                                         : $sformatf("%08h", values[0])));
+    if (values.size() > 1) begin
+      state_reads_moved++;
+      if (value == values[values.size() - 1])
+        state_reads_newer++;
+      if (values[values.size() - 1][7:0] == 0 && values[values.size() - 1][8] != values[0][8])
+        state_reads_closing++;
+    end
+  endtask
+
+  task automatic state_sweep(output bit [8:0] values [DEFS]);
+    for (int d = 0; d < DEFS; d++)
+      state_read(d, values[d]);
+  endtask
+
+  // a swap clears every count, keeps every half and abandons the averages
+  // whose counts read other than 0 just before it
+  task automatic swap_with_state();
+    bit [8:0] earlier [DEFS];
+    bit [8:0] later [DEFS];
+    bit [31:0] abandoned_before;
+    bit [31:0] abandoned_after;
+    int open = 0;
+    state_sweep(earlier);
+    foreach (earlier[d])
+      if (earlier[d][7:0] != 0)
+        open++;
+    reg_read(ADDRESS_COUNTERS + 4 * AVERAGES_ABANDONED, abandoned_before);
+    swap_sets();
+    reg_read(ADDRESS_COUNTERS + 4 * AVERAGES_ABANDONED, abandoned_after);
+    if (abandoned_after - abandoned_before != open)
+      fail($sformatf("a swap added %0d to AVERAGES_ABANDONED, but %0d counts read other than 0 before it",
+                     abandoned_after - abandoned_before, open));
+    state_sweep(later);
+    foreach (later[d])
+      if (later[d] != {earlier[d][8], 8'd0})
+        fail($sformatf("DEF_STATE[%0d] read %03h after a swap, %03h before it", d, later[d], earlier[d]));
+  endtask
+
   // resets
 
   task automatic core_reset_assert();
@@ -651,7 +722,7 @@
       $display("%0.1f ns: core_rst_n low after cycle %0d", $realtime, cycle);
     drive.core_rst_n = 1'b0;
     apply();
-    model.reset_core();
+    model.reset_core(cycle + 1);
   endtask
 
   task automatic core_reset_release();
@@ -725,14 +796,23 @@
     sample_style = 0;
     check_gaps = 1;
     background_pulses(frames, 0);
-    // register reads ride along with the traffic
+    // register reads ride along with the traffic, and reads of DEF_STATE
+    // are aimed at the next delivery
     while (traffic_running) begin
+      longint e0 = last_frame_start + spacing + 14;
+      bit [8:0] state;
       check_read(ADDRESS_DEF_ACTIVE + 12'(4 * ($urandom % (4 * DEFS))));
       check_read(ADDRESS_ID);
-      core_wait(100 + $urandom % 200);
+      core_wait_until(e0 + 20 + $urandom % 16);
+      while (cycle < e0 + MATCH_CYCLES + 12)
+        state_read($urandom % DEFS, state);
     end
     wait_quiet(4000);
     check_counters();
+    $display("DEF_STATE reads across a delivery: %0d, %0d of them with the value after it, %0d across a close",
+             state_reads_moved, state_reads_newer, state_reads_closing);
+    if (state_reads_newer == 0 || state_reads_newer == state_reads_moved || state_reads_closing == 0)
+      fail("bench: the DEF_STATE reads were meant to meet deliveries and closes on both sides");
     for (int d = 0; d < DEFS; d++)
       lost += frames - model.pulses_in_headers[d];
     figure("frame_cycles", $sformatf("%.1f", real'(last_frame_start - first_frame_start) / real'(frames - 1)));
@@ -950,7 +1030,7 @@
     if (model.groups_seen != 0)
       fail("groups drained before any swap");
 
-    swap_sets();
+    swap_with_state();
     for (int w = 0; w < 4; w++)
       check_read(ADDRESS_DEF_ACTIVE + 12'(16 * 5 + 4 * w));
     pulses(6, 0);
@@ -962,7 +1042,7 @@
     definition_plan[3][127] = 1'b0;
     load_definitions();
     abandoned = model.counter[AVERAGES_ABANDONED];
-    swap_sets();
+    swap_with_state();
     if (model.counter[AVERAGES_ABANDONED] == abandoned)
       fail("bench: the swap was meant to abandon averages");
     traffic_hold = 0;
@@ -1204,6 +1284,7 @@
     response_t response;
     bit [31:0] expected;
     bit [11:0] address;
+    bit [8:0] state [DEFS];
     bring_up();
     for (int d = 0; d < DEFS; d++)
       definition_plan[d] = make_definition(1'b1, 3, 0, 0, 0, 0, 0, 7'($urandom));
@@ -1266,6 +1347,35 @@
     wait_quiet(4000);
     check_counters();
 
+    // a core reset clears every count and half, and DEF_STATE accesses end
+    // with ERROR while it lasts
+    pulses(4, 0);
+    wait_quiet(4000);
+    state_sweep(state);
+    foreach (state[d])
+      if (state[d] != 9'h101)
+        fail("bench: every definition was meant to read count 1 and half 1 before the reset");
+    @(negedge pins.hclk);
+    core_reset_assert();
+    repeat (4) @(negedge pins.hclk);
+    for (int i = 0; i < 3; i++) begin
+      bit [11:0] target = ADDRESS_DEF_STATE + 12'(4 * ((i == 0) ? 0 : (i == 1) ? DEFS - 1 : $urandom % DEFS));
+      bus_transfer(i == 2, target, 32'd0, 3'd2, NONSEQ, 1'b1, 1'b0, response);
+      if (!response.error)
+        fail($sformatf("%s of %s during a core reset ended with OKAY", (i == 2) ? "write" : "read",
+                       register_name(target)));
+    end
+    core_reset_release();
+    bus_transfer(1'b0, ADDRESS_DEF_STATE + 12'(4 * ($urandom % DEFS)), 32'd0, 3'd2, NONSEQ, 1'b1, 1'b1, response);
+    if (!response.error && response.data != 0)
+      fail($sformatf("first access after a core reset read DEF_STATE %08h with OKAY", response.data));
+    wait_port(40);
+    state_sweep(state);
+    foreach (state[d])
+      if (state[d] != 0)
+        fail($sformatf("DEF_STATE[%0d] read %03h after a core reset", d, state[d]));
+    check_counters();
+
     // test_mode bypasses the reset synchronizers, and the block still works
     // in it with scan_en low
     drive.test_mode = 1'b1;
@@ -1466,8 +1576,9 @@
 
   task automatic run_registers();
     response_t response;
-    bit [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h048, 12'h04C, 12'h058, 12'h05C, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
+    bit [11:0] unmapped [11] = '{12'h018, 12'h01C, 12'h048, 12'h04C, 12'h058, 12'h05C, 12'h07C, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
     bit [31:0] window_values [8] = '{32'd0, 32'd1, 32'd120, 32'd121, 32'd127, 32'h80, 32'hFFFF_FFFF, 32'd64};
+    bit [8:0] state [DEFS];
     bring_up();
 
     // reset values
@@ -1476,6 +1587,7 @@
     check_read(ADDRESS_CTRL);
     check_read(ADDRESS_BRIDGE);
     check_counters();
+    state_sweep(state);
 
     // read-only registers
     for (int i = 0; i < COUNTERS; i++)
@@ -1486,6 +1598,8 @@
     expect_error(1'b1, ADDRESS_BRIDGE, 32'h1, 3'd2, "write");
     expect_error(1'b1, ADDRESS_TIMESTAMP_LO, 32'h1, 3'd2, "write");
     expect_error(1'b1, ADDRESS_TIMESTAMP_HI, 32'h1, 3'd2, "write");
+    expect_error(1'b1, ADDRESS_DEF_STATE, 32'h1FF, 3'd2, "write");
+    expect_error(1'b1, ADDRESS_DEF_STATE + 12'h07C, 32'hFFFF_FFFF, 3'd2, "write");
     check_read(ADDRESS_ID);
     check_read(ADDRESS_CONFIG);
     check_read(ADDRESS_BRIDGE);
@@ -1554,6 +1668,88 @@
     reg_write(ADDRESS_CTRL, 32'hFFFF_FFFC);
     check_read(ADDRESS_STATUS);
     check_read(ADDRESS_BRIDGE);
+
+    run_state_sequences();
+  endtask
+
+  // N of definition d in the known sequences, 0 for one that never matches
+  function automatic int sequence_length(int d);
+    if (d == 12 || d == 25)
+      return 0;
+    return (d == DEFS - 1) ? 256 : d + 1;
+  endfunction
+
+  // count and half after a number of pulses that every definition of the
+  // sequence matches, from counts and halves of 0
+  function automatic bit [8:0] sequence_state(int d, int delivered);
+    int length = sequence_length(d);
+    if (length == 0)
+      return 9'd0;
+    return {1'((delivered / length) % 2), 8'(delivered % length)};
+  endfunction
+
+  int closes_seen [int];
+
+  // closes are checked only when earlier was read one pulse before
+  task automatic sequence_check(int delivered, bit [8:0] earlier [DEFS], bit single, output bit [8:0] later [DEFS]);
+    state_sweep(later);
+    for (int d = 0; d < DEFS; d++) begin
+      int length = sequence_length(d);
+      if (later[d] != sequence_state(d, delivered))
+        fail($sformatf("DEF_STATE[%0d] (N %0d) read %03h after %0d pulses, expected %03h", d, length,
+                       later[d], delivered, sequence_state(d, delivered)));
+      if (length == 0 || !single)
+        continue;
+      if (earlier[d][7:0] == length - 1) begin
+        if (later[d] != {!earlier[d][8], 8'd0})
+          fail($sformatf("DEF_STATE[%0d] read %03h after a close from %03h", d, later[d], earlier[d]));
+        closes_seen[length] = 1;
+      end
+    end
+  endtask
+
+  // definitions of N = 1 to 31 and 256, and two that never match (a
+  // destination that no frame carries, and a disabled one), read at both
+  // sides of the closes of N = 1, 2, 8 and 256
+  task automatic run_state_sequences();
+    int steps [10] = '{0, 1, 2, 3, 7, 8, 9, 255, 256, 257};
+    bit [8:0] earlier [DEFS];
+    bit [8:0] later [DEFS];
+    int delivered = 0;
+    int previous = 0;
+    for (int d = 0; d < DEFS; d++)
+      definition_plan[d] = make_definition(d != 25, (d == 25) ? 1 : sequence_length(d), 0,
+                                           (d == 12) ? 16'hFFFF : 16'h0000, 16'h5A5A, 0, 0, 7'($urandom));
+    load_definitions();
+    swap_sets();
+    foreach (steps[i]) begin
+      if (steps[i] > delivered) begin
+        traffic_hold = 0;
+        pulses(steps[i] - delivered, 1);
+        quiet_link();
+        delivered = steps[i];
+      end
+      earlier = later;
+      sequence_check(delivered, earlier, delivered == previous + 1, later);
+      previous = delivered;
+
+      // writes change nothing, and only 0x080 to 0x0FC are mapped
+      if (delivered == 9) begin
+        expect_error(1'b1, ADDRESS_DEF_STATE, 32'h0000_0000, 3'd2, "write");
+        expect_error(1'b1, ADDRESS_DEF_STATE + 12'h07C, 32'hFFFF_FFFF, 3'd2, "write");
+        expect_error(1'b1, ADDRESS_DEF_STATE + 12'(4 * ($urandom % DEFS)), 32'($urandom), 3'd2, "write");
+        expect_error(1'b0, ADDRESS_DEF_STATE - 12'd4, 32'd0, 3'd2, "read");
+        expect_error(1'b0, ADDRESS_DEF_STATE + 12'h080, 32'd0, 3'd2, "read");
+        expect_error(1'b1, ADDRESS_DEF_STATE - 12'd4, 32'h1FF, 3'd2, "write");
+        expect_error(1'b1, ADDRESS_DEF_STATE + 12'h080, 32'h1FF, 3'd2, "write");
+        sequence_check(delivered, later, 1'b0, later);
+        check_counters();
+      end
+    end
+    if (!closes_seen.exists(1) || !closes_seen.exists(2) || !closes_seen.exists(8) || !closes_seen.exists(256))
+      fail("bench: the sequences were meant to read closes at N = 1, 2, 8 and 256");
+    wait_quiet(8000);
+    check_counters();
   endtask
 
   // accesses that may meet a change of state in the core domain, which the
@@ -1711,6 +1907,23 @@
     if (crossed[0] == 0 || crossed[1] == 0)
       fail("bench: the definition reads were meant to meet the swap on both sides");
 
+    // DEF_STATE reads around a delivery and the swap two cycles behind it,
+    // of definitions that both sets match
+    state_reads_moved = 0;
+    for (int round = 0; round < 4; round++) begin
+      bit [8:0] state;
+      e0 = directed_pulse(cycle + 20);
+      core_wait_until(e0 - 12);
+      reg_write(ADDRESS_CTRL, 32'h1);
+      core_wait_until(e0 + 20 + 4 * round);
+      while (cycle < e0 + 70)
+        state_read(8 + $urandom % 8, state);
+      check_status(1'b0);
+    end
+    $display("DEF_STATE reads across a delivery or a swap: %0d", state_reads_moved);
+    if (state_reads_moved == 0)
+      fail("bench: the DEF_STATE reads were meant to meet a delivery or a swap");
+
     // swap and clear in one write, on an idle link and with a pulse pending
     e0 = directed_pulse(cycle + 20);
     wait_quiet(4000);
@@ -1909,7 +2122,7 @@
 
 module bsa_top_tb;
 
-  localparam realtime WATCHDOG = 500_000.0;
+  localparam realtime WATCHDOG = 1_000_000.0;
 
   bsa_top_pins pins ();
   bsa_bench bench;
