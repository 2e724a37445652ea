// Rules of the playout scheduler, the frame alignment and the egress room flag that the testbench's runs
// do not reach, one case each, against the minehead-iwf specification, sections Playout, Scheduler,
// Frames and AIS, and Egress:
// - round robin: flows that wait in one class behind a full FIFO are started from the flow after the
//   last one started, also when the stall ends 0 to 5 cycles later, a flow just started waits for the
//   others of its class, and two flows in catch-up take turns over their lost bases;
// - classes: an excess of 1 goes before a flow that holds exactly its depth, span 15 before span 14,
//   and a span-15 flow whose base is missing (not yet eligible) does not hold up a flow of a lower class;
// - frames: a real segment with P re-aligns a flow that is already aligned, and its MFAS byte loads the
//   count, also where the tracked position and count disagree;
// - room (read inside the block): the write side reports room exactly when the FIFO can take the rest of
//   the open segment plus 16 words;
// - no advance of a flow while its flushing flag is set (read inside the block), and the pool whole at
//   the end;
// - start spacing (read inside the block): the playout writes at most one segment every 8 cycles into
//   the FIFO, so segments' first words are at least 8 cycles apart, and a start (commit) comes at least
//   4 cycles after the one before, the next one waiting in the playout's pending register (section
//   Scheduler).
//
// Every case that stalls the east port first fills the FIFO with seven segments of one filler flow, so
// that the flows under test all wait for room and are judged by the order of their segments at the east
// pins.
//
// Apart from the cases, the line "walk eligibility" reports a rule that the frozen RTL does not keep: a
// flow is not picked while it is being flushed (section Playout), which includes the walk over a
// resynchronized flow's old window (section Resynchronization, step 3). It does not decide the cases'
// result; make walk-eligibility judges it.

