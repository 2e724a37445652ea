diff -ru a/tb/minehead_iwf_tb.sv b/tb/minehead_iwf_tb.sv
--- a/tb/minehead_iwf_tb.sv
+++ b/tb/minehead_iwf_tb.sv
@@ -453,6 +453,9 @@
                                   model.flows[f].expect_ais[0] ? "AIS" : "real"));
         if (source.beats.size() > 0)
           bench_error("packets still waiting for pkt_tready");
+        // Added after the release: a time-out is an error whatever is left
+        bench_error($sformatf("the block did not drain within %0.0f ns: %0d segments outstanding, %0d words of a segment taken, last ODU word %0.1f ns ago",
+                              timeout_ns, model.outstanding(), rx_words, $realtime - last_odu_ns));
         break;
       end
     end
@@ -594,6 +597,11 @@
   task finish_checks(input int flow_step = 1);
     logic [31:0] data;
     wait_drained();
+    // Added after the release: every AIS segment kept for a flow finding its place must have been placed
+    for (int f = 0; f < FLOW_LIMIT; f++)
+      if (model.flows[f].pending.size() > 0)
+        bench_error($sformatf("flow %0d: %0d AIS segments at the run's end that no real segment placed", f,
+                              model.flows[f].pending.size()));
     for (int f = 0; f < FLOW_LIMIT; f += flow_step)
       if (model.flows[f].enabled)
         check_flow_registers(f);
