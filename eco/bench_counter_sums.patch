diff -ru a/tb/minehead_iwf_tb.sv b/tb/minehead_iwf_tb.sv
--- a/tb/minehead_iwf_tb.sv
+++ b/tb/minehead_iwf_tb.sv
@@ -567,8 +567,41 @@
 
   task check_counters();
     logic [31:0] value[EVENT_COUNT];
+    longint sum_outcomes;
+    longint sum_decided;
+    longint decided;
     for (int i = 0; i < EVENT_COUNT; i++)
       reg_read(ADDRESS_COUNTER + 12'(4 * i), value[i]);
+
+    // Sums that hold whatever the model knows of a flow's window (interface specification, section
+    // Global counters): every packet counts once in counters 1 to 8, so their sum is counter 0. With
+    // the label drops known, counters 1 to 5 sum to the good packets that found an enabled flow. A
+    // misorder and an R flag count only on an accepted packet, and an AIS segment is also a played
+    // one. Counters that the model stopped following are bounded by what the egress showed.
+    sum_outcomes = 0;
+    for (int i = EV_ACCEPTED; i <= EV_MALFORMED; i++)
+      sum_outcomes += value[i];
+    if (sum_outcomes != value[EV_RECEIVED])
+      bench_error($sformatf("counters 1 to 8 sum to %0d, counter 0 is %0d", sum_outcomes, value[EV_RECEIVED]));
+    sum_decided = 0;
+    for (int i = EV_ACCEPTED; i <= EV_POOL_EMPTY; i++)
+      sum_decided += value[i];
+    decided = model.expected_counter[EV_RECEIVED] - model.expected_counter[EV_MALFORMED] - model.label_drops -
+              model.disabled_drops;
+    if (drops_known && sum_decided != decided)
+      bench_error($sformatf("counters 1 to 5 sum to %0d, %0d good packets found an enabled flow", sum_decided,
+                            decided));
+    if (value[EV_MISORDER] > value[EV_ACCEPTED] || value[EV_REMOTE] > value[EV_ACCEPTED])
+      bench_error($sformatf("counter 9 (%0d) or counter 11 (%0d) above counter 1 (%0d)", value[EV_MISORDER],
+                            value[EV_REMOTE], value[EV_ACCEPTED]));
+    if (value[EV_REMOTE] > model.remote_offered)
+      bench_error($sformatf("counter 11 is %0d, only %0d good packets had R set", value[EV_REMOTE],
+                            model.remote_offered));
+    if (value[EV_AIS] > value[EV_PLAYED])
+      bench_error($sformatf("counter 13 (%0d) above counter 12 (%0d)", value[EV_AIS], value[EV_PLAYED]));
+    if (value[EV_PLAYED] < model.observed_total || value[EV_AIS] < model.observed_ais_total)
+      bench_error($sformatf("counters 12 and 13 are %0d and %0d, %0d and %0d were seen at the egress",
+                            value[EV_PLAYED], value[EV_AIS], model.observed_total, model.observed_ais_total));
     for (int i = 0; i < EVENT_COUNT; i++) begin
       if (i == EV_UNKNOWN_LABEL || i == EV_DISABLED_FLOW || !model.counter_known[i])
         continue;
@@ -1215,6 +1248,35 @@
     finish_checks();
   endtask
 
+  // Malformed packets whose decision was not an accept: a copy of a number that the flow holds (a
+  // duplicate), a number behind the base (late) and one far ahead, in every shape that fails after the
+  // header. Each counts only in counters 0 and 8 (interface specification, section Global counters). An
+  // ahead packet within the bound is not sent, since its catch-up stands and the model does not follow it.
+  // A good copy of a held number follows, a duplicate that is no misorder.
+  task run_malformed_outcomes();
+    shape_t shapes[$];
+    int n;
+    start_run();
+    flow_enable(0, 8);
+    shapes = '{SHAPE_KEEP1, SHAPE_KEEP2, SHAPE_KEEP3, SHAPE_KEEP4, SHAPE_LAST1, SHAPE_LAST2, SHAPE_LAST3,
+               SHAPE_LONG5, SHAPE_LONG6};
+    n = 500;
+    foreach (shapes[i]) begin
+      for (int k = 0; k < 4; k++)
+        queue_packet(0, n + k, 12);
+      queue_packet(0, n + 1, 12, 0, 0, shapes[i]);
+      queue_packet(0, n - 40, 12, 0, 0, shapes[i]);
+      queue_packet(0, n + 9000, 12, 0, 0, shapes[i]);
+      queue_packet(0, n + 2, 12);
+      for (int k = 4; k < 12; k++)
+        queue_packet(0, n + k, 12);
+      n += 12;
+      wait_drained();
+      check_counters();
+    end
+    finish_checks();
+  endtask
+
   task run_loss();
     int first[FLOW_LIMIT];
     int length[FLOW_LIMIT];
@@ -2734,6 +2796,7 @@
       "classes": run_classes();
       "egress_gap": run_egress_gap();
       "model_paths": run_model_paths();
+      "malformed_outcomes": run_malformed_outcomes();
       default: bench_error($sformatf("no run named %s", test_name));
     endcase
 
diff -ru a/tb/minehead_model_pkg.sv b/tb/minehead_model_pkg.sv
--- a/tb/minehead_model_pkg.sv
+++ b/tb/minehead_model_pkg.sv
@@ -622,6 +622,8 @@
     int observed_total;
     int observed_ais_total;
     int egress_resets;
+    // Packets of good shape with R set, whatever their label: a bound on counter 11
+    int remote_offered;
 
     function new();
       for (int f = 0; f < FLOW_LIMIT; f++)
@@ -657,6 +659,7 @@
       observed_total = 0;
       observed_ais_total = 0;
       egress_resets = 0;
+      remote_offered = 0;
     endfunction
 
     // rst_odu_n alone: segments in the egress are cut, so each flow finds its place again by payload
@@ -746,6 +749,8 @@
       int freed;
       outcome_t outcome;
       count(EV_RECEIVED);
+      if (remote && !malformed_header && !malformed_late)
+        remote_offered++;
       if (malformed_header) begin
         count(EV_MALFORMED);
         return OUTCOME_MALFORMED;
