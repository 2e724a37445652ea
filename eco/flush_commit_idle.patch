diff -ru a/rtl/sequence_unit.sv b/rtl/sequence_unit.sv
--- a/rtl/sequence_unit.sv
+++ b/rtl/sequence_unit.sv
@@ -373,10 +373,11 @@
   assign descriptor_now = end_now && !end_bad && packet_accepted && !packet_cancel;
   assign rollback_span = packet_span > 5'(packet_advances) ? packet_span - 5'(packet_advances) : 5'd0;
 
-  // A flush that would meet a rollback or ready write is dropped and tried again later
+  // A flush that would meet a rollback or ready write, or find the engine started by a
+  // resynchronization since it entered the loop, is dropped and tried again later
   logic op_commit;
 
-  assign op_commit = loop2_op && !rollback_now && !ready_now;
+  assign op_commit = loop2_op && !rollback_now && !ready_now && !flush_busy;
 
   // Central write
   logic             write_valid;
