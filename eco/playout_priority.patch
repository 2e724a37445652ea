diff -ru a/rtl/playout_context.sv b/rtl/playout_context.sv
--- a/rtl/playout_context.sv
+++ b/rtl/playout_context.sv
@@ -4,8 +4,8 @@
 // descriptor when the base was played, works out the segment's frame markers and the next
 // entry, and writes the entry back, so updates are strictly one at a time. A resynchronized
 // flow's entry loses its alignment in a read-modify-write before any further update. The
-// register file's counter reads and entry clears use the macro only between updates, and after
-// reset we clear all 64 entries before context_ready rises.
+// register file's counter reads and entry clears use the macro only in idle cycles in which no
+// pick could commit, and after reset we clear all 64 entries before context_ready rises.
 module playout_context
   import minehead_pkg::*;
 (
@@ -17,6 +17,7 @@
   input  logic [5:0]        pick_flow,
   input  logic              commit,
   input  logic              commit_lost,
+  input  logic              pick_open,
   output logic              idle,
   output logic              register_access,
   output logic              context_ready,
@@ -112,13 +113,17 @@
   logic [13:0] tail_offset;
   logic join_ready;
 
-  // Realignment first, then the register file, between updates only
+  // Realignment first, then the playout, then the register file. The register file waits while a
+  // pick could commit, judged from registered terms only to keep the commit path short.
   assign realign_serve = (state == IDLE) & realign_pending;
-  assign clear_serve = (state == IDLE) & ~realign_pending & context_clear_valid & ~context_clear_done;
-  assign read_serve = (state == IDLE) & ~realign_pending & context_read_valid & ~context_read_done
-                      & ~clear_serve;
+  assign clear_serve = (state == IDLE) & ~realign_pending & ~pick_open & context_clear_valid
+                       & ~context_clear_done;
+  assign read_serve = (state == IDLE) & ~realign_pending & ~pick_open & context_read_valid
+                      & ~context_read_done & ~clear_serve;
   assign register_access = realign_serve | clear_serve | read_serve;
-  assign idle = (state == IDLE);
+
+  // A counter read's second cycle only loads the entry registers, so a commit may take the macro then
+  assign idle = (state == IDLE) | ((state == COUNT) & ~realign_pending);
   assign resync_ready = ~realign_pending;
 
   always_ff @(posedge clk) begin
@@ -158,6 +163,9 @@
         macro_zero = 1'b0;
         macro_address = update_flow;
       end
+      COUNT: begin
+        macro_enable = pick_valid;
+      end
       IDLE: begin
         if (realign_serve) begin
           macro_enable = 1'b1;
@@ -268,7 +276,7 @@
           state <= IDLE;
         end
         COUNT: begin
-          state <= IDLE;
+          state <= commit ? FETCH : IDLE;
           context_read_done <= 1'b1;
         end
         REALIGN: begin
diff -ru a/rtl/playout_unit.sv b/rtl/playout_unit.sv
--- a/rtl/playout_unit.sv
+++ b/rtl/playout_unit.sv
@@ -91,6 +91,7 @@
   // Context update
   logic context_idle;
   logic register_access;
+  logic pick_open;
   logic join_now;
   logic join_played;
   logic [7:0] join_segment;
@@ -200,7 +201,8 @@
     .pick_slot          (pick_slot)
   );
 
-  // Commit
+  // Commit. A pick that only the context can hold back keeps register accesses off the macro.
+  assign pick_open = pick_valid & ~pending_valid & segment_room;
   assign commit = pick_holds & context_ready & context_idle & ~register_access & ~pending_valid & segment_room;
   assign advance_valid = commit;
   assign advance_flow = pick_flow;
@@ -213,6 +215,7 @@
     .pick_flow           (pick_flow),
     .commit              (commit),
     .commit_lost         (pick_lost),
+    .pick_open           (pick_open),
     .idle                (context_idle),
     .register_access     (register_access),
     .context_ready       (context_ready),
