diff -ru a/rtl/egress_read.sv b/rtl/egress_read.sv
--- a/rtl/egress_read.sv
+++ b/rtl/egress_read.sv
@@ -215,14 +215,15 @@
     end
   end
 
-  // East pins. Valid is cut in the first cycle of a reset too.
+  // East pins. Valid is cut in the first cycle of a reset too, and the markers are low whenever
+  // valid is low. The data have no meaning then and are not gated.
   assign odu_valid = out_valid & ~fifo_reset;
   assign odu_data = out_word.data;
-  assign odu_flow = out_word.flow;
-  assign odu_sos = out_word.sos;
-  assign odu_ais = out_word.ais;
-  assign odu_sof = out_word.sof;
-  assign odu_sof_lane = out_word.sof_lane;
-  assign odu_mfs = out_word.mfs;
+  assign odu_flow = odu_valid ? out_word.flow : 6'd0;
+  assign odu_sos = odu_valid & out_word.sos;
+  assign odu_ais = odu_valid & out_word.ais;
+  assign odu_sof = odu_valid & out_word.sof;
+  assign odu_sof_lane = odu_valid ? out_word.sof_lane : 4'd0;
+  assign odu_mfs = odu_valid & out_word.mfs;
 
 endmodule
