diff -ru a/tb/minehead_iwf_tb.sv b/tb/minehead_iwf_tb.sv
--- a/tb/minehead_iwf_tb.sv
+++ b/tb/minehead_iwf_tb.sv
@@ -1123,6 +1123,49 @@
     finish_checks();
   endtask
 
+  // AIS segments as the first that a flow plays after rst_odu_n. Each flow, at depth 1, drains, the
+  // egress is reset, and the flow's next packets leave a gap of gap_length numbers, so the model keeps
+  // the AIS segments until the real segment after them gives their place. A frame starts in the gap's
+  // first segment at frame_offset. At a larger depth the flow's last segment waits for the next packet
+  // and is played first after the reset.
+  task added_egress_gap(input int f, input int n0, input int frame_offset, input int mfas);
+    model.flows[f].place_frame(n0 + 1, frame_offset, mfas);
+    flow_enable(f, 1);
+    added_stream(f, n0 - 3, n0, -1, -1, -1);
+  endtask
+
+  task run_egress_gap();
+    int first[8];
+    int gap[8];
+    start_run();
+
+    // Gaps of 1 to 4 numbers
+    for (int f = 0; f < 4; f++) begin
+      first[f] = 1000 * f + 30;
+      gap[f] = f + 1;
+      added_egress_gap(f, first[f], 20 + 30 * f, 40 + f);
+    end
+    wait_drained();
+    pulse_reset(0, 1, 0);
+    for (int f = 0; f < 4; f++)
+      added_stream(f, first[f] + 1 + gap[f], first[f] + 12, -1, -1, -1);
+    wait_drained();
+
+    // Frame starts at offsets 124 to 127, so that the AIS segment after the frame start carries its
+    // spilled MFAS byte
+    for (int f = 4; f < 8; f++) begin
+      first[f] = 1000 * f + 60;
+      gap[f] = 2 + (f % 2);
+      added_egress_gap(f, first[f], 120 + f, 200 + f);
+    end
+    wait_drained();
+    pulse_reset(0, 1, 0);
+    for (int f = 4; f < 8; f++)
+      added_stream(f, first[f] + 1 + gap[f], first[f] + 10, -1, -1, -1);
+    wait_drained();
+    finish_checks();
+  endtask
+
   task run_loss();
     int first[FLOW_LIMIT];
     int length[FLOW_LIMIT];
@@ -2640,6 +2683,7 @@
       "mixed_rate": run_mixed_rate();
       "frames": run_frames();
       "classes": run_classes();
+      "egress_gap": run_egress_gap();
       default: bench_error($sformatf("no run named %s", test_name));
     endcase
 
