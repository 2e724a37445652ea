diff -ru a/rtl/sequence_unit.sv b/rtl/sequence_unit.sv
--- a/rtl/sequence_unit.sv
+++ b/rtl/sequence_unit.sv
@@ -474,8 +474,7 @@
       write_span_value = rollback_span;
       write_last = 1'b1;
       write_last_value = packet_last;
-      write_started = packet_first;
-      write_started_value = 1'b0;
+      // A rolled-back first packet leaves the flow started, with its base set and its slot empty
     end
   end
 
