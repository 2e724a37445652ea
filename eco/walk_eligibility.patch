diff -ru a/rtl/sequence_unit.sv b/rtl/sequence_unit.sv
--- a/rtl/sequence_unit.sv
+++ b/rtl/sequence_unit.sv
@@ -541,16 +541,21 @@
 
   assign rollback_near = (end_bad_next && packet_accepted) || rollback_now || rollback_recent;
 
-  // Flows
+  // Flows. A flow whose window the flush engine walks is held as in the loop, so that a
+  // resynchronized flow is not picked before the walk over its old window ends. A pick is two
+  // cycles old at its commit, so the eighth packet's own hold covers the cycle before the engine
+  // turns busy.
   logic [FLOWS-1:0] in_loop_next;
   logic [FLOWS-1:0] flush_done_vector;
+  logic [FLOWS-1:0] walk_vector;
 
   assign in_loop_next = select_next | (select & {FLOWS{loop1_packet || loop1_op}})
-                        | (packet_vector & {FLOWS{rollback_near}});
+                        | (packet_vector & {FLOWS{rollback_near}}) | walk_vector;
 
   always_comb begin
     for (int f = 0; f < FLOWS; f++) begin
       flush_done_vector[f] = flush_done && flush_done_disable && flush_done_flow == 6'(f);
+      walk_vector[f] = flush_busy && flush_done_flow == 6'(f);
     end
   end
 
