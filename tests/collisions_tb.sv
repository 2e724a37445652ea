// Requests that meet in one cycle or a few cycles apart, swept cycle by cycle against the interface
// specification, section Where requests meet, and the specification, sections Sequence loop, Buffer
// manager, Playout and Resynchronization: an advance against a decision (A), a disable against an
// advance (B), a rollback against a disable's flush (C), a per-flow counter read and an enable's
// context clear against the playout's commit (D, D2), a CATCHUP_BOUND write against a decision (E), an
// enable against a lookup (F), a resynchronization's walk against the playout's reads (G), a payload
// bank write and a window write against reads (H, H2), a rollback against its well-formed copy (I), a
// disable and an enable right after a pick (J), a counter read against its update (K) and, on every
// flow, a ready write against a pick of its own flow (M). The cases
// read the cycles of the block's events from its internal signals, compare the counters exactly, check
// every segment's words at the east pins, and check that every segment is free after the cases that
// free them.
//
// Apart from the cases, three lines report rules that the frozen RTL does not keep, which do not decide
// the cases' result; make rollback-flush, playout-priority and flush-resync judge them:
// - "rollback flush": a rollback write that finds its flow disabled, or that meets the flush in its
//   cycle, frees its segment and counts it as flushed (counter 15);
// - "playout priority": on the context macro the playout has priority, and a register read or an
//   enable's clear takes a free cycle, so neither moves a commit;
// - "flush resync": a disable's flush and an eighth far jump that meet around the cycle in which the
//   flush enters the sequence loop use the one flush engine in turn, and every segment returns to the
//   pool once (specification, section Resynchronization; interface specification, section Where
//   requests meet). These steps run last, with the design's assertions off, since a lost segment
//   stays lost until rst_pkt_n and the frozen RTL's assertion flush_when_idle fails where they meet.
module collisions_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDRESS_BOUND = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h040;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h400;
  localparam logic [11:0] ADDRESS_FLOW_STATUS = 12'h600;
  localparam logic [11:0] ADDRESS_LOST = 12'h800;
  localparam logic [11:0] ADDRESS_AIS = 12'h900;
  localparam logic [11:0] ADDRESS_PLAYED = 12'hA00;
  localparam int COUNTERS = 16;
  localparam int SEGMENTS = 256;

  localparam int C_RX = 0;
  localparam int C_ACC = 1;
  localparam int C_DUP = 2;
  localparam int C_LATE = 3;
  localparam int C_AHEAD = 4;
  localparam int C_POOL = 5;
  localparam int C_UNKNOWN = 6;
  localparam int C_DISABLED = 7;
  localparam int C_BAD = 8;
  localparam int C_MIS = 9;
  localparam int C_RESYNC = 10;
  localparam int C_PLAYED = 12;
  localparam int C_AIS = 13;
  localparam int C_FLUSHED = 15;

  localparam longint PKT_FIRST_PS = 500;
  localparam longint PKT_PERIOD_PS = 941;
  localparam longint APB_PERIOD_PS = 10000;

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

  // Clocks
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

  //--------------------------------------------------------------------------
  // Event log, sampled in the middle of each clk_pkt cycle
  //--------------------------------------------------------------------------

  int adv_cycle [$];
  int adv_flow [$];
  bit adv_lost [$];
  int fall_cycle [64];
  int rise_cycle [64];
  int bound_cycle;
  int dec_cycle [$];
  int dec_flow [$];
  int op2_cycle [$];
  int opc_cycle [$];
  int rb_cycle [$];
  int rdy_cycle [$];
  int rel_cycle [$];
  bit rel_flushed [$];
  int rs_cycle [$];
  int cs_cycle [$];
  int blocked_cycle [$];
  int store_cycle [$];
  int store_flow [$];
  int walk_read_cycle [$];
  int first_walk_slot = -1;
  int window_write_cycle [$];
  int pay_refused;
  int pay_refused_twice;
  int desc_refused;
  bit pay_refused_last;
  logic [43:0] enable_seen;
  logic [15:0] bound_seen;

  task automatic clear_log();
    adv_cycle.delete();
    adv_flow.delete();
    adv_lost.delete();
    foreach (fall_cycle[f]) begin
      fall_cycle[f] = -1;
      rise_cycle[f] = -1;
    end
    bound_cycle = -1;
    dec_cycle.delete();
    dec_flow.delete();
    op2_cycle.delete();
    opc_cycle.delete();
    rb_cycle.delete();
    rdy_cycle.delete();
    rel_cycle.delete();
    rel_flushed.delete();
    rs_cycle.delete();
    cs_cycle.delete();
    blocked_cycle.delete();
    store_cycle.delete();
    store_flow.delete();
    walk_read_cycle.delete();
    window_write_cycle.delete();
    pay_refused = 0;
    pay_refused_twice = 0;
    desc_refused = 0;
  endtask

  bit log_on = 1'b0;

  always @(negedge clk_pkt) begin
    if (log_on) begin
      if (dut.u_playout.advance_valid === 1'b1) begin
        adv_cycle.push_back(cycle);
        adv_flow.push_back(int'(dut.u_playout.advance_flow));
        adv_lost.push_back(dut.u_playout.advance_lost);
      end
      for (int f = 0; f < 44; f++) begin
        if (enable_seen[f] === 1'b1 && dut.u_registers.flow_enable[f] === 1'b0) fall_cycle[f] = cycle;
        if (enable_seen[f] === 1'b0 && dut.u_registers.flow_enable[f] === 1'b1) rise_cycle[f] = cycle;
      end
      if (dut.u_registers.catchup_bound !== bound_seen) bound_cycle = cycle;
      if (dut.u_sequence.loop2_packet === 1'b1) begin
        dec_cycle.push_back(cycle);
        dec_flow.push_back(int'(dut.u_sequence.decision_flow));
      end
      if (dut.u_sequence.loop2_op === 1'b1) op2_cycle.push_back(cycle);
      if (dut.u_sequence.op_commit === 1'b1) opc_cycle.push_back(cycle);
      if (dut.u_sequence.rollback_now === 1'b1) rb_cycle.push_back(cycle);
      if (dut.u_sequence.ready_now === 1'b1) rdy_cycle.push_back(cycle);
      if (dut.u_sequence.release_valid === 1'b1) begin
        rel_cycle.push_back(cycle);
        rel_flushed.push_back(dut.u_sequence.release_flushed);
      end
      if (dut.u_playout.u_context.read_serve === 1'b1) rs_cycle.push_back(cycle);
      if (dut.u_playout.u_context.clear_serve === 1'b1) cs_cycle.push_back(cycle);
      // A pick that holds and would commit but for a register access in this cycle or the read's COUNT cycle
      if (dut.u_playout.pick_holds === 1'b1 && dut.u_playout.context_ready === 1'b1
          && (dut.u_playout.register_access === 1'b1 || dut.u_playout.u_context.state == 3'd5)
          && dut.u_playout.pending_valid === 1'b0 && dut.u_playout.segment_room === 1'b1) begin
        blocked_cycle.push_back(cycle);
      end
      if (dut.u_playout.u_context.state == 3'd4) begin
        store_cycle.push_back(cycle);
        store_flow.push_back(int'(dut.u_playout.u_context.update_flow));
      end
      if (dut.u_buffer.flush_read_valid === 1'b1) begin
        if (walk_read_cycle.size() == 0) first_walk_slot = int'(dut.u_buffer.u_flush.slot);
        walk_read_cycle.push_back(cycle);
      end
      if (dut.u_buffer.window_write_valid === 1'b1) window_write_cycle.push_back(cycle);
      if (dut.u_playout.payload_read_valid === 1'b1 && dut.u_playout.payload_read_accept === 1'b0) begin
        pay_refused++;
        if (pay_refused_last) pay_refused_twice++;
        pay_refused_last = 1'b1;
      end
      else begin
        pay_refused_last = 1'b0;
      end
      if (dut.u_playout.desc_read_valid === 1'b1 && dut.u_playout.desc_read_accept === 1'b0) desc_refused++;
    end
    enable_seen = dut.u_registers.flow_enable;
    bound_seen = dut.u_registers.catchup_bound;
  end

  //--------------------------------------------------------------------------
  // East pins: every segment must be eight words of one packet's payload, in order, or all ones (AIS of an
  // unaligned flow)
  //--------------------------------------------------------------------------

  int seg_words = 0;
  int seg_flow = -1;
  bit seg_ais = 1'b0;
  int seg_number = -1;
  bit seg_good = 1'b1;
  int odu_errors = 0;
  string odu_first_error = "";
  int played_number [64][$];
  realtime sos_time [64][$];
  realtime sos_now;

  function automatic void odu_error(input string text);
    odu_errors++;
    if (odu_first_error == "") odu_first_error = $sformatf("at %0.3f ns: %s", $realtime, text);
  endfunction

  always @(posedge clk_odu) begin
    if (odu_valid === 1'b1 && odu_ready === 1'b1) begin
      if (odu_sos === 1'b1) begin
        if (seg_words != 0 && seg_words != 8) odu_error($sformatf("segment of flow %0d cut after %0d words", seg_flow, seg_words));
        seg_words = 0;
        seg_flow = int'(odu_flow);
        seg_ais = odu_ais;
        seg_number = -1;
        seg_good = 1'b1;
        sos_now = $realtime;
      end
      else if (seg_words == 0 || seg_words >= 8) begin
        odu_error("word without odu_sos outside a segment");
      end
      else if (int'(odu_flow) != seg_flow || odu_ais !== seg_ais) begin
        odu_error("flow or AIS marker changes inside a segment");
      end
      if (seg_ais) begin
        if (odu_data !== '1) seg_good = 1'b0;
      end
      else begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [31:0] value;
          value = odu_data[32 * lane +: 32];
          if (value !== odu_data[31:0] || value[31:24] !== 8'(8'hA0 + seg_words / 2 + 1)
              || value[23:16] !== 8'(seg_flow)) begin
            seg_good = 1'b0;
          end
        end
        if (seg_words == 0) seg_number = int'(odu_data[15:0]);
        else if (int'(odu_data[15:0]) != seg_number) seg_good = 1'b0;
      end
      seg_words++;
      if (seg_words == 8) begin
        if (!seg_good) odu_error($sformatf("segment of flow %0d (number %0d, AIS %b) has a wrong word", seg_flow, seg_number, seg_ais));
        played_number[seg_flow].push_back(seg_ais ? -1 : seg_number);
        sos_time[seg_flow].push_back(sos_now);
      end
    end
  end

  //--------------------------------------------------------------------------
  // APB
  //--------------------------------------------------------------------------

  int errors = 0;

  function automatic void error(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic slave_error, input bit aligned = 0);
    int waited;
    if (!aligned) begin
      @(posedge pclk);
      #1;
    end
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
      if (apb_pready === 1'b1) break;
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

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input bit aligned = 0);
    logic [31:0] ignored;
    logic slave_error;
    apb_access(1'b1, address, data, ignored, slave_error, aligned);
    if (slave_error !== 1'b0) error($sformatf("write of %08h to %03h ends with pslverr", data, address));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, input bit aligned = 0);
    logic slave_error;
    apb_access(1'b0, address, '0, data, slave_error, aligned);
    if (slave_error !== 1'b0) error($sformatf("read of %03h ends with pslverr", address));
  endtask

  // Returns 1 ns after a pclk edge, with the bridge idle, such that the next pclk edge (the one that sees
  // psel and raises the request) is at least 100 ps from any clk_pkt edge. request_edge is the first
  // clk_pkt edge after it, which takes the request into the synchronizer.
  task automatic aligned_point(output int request_edge);
    longint edge_ps;
    longint phase_ps;
    repeat (4) @(posedge pclk);
    if (dut.u_apb.state != 0 || dut.u_registers.state != 0) error("bridge busy before an aligned access");
    do begin
      @(posedge pclk);
      #1;
      edge_ps = longint'($realtime * 1000.0 + 0.5) - 1000 + APB_PERIOD_PS;
      phase_ps = (edge_ps - PKT_FIRST_PS) % PKT_PERIOD_PS;
    end while (phase_ps < 100 || phase_ps > PKT_PERIOD_PS - 100);
    request_edge = int'((edge_ps - PKT_FIRST_PS) / PKT_PERIOD_PS) + 1;
  endtask

  function automatic logic [31:0] config_word(input bit enable, input int depth, input logic [19:0] label);
    return {enable, 3'b000, 4'(depth), 4'b0000, label};
  endfunction

  function automatic logic [19:0] label_of(input int flow);
    return 20'h3_0000 + 20'(flow * 613);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_pkt);
  endtask

  logic [31:0] counts_before [COUNTERS];
  logic [31:0] counts_after [COUNTERS];

  task automatic read_counters(output logic [31:0] value [COUNTERS]);
    for (int n = 0; n < COUNTERS; n++) register_read(ADDRESS_COUNTER + 12'(4 * n), value[n]);
  endtask

  //--------------------------------------------------------------------------
  // West pins
  //--------------------------------------------------------------------------

  // One packet whose header the input register takes at rising edge header_cycle (or at the next free
  // cycle when negative). Word k (1 to 4) is {8{A0 + k, flow, number}}. last_word carries pkt_tlast (the
  // last word when negative), pkt_tvalid is low for gap_cycles after word gap_after, and keep_word gets
  // pkt_tkeep bit 15 low.
  int last_header_cycle;
  int last_word_cycle;

  task automatic send(input logic [19:0] label, input int flow, input logic [15:0] number,
                      input int header_cycle = -1, input int words = 5, input int last_word = -1,
                      input int gap_after = -1, input int gap_cycles = 0, input int keep_word = -1);
    if (last_word < 0) last_word = words - 1;
    if (header_cycle < 0) begin
      @(negedge clk_pkt);
      header_cycle = cycle + 1;
    end
    while (cycle < header_cycle - 1) @(negedge clk_pkt);
    if (cycle != header_cycle - 1) error($sformatf("header for cycle %0d is late, cycle %0d", header_cycle, cycle));
    last_header_cycle = header_cycle;
    for (int w = 0; w < words; w++) begin
      pkt_tvalid = 1'b1;
      pkt_tkeep = '1;
      if (w == keep_word) pkt_tkeep[15] = 1'b0;
      pkt_tlast = (w == last_word);
      if (w == 0) begin
        pkt_tdata = '0;
        pkt_tdata[255:236] = label;
        pkt_tdata[207:192] = number;
      end
      else begin
        pkt_tdata = {8{8'(8'hA0 + w), 8'(flow), number}};
      end
      last_word_cycle = cycle + 1;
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

  //--------------------------------------------------------------------------
  // Flows and judgment
  //--------------------------------------------------------------------------

  task automatic enable_flow(input int f, input int depth, input logic [19:0] label = 20'h0, input bit aligned = 0);
    register_write(ADDRESS_CONFIG + 12'(4 * f), config_word(1'b1, depth, label == 20'h0 ? label_of(f) : label), aligned);
  endtask

  task automatic disable_flow(input int f, input bit wait_flush = 1);
    logic [31:0] data;
    bit done;
    register_write(ADDRESS_CONFIG + 12'(4 * f), config_word(1'b0, 1, label_of(f)));
    done = !wait_flush;
    for (int tries = 0; tries < 50 && !done; tries++) begin
      register_read(ADDRESS_FLOW_STATUS + 12'(4 * f), data);
      done = data[26] === 1'b0;
    end
    if (!done) error($sformatf("flow %0d never ends its flush", f));
  endtask

  int passed = 0;
  int failed = 0;

  // Checks of rules that the frozen RTL does not keep, counted on lines of their own ("rollback flush",
  // "playout priority"), apart from the cases, which they do not decide
  int line_checks [string];
  int line_fails [string];
  string line_first [string];

  function automatic void note(input string name, input bit ok, input string what);
    if (!line_checks.exists(name)) begin
      line_checks[name] = 0;
      line_fails[name] = 0;
      line_first[name] = "";
    end
    line_checks[name]++;
    if (!ok) begin
      line_fails[name]++;
      if (line_first[name] == "") begin
        line_first[name] = what;
      end
    end
    $display("%s %s", ok ? "NOTE PASS" : "NOTE FAIL", what);
  endfunction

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

  function automatic string moved_text();
    string text;
    text = "";
    for (int n = 0; n < COUNTERS; n++) begin
      if (counts_after[n] != counts_before[n]) text = {text, $sformatf(" c%0d%+0d", n, int'(counts_after[n] - counts_before[n]))};
    end
    return text == "" ? " none" : text;
  endfunction

  function automatic int moved(input int n);
    return int'(counts_after[n] - counts_before[n]);
  endfunction

  function automatic bit moved_exactly(input int events [$]);
    int want [COUNTERS];
    foreach (want[n]) want[n] = 0;
    foreach (events[i]) want[events[i]]++;
    for (int n = 0; n < COUNTERS; n++) begin
      if (moved(n) != want[n]) return 0;
    end
    return 1;
  endfunction

  function automatic string cycles_text(input int q [$], input int origin);
    string text;
    text = "";
    foreach (q[i]) text = {text, $sformatf("%s%+0d", text == "" ? "" : ",", q[i] - origin)};
    return text == "" ? "-" : text;
  endfunction

  function automatic int first_advance(input int f, input bit lost);
    foreach (adv_cycle[i]) begin
      if (adv_flow[i] == f && adv_lost[i] == lost) return adv_cycle[i];
    end
    return -1;
  endfunction

  function automatic int decision_of(input int f);
    foreach (dec_cycle[i]) begin
      if (dec_flow[i] == f) return dec_cycle[i];
    end
    return -1;
  endfunction

  task automatic pool_check(input string what);
    logic [31:0] status;
    int mapped;
    register_read(ADDRESS_STATUS, status);
    mapped = $countones(dut.u_buffer.u_free_list.free_map) + int'(dut.u_buffer.u_free_list.available)
             + int'(dut.u_buffer.u_free_list.second_available);
    judge(status[8:0] == 9'(SEGMENTS) && mapped == SEGMENTS,
          $sformatf("%s: %0d free segments, %0d in the free map (256 wanted)", what, status[8:0], mapped));
  endtask

  string shapes [$] = '{"tlast0", "tlast1", "tlast2", "tlast3", "keep1", "keep4", "gap0", "gap3"};

  // A: a decision against an advance of its flow (Where requests meet, first row). Flow 1 at depth 1 with
  // an empty window at base b. Packet b arrives and is played by the advance A; packet b + 16 follows with
  // its lookup in cycle H. A packet judged after the advance sees d = 15 and is accepted (then b + 1 to
  // b + 15 are lost), value_before it d = 16 and is ahead (then b + 1 to b + 16 are lost). No advance may fall in
  // H + 1 or H + 2, an advance value_before H must be seen, and one after H must not be.
  task automatic case_advance_decision(input int step);
    int n0;
    int b;
    int h0;
    int h;
    int a;
    bit accepted;
    bit ok;
    logic [31:0] lost;
    string seq;
    n0 = 1000 * (step + 1);
    b = n0 + 1;
    enable_flow(1, 1);
    send(label_of(1), 1, 16'(n0));
    wait_cycles(80);
    read_counters(counts_before);
    played_number[1].delete();
    clear_log();
    @(negedge clk_pkt);
    h0 = cycle + 3;
    h = h0 + 5 + step;
    send(label_of(1), 1, 16'(b), h0);
    send(label_of(1), 1, 16'(b + 16), h);
    wait_cycles(500);
    read_counters(counts_after);
    register_read(ADDRESS_LOST + 12'(4 * 1), lost);
    a = first_advance(1, 0);
    accepted = moved(C_ACC) == 2;
    if (accepted) ok = moved_exactly('{C_RX, C_RX, C_ACC, C_ACC, C_MIS, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED,
                                       C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED,
                                       C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_AIS, C_AIS,
                                       C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS,
                                       C_AIS, C_AIS}) && lost == 15;
    else ok = moved_exactly('{C_RX, C_RX, C_ACC, C_AHEAD, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED,
                              C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED,
                              C_PLAYED, C_PLAYED, C_PLAYED, C_PLAYED, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS,
                              C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS, C_AIS}) && lost == 16;
    ok = ok && a >= 0 && !(a == h + 1 || a == h + 2) && (a >= h || accepted) && (a <= h || !accepted);
    ok = ok && played_number[1].size() == 17 && played_number[1][0] == b
         && played_number[1][16] == (accepted ? b + 16 : -1);
    judge(ok, $sformatf("A%0d advance vs decision: lookup H, advance of %0d at H%+0d, b+16 %s, FLOW_LOST %0d, %0d segments played, counters%s",
                        step, b, a - h, accepted ? "accepted" : "ahead", lost, played_number[1].size(), moved_text()));
    disable_flow(1);
  endtask

  // B: a disable against an advance (Where requests meet, flow disable row: a segment picked value_before the
  // disable is played in full and counted as played; when a disable and an advance meet in one cycle the
  // advance goes first and the flush sees the advanced base). Flow 2 at depth 2 holds b + 1 with base b
  // missing; packet b arrives, so b is played once it is ready. The disable reaches clk_pkt in cycle T
  // (its enable reads low from T). The two segments b and b + 1 are each played or flushed, once.
  task automatic case_disable_advance(input int step);
    int b;
    int re;
    int t_pred;
    int h;
    int a;
    int t;
    int played;
    bit ok;
    logic [31:0] played_counter;
    b = 2000 + 100 * step;
    enable_flow(2, 2);
    send(label_of(2), 2, 16'(b - 1));
    send(label_of(2), 2, 16'(b + 1));
    wait_cycles(100);
    read_counters(counts_before);
    played_number[2].delete();
    clear_log();
    aligned_point(re);
    t_pred = re + 4;
    h = t_pred - 8 + step;
    fork
      register_write(ADDRESS_CONFIG + 12'(4 * 2), config_word(1'b0, 2, label_of(2)), 1);
      send(label_of(2), 2, 16'(b), h);
    join
    disable_flow(2);
    wait_cycles(100);
    read_counters(counts_after);
    register_read(ADDRESS_PLAYED + 12'(4 * 2), played_counter);
    a = first_advance(2, 0);
    t = fall_cycle[2];
    played = moved(C_PLAYED);
    ok = moved(C_RX) == 1 && moved(C_ACC) == 1 && moved(C_MIS) == 1 && played + moved(C_FLUSHED) == 2
         && moved(C_UNKNOWN) == 0 && moved(C_DISABLED) == 0 && decision_of(2) < t;
    ok = ok && (played == ((a >= 0 && a <= t) ? 1 : 0)) && played_number[2].size() == played
         && (played == 0 || played_number[2][0] == b) && played_counter == 32'(1 + played);
    judge(ok, $sformatf("B%0d disable vs advance: disable at T, decision at T%+0d, advance of %0d at %s, played %0d (FLOW_PLAYED %0d), flushed %0d, counters%s",
                        step, decision_of(2) - t, b, a < 0 ? "none" : $sformatf("T%+0d", a - t), played,
                        played_counter, moved(C_FLUSHED), moved_text()));
    pool_check($sformatf("B%0d pool", step));
  endtask

  // C: a rollback write against the flush of a disable (Where requests meet, second row: a flush in the
  // same cycle comes first, and the rollback then frees its segment, counted as flushed). Flow 3 at depth
  // 15 holds 0 to 2; packet 3 is accepted value_before the disable and waits after word 2, so its rollback lands
  // in cycle T + step. The flush reaches loop cycle 2 in T + 4 when nothing holds it.
  task automatic case_rollback_flush(input int step);
    int re;
    int t;
    int h;
    int op2;
    int opc;
    int rb;
    int want;
    bit ok;
    enable_flow(3, 15);
    for (int i = 0; i < 3; i++) send(label_of(3), 3, 16'(i));
    wait_cycles(60);
    read_counters(counts_before);
    clear_log();
    aligned_point(re);
    h = re + 4 - 9;
    fork
      register_write(ADDRESS_CONFIG + 12'(4 * 3), config_word(1'b0, 15, label_of(3)), 1);
      send(label_of(3), 3, 16'd3, h, 5, -1, 2, step + 4);
    join
    disable_flow(3);
    wait_cycles(100);
    read_counters(counts_after);
    t = fall_cycle[3];
    op2 = op2_cycle.size() > 0 ? op2_cycle[0] : -1;
    opc = opc_cycle.size() > 0 ? opc_cycle[0] : -1;
    rb = rb_cycle.size() > 0 ? rb_cycle[0] : (rel_cycle.size() > 0 ? rel_cycle[0] - 1 : -1);
    // Where requests meet: a flush in the same cycle comes first and the rollback is counted as flushed,
    // and the disable row counts an accepted segment whose write ends after the disable, so a rollback
    // before the flush's loop cycle 2 but after T is counted too. Sequence window: a rollback write that
    // finds its flow disabled (after T) is counted as flushed.
    want = ((op2 >= 0 && rb >= op2) || rb > t) ? 4 : 3;
    ok = moved(C_RX) == 1 && moved(C_BAD) == 1 && moved(C_FLUSHED) == want && moved(C_ACC) == 0
         && decision_of(3) < t;
    judge(moved(C_RX) == 1 && moved(C_BAD) == 1 && moved(C_ACC) == 0 && decision_of(3) < t,
          $sformatf("C%0d rollback against a disable: packet 3 decided before the disable, counted as received and malformed only: counters%s",
                    step, moved_text()));
    note("rollback flush", moved(C_FLUSHED) == want,
         $sformatf("C%0d rollback vs flush (same-cycle rule): disable at T, end of packet 3 at T%+0d (rollback_now %s), flush loop cycle 2 at %s, flush commit at %s; counter 15 moved %0d, %0d wanted; counters%s",
                        step, (rel_cycle.size() > 0 ? rel_cycle[0] - 1 : -1) - t,
                        rb_cycle.size() > 0 ? $sformatf("T%+0d", rb_cycle[0] - t) : "never",
                        cycles_text(op2_cycle, t), cycles_text(opc_cycle, t), moved(C_FLUSHED), want, moved_text()));
    want = rb > t ? 4 : 3;
    note("rollback flush", moved(C_FLUSHED) == want, $sformatf("C%0d rollback on a disabled flow (Sequence window rule): release at T%+0d, counter 15 moved %0d, %0d wanted",
                                              step, (rel_cycle.size() > 0 ? rel_cycle[0] - 1 : -1) - t, moved(C_FLUSHED), want));
    pool_check($sformatf("C%0d pool", step));
  endtask

  // D: a per-flow counter read against the playout (Where requests meet, APB against the playout on the
  // context macro: the playout has priority, and the read takes a free cycle; the read returns the value
  // value_before or after a segment played meanwhile). Flow 4 at depth 1 with an empty window; packet n arrives
  // and is played. FLOW_PLAYED[4] is read with its context request landing around the commit.
  int baseline_commit = -1;
  int next_four = 4000;
  realtime baseline_latency = 0;

  task automatic case_read_playout(input int step, input bit with_read);
    int re;
    int h;
    int a;
    int n;
    bit ok;
    logic [31:0] value_before;
    logic [31:0] value;
    logic slave_error;
    realtime latency;
    n = next_four;
    next_four++;
    register_read(ADDRESS_PLAYED + 12'(4 * 4), value_before);
    played_number[4].delete();
    sos_time[4].delete();
    clear_log();
    aligned_point(re);
    h = re + 4 - 8 + step;
    fork
      if (with_read) apb_access(1'b0, ADDRESS_PLAYED + 12'(4 * 4), '0, value, slave_error, 1);
      send(label_of(4), 4, 16'(n), h);
    join
    wait_cycles(80);
    a = first_advance(4, 0);
    latency = sos_time[4].size() > 0 ? sos_time[4][0] - (PKT_FIRST_PS + (h + 4) * PKT_PERIOD_PS) / 1000.0 : -1;
    if (!with_read) begin
      baseline_commit = a - h;
      baseline_latency = latency;
      judge(a >= 0 && played_number[4].size() == 1, $sformatf("D baseline: commit at H%+0d, first word %0.3f ns after the last word's edge",
                                                             a - h, latency));
    end
    else begin
      ok = slave_error === 1'b0 && (value == value_before || value == value_before + 1) && played_number[4].size() == 1;
      judge(ok, $sformatf("D%0d counter read vs playout: pslverr %b, FLOW_PLAYED read %0d (before %0d), %0d segments played",
                          step, slave_error, value, value_before, played_number[4].size()));
      note("playout priority", a - h == baseline_commit, $sformatf("D%0d counter read vs playout: read served at %s, commit at H%+0d (H%+0d alone), commit held by the access in %s, first word %0.3f ns (%0.3f alone), FLOW_PLAYED read %0d (before %0d)",
                          step, cycles_text(rs_cycle, h), a - h, baseline_commit, cycles_text(blocked_cycle, h),
                          latency, baseline_latency, value, value_before));
    end
  endtask

  // D2: an enable's context clear against the playout (same row: the clear takes a free cycle). Flow 13
  // is enabled with its clear landing around flow 4's commit.
  task automatic case_clear_playout(input int step);
    int re;
    int h;
    int a;
    int n;
    bit ok;
    realtime latency;
    n = next_four;
    next_four++;
    disable_flow(13, 0);
    played_number[4].delete();
    sos_time[4].delete();
    clear_log();
    aligned_point(re);
    h = re + 4 - 8 + step;
    fork
      enable_flow(13, 1, 20'h0, 1);
      send(label_of(4), 4, 16'(n), h);
    join
    wait_cycles(80);
    a = first_advance(4, 0);
    latency = sos_time[4].size() > 0 ? sos_time[4][0] - (PKT_FIRST_PS + (h + 4) * PKT_PERIOD_PS) / 1000.0 : -1;
    judge(played_number[4].size() == 1, $sformatf("D2%+0d enable's clear vs playout: %0d segments played", step,
                                                  played_number[4].size()));
    note("playout priority", a - h == baseline_commit, $sformatf("D2%+0d enable's clear vs playout: clear served at %s, commit at H%+0d (H%+0d alone), commit held by the access in %s, first word %0.3f ns (%0.3f alone)",
                        step, cycles_text(cs_cycle, h), a - h, baseline_commit, cycles_text(blocked_cycle, h),
                        latency, baseline_latency));
  endtask

  // E: a CATCHUP_BOUND write against a decision (Where requests meet: a packet decided in the cycle of the
  // write uses the old or the new bound, every later packet the new one). Flow 5 at depth 15 holds base 100;
  // the bound goes from 20 to 40 in cycle W, and packet 130 (d = 30) is decided in cycle D. With the old
  // bound it is far ahead (no catch-up, nothing lost), with the new one it starts a catch-up to 130
  // (100 played, 101 to 130 lost).
  task automatic case_bound_decision(input int step);
    int re;
    int h;
    int w;
    int d;
    bit ok;
    bit catchup;
    logic [31:0] lost;
    register_write(ADDRESS_BOUND, 32'd20);
    enable_flow(5, 15);
    send(label_of(5), 5, 16'd100);
    wait_cycles(60);
    read_counters(counts_before);
    clear_log();
    aligned_point(re);
    h = re + 4 - 2 + step;
    fork
      register_write(ADDRESS_BOUND, 32'd40, 1);
      send(label_of(5), 5, 16'd130, h);
    join
    wait_cycles(1200);
    read_counters(counts_after);
    register_read(ADDRESS_LOST + 12'(4 * 5), lost);
    w = bound_cycle;
    d = decision_of(5);
    catchup = lost != 0;
    ok = moved(C_RX) == 1 && moved(C_AHEAD) == 1 && (lost == 0 || lost == 30)
         && (d >= w || !catchup) && (d <= w || catchup);
    judge(ok, $sformatf("E%0d bound write vs decision: decision at W%+0d, %s, FLOW_LOST %0d, counters%s",
                        step, d - w, catchup ? "catch-up (new bound)" : "far ahead (old bound)", lost, moved_text()));
    disable_flow(5);
    register_write(ADDRESS_BOUND, 32'd20);
  endtask

  // F: an enable with a new label against a lookup of that label (Where requests meet: the lookup sees
  // the old disabled entry, an unknown label, or the new enabled one; order free in the cycle of the
  // enable). Flow 6 is disabled with label 0x7777; the enable writes its own label; the packet's lookup
  // is in cycle H, the enable reads high from E.
  task automatic case_enable_lookup(input int step);
    int re;
    int h;
    int e;
    bit ok;
    bit accepted;
    enable_flow(6, 1, 20'h7_7777);
    disable_flow(6);
    read_counters(counts_before);
    clear_log();
    aligned_point(re);
    h = re + 6 + step;
    fork
      enable_flow(6, 1, 20'h0, 1);
      send(label_of(6), 6, 16'd500, h);
    join
    wait_cycles(100);
    read_counters(counts_after);
    e = rise_cycle[6];
    accepted = moved(C_ACC) == 1;
    ok = accepted ? moved_exactly('{C_RX, C_ACC, C_PLAYED}) : moved_exactly('{C_RX, C_UNKNOWN});
    ok = ok && (h >= e || !accepted) && (h <= e || accepted);
    judge(ok, $sformatf("F%0d enable vs lookup: lookup at E%+0d, %s, counters%s", step, h - e,
                        accepted ? "accepted" : "not accepted", moved_text()));
    disable_flow(6);
  endtask

  // G: a resynchronization's flush walk against the playout's descriptor reads (Resynchronization: the
  // walk frees the eighth packet's own slot first, value_before that packet's descriptor is written; Buffer
  // manager: window bank arbitration). Flow 7 at depth 15 holds 0 to 13 and has seven far jumps; its
  // eighth, 40007, reuses slot 7. Flow 8 at depth 1 plays a packet whose descriptor read lands around
  // the walk.
  task automatic case_resync_walk(input int step);
    int h7;
    int h8;
    int a8;
    bit ok;
    string walk;
    enable_flow(7, 15);
    for (int i = 0; i < 14; i++) send(label_of(7), 7, 16'(i));
    for (int i = 0; i < 7; i++) send(label_of(7), 7, 16'(40000 + i));
    enable_flow(8, 1);
    send(label_of(8), 8, 16'd0);
    wait_cycles(100);
    read_counters(counts_before);
    played_number[8].delete();
    clear_log();
    @(negedge clk_pkt);
    h7 = cycle + 30;
    h8 = h7 - 5 - step;
    send(label_of(8), 8, 16'd1, h8);
    send(label_of(7), 7, 16'd40007, h7);
    wait_cycles(200);
    read_counters(counts_after);
    a8 = first_advance(8, 0);
    walk = cycles_text(walk_read_cycle, h7);
    ok = moved_exactly('{C_RX, C_RX, C_ACC, C_ACC, C_RESYNC, C_PLAYED, C_FLUSHED, C_FLUSHED, C_FLUSHED, C_FLUSHED,
                         C_FLUSHED, C_FLUSHED, C_FLUSHED, C_FLUSHED, C_FLUSHED, C_FLUSHED, C_FLUSHED, C_FLUSHED,
                         C_FLUSHED, C_FLUSHED})
         && played_number[8].size() == 1 && played_number[8][0] == 1;
    judge(ok, $sformatf("G%0d resync walk vs playout read: flow 8 commit at H%+0d, first walk read slot %0d, walk reads at %s, window writes at %s, counters%s",
                        step, a8 - h7, first_walk_slot, walk, cycles_text(window_write_cycle, h7), moved_text()));
    read_counters(counts_before);
    disable_flow(7);
    disable_flow(8);
    wait_cycles(50);
    read_counters(counts_after);
    judge(moved_exactly('{C_FLUSHED}), $sformatf("G%0d after the disables: counters%s (c15+1 wanted, for 40007)", step, moved_text()));
    pool_check($sformatf("G%0d pool", step));
  endtask

  // H: payload bank writes against payload reads (Buffer manager: writes win, a read that loses retries
  // in the next cycle, at most once for well-formed packets). Flow 9 at depth 1 plays packet n; flow 10 at
  // depth 1 gets a packet whose four bank writes land around flow 9's reads. Every word is checked at the
  // east pins.
  int h_refused_total = 0;

  task automatic case_bank_meet(input int step);
    int h9;
    int h10;
    bit ok;
    played_number[9].delete();
    played_number[10].delete();
    clear_log();
    @(negedge clk_pkt);
    h9 = cycle + 3;
    h10 = h9 + 5 + step;
    send(label_of(9), 9, 16'(100 + step), h9);
    send(label_of(10), 10, 16'(100 + step), h10);
    wait_cycles(80);
    h_refused_total += pay_refused;
    ok = pay_refused_twice == 0 && played_number[9].size() == 1 && played_number[10].size() == 1
         && played_number[9][0] == 100 + step && played_number[10][0] == 100 + step && odu_errors == 0;
    judge(ok, $sformatf("H%0d bank write vs read: flow 10 header at flow 9's header %+0d, flow 9 commit at %s, payload reads refused %0d (twice in a row %0d), descriptor reads refused %0d, east pin errors %0d",
                        step, h10 - h9, cycles_text(adv_cycle, h9), pay_refused, pay_refused_twice, desc_refused, odu_errors));
  endtask

  // H2: window bank writes against the playout's descriptor reads (Buffer manager: a read that loses
  // retries in the next cycle, at most once). With the egress stopped, flow 9 at depth 1 has segments
  // waiting for FIFO room; flow 10's packet writes its descriptor in cycle H + 6, and odu_ready rises at
  // H + step, so the commits that follow fall across that write.
  int h2_refused_total = 0;
  int next_nine = 115;
  int next_ten = 115;

  task automatic case_descriptor_meet(input int step);
    int h10;
    bit ok;
    int first_nine;
    played_number[9].delete();
    played_number[10].delete();
    odu_ready = 1'b0;
    first_nine = next_nine;
    for (int i = 0; i < 10; i++) send(label_of(9), 9, 16'(next_nine + i));
    next_nine += 10;
    wait_cycles(150);
    clear_log();
    @(negedge clk_pkt);
    h10 = cycle + 25;
    fork
      send(label_of(10), 10, 16'(next_ten), h10);
      begin
        while (cycle < h10 + step) @(negedge clk_pkt);
        odu_ready = 1'b1;
      end
    join
    wait_cycles(300);
    h2_refused_total += desc_refused;
    ok = played_number[10].size() == 1 && played_number[10][0] == next_ten && played_number[9].size() == 10
         && played_number[9][0] == first_nine && played_number[9][9] == first_nine + 9 && odu_errors == 0;
    judge(ok, $sformatf("H2%+0d descriptor write vs read: odu_ready at H%+0d, commits at %s, window writes at %s, descriptor reads refused %0d, payload reads refused %0d, east pin errors %0d",
                        step, step, cycles_text(adv_cycle, h10), cycles_text(window_write_cycle, h10), desc_refused,
                        pay_refused, odu_errors));
    next_ten++;
  endtask

  // I: a rollback and a good copy of the same number right behind it (Where requests meet; Sequence loop:
  // a header two cycles after its own header when pkt_tlast is on word 1, and a packet with pkt_tlast on
  // its header word). Flow 11 at depth 1 with its base b empty. Packet b malformed, then b well-formed
  // gap cycles after its last word: received 2, malformed 1, and b accepted and played or a duplicate.
  task automatic case_rollback_copy(input string shape, input int gap);
    logic [31:0] data;
    int b;
    int h;
    bit ok;
    register_read(ADDRESS_FLOW_STATUS + 12'(4 * 11), data);
    b = int'(data[15:0]);
    read_counters(counts_before);
    played_number[11].delete();
    clear_log();
    case (shape)
      "tlast1": send(label_of(11), 11, 16'(b), -1, 2);
      "tlast2": send(label_of(11), 11, 16'(b), -1, 3);
      "tlast3": send(label_of(11), 11, 16'(b), -1, 4);
      "tlast0": send(label_of(11), 11, 16'(b), -1, 1);
      "keep4": send(label_of(11), 11, 16'(b), -1, 5, -1, -1, 0, 4);
      "keep1": send(label_of(11), 11, 16'(b), -1, 5, -1, -1, 0, 1);
      "gap3": send(label_of(11), 11, 16'(b), -1, 5, -1, 3, 1);
      "gap0": send(label_of(11), 11, 16'(b), -1, 5, -1, 0, 1);
      default: error("unknown shape");
    endcase
    h = last_header_cycle;
    send(label_of(11), 11, 16'(b), last_word_cycle + 1 + gap);
    wait_cycles(100);
    read_counters(counts_after);
    if (moved(C_ACC) == 1)
      ok = moved_exactly('{C_RX, C_RX, C_BAD, C_ACC, C_PLAYED}) && played_number[11].size() == 1 && played_number[11][0] == b;
    else
      ok = moved_exactly('{C_RX, C_RX, C_BAD, C_DUP}) && played_number[11].size() == 0;
    judge(ok, $sformatf("I rollback vs copy (%s, copy %0d cycles after it, header %0d cycles after its header): copy %s, counters%s",
                        shape, gap, last_header_cycle - h, moved(C_ACC) == 1 ? "accepted" : "duplicate", moved_text()));
  endtask

  // J: a disable and the enable right behind it against a segment picked value_before the disable (Where requests
  // meet: a clear never meets a playout write of its flow; the enable clears the three counters). Flow 12
  // at depth 1 plays b, picked about step cycles value_before the disable.
  task automatic case_disable_enable(input int step);
    int re;
    int h;
    int a;
    int t;
    int tries;
    bit ok;
    bit taken;
    logic [31:0] data;
    logic [31:0] played_counter;
    logic [31:0] lost;
    logic [31:0] ais;
    logic slave_error;
    string stores;
    enable_flow(12, 1);
    send(label_of(12), 12, 16'd10);
    wait_cycles(60);
    clear_log();
    aligned_point(re);
    h = re + 4 - 8 - step;
    fork
      register_write(ADDRESS_CONFIG + 12'(4 * 12), config_word(1'b0, 1, label_of(12)), 1);
      send(label_of(12), 12, 16'd11, h);
    join
    taken = 0;
    for (tries = 0; tries < 20 && !taken; tries++) begin
      apb_access(1'b1, ADDRESS_CONFIG + 12'(4 * 12), config_word(1'b1, 1, label_of(12)), data, slave_error);
      taken = slave_error === 1'b0;
    end
    register_read(ADDRESS_PLAYED + 12'(4 * 12), played_counter);
    register_read(ADDRESS_LOST + 12'(4 * 12), lost);
    register_read(ADDRESS_AIS + 12'(4 * 12), ais);
    a = first_advance(12, 0);
    t = fall_cycle[12];
    stores = "";
    foreach (store_cycle[i]) if (store_flow[i] == 12) stores = {stores, $sformatf(" T%+0d", store_cycle[i] - t)};
    ok = taken && played_counter == 0 && lost == 0 && ais == 0 && cs_cycle.size() == 1;
    foreach (store_cycle[i]) if (store_flow[i] == 12 && cs_cycle.size() > 0 && store_cycle[i] >= cs_cycle[0]) ok = 0;
    judge(ok, $sformatf("J%0d disable, enable after a pick: advance at %s, context stores of flow 12 at%s, clear at %s, enable taken at try %0d; FLOW_PLAYED %0d, FLOW_LOST %0d, FLOW_AIS %0d after it",
                        step, a < 0 ? "none" : $sformatf("T%+0d", a - t), stores == "" ? " -" : stores,
                        cycles_text(cs_cycle, t), tries, played_counter, lost, ais));
    disable_flow(12);
  endtask

  // K: a global counter read against an update (Where requests meet: value_before or after). Counter 0 is read
  // while packets of an unknown label end around the read's sampling.
  task automatic case_counter_read(input int step);
    int re;
    int h;
    bit ok;
    logic [31:0] value_before;
    logic [31:0] value;
    logic [31:0] after;
    logic slave_error;
    register_read(ADDRESS_COUNTER, value_before);
    aligned_point(re);
    h = re - 4 + step;
    fork
      apb_access(1'b0, ADDRESS_COUNTER, '0, value, slave_error, 1);
      send(20'hF_EDCB, 63, 16'd1, h);
    join
    wait_cycles(20);
    register_read(ADDRESS_COUNTER, after);
    ok = slave_error === 1'b0 && (value == value_before || value == value_before + 1) && after == value_before + 1;
    judge(ok, $sformatf("K%0d counter read vs update: read %0d, value_before %0d, after %0d", step, value, value_before, after));
  endtask

  // M: a ready write against a pick of its own flow, on every flow (Sequence window: the playout plays
  // only ready slots, so a segment that is still being written is waited for). Each flow in turn, at
  // depth 1 with an empty window, gets 20 packets back to back, so that each packet's slot becomes
  // the base while its words and descriptor are still being written. Every segment must reach the
  // east pins whole and in order, with its own words.
  task automatic case_every_flow_ready();
    int bad_flows;
    int errors_before;
    string first_bad;
    bad_flows = 0;
    first_bad = "";
    for (int f = 0; f < 44; f++) begin
      bit ok;
      errors_before = odu_errors;
      enable_flow(f, 1);
      played_number[f].delete();
      for (int i = 0; i < 20; i++) send(label_of(f), f, 16'(500 + i));
      wait_cycles(400);
      ok = odu_errors == errors_before && played_number[f].size() == 20;
      for (int i = 0; i < played_number[f].size() && ok; i++) ok = played_number[f][i] == 500 + i;
      if (!ok) begin
        bad_flows++;
        if (first_bad == "") first_bad = $sformatf("flow %0d: %0d segments played, %0d bad at the east pins (%s)", f,
                                                   played_number[f].size(), odu_errors - errors_before, odu_first_error);
      end
      disable_flow(f);
    end
    judge(bad_flows == 0, $sformatf("M every flow at depth 1, 20 packets back to back: %0d flows wrong%s", bad_flows,
                                    first_bad == "" ? "" : {", first ", first_bad}));
  endtask

  // L: a disable's flush against a resynchronization (Resynchronization: one flush engine serves every
  // flow, and an eighth far jump does not resynchronize while it is busy; Where requests meet: a segment
  // is freed exactly once). Flow 20 at depth 14 holds 0 to 2 and has had seven far jumps ahead, 20000
  // to 20006; flow 21 at depth 2 holds 0. The disable of flow 21 reaches clk_pkt in cycle T, and the
  // header of flow 20's eighth far jump, 20007, is taken at T - 12 + step. Either 20007 resynchronizes
  // flow 20, whose walk frees 0 to 2, and is accepted, or it finds the engine busy and is a far jump.
  // Both flows are then disabled, and every segment must be free, each counted once as flushed. A step
  // meets when the resynchronizing decision falls in the cycle in which flow 21's flush request enters
  // the loop.
  int flush_resync_meets = 0;
  bit meet_seen;

  always @(negedge clk_pkt) begin
    if (dut.u_sequence.op_request === 1'b1 && dut.u_sequence.decision_packet === 1'b1
        && dut.u_sequence.resync === 1'b1) begin
      meet_seen = 1'b1;
    end
  end

  task automatic case_flush_resync(input int step);
    int re;
    int t;
    int h;
    bit resynced;
    bit ok;
    int mapped;
    logic [31:0] status;
    enable_flow(20, 14);
    enable_flow(21, 2);
    for (int i = 0; i < 3; i++) send(label_of(20), 20, 16'(i));
    for (int i = 0; i < 7; i++) send(label_of(20), 20, 16'(20000 + i));
    send(label_of(21), 21, 16'd0);
    wait_cycles(60);
    read_counters(counts_before);
    clear_log();
    meet_seen = 1'b0;
    aligned_point(re);
    h = re + 4 - 12 + step;
    fork
      register_write(ADDRESS_CONFIG + 12'(4 * 21), config_word(1'b0, 2, label_of(21)), 1);
      send(label_of(20), 20, 16'd20007, h);
    join
    disable_flow(21);
    disable_flow(20);
    wait_cycles(100);
    read_counters(counts_after);
    t = fall_cycle[21];
    if (meet_seen) flush_resync_meets++;
    resynced = moved(C_RESYNC) == 1;
    if (resynced) ok = moved_exactly('{C_RX, C_ACC, C_RESYNC, C_FLUSHED, C_FLUSHED, C_FLUSHED, C_FLUSHED, C_FLUSHED});
    else ok = moved_exactly('{C_RX, C_AHEAD, C_FLUSHED, C_FLUSHED, C_FLUSHED, C_FLUSHED});
    register_read(ADDRESS_STATUS, status);
    mapped = $countones(dut.u_buffer.u_free_list.free_map) + int'(dut.u_buffer.u_free_list.available)
             + int'(dut.u_buffer.u_free_list.second_available);
    note("flush resync", ok && status[8:0] == 9'(SEGMENTS) && mapped == SEGMENTS,
         $sformatf("L%0d flush vs resync: disable at T, decision of 20007 at T%+0d (%s), flush loop cycle 2 at %s, flush commits at %s%s; counters%s (c0+1 c1+1 c10+1 c15+5 or c0+1 c4+1 c15+4 wanted); %0d free segments, %0d in the free map (256 wanted)",
                   step, decision_of(20) - t, resynced ? "resynchronized" : "far jump", cycles_text(op2_cycle, t),
                   cycles_text(opc_cycle, t), meet_seen ? ", met" : "", moved_text(), status[8:0], mapped));
  endtask

  task automatic run_cases();
    register_write(ADDRESS_BOUND, 32'd1024);
    for (int step = 0; step <= 10; step++) case_advance_decision(step);
    for (int step = -3; step <= 5; step++) case_disable_advance(step);
    for (int step = 0; step <= 8; step++) case_rollback_flush(step);
    enable_flow(4, 1);
    send(label_of(4), 4, 16'd3999);
    wait_cycles(80);
    case_read_playout(0, 0);
    for (int step = -4; step <= 8; step++) case_read_playout(step, 1);
    for (int step = -4; step <= 6; step++) case_clear_playout(step);
    disable_flow(4);
    disable_flow(13, 0);
    for (int step = -3; step <= 3; step++) case_bound_decision(step);
    register_write(ADDRESS_BOUND, 32'd1024);
    for (int step = -4; step <= 3; step++) case_enable_lookup(step);
    for (int step = 0; step <= 9; step++) case_resync_walk(step);
    enable_flow(9, 1);
    enable_flow(10, 1);
    send(label_of(9), 9, 16'd99);
    send(label_of(10), 10, 16'd99);
    wait_cycles(80);
    for (int step = 0; step <= 14; step++) case_bank_meet(step);
    judge(h_refused_total > 0, $sformatf("H: payload reads refused by a bank write %0d times over the sweep", h_refused_total));
    for (int step = -20; step <= -6; step++) case_descriptor_meet(step);
    judge(h2_refused_total > 0, $sformatf("H2: descriptor reads refused by a window write %0d times over the sweep", h2_refused_total));
    disable_flow(9);
    disable_flow(10);
    enable_flow(11, 1);
    send(label_of(11), 11, 16'd50);
    wait_cycles(80);
    foreach (shapes[i]) for (int gap = 0; gap <= 2; gap++) case_rollback_copy(shapes[i], gap);
    disable_flow(11);
    for (int step = -2; step <= 4; step++) case_disable_enable(step);
    for (int step = 0; step <= 8; step++) case_counter_read(step);
    case_every_flow_ready();
    pool_check("end");
    $assertoff(0, dut);
    for (int step = 0; step <= 24; step++) case_flush_resync(step);
    note("flush resync", flush_resync_meets > 0,
         $sformatf("the decision of an eighth far jump met a flush request entering the loop in %0d of 25 steps (1 or more wanted)",
                   flush_resync_meets));
  endtask


  initial begin
    $assertoff(0, dut);
    #100;
    rst_pkt_n = 1'b1;
    rst_odu_n = 1'b1;
    presetn = 1'b1;
    $asserton(0, dut);
    wait_cycles(200);
    clear_log();
    log_on = 1'b1;

    run_cases();

    judge(odu_errors == 0, $sformatf("east pins: %0d bad segments (%s)", odu_errors, odu_first_error));
    judge(errors == 0, $sformatf("%0d APB or timing errors outside the cases", errors));
    foreach (line_checks[name]) begin
      $display("%s: %s, %0d of %0d checks failed%s", name, line_fails[name] == 0 ? "PASS" : "FAIL", line_fails[name],
               line_checks[name], line_fails[name] == 0 ? "" : {", first: ", line_first[name]});
    end
    $display("collisions: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("%0d of %0d cases failed", failed, passed + failed);
    $finish;
  end

  initial begin
    #20000us;
    $fatal(1, "time-out at %0t", $realtime);
  end

endmodule
