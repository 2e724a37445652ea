diff --git a/tb/minehead_iwf_tb.sv b/tb/minehead_iwf_tb.sv
index 16546fb..93ec9bd 100644
--- a/tb/minehead_iwf_tb.sv
+++ b/tb/minehead_iwf_tb.sv
@@ -582,8 +582,7 @@ class minehead_bench;
       end
     end
     if (drops_known) begin
-      if (value[EV_UNKNOWN_LABEL] < model.label_drops ||
-          value[EV_UNKNOWN_LABEL] + value[EV_DISABLED_FLOW] != model.label_drops + model.disabled_drops)
+      if (value[EV_UNKNOWN_LABEL] != model.label_drops || value[EV_DISABLED_FLOW] != model.disabled_drops)
         bench_error($sformatf("label drops %0d and disabled drops %0d, expected %0d unknown and %0d for disabled flows",
                               value[EV_UNKNOWN_LABEL], value[EV_DISABLED_FLOW], model.label_drops,
                               model.disabled_drops));
@@ -1385,7 +1384,12 @@ class minehead_bench;
       model.expected_counter[EV_ACCEPTED]--;
       model.expected_counter[EV_RESYNC]--;
       model.expected_counter[EV_FLUSHED]--;
-      model.disabled_drops++;
+      // A lookup before the disable makes a disabled-flow drop, and one after it an unknown label. The
+      // order is free, so the model takes the counter that moved.
+      if (count_after[2])
+        model.label_drops++;
+      else
+        model.disabled_drops++;
       resync_dropped++;
     end else begin
       resync_met_disable++;
@@ -2173,6 +2177,13 @@ class minehead_bench;
     check_flow_registers(0);
     flow_disable(0);
 
+    // Packets under the label that only the disabled flow 0 still holds: unknown labels
+    cycles(100);
+    for (int i = 0; i < 5; i++)
+      queue_next(0, 6);
+    wait_drained();
+    check_counters();
+
     // A label written while packets with that label stream in: drops until the enable lands, none after
     next_number[5] = 100;
     drops_known = 0;
diff --git a/tb/minehead_model_pkg.sv b/tb/minehead_model_pkg.sv
index 561f112..2544f82 100644
--- a/tb/minehead_model_pkg.sv
+++ b/tb/minehead_model_pkg.sv
@@ -752,20 +752,14 @@ package minehead_model_pkg;
       end
       f = lookup(label);
       if (f < 0) begin
-        for (int g = 0; g < flow_count; g++)
-          if (!flows[g].enabled && flows[g].label == label && label != 0)
-            f = -2 - g;
         // a malformed packet counts only as received and malformed
         if (malformed_late) begin
           count(EV_MALFORMED);
           return OUTCOME_MALFORMED;
         end
-        if (f == -1) begin
-          label_drops++;
-          return OUTCOME_UNKNOWN_LABEL;
-        end
-        disabled_drops++;
-        return OUTCOME_DISABLED_FLOW;
+        // unknown also where only a disabled flow holds the label
+        label_drops++;
+        return OUTCOME_UNKNOWN_LABEL;
       end
 
       // A packet rolled back at its end leaves no trace but its counters. Its last accepted number
