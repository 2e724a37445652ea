diff -ru a/rtl/apb_bridge.sv b/rtl/apb_bridge.sv
--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -51,9 +51,6 @@
     if (reset_apb) begin
       state <= RELEASE;
       bus_request <= 1'b0;
-      bus_address <= 12'd0;
-      bus_write <= 1'b0;
-      bus_write_data <= 32'd0;
       apb_prdata <= 32'd0;
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
@@ -76,9 +73,6 @@
         case (state)
           IDLE: begin
             if (access_open) begin
-              bus_address <= apb_paddr;
-              bus_write <= apb_pwrite;
-              bus_write_data <= apb_pwdata;
               bus_request <= 1'b1;
               state <= REQUEST;
             end
@@ -105,4 +99,14 @@
     end
   end
 
+  // The held fields have no reset. A reset that clears the request leaves them as they are while
+  // the register file's synchronizer may still show the request and copy them.
+  always_ff @(posedge pclk) begin
+    if (~reset_apb & ~reset_pkt_apb & (state == IDLE) & access_open) begin
+      bus_address <= apb_paddr;
+      bus_write <= apb_pwrite;
+      bus_write_data <= apb_pwdata;
+    end
+  end
+
 endmodule