module playout_rules_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h040;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h400;
  localparam logic [11:0] ADDRESS_FLOW_STATUS = 12'h600;
  localparam logic [11:0] ADDRESS_LOST = 12'h800;
  localparam logic [11:0] ADDRESS_AIS = 12'h900;
  localparam logic [11:0] ADDRESS_PLAYED = 12'hA00;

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

  int passed = 0;
  int failed = 0;
  int errors = 0;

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

  function automatic logic [19:0] label_of(input int flow);
    return 20'h3_0000 + 20'(flow * 613);
  endfunction

  task automatic enable_flow(input int flow, input int depth);
    register_write(ADDRESS_CONFIG + 12'(4 * flow), {1'b1, 3'b000, 4'(depth), 4'b0000, label_of(flow)});
  endtask

  task automatic disable_flow(input int flow);
    register_write(ADDRESS_CONFIG + 12'(4 * flow), 32'd0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_pkt);
  endtask

  // Segment bytes, byte 0 first: a pattern of the number, and with P the FAS bytes and the MFAS byte at
  // the frame start where they fall inside the segment
  function automatic logic [1023:0] segment_bytes(input int number, input bit frame_start, input int offset,
                                                  input logic [7:0] mfas);
    logic [1023:0] bytes;
    for (int b = 0; b < 128; b++) begin
      bytes[1023 - 8 * b -: 8] = 8'(number * 7 + b * 13) | 8'h01;
    end
    if (frame_start) begin
      for (int b = 0; b <= 6; b++) begin
        if (offset + b < 128) begin
          bytes[1023 - 8 * (offset + b) -: 8] = (b < 3) ? 8'hF6 : (b < 6) ? 8'h28 : mfas;
        end
      end
    end
    return bytes;
  endfunction

  // One well-formed packet, its words in consecutive cycles
  task automatic send(input int flow, input int number, input bit frame_start = 1'b0, input int offset = 0,
                      input logic [7:0] mfas = 8'd0, input bit invalid = 1'b0);
    logic [1023:0] bytes;
    bytes = segment_bytes(number, frame_start, offset, mfas);
    @(negedge clk_pkt);
    for (int w = 0; w < 5; w++) begin
      if (pkt_tready !== 1'b1) begin
        error($sformatf("pkt_tready low at word %0d of packet %0d", w, number));
      end
      pkt_tvalid = 1'b1;
      pkt_tkeep = '1;
      pkt_tlast = (w == 4);
      if (w == 0) begin
        pkt_tdata = '0;
        pkt_tdata[255:236] = label_of(flow);
        pkt_tdata[219] = invalid;
        pkt_tdata[215] = frame_start;
        pkt_tdata[214:208] = 7'(offset);
        pkt_tdata[207:192] = 16'(number);
      end
      else begin
        pkt_tdata = bytes[1023 - 256 * (w - 1) -: 256];
      end
      @(negedge clk_pkt);
    end
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
    pkt_tkeep = '0;
    pkt_tdata = '0;
  endtask

  // Segments taken at the east pins, in order
  typedef struct {
    int flow;
    bit ais;
    int sof_count;
    int sof_byte;
    bit mfs;
    logic [1023:0] data;
    realtime first;
  } segment_t;

  segment_t seen [$];
  segment_t current;
  int current_words = 0;
  int marker_errors = 0;
  string marker_text = "";
  realtime last_word_time = 0.0;

  always @(posedge clk_odu) begin
    if (odu_valid === 1'b1 && odu_ready === 1'b1) begin
      last_word_time = $realtime;
      if (odu_sos === 1'b1) begin
        if (current_words != 0) begin
          marker_errors++;
          if (marker_text == "") marker_text = $sformatf("segment of flow %0d cut after %0d words", current.flow, current_words);
        end
        current.flow = odu_flow;
        current.ais = odu_ais;
        current.sof_count = 0;
        current.sof_byte = -1;
        current.mfs = 1'b0;
        current.data = '0;
        current.first = $realtime;
        current_words = 0;
      end
      if (odu_flow != current.flow || odu_ais !== current.ais) begin
        marker_errors++;
        if (marker_text == "") marker_text = $sformatf("flow or AIS flag changes inside a segment of flow %0d", current.flow);
      end
      if (odu_sof === 1'b1) begin
        current.sof_count++;
        current.sof_byte = 16 * current_words + int'(odu_sof_lane);
        current.mfs = odu_mfs;
      end
      current.data[1023 - 128 * current_words -: 128] = odu_data;
      current_words++;
      if (current_words == 8) begin
        seen.push_back(current);
        current_words = 0;
      end
    end
  end

  // Waits until no word has been taken for 300 clk_pkt cycles
  task automatic wait_drained();
    do begin
      wait_cycles(100);
    end while ($realtime - last_word_time < 300 * 0.941 || odu_valid === 1'b1);
  endtask

  // Next number of each flow
  int number [64];

  initial begin
    foreach (number[f]) begin
      number[f] = 1000 + 100 * f;
    end
  end

  task automatic send_next(input int flow, input int count = 1);
    repeat (count) begin
      send(flow, number[flow]);
      number[flow]++;
    end
  endtask

  // Stalls the east port and fills the FIFO with seven segments of the filler flow, so that the room
  // flag is low and the filler flow is the last one started
  localparam int FILLER = 20;

  task automatic stall_and_fill();
    @(negedge clk_odu);
    odu_ready = 1'b0;
    send_next(FILLER, 7);
    wait_cycles(200);
  endtask

  // Releases the east port after `extra` more clk_pkt cycles, waits until every segment has left, and
  // returns the flows of the segments taken after `mark` that are not the filler's
  task automatic release_and_collect(input int mark, input int extra, output int order [$]);
    wait_cycles(extra);
    @(negedge clk_odu);
    odu_ready = 1'b1;
    wait_drained();
    order.delete();
    for (int i = mark; i < seen.size(); i++) begin
      if (seen[i].flow != FILLER) begin
        order.push_back(seen[i].flow);
      end
    end
  endtask

  function automatic string order_text(input int order [$]);
    string text;
    text = "";
    foreach (order[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", order[i])};
    end
    return text;
  endfunction

  function automatic bit same_order(input int order [$], input int want [$]);
    if (order.size() != want.size()) return 0;
    foreach (want[i]) begin
      if (order[i] != want[i]) return 0;
    end
    return 1;
  endfunction

  // Room flag against the rule, at every clk_pkt edge outside a FIFO reset: the flag of this cycle follows
  // the words that the FIFO could take, seen from the write side, in the cycle before
  int room_checks = 0;
  int room_wrong = 0;
  string room_text = "";
  int room_low_cycles = 0;
  int room_edge_cycles = 0;
  bit room_rule_on = 0;
  int free_before = -1;

  always @(posedge clk_pkt) begin
    int written;
    int free_words;
    int open_rest;
    bit want;
    #0.1;
    if (room_rule_on && dut.u_egress.u_write.fifo_reset === 1'b0 && free_before >= 0) begin
      want = (free_before >= 16);
      room_checks++;
      if (dut.u_egress.u_write.room_register !== want) begin
        room_wrong++;
        if (room_text == "") room_text = $sformatf("room %b with %0d words free past the open segment", dut.u_egress.u_write.room_register, free_before);
      end
      if (want == 1'b0) room_low_cycles++;
      if (free_before == 16) room_edge_cycles++;
    end
    written = int'(dut.u_egress.u_write.write_pointer);
    open_rest = (written % 8 == 0) ? 0 : 8 - written % 8;
    free_words = 64 - int'(7'(dut.u_egress.u_write.write_pointer - dut.u_egress.u_write.read_pointer_sync)) - open_rest;
    free_before = (dut.u_egress.u_write.fifo_reset === 1'b0) ? free_words : -1;
  end

  // No advance of a flow while its flushing flag is set (read inside the block), and no advance of a flow
  // while the flush engine walks its old window after a resynchronization (the line "walk eligibility")
  int advance_in_flush = 0;
  string advance_text = "";
  int flushed_cycles = 0;
  int advance_in_walk = 0;
  string walk_text = "";
  int walk_cycles = 0;

  always @(negedge clk_pkt) begin
    for (int f = 0; f < $size(dut.flow_flushing); f++) begin
      if (dut.flow_flushing[f] === 1'b1) flushed_cycles++;
    end
    if (dut.advance_valid === 1'b1 && dut.flow_flushing[dut.advance_flow] === 1'b1) begin
      advance_in_flush++;
      if (advance_text == "") advance_text = $sformatf(", flow %0d advanced at %0.3f ns while flushed", dut.advance_flow, $realtime);
    end
    if (dut.u_buffer.u_flush.busy === 1'b1 && dut.u_buffer.u_flush.from_disable === 1'b0) begin
      walk_cycles++;
      if (dut.advance_valid === 1'b1 && dut.advance_flow == dut.u_buffer.u_flush.flow) begin
        advance_in_walk++;
        if (walk_text == "") walk_text = $sformatf(", first: flow %0d advanced at %0.3f ns with slots %04h of its old window still to free",
                                                   dut.advance_flow, $realtime, dut.u_buffer.u_flush.mask);
      end
    end
  end

  // Spacing of the playout's starts (commits) and of the segments' first words at the FIFO write side
  int cycle_count = 0;
  int last_commit = -100;
  int last_first = -100;
  int commit_gap_min = 1000;
  int first_gap_min = 1000;
  int commit_close = 0;
  string commit_text = "";
  int last_commit_flow = 0;
  bit last_commit_lost = 0;

  always @(negedge clk_pkt) begin
    cycle_count++;
    if (dut.advance_valid === 1'b1) begin
      if (cycle_count - last_commit < commit_gap_min) commit_gap_min = cycle_count - last_commit;
      if (cycle_count - last_commit < 8) begin
        commit_close++;
        if (commit_text == "") commit_text = $sformatf(", first at %0.3f ns: flow %0d (%s) %0d cycles after flow %0d (%s)", $realtime,
                                                       dut.advance_flow, dut.advance_lost ? "lost" : "played", cycle_count - last_commit,
                                                       last_commit_flow, last_commit_lost ? "lost" : "played");
      end
      last_commit = cycle_count;
      last_commit_flow = dut.advance_flow;
      last_commit_lost = dut.advance_lost;
    end
    if (dut.u_egress.u_write.word_start === 1'b1) begin
      if (cycle_count - last_first < first_gap_min) first_gap_min = cycle_count - last_first;
      last_first = cycle_count;
    end
  end

  initial begin
    int order [$];
    int mark;
    logic [31:0] data;
    int case_seen;
    bit ok;
    string text;

    $assertoff(0, dut);
    #100;
    rst_pkt_n = 1'b1;
    rst_odu_n = 1'b1;
    presetn = 1'b1;
    $asserton(0, dut);
    wait_cycles(100);
    room_rule_on = 1;

    enable_flow(FILLER, 1);

    // Round robin: flows 2 and 8 wait in class 0 behind a full FIFO whose last segment was the filler's
    // (flow 20), so rotation from flow 21 reaches 2 first. The stall is ended after 0 to 5 more cycles,
    // since the scheduler keeps picking while it waits for room.
    enable_flow(2, 1);
    enable_flow(8, 1);
    ok = 1;
    text = "";
    for (int extra = 0; extra < 6; extra++) begin
      stall_and_fill();
      mark = seen.size();
      send_next(8);
      send_next(2);
      wait_cycles(40);
      release_and_collect(mark, extra, order);
      if (!same_order(order, '{2, 8})) ok = 0;
      text = {text, (extra == 0) ? "" : ", ", order_text(order)};
    end
    judge(ok, $sformatf("round robin after a stall of 0 to 5 more cycles, last started 20, flows 8 and 2 waiting: %s (2 8 wanted)", text));

    // A flow just started waits for the others of its class: flow 5 with two segments (excess 1) goes
    // first, then flow 8 (after 5), then 5 again
    enable_flow(5, 1);
    stall_and_fill();
    mark = seen.size();
    send_next(5, 2);
    send_next(8);
    wait_cycles(40);
    release_and_collect(mark, 0, order);
    judge(same_order(order, '{5, 8, 5}), $sformatf("rotation from the flow after the last started: %s (5 8 5 wanted)", order_text(order)));

    // Class 1 before class 0: flow 3 holds exactly its depth 2, flow 7 holds 3 at depth 2 (excess 1).
    // Rotation from flow 21 would reach 3 first.
    enable_flow(3, 2);
    enable_flow(7, 2);
    stall_and_fill();
    mark = seen.size();
    send_next(3, 2);
    send_next(7, 3);
    wait_cycles(40);
    release_and_collect(mark, 0, order);
    judge(same_order(order, '{7, 3, 7}), $sformatf("excess 1 before excess 0: %s (7 3 7 wanted)", order_text(order)));

    // Class 3 at span 15, class 2 at span 14: flows 21 (span 14) and 22 (span 15) at depth 1 wait behind
    // the full FIFO. Rotation from flow 21 would take 21 first, so 22 must go first, then 21.
    enable_flow(21, 1);
    enable_flow(22, 1);
    stall_and_fill();
    mark = seen.size();
    send_next(21, 14);
    send_next(22, 15);
    wait_cycles(40);
    release_and_collect(mark, 0, order);
    ok = order.size() == 29 && order[0] == 22 && order[1] == 21;
    judge(ok, $sformatf("span 15 before span 14: first %0d then %0d of %0d segments (22 then 21 wanted)",
                        order.size() > 0 ? order[0] : -1, order.size() > 1 ? order[1] : -1, order.size()));
    disable_flow(21);
    disable_flow(22);

    // One rotating pointer also over lost bases: flows 9 and 10 at depth 4 each hold one segment and are
    // put in catch-up 20 numbers on, so both stay in class 3 while they play one segment and 20 AIS
    // segments each. They must take turns.
    enable_flow(9, 4);
    enable_flow(10, 4);
    stall_and_fill();
    mark = seen.size();
    send(9, 5000);
    send(10, 6000);
    send(9, 5020);
    send(10, 6020);
    wait_cycles(40);
    release_and_collect(mark, 0, order);
    ok = order.size() == 42;
    for (int i = 0; i < order.size(); i++) begin
      if (order[i] != ((i % 2 == 0) ? 9 : 10)) ok = 0;
    end
    if (order.size() > 12) order = order[0:11];
    judge(ok, $sformatf("two flows in catch-up take turns over lost bases: %s ... (9 10 9 10 ... wanted, 42 segments)",
                        order_text(order)));
    disable_flow(9);
    disable_flow(10);

    // Frames: flow 12 at depth 1 is aligned by P at offset 10 (MFAS 50) in number 500. Number 505 carries
    // P at offset 40 with MFAS 0, which the tracked position does not predict: the frame start must be
    // marked there, with odu_mfs.
    enable_flow(12, 1);
    mark = seen.size();
    send(12, 500, 1'b1, 10, 8'd50);
    for (int n = 501; n <= 504; n++) begin
      send(12, n);
    end
    send(12, 505, 1'b1, 40, 8'd0);
    wait_cycles(100);
    case_seen = seen.size() - mark;
    ok = (case_seen == 6);
    text = "";
    for (int i = mark; i < seen.size(); i++) begin
      text = {text, $sformatf(" [%0d sof %0d byte %0d mfs %0b]", i - mark, seen[i].sof_count, seen[i].sof_byte, seen[i].mfs)};
    end
    if (ok) begin
      ok = seen[mark].sof_count == 1 && seen[mark].sof_byte == 10 && seen[mark].mfs == 1'b0 &&
           seen[mark + 5].sof_count == 1 && seen[mark + 5].sof_byte == 40 && seen[mark + 5].mfs == 1'b1;
      for (int i = 1; i < 5; i++) begin
        if (seen[mark + i].sof_count != 0) ok = 0;
      end
    end
    judge(ok, $sformatf("P re-aligns an aligned flow and loads its MFAS byte:%s (byte 10, none, byte 40 with mfs wanted)", text));

    // A disabled flow is never picked while it is flushed, and a resynchronized flow is not picked
    // while the walk over its old window runs: flow 14 at depth 15 holds 13 segments behind a missing
    // base, the eighth far packet restarts it at 22007, and an ahead packet right behind puts it in
    // catch-up, so that its new base is ready and urgent during the walk
    enable_flow(14, 15);
    send(14, 2000);
    for (int n = 2002; n <= 2014; n++) begin
      send(14, n);
    end
    wait_cycles(100);
    for (int n = 22000; n <= 22007; n++) begin
      send(14, n);
    end
    send(14, 22027);
    wait_cycles(400);
    disable_flow(14);

    // The top class is that of the eligible flows: flow 15 at depth 15 has span 15 with its base missing
    // (class 3 by span, but not eligible before span 16), and flow 16 at depth 1 must still be served
    enable_flow(15, 15);
    enable_flow(16, 1);
    send(15, 3000);
    for (int n = 3002; n <= 3015; n++) begin
      send(15, n);
    end
    wait_cycles(100);
    mark = seen.size();
    send(16, 4000);
    wait_cycles(300);
    case_seen = 0;
    for (int i = mark; i < seen.size(); i++) begin
      if (seen[i].flow == 16) case_seen++;
    end
    register_read(ADDRESS_FLOW_STATUS + 12'(4 * 15), data);
    judge(case_seen == 1 && data[20:16] == 5'd15,
          $sformatf("a flow of depth 1 served beside a span-15 flow with its base missing: %0d of 1 played, span %0d (15 wanted)",
                    case_seen, data[20:16]));
    send(15, 3001);
    wait_cycles(200);
    disable_flow(15);
    disable_flow(16);

    disable_flow(12);
    disable_flow(2);
    disable_flow(8);
    disable_flow(5);
    disable_flow(3);
    disable_flow(7);

    // Room rule over the whole run
    room_rule_on = 0;
    judge(room_wrong == 0 && room_low_cycles > 100 && room_edge_cycles > 0,
          $sformatf("room flag against the rule in %0d of %0d cycles, %0d cycles without room, %0d at exactly 16 words (%s)",
                    room_wrong, room_checks, room_low_cycles, room_edge_cycles, room_text));

    judge(advance_in_flush == 0 && flushed_cycles > 0,
          $sformatf("no advance of a flushed flow: %0d advances, %0d flow cycles flushed%s", advance_in_flush, flushed_cycles,
                    advance_text));
    wait_drained();
    wait_cycles(200);
    register_read(ADDRESS_STATUS, data);
    judge(data[8:0] == 9'd256, $sformatf("pool whole at the end: STATUS %08h, %0d free", data, data[8:0]));
    judge(marker_errors == 0, $sformatf("segments whole at the east pins: %0d errors (%s)", marker_errors, marker_text));
    judge(errors == 0, $sformatf("%0d APB or pkt_tready errors outside the cases", errors));
    judge(first_gap_min >= 8 && first_gap_min < 1000 && commit_gap_min >= 4 && commit_gap_min < 1000,
          $sformatf("start spacing: first words written at least %0d cycles apart (8 wanted), starts at least %0d cycles apart (4 wanted), %0d starts less than 8 cycles after the one before%s",
                    first_gap_min, commit_gap_min, commit_close, commit_text));
    $display("walk eligibility: %s, %0d advances of a resynchronized flow during %0d cycles of walks over its old window%s",
             (advance_in_walk == 0 && walk_cycles >= 10) ? "PASS" : "FAIL", advance_in_walk, walk_cycles, walk_text);
    $display("playout rules: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("%0d of %0d cases failed", failed, passed + failed);
    end
    $finish;
  end

  initial begin
    #400us;
    $fatal(1, "time-out at %0t", $realtime);
  end

endmodule
