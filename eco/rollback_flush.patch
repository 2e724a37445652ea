diff -ru a/rtl/sequence_unit.sv b/rtl/sequence_unit.sv
--- a/rtl/sequence_unit.sv
+++ b/rtl/sequence_unit.sv
@@ -701,14 +701,21 @@
   // The descriptor lands two cycles after the end, so the hint covers those cycles too
   assign packet_pending = packet_accepted || ready_pending;
 
-  // Segment release: a rolled-back packet, or a flushed one
+  // Segment release: a rolled-back packet, or a flushed one. A rollback on a disabled flow counts as
+  // flushed also before its flush starts, because the rollback frees that segment and the walk never
+  // sees it.
+  logic packet_flushing;
+
+  assign packet_flushing = |(packet_vector & state_flushing);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       release_valid <= 1'b0;
       release_flushed <= 1'b0;
     end else begin
       release_valid <= packet_release || (ready_pending && packet_cancel);
-      release_flushed <= (packet_release || ready_pending) && packet_cancel;
+      release_flushed <= ((packet_release || ready_pending) && packet_cancel)
+                         || (packet_release && packet_flushing);
     end
     release_segment <= packet_segment;
   end
