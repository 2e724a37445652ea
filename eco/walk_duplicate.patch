diff -ru a/rtl/buffer_flush.sv b/rtl/buffer_flush.sv
--- a/rtl/buffer_flush.sv
+++ b/rtl/buffer_flush.sv
@@ -16,6 +16,7 @@
   output logic        done,
   output logic [5:0]  done_flow,
   output logic        done_disable,
+  output logic [15:0] pending,
 
   // Packet being written
   input  logic        hint_valid,
@@ -106,5 +107,6 @@
 
   assign done_flow = flow;
   assign done_disable = from_disable;
+  assign pending = mask;
 
 endmodule
diff -ru a/rtl/buffer_manager.sv b/rtl/buffer_manager.sv
--- a/rtl/buffer_manager.sv
+++ b/rtl/buffer_manager.sv
@@ -44,6 +44,7 @@
   output logic                   flush_done,
   output logic [5:0]             flush_done_flow,
   output logic                   flush_done_disable,
+  output logic [15:0]            flush_pending,
   input  logic                   packet_pending,
   input  logic [5:0]             packet_flow,
   input  logic [3:0]             packet_slot,
@@ -191,6 +192,7 @@
     .done            (flush_done),
     .done_flow       (flush_done_flow),
     .done_disable    (flush_done_disable),
+    .pending         (flush_pending),
     .hint_valid      (packet_pending),
     .hint_flow       (packet_flow),
     .hint_slot       (packet_slot),
diff -ru a/rtl/minehead_iwf.sv b/rtl/minehead_iwf.sv
--- a/rtl/minehead_iwf.sv
+++ b/rtl/minehead_iwf.sv
@@ -228,6 +228,7 @@
   logic                   flush_done;
   logic [5:0]             flush_done_flow;
   logic                   flush_done_disable;
+  logic [15:0]            flush_pending;
   logic                   packet_pending;
   logic [5:0]             packet_flow;
   logic [3:0]             packet_slot;
@@ -293,6 +294,7 @@
     .flush_done           (flush_done),
     .flush_done_flow      (flush_done_flow),
     .flush_done_disable   (flush_done_disable),
+    .flush_pending        (flush_pending),
     .packet_pending       (packet_pending),
     .packet_flow          (packet_flow),
     .packet_slot          (packet_slot),
@@ -348,6 +350,7 @@
     .flush_done           (flush_done),
     .flush_done_flow      (flush_done_flow),
     .flush_done_disable   (flush_done_disable),
+    .flush_pending        (flush_pending),
     .packet_pending       (packet_pending),
     .packet_flow          (packet_flow),
     .packet_slot          (packet_slot),
diff -ru a/rtl/sequence_unit.sv b/rtl/sequence_unit.sv
--- a/rtl/sequence_unit.sv
+++ b/rtl/sequence_unit.sv
@@ -81,6 +81,7 @@
   input  logic                   flush_done,
   input  logic [5:0]             flush_done_flow,
   input  logic                   flush_done_disable,
+  input  logic [15:0]            flush_pending,
   output logic                   packet_pending,
   output logic [5:0]             packet_flow,
   output logic [3:0]             packet_slot,
@@ -245,6 +246,13 @@
 
   assign in_flight_same_flow = packet_accepted && |(packet_vector & select);
 
+  // A slot that still waits for the flush walk counts as taken. The engine's flow and mask are
+  // registers, so the term joins the slot check after its mux and stays shorter than the distance.
+  logic walk_taken;
+
+  assign walk_taken = flush_busy && flush_done_flow == select_flow
+                      && flush_pending[loop1_sequence[3:0]];
+
   // Decision register
   logic [FLOWS-1:0] decision_vector;
   logic [5:0]       decision_flow;
@@ -282,7 +290,7 @@
     decision_sequence <= loop1_sequence;
     decision_distance <= distance;
     decision_window <= distance[15:4] == 12'd0;
-    decision_taken <= slot_taken;
+    decision_taken <= slot_taken || walk_taken;
     decision_started <= select_started;
     decision_catchup <= select_catchup;
     decision_count <= select_count;
