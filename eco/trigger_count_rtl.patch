diff -ru a/rtl/top/idm_frame.sv b/rtl/top/idm_frame.sv
--- a/rtl/top/idm_frame.sv
+++ b/rtl/top/idm_frame.sv
@@ -128,8 +128,10 @@
   end
 
   // Accept or count the trigger
+  // From release 1.4 every trigger after the hold-off that is not accepted is
+  // counted, so that the two counters add up to the triggers seen.
   assign accept      = armed & enable & trigger & (state == IDLE);
-  assign ignore      = armed & enable & trigger & (state != IDLE);
+  assign ignore      = armed & trigger & ~(enable & (state == IDLE));
   assign frame_start = accept;
 
   // Track the period phase and the distance from the trigger
