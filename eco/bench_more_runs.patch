diff -ru a/tb/minehead_iwf_tb.sv b/tb/minehead_iwf_tb.sv
--- a/tb/minehead_iwf_tb.sv
+++ b/tb/minehead_iwf_tb.sv
@@ -1004,6 +1004,117 @@
     return 0;
   endfunction
 
+  // Runs added after the release: frame and multiframe rules that the loss run does not reach, and the
+  // order of urgency classes 1 and 2 (the minehead-iwf specification, sections Frames and AIS and
+  // Scheduler). Packets of flow f in [first, last] at a gap of 5 cycles, without the numbers skip_a and
+  // skip_b, and with L set on l_number.
+  task added_stream(input int f, input int first, input int last, input int skip_a, input int skip_b,
+                    input int l_number);
+    for (int n = first; n <= last; n++) begin
+      while (source.beats.size() > 60)
+        @(negedge pins.clk_pkt);
+      if (n == skip_a || n == skip_b)
+        continue;
+      queue_packet(f, n, 5, n == l_number);
+    end
+  endtask
+
+  // Eight packets up to m, far from the flow's window: the eighth resynchronizes the flow at m - 7
+  task added_resync(input int f, input int m);
+    for (int i = 7; i >= 0; i--)
+      queue_packet(f, m - i, 12);
+  endtask
+
+  task run_frames();
+    int n0;
+    int m;
+    start_run();
+
+    // A resynchronization keeps the count: the first frame after it lies at offset 124, and the next
+    // segment is lost, so its AIS segment carries that frame's spilled MFAS byte
+    n0 = 20010;
+    model.flows[20].place_frame(n0, 60, 100);
+    flow_enable(20, 2);
+    added_stream(20, n0 - 2, n0 + 3, -1, -1, -1);
+    wait_drained();
+    m = n0 + 5000;
+    model.flows[20].place_frame(m + 5, 124, 200);
+    added_resync(20, m);
+    added_stream(20, m + 1, m + 9, m + 6, -1, -1);
+    wait_drained();
+
+    // A resynchronized flow is unaligned until its next real frame start, 119 segments on, past the
+    // place where its old frame position would have put one
+    n0 = 21010;
+    model.flows[21].place_frame(n0, 60, 100);
+    flow_enable(21, 2);
+    added_stream(21, n0 - 2, n0 + 3, -1, -1, -1);
+    wait_drained();
+    m = n0 + 5000;
+    model.flows[21].place_frame(m + 119, 10, 50);
+    added_resync(21, m);
+    added_stream(21, m + 1, m + 121, -1, -1, -1);
+    wait_drained();
+
+    // L on the segment of an aligned flow's frame start (offset 60): AIS with the frame's markers and
+    // FAS, and the count moves on; the next frame lies at offset 124 with the segment after it lost
+    n0 = 22010;
+    model.flows[22].place_frame(n0, 60, 100);
+    flow_enable(22, 2);
+    added_stream(22, n0 - 1, n0 + 240, n0 + 120, -1, n0 + 239);
+    added_stream(22, n0 + 241, n0 + 361, n0 + 359, -1, -1);
+    wait_drained();
+
+    // An AIS segment of an aligned flow with its own frame start at offset 124
+    n0 = 23010;
+    model.flows[23].place_frame(n0, 60, 30);
+    flow_enable(23, 2);
+    added_stream(23, n0 - 1, n0 + 125, n0 + 119, n0 + 120, -1);
+    wait_drained();
+
+    // The first frame after an enable at offset 121 loads its MFAS byte (77)
+    model.flows[24].place_frame(24012, 121, 77);
+    flow_enable(24, 2);
+    added_stream(24, 24010, 24017, -1, -1, -1);
+    wait_drained();
+    finish_checks();
+  endtask
+
+  // Class 2 (an excess of 2) is served before class 1 (an excess of 1) when the egress frees room. Twelve
+  // flows at depth 1 fill the FIFO while odu_ready is low; then flow 42 (depth 4, five packets, excess 1)
+  // and flow 43 (depth 4, six packets, excess 2) wait for room.
+  task run_classes();
+    realtime one_ns;
+    realtime two_ns;
+    start_run();
+    @(posedge pins.clk_odu);
+    ready_mode = 1;
+    for (int f = 30; f < 42; f++) begin
+      flow_enable(f, 1);
+      queue_packet(f, 100, 3);
+    end
+    wait_tx_empty();
+    cycles(200);
+    flow_enable(42, 4);
+    flow_enable(43, 4);
+    for (int i = 0; i < 5; i++)
+      queue_packet(42, 200 + i, 3);
+    for (int i = 0; i < 6; i++)
+      queue_packet(43, 300 + i, 3);
+    wait_tx_empty();
+    cycles(200);
+    @(posedge pins.clk_odu);
+    ready_mode = 0;
+    wait_drained();
+    one_ns = model.flows[42].played_ns.exists(200) ? model.flows[42].played_ns[200] : 0;
+    two_ns = model.flows[43].played_ns.exists(300) ? model.flows[43].played_ns[300] : 0;
+    $display("classes: first segment of the excess-1 flow at %0.3f ns, of the excess-2 flow at %0.3f ns", one_ns,
+             two_ns);
+    if (!(two_ns > 0 && one_ns > two_ns))
+      bench_error("the flow with an excess of 2 was not served before the flow with an excess of 1");
+    finish_checks();
+  endtask
+
   task run_loss();
     int first[FLOW_LIMIT];
     int length[FLOW_LIMIT];
@@ -2519,6 +2630,8 @@
       "backpressure": run_backpressure();
       "malformed": run_malformed();
       "mixed_rate": run_mixed_rate();
+      "frames": run_frames();
+      "classes": run_classes();
       default: bench_error($sformatf("no run named %s", test_name));
     endcase
 
