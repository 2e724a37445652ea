diff -ru a/rtl/label_table.sv b/rtl/label_table.sv
--- a/rtl/label_table.sv
+++ b/rtl/label_table.sv
@@ -6,8 +6,7 @@
   input  logic [FLOWS-1:0][19:0] flow_label,
   input  logic [FLOWS-1:0]       flow_enable,
   output logic [FLOWS-1:0]       hit,
-  output logic                   enabled_match,
-  output logic                   disabled_match
+  output logic                   enabled_match
 );
 
   logic [FLOWS-1:0] match;
@@ -34,6 +33,5 @@
 
   assign hit = enabled & ~below;
   assign enabled_match = |enabled;
-  assign disabled_match = |(match & ~flow_enable);
 
 endmodule
diff -ru a/rtl/minehead_iwf.sv b/rtl/minehead_iwf.sv
--- a/rtl/minehead_iwf.sv
+++ b/rtl/minehead_iwf.sv
@@ -175,7 +175,6 @@
 
   logic [FLOWS-1:0] label_hit;
   logic             label_enabled_match;
-  logic             label_disabled_match;
 
   label_table #(
     .FLOWS (FLOWS)
@@ -184,8 +183,7 @@
     .flow_label     (flow_label),
     .flow_enable    (flow_enable),
     .hit            (label_hit),
-    .enabled_match  (label_enabled_match),
-    .disabled_match (label_disabled_match)
+    .enabled_match  (label_enabled_match)
   );
 
   // Sequence unit to playout and register file
@@ -253,7 +251,6 @@
     .end_bad_next         (end_bad_next),
     .label_hit            (label_hit),
     .label_enabled_match  (label_enabled_match),
-    .label_disabled_match (label_disabled_match),
     .flow_enable          (flow_enable),
     .catchup_bound        (catchup_bound),
     .flow_flushing        (flow_flushing),
diff -ru a/rtl/sequence_unit.sv b/rtl/sequence_unit.sv
--- a/rtl/sequence_unit.sv
+++ b/rtl/sequence_unit.sv
@@ -31,7 +31,6 @@
   // Label table
   input  logic [FLOWS-1:0]       label_hit,
   input  logic                   label_enabled_match,
-  input  logic                   label_disabled_match,
 
   // Register file
   input  logic [FLOWS-1:0]       flow_enable,
@@ -107,8 +106,6 @@
   logic             loop1_packet;
   logic             loop1_op;
   logic             loop1_hit;
-  logic             loop1_unknown;
-  logic             loop1_disabled;
   logic [15:0]      loop1_sequence;
   logic             loop1_invalid;
   logic             loop1_remote;
@@ -176,8 +173,6 @@
       loop1_op <= !header_valid && op_request;
     end
     loop1_hit <= label_enabled_match;
-    loop1_unknown <= !label_enabled_match && !label_disabled_match;
-    loop1_disabled <= !label_enabled_match && label_disabled_match;
     loop1_sequence <= header_sequence;
     loop1_invalid <= header_invalid;
     loop1_remote <= header_remote;
@@ -228,6 +223,13 @@
   assign distance = loop1_sequence - select_base;
   assign slot_taken = select_accepted[loop1_sequence[3:0]];
 
+  // The hit flow's enable is read again here, so that a disable that reaches clk_pkt after the
+  // lookup drops the packet as a disabled-flow drop. The term ends at the decision register and
+  // stays off the distance path.
+  logic select_enabled;
+
+  assign select_enabled = |(select & flow_enable);
+
   // Packet in flight, declared here for the ready bit that lands during loop cycle 1
   logic [FLOWS-1:0] packet_vector;
   logic             packet_accepted;
@@ -276,9 +278,9 @@
       decision_vector <= select;
     end
     decision_flow <= select_flow;
-    decision_hit <= loop1_hit;
-    decision_unknown <= loop1_unknown;
-    decision_disabled <= loop1_disabled;
+    decision_hit <= select_enabled;
+    decision_unknown <= !loop1_hit;
+    decision_disabled <= loop1_hit && !select_enabled;
     decision_sequence <= loop1_sequence;
     decision_distance <= distance;
     decision_window <= distance[15:4] == 12'd0;
