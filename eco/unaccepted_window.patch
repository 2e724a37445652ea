diff -ru a/rtl/sequence_unit.sv b/rtl/sequence_unit.sv
--- a/rtl/sequence_unit.sv
+++ b/rtl/sequence_unit.sv
@@ -433,8 +433,10 @@
     end else if (decision_packet) begin
       write_valid = 1'b1;
       if (first || resync) begin
-        // New window at this packet
-        if (accept || resync) begin
+        // New window at this packet. A packet that is not accepted leaves it as a rollback would:
+        // started, with its base set, its slot empty and the last accepted number kept. A first
+        // packet that finds the pool empty starts no window.
+        if (decision_segment_valid || resync) begin
           write_base = 1'b1;
           write_started = 1'b1;
           write_started_value = 1'b1;
@@ -444,7 +446,7 @@
           write_catchup = 1'b1;
           write_catchup_value = 1'b0;
           write_count = 1'b1;
-          write_last = 1'b1;
+          write_last = accept;
         end
         if (accept) begin
           write_accepted_set = decision_slot_vector;
