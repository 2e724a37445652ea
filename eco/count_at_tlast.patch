diff -ru a/rtl/packet_receiver.sv b/rtl/packet_receiver.sv
--- a/rtl/packet_receiver.sv
+++ b/rtl/packet_receiver.sv
@@ -3,7 +3,8 @@
 // are decoded from that register. A word counter checks the shape: a header, then payload words 1 to
 // 4 with pkt_tlast on word 4 only, every pkt_tkeep bit set and no gap in pkt_tvalid. The end of each
 // packet is reported one cycle after its last word, or after word 4 when that word has no pkt_tlast,
-// in which case the receiver then ignores words up to the next pkt_tlast.
+// in which case the receiver then ignores words up to the next pkt_tlast. Counters 0 and 8 take each
+// packet one cycle after its pkt_tlast, also when its end was reported at word 4.
 module packet_receiver
   import minehead_pkg::*;
 (
@@ -76,6 +77,8 @@
   logic payload_last;
   logic ends_now;
   logic ends_bad;
+  logic count_valid;
+  logic count_bad;
 
   assign is_header = input_valid && state == EXPECT_HEADER;
   assign is_payload = input_valid && state == EXPECT_PAYLOAD;
@@ -151,10 +154,20 @@
     end_looped <= is_payload && packet_looped;
   end
 
+  // Count at every pkt_tlast: a word taken after word 4 without pkt_tlast belongs to a malformed packet
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      count_valid <= 1'b0;
+    end else begin
+      count_valid <= input_valid && input_last;
+    end
+    count_bad <= (state == SKIP_TO_LAST) || ends_bad;
+  end
+
   always_comb begin
     event_pulse = '0;
-    event_pulse[EV_RECEIVED] = end_valid;
-    event_pulse[EV_MALFORMED] = end_valid && end_bad;
+    event_pulse[EV_RECEIVED] = count_valid;
+    event_pulse[EV_MALFORMED] = count_valid && count_bad;
   end
 
 endmodule
