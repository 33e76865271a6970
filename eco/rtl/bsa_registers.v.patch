--- a/rtl/bsa_registers.v
+++ b/rtl/bsa_registers.v
@@ -32,11 +32,14 @@
     input  wire        beat_dropped,
     input  wire        group_drained,
     input  wire [5:0]  groups_dropped,
-    input  wire [5:0]  averages_abandoned
+    input  wire [5:0]  averages_abandoned,
+    input  wire [255:0] counts,
+    input  wire [31:0] halves
 );
 
     localparam COUNTERS = 10;
-    localparam [31:0] IDENTITY = 32'h4253_4101;
+    localparam DEFS = 32;
+    localparam [31:0] IDENTITY = 32'h4253_4102;
     localparam [31:0] CONFIGURATION = {8'd0, 8'd32, 8'd4, 8'd0} | CHANNELS;
     localparam [6:0]  WINDOW_RESET = 7'd64;
     localparam [6:0]  WINDOW_MAX = 7'd120;
@@ -48,8 +51,10 @@
     reg  [31:0] read_data_q;
     reg  [6:0]  window_q;
     reg  [31:0] counter_read;
+    reg  [8:0]  def_state_read;
     wire [32*COUNTERS-1:0] counter_values;
     integer     index;
+    integer     definition;
 
     // word offsets
     wire [9:0] offset = reg_addr[11:2];
@@ -64,11 +69,12 @@
     wire [4:0] counter_offset = offset[4:0] - 5'd8;
     wire       is_timestamp_low = offset == 10'h014;
     wire       is_timestamp_high = offset == 10'h015;
+    wire       is_def_state = (offset >= 10'h020) & (offset <= 10'h03F);
     wire       is_shadow = reg_addr[11:9] == 3'b010;
     wire       is_active = reg_addr[11:9] == 3'b011;
 
     // access checks
-    wire mapped = is_id | is_config | is_ctrl | is_status | is_window | is_bridge | is_counter | is_timestamp_low | is_timestamp_high | is_shadow | is_active;
+    wire mapped = is_id | is_config | is_ctrl | is_status | is_window | is_bridge | is_counter | is_timestamp_low | is_timestamp_high | is_def_state | is_shadow | is_active;
     wire writable = is_ctrl | is_window | (is_shadow & ~swap_pending);
     wire refused = ~mapped | (reg_write & ~writable);
     wire definition_access = (is_shadow | is_active) & ~refused;
@@ -83,13 +89,22 @@
         end
     end
 
+    // definition state select
+    always @* begin
+        def_state_read = 9'd0;
+        for (definition = 0; definition < DEFS; definition = definition + 1) begin
+            def_state_read = def_state_read | ({9{offset[4:0] == definition[4:0]}} & {halves[definition], counts[8*definition +: 8]});
+        end
+    end
+
     wire [31:0] read_value = ({32{is_id}} & IDENTITY)
                            | ({32{is_config}} & CONFIGURATION)
                            | ({32{is_status}} & {29'd0, swap_pending, set_valid, active_set})
                            | ({32{is_window}} & {25'd0, window_q})
                            | ({32{is_counter}} & counter_read)
                            | ({32{is_timestamp_low}} & timestamp[31:0])
-                           | ({32{is_timestamp_high}} & timestamp[63:32]);
+                           | ({32{is_timestamp_high}} & timestamp[63:32])
+                           | ({32{is_def_state}} & {23'd0, def_state_read});
 
     wire       window_over = (|reg_wdata[31:7]) | (reg_wdata[6:0] > WINDOW_MAX);
     wire [6:0] window_value = window_over ? WINDOW_MAX : reg_wdata[6:0];
