--- a/rtl/bsa_top.v
+++ b/rtl/bsa_top.v
@@ -451,7 +451,9 @@
         .beat_dropped(beat_dropped),
         .group_drained(group_drained),
         .groups_dropped(groups_dropped),
-        .averages_abandoned(averages_abandoned)
+        .averages_abandoned(averages_abandoned),
+        .counts(counts),
+        .halves(halves)
     );
 
 endmodule
