diff -ru a/tb/minehead_iwf_tb.sv b/tb/minehead_iwf_tb.sv
--- a/tb/minehead_iwf_tb.sv
+++ b/tb/minehead_iwf_tb.sv
@@ -1166,6 +1166,55 @@
     finish_checks();
   endtask
 
+  // Model paths that no earlier run reaches. R is set on the packet that resynchronizes a flow. A flow
+  // without an exact expectation has segments cut by rst_odu_n before it is aligned, one of them with a
+  // frame start, so the model knows neither its alignment nor its multiframe count until a real frame
+  // start at offset 124 aligns it with the count still unknown.
+  task run_model_paths();
+    int n0;
+    int m;
+    start_run();
+
+    // R on the eighth far jump is counted, R on a dropped far jump is not
+    flow_enable(2, 2);
+    added_stream(2, 2000, 2005, -1, -1, -1);
+    wait_drained();
+    m = 7000;
+    for (int i = 7; i >= 0; i--)
+      queue_packet(2, m - i, 12, 0, i == 0 || i == 4);
+    added_stream(2, m + 1, m + 4, -1, -1, -1);
+    wait_drained();
+
+    // The flow below has no exact expectation, which ends the model's check of most counters, so we check
+    // them now
+    check_counters();
+
+    // Segments from n0 + 3 on, with a frame start at offset 60 in n0 + 4, wait in the egress FIFO while
+    // odu_ready is low, and rst_odu_n cuts them
+    n0 = 3000;
+    model.flows[3].place_frame(n0 + 4, 60, 40);
+    flow_enable(3, 1, 0);
+    added_stream(3, n0, n0 + 2, -1, -1, -1);
+    wait_drained();
+    @(posedge pins.clk_odu);
+    ready_mode = 1;
+    added_stream(3, n0 + 3, n0 + 8, -1, -1, -1);
+    wait_tx_empty();
+    cycles(200);
+    pulse_reset(0, 1, 0);
+    @(posedge pins.clk_odu);
+    ready_mode = 0;
+
+    // The next frame start, at offset 124 of n0 + 123, aligns the flow with the count unknown. n0 + 124 is
+    // lost, so its AIS segment carries that frame's FAS tail and MFAS byte, and n0 + 243, also lost, holds
+    // the frame start after it at offset 60.
+    added_stream(3, n0 + 9, n0 + 245, n0 + 124, n0 + 243, -1);
+    wait_drained();
+    if (model.flows[3].align != ALIGN_YES || model.flows[3].mfas_known)
+      bench_error("flow 3: the egress reset did not leave the flow aligned with its multiframe count unknown");
+    finish_checks();
+  endtask
+
   task run_loss();
     int first[FLOW_LIMIT];
     int length[FLOW_LIMIT];
@@ -2684,6 +2733,7 @@
       "frames": run_frames();
       "classes": run_classes();
       "egress_gap": run_egress_gap();
+      "model_paths": run_model_paths();
       default: bench_error($sformatf("no run named %s", test_name));
     endcase
 
