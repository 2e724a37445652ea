// Rules of the sequence window, the catch-up, the far-jump count, the rollback and the pool-empty drops
// that the testbench's runs do not reach, one case each, against the minehead-iwf specification,
// sections Window and drop rules, Rollback, Catch-up and Resynchronization, and the interface
// specification, section Global counters:
// - C: d equal to the catch-up bound is ahead within it and starts a catch-up;
// - D: 65536 - d equal to the bound is late within it, and clears the far-jump count;
// - E, F: an ahead packet within the bound and a duplicate clear the far-jump count;
// - G: an eighth far jump that finds the flush engine busy leaves the count at seven, and the ninth
//   resynchronizes;
// - H: a rollback after two advances leaves the span at the highest accepted offset left plus one;
// - I: the resynchronizing packet is not a misorder;
// - J: d = 32768 is late;
// - L: an ahead packet with a smaller d leaves the catch-up target where it is;
// - M: a malformed far packet keeps its place in the far-jump count, a malformed ahead packet keeps its
//   catch-up, and a malformed eighth far packet still resynchronizes;
// - K: with the pool empty, a first packet is dropped without setting the base, a duplicate stays a
//   duplicate, and an eighth far jump restarts the window empty.
// And, against the sections Playout, Depth-sum limit and Where requests meet, and the interface
// specification, sections FLOW_CONFIG writes and Global counters:
// - a disable keeps the flow's label and depth and ignores the written ones, and a disable of a
//   disabled flow changes nothing, the depth sum included;
// - FLOW_LOST, FLOW_AIS and FLOW_PLAYED for a lost base and a segment with L, kept over a
//   resynchronization;
// - a packet accepted before a disable and rolled back after the flush is counted as flushed, and a
//   flush walk's release and a rolled-back write's release in one cycle each count once (41 waits;
//   which one comes first is read from the block's commit and release signals);
// - with the pool empty, a malformed packet counts only as received and malformed, a late packet only
//   as late, and a good packet in the window as a pool-empty drop;
// - the low-pool rule: with 16 free segments nothing below its depth plays, with 15 free a flow below
//   its depth with a ready base plays, a flow with span 0 is never declared lost, and disabled flows
//   whose flush is held back play nothing.
//
// Apart from the cases, four lines report rules that the frozen RTL does not keep, which do not decide
// the cases' result; make rollback-first, walk-duplicate, first-malformed and unaccepted-last judge them:
// - "rollback first": a rolled-back first packet leaves the flow started, with its base set and its
//   slot empty (section Rollback), so the numbers between it and the next packet are played as AIS;
// - "walk duplicate": a packet for a slot that still waits for the flush walk of a resynchronization
//   is dropped as a duplicate (section Resynchronization);
// - "first malformed": a first packet found malformed at its word 1 (pkt_tlast there, or a pkt_tkeep
//   bit low there) leaves the flow as a rolled-back one does (section Rollback, and the interface
//   specification, section Packet format);
// - "unaccepted last": an eighth far jump that is not accepted, being malformed at its word 1 or finding
//   the pool empty, restarts the window but leaves the last accepted number, so the next packet is a
//   misorder against the last packet that stayed accepted (sections Rollback, Window and drop rules and
//   Resynchronization).
module sequence_rules_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h040;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h400;
  localparam logic [11:0] ADDRESS_FLOW_STATUS = 12'h600;
  localparam logic [11:0] ADDRESS_PLAYED = 12'hA00;
  localparam logic [31:0] ID_VALUE = 32'h4D48_0001;
  localparam int COUNTERS = 16;
  localparam logic [11:0] UNALIGNED [4] = '{12'h006, 12'h402, 12'h602, 12'hA01};
  localparam int EV_RECEIVED = 0;
  localparam int EV_ACCEPTED = 1;
  localparam int EV_DUPLICATE = 2;
  localparam int EV_LATE = 3;
  localparam int EV_MALFORMED = 8;
  localparam int EV_REMOTE = 11;
  localparam int EV_PLAYED = 12;

  logic         clk_pkt = 1'b0;
  logic         clk_odu = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_pkt_n = 1'b0;
  logic         rst_odu_n = 1'b0;
  logic         presetn = 1'b0;
  logic [255:0] pkt_tdata = '0;
  logic [31:0]  pkt_tkeep = '0;
  logic         pkt_tvalid = 1'b0;
  logic         pkt_tlast = 1'b0;
  logic         pkt_tready;
  logic [127:0] odu_data;
  logic         odu_valid;
  logic         odu_ready = 1'b1;
  logic [5:0]   odu_flow;
  logic         odu_sos;
  logic         odu_ais;
  logic         odu_sof;
  logic [3:0]   odu_sof_lane;
  logic         odu_mfs;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  minehead_iwf dut (
    .clk_pkt      (clk_pkt),
    .rst_pkt_n    (rst_pkt_n),
    .pkt_tdata    (pkt_tdata),
    .pkt_tkeep    (pkt_tkeep),
    .pkt_tvalid   (pkt_tvalid),
    .pkt_tlast    (pkt_tlast),
    .pkt_tready   (pkt_tready),
    .clk_odu      (clk_odu),
    .rst_odu_n    (rst_odu_n),
    .odu_data     (odu_data),
    .odu_valid    (odu_valid),
    .odu_ready    (odu_ready),
    .odu_flow     (odu_flow),
    .odu_sos      (odu_sos),
    .odu_ais      (odu_ais),
    .odu_sof      (odu_sof),
    .odu_sof_lane (odu_sof_lane),
    .odu_mfs      (odu_mfs),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_clk     (scan_clk),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Clocks at the specification's periods: clk_pkt 0.941 ns, clk_odu 1.111 ns, pclk 10 ns
  initial begin
    #0.5;
    forever begin
      clk_pkt = 1'b1;
      #0.470;
      clk_pkt = 1'b0;
      #0.471;
    end
  end

  initial begin
    #0.925;
    forever begin
      clk_odu = 1'b1;
      #0.556;
      clk_odu = 1'b0;
      #0.555;
    end
  end

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // Cycle n of clk_pkt runs from rising edge n to rising edge n + 1
  int cycle = -1;

  always @(posedge clk_pkt) begin
    cycle = cycle + 1;
  end

  // Segments taken at the east pins, by flow
  int played [64];

  initial begin
    foreach (played[f]) begin
      played[f] = 0;
    end
  end

  always @(posedge clk_odu) begin
    if (odu_valid === 1'b1 && odu_ready === 1'b1 && odu_sos === 1'b1) begin
      played[odu_flow]++;
    end
  end

  // pkt_tready must never be high while the receiver behind it is in reset
  int ready_in_reset = 0;

  always @(negedge clk_pkt) begin
    if (pkt_tready === 1'b1 && dut.u_receiver.reset === 1'b1) begin
      ready_in_reset++;
    end
  end

  int passed = 0;
  int failed = 0;
  int errors = 0;  // errors outside the cases' own checks: a failed APB access or pkt_tready low

  function automatic void judge(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic void error(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // APB master, driving 1 ns after the rising edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic slave_error);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 3000) begin
        error($sformatf("APB access to %03h never ends", address));
        break;
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic slave_error;
    apb_access(1'b1, address, data, ignored, slave_error);
    if (slave_error !== 1'b0) begin
      error($sformatf("write of %08h to %03h ends with pslverr %b", data, address, slave_error));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic slave_error;
    apb_access(1'b0, address, '0, data, slave_error);
    if (slave_error !== 1'b0) begin
      error($sformatf("read of %03h ends with pslverr %b", address, slave_error));
    end
  endtask

  function automatic logic [31:0] config_word(input bit enable, input int depth, input logic [19:0] label);
    return {enable, 3'b000, 4'(depth), 4'b0000, label};
  endfunction

  function automatic logic [19:0] label_of(input int flow);
    return 20'h2_0000 + 20'(flow * 977);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_pkt);
  endtask

  // One packet of `words` words (the header is word 0). keep_word and keep_value replace pkt_tkeep on one
  // word, last_word carries pkt_tlast (the last word if negative), pkt_tvalid is low for gap_cycles after
  // word gap_after, and control_high is control word bits 31:28.
  task automatic send(input logic [19:0] label, input logic [15:0] number, input int words = 5,
                      input int keep_word = -1, input logic [31:0] keep_value = '1, input int last_word = -1,
                      input int gap_after = -1, input int gap_cycles = 0, input logic [3:0] control_high = 4'd0,
                      input bit remote = 1'b0, input bit invalid = 1'b0);
    if (last_word < 0) begin
      last_word = words - 1;
    end
    @(negedge clk_pkt);
    for (int w = 0; w < words; w++) begin
      if (pkt_tready !== 1'b1) begin
        error($sformatf("pkt_tready low at word %0d of packet %0d", w, number));
      end
      pkt_tvalid = 1'b1;
      pkt_tkeep = (w == keep_word) ? keep_value : '1;
      pkt_tlast = (w == last_word);
      if (w == 0) begin
        pkt_tdata = '0;
        pkt_tdata[255:236] = label;
        pkt_tdata[223:220] = control_high;
        pkt_tdata[218] = remote;
        pkt_tdata[219] = invalid;
        pkt_tdata[207:192] = number;
      end
      else begin
        pkt_tdata = {8{8'(w), 8'h5A, number}};
      end
      @(negedge clk_pkt);
      if (w == gap_after) begin
        pkt_tvalid = 1'b0;
        pkt_tlast = 1'b0;
        repeat (gap_cycles) @(negedge clk_pkt);
      end
    end
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
    pkt_tkeep = '0;
    pkt_tdata = '0;
  endtask

  // Global counters before and after a case
  logic [31:0] counts_before [COUNTERS];
  logic [31:0] counts_after [COUNTERS];

  task automatic read_counters(output logic [31:0] value [COUNTERS]);
    for (int n = 0; n < COUNTERS; n++) begin
      register_read(ADDRESS_COUNTER + 12'(4 * n), value[n]);
    end
  endtask

  function automatic string moved_text();
    string text;
    text = "";
    for (int n = 0; n < COUNTERS; n++) begin
      if (counts_after[n] != counts_before[n]) begin
        text = {text, $sformatf(" %0d%+0d", n, int'(counts_after[n] - counts_before[n]))};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // Whether the counters moved by exactly the listed events, one per entry, without judging a case
  task automatic compare_counters(input int events [$], output bit ok);
    int want [COUNTERS];
    foreach (want[n]) begin
      want[n] = 0;
    end
    foreach (events[i]) begin
      want[events[i]]++;
    end
    read_counters(counts_after);
    ok = 1;
    for (int n = 0; n < COUNTERS; n++) begin
      if (int'(counts_after[n] - counts_before[n]) != want[n]) begin
        ok = 0;
      end
    end
  endtask

  // The case passes if the counters moved by exactly the listed events, one per entry
  task automatic judge_counters(input string what, input int events [$]);
    int want [COUNTERS];
    bit ok;
    foreach (want[n]) begin
      want[n] = 0;
    end
    foreach (events[i]) begin
      want[events[i]]++;
    end
    read_counters(counts_after);
    ok = 1;
    for (int n = 0; n < COUNTERS; n++) begin
      if (int'(counts_after[n] - counts_before[n]) != want[n]) begin
        ok = 0;
      end
    end
    judge(ok, $sformatf("%s: counters moved%s", what, moved_text()));
    counts_before = counts_after;
  endtask

  localparam logic [11:0] ADDRESS_BOUND = 12'h004;
  localparam logic [11:0] ADDRESS_LOST = 12'h800;
  localparam logic [11:0] ADDRESS_AIS = 12'h900;
  localparam int EV_AHEAD = 4;
  localparam int EV_POOL = 5;
  localparam int EV_MISORDER = 9;
  localparam int EV_RESYNC = 10;
  localparam int EV_FLUSHED = 15;

  int played_ais [64];
  initial foreach (played_ais[f]) played_ais[f] = 0;
  always @(posedge clk_odu) begin
    if (odu_valid === 1'b1 && odu_ready === 1'b1 && odu_sos === 1'b1 && odu_ais === 1'b1) begin
      played_ais[odu_flow]++;
    end
  end

  task automatic enable_flow(input int f, input int depth);
    register_write(ADDRESS_CONFIG + 12'(4 * f), config_word(1'b1, depth, label_of(f)));
  endtask

  task automatic far_run(input int f, input int first, input int count);
    for (int i = 0; i < count; i++) begin
      send(label_of(f), 16'(first + i));
    end
  endtask

  task automatic flow_status(input int f, output logic [31:0] data);
    register_read(ADDRESS_FLOW_STATUS + 12'(4 * f), data);
  endtask

  // Stream of short packets, meetings of the flush walk's and a write's releases, the cycles of a
  // commit and of a release, and the cycle in which flow 41's enable falls
  bit stream_on = 1'b0;
  int meet_cycles = 0;
  int fall_cycle_41 = -1;

  always @(posedge clk_pkt) begin
    if (dut.u_buffer.flush_release_valid === 1'b1 && dut.u_buffer.release_flushed === 1'b1) begin
      meet_cycles++;
    end
  end

  int op_cycle = -1;
  int release_cycle = -1;
  always @(posedge clk_pkt) begin
    if (dut.u_sequence.op_commit === 1'b1) op_cycle = cycle;
    if (dut.u_sequence.packet_release === 1'b1) release_cycle = cycle;
  end

  always @(negedge dut.u_registers.flow_enable[41]) begin
    fall_cycle_41 = cycle;
  end

  // Fill the windows of flows first to last up to span target, reading FLOW_STATUS each round
  task automatic fill_windows(input int first, input int last, input int target, input bit unused);
    logic [31:0] st;
    logic [31:0] pool;
    bit any;
    for (int round = 0; round < 40; round++) begin
      any = 0;
      for (int f = first; f <= last; f++) begin
        flow_status(f, st);
        if (st[24] == 1'b0) begin
          for (int i = 0; i < target; i++) send(label_of(f), 16'(i));
          any = 1;
        end
        else if (int'(st[20:16]) < target) begin
          for (int i = int'(st[20:16]); i < target; i++) send(label_of(f), 16'(int'(st[15:0]) + i));
          any = 1;
        end
      end
      wait_cycles(60);
      register_read(ADDRESS_STATUS, pool);
      if (!any || pool[8:0] == 9'd0) break;
    end
  endtask

  // Lines "rollback first", "walk duplicate", "first malformed" and "unaccepted last"
  string rollback_line = "";
  string walk_line = "";
  string first_malformed_line = "";
  string unaccepted_text = "";
  int unaccepted_bad = 0;
  int unaccepted_checks = 0;

  // One check of the line "unaccepted last"
  function automatic void unaccepted_note(input bit ok, input string what);
    unaccepted_checks++;
    if (!ok) unaccepted_bad++;
    unaccepted_text = {unaccepted_text, unaccepted_text == "" ? "" : "; ", ok ? "" : "WRONG ", what};
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] lost;
    $assertoff(0, dut);
    #100;
    rst_pkt_n = 1'b1;
    rst_odu_n = 1'b1;
    presetn = 1'b1;
    $asserton(0, dut);
    wait_cycles(100);
    register_write(ADDRESS_BOUND, 32'd100);
    // Flow disable and flush, the pool reserve and the low-pool rule, the depth sum after disables, and
    // the per-flow, flushed and pool-empty counters

    // P1: a disable keeps label and depth and ignores the written ones (FLOW_CONFIG writes), and a
    // disable of a disabled flow succeeds and changes nothing, the depth sum included
    begin
      logic [31:0] status;
      logic slave_error;
      enable_flow(38, 3);
      register_read(ADDRESS_STATUS, status);
      register_write(ADDRESS_CONFIG + 12'(4 * 38), config_word(1'b0, 7, 20'h5_5555));
      register_read(ADDRESS_CONFIG + 12'(4 * 38), data);
      judge(data == config_word(1'b0, 3, label_of(38)),
            $sformatf("disable written with depth 7 and another label: FLOW_CONFIG[38] %08h, expected %08h", data,
                      config_word(1'b0, 3, label_of(38))));
      apb_access(1'b1, ADDRESS_CONFIG + 12'(4 * 38), config_word(1'b0, 3, label_of(38)), data, slave_error);
      register_read(ADDRESS_STATUS, data);
      judge(slave_error === 1'b0 && data[23:16] == status[23:16] - 8'd3,
            $sformatf("disable of the disabled flow 38: pslverr %b, depth sum %0d, expected %0d", slave_error,
                      data[23:16], status[23:16] - 8'd3));
    end

    // P2: per-flow counters. L set is AIS, not lost; a missing base is lost and AIS; a
    // resynchronization keeps the three counters (they are cleared only by an enable)
    begin
      logic [31:0] ais;
      logic [31:0] played_count;
      enable_flow(39, 1);
      send(label_of(39), 16'd100);
      send(label_of(39), 16'd101, .invalid(1'b1));
      send(label_of(39), 16'd103);
      wait_cycles(200);
      register_read(ADDRESS_LOST + 12'(4 * 39), lost);
      register_read(ADDRESS_AIS + 12'(4 * 39), ais);
      register_read(ADDRESS_PLAYED + 12'(4 * 39), played_count);
      judge(lost == 1 && ais == 2 && played_count == 4,
            $sformatf("100, 101 with L, 103 at depth 1: FLOW_LOST %0d, FLOW_AIS %0d, FLOW_PLAYED %0d, expected 1, 2, 4",
                      lost, ais, played_count));
      far_run(39, 30000, 8);
      wait_cycles(200);
      register_read(ADDRESS_LOST + 12'(4 * 39), lost);
      register_read(ADDRESS_AIS + 12'(4 * 39), ais);
      register_read(ADDRESS_PLAYED + 12'(4 * 39), played_count);
      judge(lost == 1 && ais == 2 && played_count == 5,
            $sformatf("after a resynchronization at 30007: FLOW_LOST %0d, FLOW_AIS %0d, FLOW_PLAYED %0d, expected 1, 2, 5",
                      lost, ais, played_count));
    end

    // P3: a packet accepted before a disable and rolled back after the flush has cleared its slot:
    // its segment is freed and counted as flushed (Global counters, counter 15)
    begin
      logic [31:0] status;
      enable_flow(40, 15);
      for (int i = 0; i < 3; i++) send(label_of(40), 16'(i));
      wait_cycles(60);
      read_counters(counts_before);
      fork
        send(label_of(40), 16'd3, 5, -1, '1, -1, 2, 1500);
        begin
          wait_cycles(60);
          register_write(ADDRESS_CONFIG + 12'(4 * 40), config_word(1'b0, 15, label_of(40)));
        end
      join
      wait_cycles(200);
      judge_counters("flow 40 holding 3, packet 3 with a gap after word 2, disable in the gap",
                     '{EV_RECEIVED, EV_MALFORMED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED});
      register_read(ADDRESS_STATUS, status);
      judge(status[8:0] == 9'd256, $sformatf("pool after the flush: %0d free, expected 256", status[8:0]));
    end

    // P4: a flush walk's release and a rolled-back write's release in one cycle each count once
    // (counter 15, and Where requests meet). Flow 41 holds 4 segments; its packet 4 is accepted,
    // then waits after word 2, the disable lands in the wait, and the wait ends at 41 offsets
    // around the walk, so the rollback's release meets the walk's.
    begin
      logic [31:0] status;
      int bad;
      int start_cycle;
      int landing;
      int after_flush;
      int left_to_collisions;
      bit ok;
      string first_bad;
      bad = 0;
      after_flush = 0;
      left_to_collisions = 0;
      first_bad = "";
      meet_cycles = 0;
      // Cycles from the start of a disable write to its landing in the register file
      enable_flow(41, 15);
      start_cycle = cycle;
      register_write(ADDRESS_CONFIG + 12'(4 * 41), config_word(1'b0, 15, label_of(41)));
      landing = fall_cycle_41 - start_cycle;
      wait_cycles(100);
      for (int step = 0; step <= 40; step++) begin
        enable_flow(41, 15);
        for (int i = 0; i < 4; i++) send(label_of(41), 16'(100 * step + i));
        wait_cycles(40);
        read_counters(counts_before);
        fork
          register_write(ADDRESS_CONFIG + 12'(4 * 41), config_word(1'b0, 15, label_of(41)));
          send(label_of(41), 16'(100 * step + 4), 5, -1, '1, -1, 2, landing - 10 + step);
        join
        wait_cycles(200);
        // The rolled-back segment is counted as flushed if its release comes after the flush, and not if
        // it comes before the disable. A release from the disable's cycle to the flush's is left to the
        // collisions test's line "rollback flush", since the frozen RTL does not count it as the
        // specification does.
        if (release_cycle > op_cycle) begin
          compare_counters('{EV_RECEIVED, EV_MALFORMED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED}, ok);
          after_flush++;
        end
        else if (release_cycle < fall_cycle_41) begin
          compare_counters('{EV_RECEIVED, EV_MALFORMED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED}, ok);
        end
        else begin
          read_counters(counts_after);
          ok = 1;
          left_to_collisions++;
        end
        register_read(ADDRESS_STATUS, status);
        if (!ok || status[8:0] != 9'd256) begin
          bad++;
          if (first_bad == "")
            first_bad = $sformatf("wait %0d: counters moved%s, %0d free, release %0s the flush", landing - 10 + step,
                                  moved_text(), status[8:0], release_cycle > op_cycle ? "after" : "before");
        end
      end
      judge(bad == 0 && meet_cycles > 0 && after_flush > 0 && after_flush + left_to_collisions < 41,
            $sformatf("disable against a rolled-back packet of a flow holding 4, 41 waits: %0d wrong (%s), %0d released after the flush, %0d between the disable and the flush (not judged here), walk and write releases met in %0d cycles (landing %0d cycles)",
                      bad, first_bad, after_flush, left_to_collisions, meet_cycles, landing));
      read_counters(counts_before);
    end

    // P5: pool-empty drops. 16 flows at depth 1 fill the pool with the egress stopped; flow 37 holds
    // its base. Then a malformed packet in the window counts only in 0 and 8, a late packet only as late,
    // and a good packet in the window as a pool-empty drop (Window and drop rules, Global counters).
    begin
      logic [31:0] status;
      int base37;
      odu_ready = 1'b0;
      enable_flow(37, 1);
      send(label_of(37), 16'd500);
      for (int f = 20; f < 36; f++) enable_flow(f, 1);
      fill_windows(20, 35, 16, 0);
      register_read(ADDRESS_STATUS, status);
      judge(status[8:0] == 9'd0, $sformatf("pool filled: %0d free", status[8:0]));
      flow_status(37, data);
      base37 = int'(data[15:0]);
      read_counters(counts_before);
      send(label_of(37), 16'(base37 + 2), 3);
      wait_cycles(60);
      judge_counters("malformed packet in the window with the pool empty", '{EV_RECEIVED, EV_MALFORMED});
      send(label_of(37), 16'(base37 - 5));
      wait_cycles(60);
      judge_counters("late packet with the pool empty", '{EV_RECEIVED, EV_LATE});
      send(label_of(37), 16'(base37 + 3));
      wait_cycles(60);
      judge_counters("good packet in the window with the pool empty", '{EV_RECEIVED, EV_POOL});
      for (int f = 20; f < 38; f++)
        register_write(ADDRESS_CONFIG + 12'(4 * f), config_word(1'b0, 1, label_of(f)));
      odu_ready = 1'b1;
      wait_cycles(3000);
      read_counters(counts_before);
    end

    // P6: the low-pool rule (Playout). Flows 20 to 33 at depth 1 fill their windows with the egress
    // stopped, then are disabled while a stream of short packets holds their flush walks back, so
    // their 224 segments stay in the pool. Flow 34 is started with an empty window, flows 35 at depth
    // 9 and 37 at depth 15 hold segments below their depth with ready bases, and flow 36 at depth 2
    // has played 0 and 1 and holds 3, with its base 2 missing at span 2, under the depth + 1 that
    // declares a base lost. With 16 free the pool is not low and nothing of 34 to 37 may play or be
    // declared lost; with 15 free it is low, so a flow below its depth with span >= 1 is played, flow
    // 36's base is declared lost, but a flow with span 0 never is.
    for (int free_wanted = 16; free_wanted >= 15; free_wanted--) begin
      logic [31:0] status;
      logic [31:0] played_before [44];
      logic [31:0] played_after [44];
      logic [31:0] lost34;
      logic [31:0] lost36_before;
      logic [31:0] lost36;
      int below;
      int disabled_played;
      bit flushing_all;
      enable_flow(34, 1);
      send(label_of(34), 16'd700);
      enable_flow(36, 2);
      send(label_of(36), 16'd0);
      send(label_of(36), 16'd1);
      send(label_of(36), 16'd3);
      wait_cycles(100);
      register_read(ADDRESS_LOST + 12'(4 * 36), lost36_before);
      odu_ready = 1'b0;
      for (int f = 20; f < 34; f++) enable_flow(f, 1);
      enable_flow(35, 9);
      enable_flow(37, 15);
      fill_windows(20, 33, 16, 0);
      for (int i = 0; i < 8; i++) send(label_of(35), 16'(i));
      wait_cycles(60);
      register_read(ADDRESS_STATUS, status);
      for (int i = 0; i < int'(status[8:0]) - free_wanted; i++) send(label_of(37), 16'(i));
      wait_cycles(60);
      register_read(ADDRESS_STATUS, status);
      judge(status[8:0] == 9'(free_wanted), $sformatf("setup: %0d free, wanted %0d", status[8:0], free_wanted));
      read_counters(counts_before);
      stream_on = 1;
      fork
        while (stream_on) send(20'hABCDE, 16'd1, 2);
      join_none
      wait_cycles(40);
      for (int f = 20; f < 34; f++)
        register_write(ADDRESS_CONFIG + 12'(4 * f), config_word(1'b0, 1, label_of(f)));
      flushing_all = 1;
      for (int f = 20; f < 34; f++) begin
        flow_status(f, data);
        if (data[26] !== 1'b1) flushing_all = 0;
      end
      for (int f = 20; f < 38; f++) register_read(ADDRESS_PLAYED + 12'(4 * f), played_before[f]);
      odu_ready = 1'b1;
      wait_cycles(3000);
      for (int f = 20; f < 38; f++) register_read(ADDRESS_PLAYED + 12'(4 * f), played_after[f]);
      register_read(ADDRESS_LOST + 12'(4 * 34), lost34);
      register_read(ADDRESS_LOST + 12'(4 * 36), lost36);
      register_read(ADDRESS_STATUS, status);
      below = int'(played_after[35] - played_before[35]) + int'(played_after[36] - played_before[36]) +
              int'(played_after[37] - played_before[37]);
      disabled_played = 0;
      for (int f = 20; f < 34; f++) disabled_played += int'(played_after[f] - played_before[f]);
      if (free_wanted == 16)
        judge(flushing_all && below == 0 && played_after[34] == played_before[34] && disabled_played == 0 &&
              status[8:0] == 9'd16 && lost36 == lost36_before,
              $sformatf("16 free, flushes held (all flushing %b): flows below depth played %0d, span-0 flow played %0d, disabled flows played %0d, %0d free, flow 36 declared %0d lost; expected 0, 0, 0, 16, 0",
                        flushing_all, below, played_after[34] - played_before[34], disabled_played, status[8:0],
                        lost36 - lost36_before));
      else
        judge(flushing_all && below >= 1 && played_after[34] == played_before[34] && lost34 == 0 &&
              disabled_played == 0 && status[8:0] >= 9'd16 && lost36 == lost36_before + 1,
              $sformatf("15 free, flushes held (all flushing %b): flows below depth played %0d, span-0 flow played %0d (FLOW_LOST %0d), disabled flows played %0d, %0d free, flow 36 declared %0d lost; expected >= 1, 0, 0, 0, >= 16, 1",
                        flushing_all, below, played_after[34] - played_before[34], lost34, disabled_played, status[8:0],
                        lost36 - lost36_before));
      stream_on = 0;
      wait fork;
      wait_cycles(1500);
      begin
        bit ok;
        int stream_packets;
        read_counters(counts_after);
        stream_packets = int'(counts_after[EV_MALFORMED] - counts_before[EV_MALFORMED]);
        ok = int'(counts_after[EV_FLUSHED] - counts_before[EV_FLUSHED]) == 224 &&
             int'(counts_after[EV_RECEIVED] - counts_before[EV_RECEIVED]) == stream_packets;
        judge(ok, $sformatf("(%0d free) after the stream: counter 15 moved %0d, expected 224 (counters moved%s)",
                            free_wanted, int'(counts_after[EV_FLUSHED] - counts_before[EV_FLUSHED]), moved_text()));
      end
      for (int f = 34; f < 38; f++)
        register_write(ADDRESS_CONFIG + 12'(4 * f), config_word(1'b0, 1, label_of(f)));
      wait_cycles(500);
      register_read(ADDRESS_STATUS, status);
      judge(status[8:0] == 9'd256, $sformatf("(%0d free) pool after every flush: %0d free", free_wanted, status[8:0]));
    end

    // Leave every added flow disabled for the cases below
    for (int f = 20; f < 44; f++)
      register_write(ADDRESS_CONFIG + 12'(4 * f), config_word(1'b0, 1, label_of(f)));
    wait_cycles(500);
    begin
      logic [31:0] status;
      register_read(ADDRESS_STATUS, status);
      judge(status[8:0] == 9'd256 && status[23:16] == 8'd0,
            $sformatf("added cases end with %0d free and depth sum %0d", status[8:0], status[23:16]));
    end
    read_counters(counts_before);


    // Line "rollback first": a rolled-back first packet leaves the flow started, base set, slot empty
    // (Rollback), so that 1003 at depth 1 then plays 1000 to 1002 as AIS
    begin
      logic [31:0] status;
      enable_flow(12, 1);
      read_counters(counts_before);
      send(label_of(12), 16'd1000, 3);
      wait_cycles(60);
      judge_counters("first packet 1000 of flow 12 malformed (pkt_tlast on word 2)", '{EV_RECEIVED, EV_MALFORMED});
      flow_status(12, status);
      send(label_of(12), 16'd1003);
      wait_cycles(300);
      register_read(ADDRESS_LOST + 12'(4 * 12), lost);
      rollback_line = $sformatf("%s, FLOW_STATUS[12] %08h after the rollback (started %b, base %0d; started 1, base 1000 wanted), then 1003 at depth 1: %0d played, %0d AIS, FLOW_LOST %0d (4, 3 and 3 wanted)",
                                (status[24] == 1'b1 && status[15:0] == 16'd1000 && status[20:16] == 5'd0 &&
                                 played[12] == 4 && played_ais[12] == 3 && lost == 3) ? "PASS" : "FAIL",
                                status, status[24], status[15:0], played[12], played_ais[12], lost);
      read_counters(counts_before);
    end

    // Line "walk duplicate": a packet for a slot still waiting for the flush walk is a duplicate
    // (Resynchronization, counter 2)
    begin
      enable_flow(13, 15);
      for (int i = 0; i < 14; i++) send(label_of(13), 16'(i));
      wait_cycles(60);
      far_run(13, 40000, 7);
      wait_cycles(60);
      read_counters(counts_before);
      send(label_of(13), 16'd40007);
      send(label_of(13), 16'd40013);
      wait_cycles(200);
      begin
        bit ok;
        compare_counters('{EV_RECEIVED, EV_RECEIVED, EV_ACCEPTED, EV_DUPLICATE, EV_RESYNC,
                           EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED,
                           EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED}, ok);
        walk_line = $sformatf("%s, eighth far packet 40007 of flow 13 with its old slots 0 to 13 held, 40013 right behind it: counters moved%s (0+2 1+1 2+1 10+1 15+14 wanted)",
                              ok ? "PASS" : "FAIL", moved_text());
        counts_before = counts_after;
      end
    end

    // Line "first malformed": a first packet malformed at its word 1 is decided as if well formed and
    // undone as a rollback, so the flow is started with its base set and its slot empty (Rollback), and
    // the next packet at depth 1 plays the first one's number as AIS. Flow 42 gets pkt_tlast on word 1,
    // flow 43 pkt_tkeep bit 0 low on word 1 and pkt_tlast on word 4.
    begin
      logic [31:0] status [2];
      logic [31:0] lost_of [2];
      int played_before [2];
      int ais_before [2];
      bit counters_ok;
      bit ok;
      enable_flow(42, 1);
      enable_flow(43, 1);
      played_before[0] = played[42];
      played_before[1] = played[43];
      ais_before[0] = played_ais[42];
      ais_before[1] = played_ais[43];
      read_counters(counts_before);
      send(label_of(42), 16'd2000, 2);
      send(label_of(43), 16'd3000, 5, 1, 32'hFFFF_FFFE);
      wait_cycles(100);
      compare_counters('{EV_RECEIVED, EV_RECEIVED, EV_MALFORMED, EV_MALFORMED}, counters_ok);
      counts_before = counts_after;
      flow_status(42, status[0]);
      flow_status(43, status[1]);
      send(label_of(42), 16'd2001);
      send(label_of(43), 16'd3001);
      wait_cycles(300);
      register_read(ADDRESS_LOST + 12'(4 * 42), lost_of[0]);
      register_read(ADDRESS_LOST + 12'(4 * 43), lost_of[1]);
      ok = counters_ok;
      for (int i = 0; i < 2; i++) begin
        ok = ok && status[i][24] == 1'b1 && status[i][15:0] == 16'(2000 + 1000 * i) && status[i][20:16] == 5'd0
             && played[42 + i] - played_before[i] == 2 && played_ais[42 + i] - ais_before[i] == 1 && lost_of[i] == 1;
      end
      first_malformed_line = $sformatf("%s, first packets 2000 of flow 42 (pkt_tlast on word 1) and 3000 of flow 43 (pkt_tkeep bit 0 low on word 1) counted as received and malformed only: %s; FLOW_STATUS %08h and %08h (started 1, span 0, bases 2000 and 3000 wanted); then 2001 and 3001 at depth 1: played %0d and %0d, AIS %0d and %0d, FLOW_LOST %0d and %0d (2, 1 and 1 wanted for each)",
                                       ok ? "PASS" : "FAIL", counters_ok ? "yes" : "no", status[0], status[1],
                                       played[42] - played_before[0], played[43] - played_before[1],
                                       played_ais[42] - ais_before[0], played_ais[43] - ais_before[1], lost_of[0], lost_of[1]);
      register_write(ADDRESS_CONFIG + 12'(4 * 42), config_word(1'b0, 1, label_of(42)));
      register_write(ADDRESS_CONFIG + 12'(4 * 43), config_word(1'b0, 1, label_of(43)));
      wait_cycles(200);
      read_counters(counts_before);
    end

    // Line "unaccepted last", first part: an eighth far jump malformed at its word 1 resynchronizes the
    // flow, is not accepted, and leaves the last accepted number at s + 1, so that N + 1 is a misorder.
    // Flow 42 gets pkt_tlast on word 1, flow 43 pkt_tkeep bit 0 low on word 1.
    for (int i = 0; i < 2; i++) begin
      bit ok;
      logic [31:0] status;
      int s0;
      int n;
      s0 = 5000 + 1000 * i;
      n = s0 + 30000;
      enable_flow(42 + i, 15);
      send(label_of(42 + i), 16'(s0));
      send(label_of(42 + i), 16'(s0 + 1));
      far_run(42 + i, n - 7, 7);
      wait_cycles(100);
      read_counters(counts_before);
      if (i == 0) send(label_of(42), 16'(n), 2);
      else send(label_of(43), 16'(n), 5, 1, 32'hFFFF_FFFE);
      wait_cycles(200);
      flow_status(42 + i, status);
      send(label_of(42 + i), 16'(n + 1));
      wait_cycles(100);
      compare_counters('{EV_RECEIVED, EV_MALFORMED, EV_RESYNC, EV_FLUSHED, EV_FLUSHED,
                         EV_RECEIVED, EV_ACCEPTED, EV_MISORDER}, ok);
      unaccepted_note(ok && status[24] == 1'b1 && status[15:0] == 16'(n) && status[20:16] == 5'd0,
                      $sformatf("flow %0d holding %0d and %0d, seven far jumps, eighth %0d with %s: FLOW_STATUS %08h (started 1, base %0d, span 0 wanted), then %0d: counters moved%s (0+2 1+1 8+1 9+1 10+1 15+2 wanted)",
                                42 + i, s0, s0 + 1, n, i == 0 ? "pkt_tlast on word 1" : "pkt_tkeep bit 0 low on word 1",
                                status, n, n + 1, moved_text()));
      counts_before = counts_after;
      register_write(ADDRESS_CONFIG + 12'(4 * (42 + i)), config_word(1'b0, 1, label_of(42 + i)));
      wait_cycles(200);
      read_counters(counts_before);
    end

    // C: d = b exactly is ahead within the bound and starts a catch-up (Window and drop rules)
    begin
      enable_flow(4, 1);
      send(label_of(4), 16'd1000);
      wait_cycles(80);
      read_counters(counts_before);
      send(label_of(4), 16'd1101);
      wait_cycles(2500);
      register_read(ADDRESS_LOST + 12'(4 * 4), lost);
      judge(lost == 101 && played[4] == 102,
            $sformatf("base 1001, 1101 with bound 100: FLOW_LOST %0d, played %0d; expected 101 lost (catch-up to 1101)", lost, played[4]));
    end

    // D: 65536 - d = b exactly is late within the bound and clears the far count (Resynchronization)
    begin
      enable_flow(5, 1);
      send(label_of(5), 16'd1000);
      wait_cycles(80);
      far_run(5, 20000, 7);
      wait_cycles(40);
      read_counters(counts_before);
      send(label_of(5), 16'd901);
      send(label_of(5), 16'd20007);
      wait_cycles(80);
      judge_counters("7 far, 901 (100 behind base 1001, bound 100), 1 far: no resync",
                     '{EV_RECEIVED, EV_RECEIVED, EV_LATE, EV_AHEAD});
    end

    // E: ahead within the bound clears the far count
    begin
      enable_flow(6, 15);
      send(label_of(6), 16'd1000);
      wait_cycles(80);
      far_run(6, 20000, 7);
      wait_cycles(40);
      read_counters(counts_before);
      send(label_of(6), 16'd1050);
      send(label_of(6), 16'd20007);
      wait_cycles(600);
      data = counts_before[EV_RESYNC];
      read_counters(counts_after);
      judge(counts_after[EV_RESYNC] == data,
            $sformatf("7 far, 1050 ahead within, 1 far: %0d resyncs, expected 0", counts_after[EV_RESYNC] - data));
    end

    // F: a duplicate clears the far count
    begin
      enable_flow(7, 15);
      send(label_of(7), 16'd1000);
      wait_cycles(80);
      far_run(7, 20000, 7);
      wait_cycles(40);
      read_counters(counts_before);
      send(label_of(7), 16'd1000);
      send(label_of(7), 16'd20007);
      wait_cycles(80);
      judge_counters("7 far, a duplicate, 1 far: no resync", '{EV_RECEIVED, EV_RECEIVED, EV_DUPLICATE, EV_AHEAD});
    end

    // G: an eighth far jump that finds the flush engine busy leaves the count at 7, the ninth resyncs
    begin
      enable_flow(8, 15);
      enable_flow(9, 15);
      for (int i = 0; i < 14; i++) send(label_of(8), 16'(i));
      send(label_of(9), 16'd5000);
      wait_cycles(60);
      far_run(8, 40000, 7);
      far_run(9, 30000, 7);
      wait_cycles(60);
      read_counters(counts_before);
      send(label_of(8), 16'd40007);
      send(label_of(9), 16'd30007);
      wait_cycles(200);
      send(label_of(9), 16'd30008);
      wait_cycles(200);
      data = counts_before[EV_RESYNC];
      read_counters(counts_after);
      judge(counts_after[EV_RESYNC] - data == 2,
            $sformatf("eighth far of flow 9 while flow 8's walk runs, then a ninth: %0d resyncs, expected 2 (counters moved%s)",
                      counts_after[EV_RESYNC] - data, moved_text()));
    end

    // H: a rollback after advances leaves the span at the highest accepted offset left plus one
    begin
      enable_flow(11, 3);
      send(label_of(11), 16'd100);
      send(label_of(11), 16'd102);
      send(label_of(11), 16'd103);
      wait_cycles(100);
      send(label_of(11), 16'd104, 5, -1, '1, -1, 2, 300);
      wait_cycles(200);
      flow_status(11, data);
      judge(played[11] == 3 && data[15:0] == 16'd103 && data[20:16] == 5'd1,
            $sformatf("104 rolled back after two advances: %0d played, FLOW_STATUS base %0d span %0d; expected 3 played, base 103 span 1",
                      played[11], data[15:0], data[20:16]));
    end

    // I: the resynchronizing packet is not a misorder
    begin
      enable_flow(14, 2);
      send(label_of(14), 16'd10);
      send(label_of(14), 16'd11);
      wait_cycles(80);
      far_run(14, 20000, 7);
      wait_cycles(60);
      read_counters(counts_before);
      send(label_of(14), 16'd20007);
      wait_cycles(100);
      judge_counters("eighth far packet, walk of one slot", '{EV_RECEIVED, EV_ACCEPTED, EV_RESYNC, EV_FLUSHED});
    end

    // J: d = 32768 is late (far late beyond the bound)
    begin
      enable_flow(10, 15);
      send(label_of(10), 16'd1000);
      wait_cycles(60);
      read_counters(counts_before);
      send(label_of(10), 16'd33768);
      wait_cycles(60);
      judge_counters("d = 32768", '{EV_RECEIVED, EV_LATE});
    end

    // L: an ahead packet with a smaller d leaves the catch-up target where it is (Catch-up)
    begin
      enable_flow(15, 1);
      send(label_of(15), 16'd1000);
      wait_cycles(80);
      send(label_of(15), 16'd1081);
      send(label_of(15), 16'd1041);
      wait_cycles(2000);
      register_read(ADDRESS_LOST + 12'(4 * 15), lost);
      judge(lost == 81, $sformatf("base 1001, 1081 then 1041 ahead: FLOW_LOST %0d, expected 81 (catch-up to 1081)", lost));
    end

    // M: a malformed far packet keeps its place in the far count, and a malformed ahead packet keeps
    // its catch-up (Rollback)
    begin
      enable_flow(16, 15);
      send(label_of(16), 16'd1000);
      wait_cycles(60);
      read_counters(counts_before);
      far_run(16, 20000, 3);
      send(label_of(16), 16'd20003, 3);
      far_run(16, 20004, 4);
      wait_cycles(200);
      judge_counters("3 far, 1 far malformed, 4 far: the last is the eighth and resyncs",
                     '{EV_RECEIVED, EV_RECEIVED, EV_RECEIVED, EV_RECEIVED, EV_RECEIVED, EV_RECEIVED, EV_RECEIVED,
                       EV_RECEIVED, EV_MALFORMED, EV_AHEAD, EV_AHEAD, EV_AHEAD, EV_AHEAD, EV_AHEAD, EV_AHEAD,
                       EV_ACCEPTED, EV_RESYNC, EV_FLUSHED});
      enable_flow(17, 1);
      send(label_of(17), 16'd1000);
      wait_cycles(80);
      send(label_of(17), 16'd1051, 3);
      wait_cycles(1500);
      register_read(ADDRESS_LOST + 12'(4 * 17), lost);
      judge(lost == 51, $sformatf("base 1001, malformed 1051 ahead: FLOW_LOST %0d, expected 51 (catch-up kept)", lost));
      enable_flow(18, 15);
      send(label_of(18), 16'd1000);
      wait_cycles(60);
      far_run(18, 20000, 7);
      wait_cycles(60);
      read_counters(counts_before);
      send(label_of(18), 16'd20007, 3);
      wait_cycles(200);
      judge_counters("eighth far packet malformed: resync counted, its segment rolled back",
                     '{EV_RECEIVED, EV_MALFORMED, EV_RESYNC, EV_FLUSHED});
      flow_status(18, data);
      judge(data[24] == 1'b1 && data[15:0] == 16'd20007 && data[20:16] == 5'd0,
            $sformatf("FLOW_STATUS[18]: %08h, expected started, base 20007, span 0", data));
    end

    // K: pool-empty drops: a first packet does not set the base, a duplicate stays a duplicate, and an
    // eighth far jump restarts the window empty (Window and drop rules, Rollback, Resynchronization)
    // The earlier cases' flows are disabled first, so that the depth sum leaves room for 16 flows at
    // depth 14
    begin
      bit any;
      logic [31:0] status;
      for (int f = 4; f <= 18; f++) begin
        register_write(ADDRESS_CONFIG + 12'(4 * f), config_word(1'b0, 1, label_of(f)));
      end
      wait_cycles(2000);
      register_read(ADDRESS_STATUS, status);
      judge(status[23:16] == 8'd0 && status[8:0] == 9'd256,
            $sformatf("earlier flows disabled: STATUS %08h, depth sum %0d, %0d free", status, status[23:16], status[8:0]));
      odu_ready = 1'b0;
      for (int f = 20; f < 36; f++) begin
        enable_flow(f, 14);
      end
      for (int round = 0; round < 40; round++) begin
        any = 0;
        for (int f = 20; f < 36; f++) begin
          flow_status(f, data);
          if (data[20:16] < 5'd16) begin
            send(label_of(f), data[24] ? 16'(data[15:0] + 16'(data[20:16])) : 16'd0);
            any = 1;
          end
        end
        wait_cycles(40);
        register_read(ADDRESS_STATUS, status);
        if (status[8:0] == 9'd0 && !any) break;
      end
      register_read(ADDRESS_STATUS, status);
      judge(status[8:0] == 9'd0, $sformatf("pool filled: STATUS %08h, %0d free", status, status[8:0]));
      enable_flow(36, 1);
      read_counters(counts_before);
      send(label_of(36), 16'd500);
      wait_cycles(60);
      judge_counters("first packet with the pool empty", '{EV_RECEIVED, EV_POOL});
      flow_status(36, data);
      judge(data[24] == 1'b0, $sformatf("FLOW_STATUS[36] after a pool-empty first packet: %08h, started %b, expected 0", data, data[24]));
      flow_status(21, data);
      send(label_of(21), data[15:0]);
      wait_cycles(60);
      judge_counters("duplicate with the pool empty", '{EV_RECEIVED, EV_DUPLICATE});
      flow_status(20, data);
      far_run(20, 40000, 7);
      wait_cycles(60);
      read_counters(counts_before);
      send(label_of(20), 16'd40007);
      wait_cycles(200);
      judge_counters("eighth far jump with the pool empty",
                     '{EV_RECEIVED, EV_POOL, EV_RESYNC, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED,
                       EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED, EV_FLUSHED,
                       EV_FLUSHED, EV_FLUSHED, EV_FLUSHED});
      flow_status(20, data);
      judge(data[24] == 1'b1 && data[15:0] == 16'd40007 && data[20:16] == 5'd0,
            $sformatf("FLOW_STATUS[20] after the restart: %08h (started %b base %0d span %0d), expected 1, 40007, 0",
                      data, data[24], data[15:0], data[20:16]));
      // Line "unaccepted last", second part: the eighth packet found the pool empty and was not accepted,
      // so once the walk has freed the old window, 40008 is a misorder against the old last number
      begin
        bit ok;
        read_counters(counts_before);
        send(label_of(20), 16'd40008);
        wait_cycles(60);
        compare_counters('{EV_RECEIVED, EV_ACCEPTED, EV_MISORDER}, ok);
        unaccepted_note(ok, $sformatf("flow 20 with the pool empty, eighth far jump 40007 not accepted, then 40008 after the walk: counters moved%s (0+1 1+1 9+1 wanted)",
                                      moved_text()));
        counts_before = counts_after;
      end
      send(label_of(36), 16'd501);
      wait_cycles(60);
      flow_status(36, data);
      judge(data[24] == 1'b1 && data[15:0] == 16'd501,
            $sformatf("FLOW_STATUS[36] after its next packet: %08h, expected started with base 501", data));
      odu_ready = 1'b1;
      wait_cycles(2000);
    end

    judge(errors == 0, $sformatf("%0d APB or pkt_tready errors outside the cases", errors));
    $display("rollback first: %s", rollback_line == "" ? "FAIL, not reached" : rollback_line);
    $display("walk duplicate: %s", walk_line == "" ? "FAIL, not reached" : walk_line);
    $display("first malformed: %s", first_malformed_line == "" ? "FAIL, not reached" : first_malformed_line);
    $display("unaccepted last: %s, %0d of %0d checks wrong: %s", unaccepted_bad == 0 && unaccepted_checks == 3 ? "PASS" : "FAIL",
             unaccepted_bad, unaccepted_checks, unaccepted_text == "" ? "not reached" : unaccepted_text);
    $display("sequence rules: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("%0d of %0d cases failed", failed, passed + failed);
    end
    $finish;
  end

  initial begin
    #3000us;
    $fatal(1, "time-out at %0t", $realtime);
  end

endmodule
