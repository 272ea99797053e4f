diff -ruN a/rtl/ice_evaluation_controller.sv b/rtl/ice_evaluation_controller.sv
--- a/rtl/ice_evaluation_controller.sv
+++ b/rtl/ice_evaluation_controller.sv
@@ -206,8 +206,11 @@
       if (frame_commit && !copy_is_committed[!fill_copy]) begin
         oldest_copy <= fill_copy;
       end
+
+      // The copy left committed is the older once the other starts
       if (start) begin
-        read_copy <= start_copy;
+        oldest_copy <= !start_copy;
+        read_copy   <= start_copy;
       end
     end
   end
