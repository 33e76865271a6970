--- a/model/bsa_model.sv
+++ b/model/bsa_model.sv
@@ -10,7 +10,7 @@
   localparam int FRAME_SPACING = 256;
   localparam int MATCH_CYCLES = 37;
 
-  localparam bit [31:0] ID_VALUE = 32'h4253_4101;
+  localparam bit [31:0] ID_VALUE = 32'h4253_4102;
   localparam bit [31:0] CONFIG_VALUE = {8'd0, 8'(DEFS), 8'(SLICES), 8'(CHANNELS)};
 
   localparam bit [11:0] ADDRESS_ID = 12'h000;
@@ -22,6 +22,7 @@
   localparam bit [11:0] ADDRESS_COUNTERS = 12'h020;
   localparam bit [11:0] ADDRESS_TIMESTAMP_LO = 12'h050;
   localparam bit [11:0] ADDRESS_TIMESTAMP_HI = 12'h054;
+  localparam bit [11:0] ADDRESS_DEF_STATE = 12'h080;
   localparam bit [11:0] ADDRESS_DEF_SHADOW = 12'h400;
   localparam bit [11:0] ADDRESS_DEF_ACTIVE = 12'h600;
 
@@ -90,6 +91,11 @@
     endfunction
   endclass
 
+  typedef struct packed {
+    longint clock_edge;
+    bit [9 * DEFS - 1:0] words;
+  } state_t;
+
   class bsa_model;
 
     // definition memories, both sets
@@ -132,6 +138,7 @@
     bit [23:0] sum [2][DEFS][LANES];
     bit [39:0] squares [2][DEFS][LANES];
     bsa_group waiting [$];
+    state_t state_history [$];
 
     // drained stream
     int unsigned sequence_number;
@@ -160,7 +167,7 @@
       faults.push_back(message);
     endfunction
 
-    function void reset_core();
+    function void reset_core(longint clock_edge = 0);
       active_set = 0;
       set_valid = 0;
       swap_pending = 0;
@@ -185,6 +192,40 @@
       waiting.delete();
       sequence_number = 0;
       run_pulse = -1;
+      note_state(clock_edge);
+    endfunction
+
+    // definition state, as DEF_STATE shows it
+    function bit [8:0] state_word(int d);
+      return {half[d], 8'(count[d])};
+    endfunction
+
+    // the last few states with the edge from which each held, so that a read
+    // that met a change can be judged against the values on either side
+    function void note_state(longint clock_edge);
+      state_t entry;
+      entry.clock_edge = clock_edge;
+      for (int d = 0; d < DEFS; d++)
+        entry.words[9 * d +: 9] = state_word(d);
+      state_history.push_back(entry);
+      if (state_history.size() > 8)
+        void'(state_history.pop_front());
+    endfunction
+
+    // values of word d held at some edge from first to last, oldest first
+    function void state_values(int d, longint first, longint last, ref bit [8:0] values [$]);
+      int start = 0;
+      values.delete();
+      foreach (state_history[i])
+        if (state_history[i].clock_edge <= first)
+          start = i;
+      for (int i = start; i < state_history.size(); i++) begin
+        bit [8:0] word = state_history[i].words[9 * d +: 9];
+        if (state_history[i].clock_edge > last)
+          break;
+        if (values.size() == 0 || values[values.size() - 1] != word)
+          values.push_back(word);
+      end
     endfunction
 
     function void clear_counters();
@@ -231,7 +272,7 @@
 
       if (swap_pending && !in_frame && !pulse_pending && clock_edge >= matching_end
           && clock_edge >= resolved_edge + 2)
-        swap();
+        swap(clock_edge);
     endfunction
 
     function void parse(longint clock_edge, bit [15:0] data, bit [1:0] k, bit err);
@@ -366,9 +407,10 @@
           count[d]++;
         end
       end
+      note_state(clock_edge);
     endfunction
 
-    function void swap();
+    function void swap(longint clock_edge);
       if (!set_known(!active_set))
         fault("bench: a swap activated a set with words never written");
       for (int d = 0; d < DEFS; d++) begin
@@ -379,6 +421,7 @@
       active_set = !active_set;
       set_valid = 1;
       swap_pending = 0;
+      note_state(clock_edge);
     endfunction
 
     // register port, from a transfer that ended with OKAY or ERROR
@@ -391,6 +434,8 @@
         return write;
       if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * COUNTERS)
         return write;
+      if (address >= ADDRESS_DEF_STATE && address < ADDRESS_DEF_STATE + 4 * DEFS)
+        return write;
       case (address)
         ADDRESS_CTRL, ADDRESS_WINDOW: return 0;
         ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_BRIDGE,
@@ -428,6 +473,8 @@
           mask = 0;
       end else if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * COUNTERS) begin
         data = counter[(address - ADDRESS_COUNTERS) / 4];
+      end else if (address >= ADDRESS_DEF_STATE && address < ADDRESS_DEF_STATE + 4 * DEFS) begin
+        data = {23'd0, state_word((address - ADDRESS_DEF_STATE) / 4)};
       end else begin
         case (address)
           ADDRESS_ID: data = ID_VALUE;
