// Rules of the west and north ports that the testbench's runs do not reach, one case each, against the
// interface specification:
// - Packet format and Control word: pkt_tkeep bits other than bit 15 low on the header and on payload
//   words, control word bits 31, 29 and 28 set alone, and a gap in pkt_tvalid after the header and after
//   words 2 and 3. Each such packet must be counted as received and malformed only, and must not be
//   played; its well-formed copy must then be accepted and played.
// - Registers: an access that ends with apb_pslverr returns read data 0, also where the register holds
//   a value other than 0, and also while the packet side is in reset; an address with apb_paddr[1:0] not
//   zero is refused; counters are not cleared by a read, saturate, and a flow's counters keep their
//   values while it is disabled and are cleared by its enable; two enabled flows with one label leave
//   the packets to the lower-numbered one; R is counted only for accepted packets; FLOW_STATUS shows a
//   span of 16; an enable is refused while the flow is still being flushed; a flow's three counters
//   saturate (set to FFFFFFFE in the context macro, since no run can count to 2^32).
// - Budgets (the specification, section Latency): one packet at a time at depth 1 reaches the east pins
//   within the plan's 10 clk_pkt plus 4 to 5 clk_odu cycles, over clock phases.
// - Resets: pkt_tready stays high during rst_odu_n alone, rises at most three clk_pkt cycles after
//   rst_pkt_n rises, and is never high while the packet receiver is in reset. A pin edge reaches the
//   packet side after more than one and at most two clk_pkt cycles (the specification, section
//   Resets). After rst_pkt_n an access ends with pslverr in the first pclk cycles or waits for the
//   context clear; during it an access is refused with no wait state, and an access already waiting
//   when the pin falls ends with pslverr during the reset and its write never takes effect.
// - Modes: scan_out stays low with scan_mode low, and in test mode the APB slave runs on scan_clk, so
//   an ID read timed on scan_clk with pclk stopped must end. rst_odu_n pulses of the minimum length
//   end at phases across a clk_odu cycle.
// - Inside the block, over the whole run: each synchronized reset changes only at a rising edge of its
//   own clock, the FIFO pointers cross as Gray codes (at most one bit changes in a cycle outside a FIFO
//   reset), the room flag is low while the write side is in reset, and the bridge's request reaches
//   the register file exactly two clk_pkt edges after the bridge raises it.
//
// Apart from the cases, two lines report rules that the frozen RTL does not keep, which do not decide
// the cases' result:
// - "count at tlast" (make tlast-count): counter 0 takes a packet without pkt_tlast on word 4 at its
//   pkt_tlast, as section Global counters says ("one at every pkt_tlast of any shape"), read while such
//   a packet waits after its word 4;
// - "held fields" (make held-fields): the bridge's address, direction and write data do not change
//   while the register file can still see the request, since it copies them in every clk_pkt cycle in
//   which it sees the request and a presetn write "may or may not take effect" (section Resets), whole.
//   A monitor over the whole run checks it at every clk_pkt edge, and at the end presetn falls at 25
//   points while a write waits in the register file for the context clear after rst_pkt_n.

module port_rules_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_BOUND = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h040;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h400;
  localparam logic [11:0] ADDRESS_FLOW_STATUS = 12'h600;
  localparam logic [11:0] ADDRESS_LOST = 12'h800;
  localparam logic [11:0] ADDRESS_AIS = 12'h900;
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
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  bit           pclk_run = 1'b1;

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
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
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
      pclk = pclk_run;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // scan_clk at 100 MHz, out of phase with pclk
  initial begin
    #3.7;
    forever begin
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
      #5;
    end
  end

  // Every synchronized reset changes only at a rising edge of its own clock
  realtime pkt_edge = -1.0;
  realtime odu_edge = -1.0;
  realtime apb_edge = -1.0;
  int reset_off_edge = 0;
  string reset_off_text = "";

  always @(posedge dut.clock_pkt) pkt_edge = $realtime;
  always @(posedge dut.clock_odu) odu_edge = $realtime;
  always @(posedge dut.clock_apb) apb_edge = $realtime;

  function automatic void reset_edge(input string name, input realtime edge_time);
    if ($realtime > 0.0 && $realtime != edge_time) begin
      reset_off_edge++;
      if (reset_off_text == "") reset_off_text = $sformatf("%s changed at %0.3f ns, its clock rose at %0.3f ns", name, $realtime, edge_time);
    end
  endfunction

  always @(dut.reset_pkt) reset_edge("reset_pkt", pkt_edge);
  always @(dut.reset_odu_pkt) reset_edge("reset_odu_pkt", pkt_edge);
  always @(dut.reset_odu) reset_edge("reset_odu", odu_edge);
  always @(dut.reset_pkt_odu) reset_edge("reset_pkt_odu", odu_edge);
  always @(dut.reset_pkt_apb) reset_edge("reset_pkt_apb", apb_edge);
  always @(dut.reset_apb) reset_edge("reset_apb", apb_edge);

  // The FIFO pointers cross as Gray codes: one bit at most changes in a cycle outside a FIFO reset
  int gray_jumps = 0;
  string gray_text = "";
  logic [6:0] write_gray_last = '0;
  logic [6:0] read_gray_last = '0;
  int write_gray_moves = 0;

  always @(posedge clk_pkt) begin
    #0.1;
    if (dut.u_egress.u_write.fifo_reset === 1'b0 && $countones(dut.u_egress.write_gray ^ write_gray_last) > 1) begin
      gray_jumps++;
      if (gray_text == "") gray_text = $sformatf("write pointer %b after %b", dut.u_egress.write_gray, write_gray_last);
    end
    if (dut.u_egress.write_gray !== write_gray_last) write_gray_moves++;
    write_gray_last = dut.u_egress.write_gray;
  end

  always @(posedge clk_odu) begin
    #0.1;
    if (dut.u_egress.u_read.fifo_reset === 1'b0 && $countones(dut.u_egress.read_gray ^ read_gray_last) > 1) begin
      gray_jumps++;
      if (gray_text == "") gray_text = $sformatf("read pointer %b after %b", dut.u_egress.read_gray, read_gray_last);
    end
    read_gray_last = dut.u_egress.read_gray;
  end

  // Observation only: the write side reports room, or the playout commits, while the read side is in reset
  int room_in_read_reset = 0;
  int commit_in_read_reset = 0;
  int room_in_write_reset = 0;

  always @(posedge clk_pkt) begin
    if (dut.u_egress.segment_room === 1'b1 && dut.u_egress.u_read.fifo_reset === 1'b1) begin
      room_in_read_reset++;
    end
    if (dut.u_playout.commit === 1'b1 && dut.u_egress.u_read.fifo_reset === 1'b1) commit_in_read_reset++;
    if (dut.u_egress.segment_room === 1'b1 && dut.u_egress.u_write.fifo_reset === 1'b1) room_in_write_reset++;
  end

  // The bridge's request reaches the register file through exactly two clk_pkt flops
  logic [2:0] request_history = '0;
  int request_early = 0;

  // Sampled at the edge, before the flops move: request_sync after edge N is bus_request before edge N - 1
  always @(posedge dut.clock_pkt) begin
    request_history = {request_history[1:0], dut.bus_request};
    #0.1;
    if (dut.u_registers.request_sync !== request_history[1] && $realtime > 100.0) request_early++;
  end

  // Line "held fields": at each clk_pkt edge at which the request can be seen, by the bridge's request or
  // either stage of the register file's synchronizer, as at the edge before, the held fields must be as
  // they were at that edge. Sampled at the edge, before the flops move.
  logic [44:0] held_last = '0;
  bit seen_last = 1'b0;
  int held_changes = 0;
  string held_text = "";
  int request_clears = 0;

  always @(posedge dut.clock_pkt) begin
    logic [44:0] held;
    bit seen;
    held = {dut.u_apb.bus_address, dut.u_apb.bus_write, dut.u_apb.bus_write_data};
    seen = dut.u_apb.bus_request === 1'b1 || dut.u_registers.u_request_sync.first_stage === 1'b1
           || dut.u_registers.u_request_sync.second_stage === 1'b1;
    if (seen && seen_last && held !== held_last) begin
      held_changes++;
      if (held_text == "") held_text = $sformatf("address, write and data %03h %b %08h after %03h %b %08h at %0.3f ns",
                                                 held[44:33], held[32], held[31:0], held_last[44:33], held_last[32],
                                                 held_last[31:0], $realtime);
    end
    held_last = held;
    seen_last = seen;
  end

  // The bridge's reset clears a request in flight at this pclk edge
  always @(posedge dut.clock_apb) begin
    if (dut.reset_apb === 1'b1 && dut.u_apb.bus_request === 1'b1) request_clears++;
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

  // Latency of the segments of flow 30 while latency_on is set: from the clk_pkt edge that takes a packet's
  // pkt_tlast to the clk_odu edge that takes its segment's first word at the east pins
  localparam real LATENCY_LOW = 10 * 0.941 + 4 * 1.111 - 0.001;
  localparam real LATENCY_HIGH = 10 * 0.941 + 5 * 1.111 + 0.001;
  bit latency_on = 0;
  realtime last_words [$];
  int latency_count = 0;
  int latency_low = 0;
  int latency_high = 0;
  real latency_min = 1.0e9;
  real latency_max = 0.0;

  always @(posedge clk_pkt) begin
    if (latency_on && pkt_tvalid === 1'b1 && pkt_tready === 1'b1 && pkt_tlast === 1'b1) begin
      last_words.push_back($realtime);
    end
  end

  always @(posedge clk_odu) begin
    real latency;
    if (latency_on && odu_valid === 1'b1 && odu_ready === 1'b1 && odu_sos === 1'b1 && odu_flow == 6'd30 &&
        last_words.size() > 0) begin
      latency = $realtime - last_words.pop_front();
      latency_count++;
      if (latency < LATENCY_LOW) latency_low++;
      if (latency > LATENCY_HIGH) latency_high++;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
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

  int last_waited;
  realtime last_end;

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
    last_waited = waited;
    last_end = $realtime;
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
                      input bit remote = 1'b0);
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

  // A malformed packet to flow 0 (enabled at depth 1, its base set), which must be counted as received
  // and malformed only and not played, then its well-formed copy, which must be accepted and played
  int next_number = 100;

  task automatic malformed_case(input string what, input int keep_word = -1, input logic [31:0] keep_value = '1,
                                input int gap_after = -1, input int gap_cycles = 0,
                                input logic [3:0] control_high = 4'd0);
    int played_before;
    played_before = played[0];
    send(label_of(0), 16'(next_number), 5, keep_word, keep_value, -1, gap_after, gap_cycles, control_high);
    wait_cycles(60);
    judge_counters({what, ", malformed"}, '{EV_RECEIVED, EV_MALFORMED});
    judge(played[0] == played_before, $sformatf("%s: %0d segments played for it", what, played[0] - played_before));
    send(label_of(0), 16'(next_number));
    wait_cycles(80);
    judge_counters({what, ", then its well-formed copy"}, '{EV_RECEIVED, EV_ACCEPTED, EV_PLAYED});
    judge(played[0] == played_before + 1, $sformatf("%s: %0d segments played for its well-formed copy", what,
                                                    played[0] - played_before));
    next_number++;
  endtask

  // Line "count at tlast"
  string tlast_line = "";

  initial begin
    logic [31:0] data;
    logic [31:0] kept;
    logic slave_error;
    int pin_cycle;
    int rise_cycle;
    int played_before;
    $assertoff(0, dut);
    #100;
    rst_pkt_n = 1'b1;
    rst_odu_n = 1'b1;
    presetn = 1'b1;
    $asserton(0, dut);
    wait_cycles(100);

    read_counters(counts_before);
    register_write(ADDRESS_CONFIG, config_word(1'b1, 1, label_of(0)));
    send(label_of(0), 16'(next_number));
    wait_cycles(80);
    judge_counters("first packet of flow 0", '{EV_RECEIVED, EV_ACCEPTED, EV_PLAYED});
    next_number++;

    // Packet format: shapes that the testbench's malformed run does not send
    malformed_case("pkt_tkeep bit 31 low on the header", 0, 32'h7FFF_FFFF);
    malformed_case("pkt_tkeep bit 0 low on word 2", 2, 32'hFFFF_FFFE);
    malformed_case("pkt_tkeep bit 24 low on word 4", 4, 32'hFEFF_FFFF);
    malformed_case("control word bit 31 set", -1, '1, -1, 0, 4'b1000);
    malformed_case("control word bit 29 set", -1, '1, -1, 0, 4'b0010);
    malformed_case("control word bit 28 set", -1, '1, -1, 0, 4'b0001);
    malformed_case("pkt_tvalid low 1 cycle after the header", -1, '1, 0, 1);
    malformed_case("pkt_tvalid low 3 cycles after word 2", -1, '1, 2, 3);
    malformed_case("pkt_tvalid low 1 cycle after word 3", -1, '1, 3, 1);

    // A packet of six words, pkt_tvalid low for 600 cycles after word 4: counter 0 is read 120 cycles
    // into the wait (line "count at tlast"), and the packet is counted as received and malformed once
    fork
      send(label_of(0), 16'(next_number), 6, -1, '1, -1, 4, 600);
      begin
        wait_cycles(120);
        register_read(ADDRESS_COUNTER + 12'(4 * EV_RECEIVED), data);
        tlast_line = $sformatf("%s, counter 0 read %0d while the packet waited after its word 4, %0d before the packet",
                               data == counts_before[EV_RECEIVED] ? "PASS" : "FAIL", data, counts_before[EV_RECEIVED]);
      end
    join
    wait_cycles(60);
    judge_counters("six words with a wait after word 4, after its pkt_tlast", '{EV_RECEIVED, EV_MALFORMED});

    // Refused accesses return read data 0, where the register holds a value other than 0
    register_read(ADDRESS_COUNTER, kept);
    apb_access(1'b1, ADDRESS_COUNTER, 32'h1, data, slave_error);
    judge(slave_error === 1'b1 && data === 32'd0 && kept != 0,
          $sformatf("write to COUNTER[0] (%0d): pslverr %b, read data %08h", kept, slave_error, data));
    apb_access(1'b1, ADDRESS_STATUS, 32'h1, data, slave_error);
    judge(slave_error === 1'b1 && data === 32'd0, $sformatf("write to STATUS: pslverr %b, read data %08h",
                                                            slave_error, data));
    apb_access(1'b1, ADDRESS_FLOW_STATUS, 32'h1, data, slave_error);
    judge(slave_error === 1'b1 && data === 32'd0, $sformatf("write to FLOW_STATUS[0]: pslverr %b, read data %08h",
                                                            slave_error, data));
    apb_access(1'b1, ADDRESS_PLAYED, 32'h1, data, slave_error);
    judge(slave_error === 1'b1 && data === 32'd0, $sformatf("write to FLOW_PLAYED[0]: pslverr %b, read data %08h",
                                                            slave_error, data));
    apb_access(1'b1, ADDRESS_CONFIG, config_word(1'b1, 2, label_of(0)), data, slave_error);
    judge(slave_error === 1'b1 && data === 32'd0, $sformatf("enable of the enabled flow 0: pslverr %b, read data %08h",
                                                            slave_error, data));
    foreach (UNALIGNED[i]) begin
      apb_access(1'b0, UNALIGNED[i], 32'h0, data, slave_error);
      judge(slave_error === 1'b1 && data === 32'd0, $sformatf("read of the unaligned address %03h: pslverr %b, read data %08h",
                                                              UNALIGNED[i], slave_error, data));
    end

    // Counters are never cleared by a read
    register_read(ADDRESS_COUNTER, data);
    register_read(ADDRESS_COUNTER, kept);
    judge(data == kept && data != 0, $sformatf("COUNTER[0] read twice: %0d, then %0d", data, kept));

    // A flow's counters keep their values while it is disabled and are cleared by its enable, which
    // leaves it without a base until its first packet
    register_read(ADDRESS_PLAYED, kept);
    judge(kept == played[0], $sformatf("FLOW_PLAYED[0] %0d, %0d segments of flow 0 taken", kept, played[0]));
    register_write(ADDRESS_CONFIG, config_word(1'b0, 1, label_of(0)));
    wait_cycles(200);
    register_read(ADDRESS_PLAYED, data);
    judge(data == kept, $sformatf("FLOW_PLAYED[0] of the disabled flow: %0d, %0d before the disable", data, kept));
    register_write(ADDRESS_CONFIG, config_word(1'b1, 1, label_of(0)));
    register_read(ADDRESS_PLAYED, data);
    judge(data == 0, $sformatf("FLOW_PLAYED[0] after the enable: %0d", data));
    register_read(ADDRESS_FLOW_STATUS, data);
    judge(data[24] == 1'b0, $sformatf("FLOW_STATUS[0] after the enable: %08h, started %b", data, data[24]));
    read_counters(counts_before);
    send(label_of(0), 16'd40000);
    wait_cycles(80);
    judge_counters("first packet after the enable, far from the old base", '{EV_RECEIVED, EV_ACCEPTED, EV_PLAYED});

    // Two enabled flows with one label: the lower-numbered one gets the packets
    register_write(ADDRESS_CONFIG + 12'(4 * 3), config_word(1'b1, 1, label_of(9)));
    register_write(ADDRESS_CONFIG + 12'(4 * 2), config_word(1'b1, 1, label_of(9)));
    send(label_of(9), 16'd5);
    wait_cycles(80);
    judge(played[2] == 1 && played[3] == 0, $sformatf("one label on flows 2 and 3: flow 2 played %0d, flow 3 %0d",
                                                      played[2], played[3]));
    read_counters(counts_before);

    // R is counted only for accepted packets
    send(label_of(9), 16'd6, 5, -1, '1, -1, -1, 0, 4'd0, 1'b1);
    wait_cycles(60);
    judge_counters("accepted packet with R", '{EV_RECEIVED, EV_ACCEPTED, EV_REMOTE, EV_PLAYED});
    send(label_of(9), 16'd6, 5, -1, '1, -1, -1, 0, 4'd0, 1'b1);
    wait_cycles(60);
    judge_counters("late packet with R", '{EV_RECEIVED, EV_LATE});
    send(label_of(9), 16'd7, 5, -1, '1, -1, -1, 0, 4'd0, 1'b1);
    send(label_of(9), 16'd7, 5, -1, '1, -1, -1, 0, 4'd0, 1'b1);
    wait_cycles(60);
    judge_counters("packet with R and its duplicate right behind it",
                   '{EV_RECEIVED, EV_RECEIVED, EV_ACCEPTED, EV_DUPLICATE, EV_REMOTE, EV_PLAYED});

    // A malformed packet of an unknown label (pkt_tlast on word 2) is counted as received and malformed
    // only
    send(20'hEEEEE, 16'd3, 3);
    wait_cycles(60);
    judge_counters("malformed packet of an unknown label", '{EV_RECEIVED, EV_MALFORMED});

    // Counters saturate: counter 0 set to FFFFFFFE in the register file, then three packets
    force dut.u_registers.global_count[0] = 32'hFFFF_FFFE;
    wait_cycles(1);
    release dut.u_registers.global_count[0];
    send(20'hEEEEE, 16'd3);
    send(20'hEEEEE, 16'd4);
    send(20'hEEEEE, 16'd5);
    wait_cycles(60);
    register_read(ADDRESS_COUNTER, data);
    judge(data == 32'hFFFF_FFFF, $sformatf("COUNTER[0] after three packets from FFFFFFFE: %08h", data));

    // The latency plan of the specification, section Budgets: a segment's last word taken at clk_pkt edge
    // p0 reaches the FIFO at p10, and its first word is taken at the east pins at the fifth clk_odu edge
    // from the first one after p10. With one packet at a time at depth 1 every latency must lie between
    // 10 clk_pkt plus 4 clk_odu cycles (13.854 ns) and 10 clk_pkt plus 5 clk_odu cycles (14.965 ns).
    // The gaps between packets move the clocks' phase over the packets.
    register_write(ADDRESS_CONFIG + 12'(4 * 30), config_word(1'b1, 1, label_of(30)));
    wait_cycles(100);
    latency_on = 1;
    for (int i = 0; i < 40; i++) begin
      send(label_of(30), 16'(500 + i));
      wait_cycles(30 + (i * 7) % 11);
    end
    latency_on = 0;
    judge(latency_count == 40 && latency_low == 0 && latency_high == 0,
          $sformatf("latency at depth 1 over clock phases: %0d segments measured, %0.3f to %0.3f ns, %0d under %0.3f ns and %0d over %0.3f ns",
                    latency_count, latency_min, latency_max, latency_low, LATENCY_LOW, latency_high, LATENCY_HIGH));

    // A flow's counters saturate (the interface specification, section Registers). Flow 31 plays one
    // segment, its three counters are set to FFFFFFFE in the context macro while the flow is idle, and
    // numbers 1, 2 and 5 follow: 3 and 4 are lost and played as AIS, so each counter is asked to move
    // at least twice past FFFFFFFE.
    register_write(ADDRESS_CONFIG + 12'(4 * 31), config_word(1'b1, 1, label_of(31)));
    send(label_of(31), 16'd0);
    wait_cycles(100);
    dut.u_playout.u_context.u_context.u_macro.memory[31][127:32] = {32'hFFFF_FFFE, 32'hFFFF_FFFE, 32'hFFFF_FFFE};
    begin
      int played_before;
      logic [31:0] lost_count;
      logic [31:0] ais_count;
      played_before = played[31];
      send(label_of(31), 16'd1);
      send(label_of(31), 16'd2);
      send(label_of(31), 16'd5);
      wait_cycles(200);
      register_read(ADDRESS_PLAYED + 12'(4 * 31), data);
      register_read(ADDRESS_LOST + 12'(4 * 31), lost_count);
      register_read(ADDRESS_AIS + 12'(4 * 31), ais_count);
      judge(played[31] == played_before + 5 && data == 32'hFFFF_FFFF && lost_count == 32'hFFFF_FFFF &&
            ais_count == 32'hFFFF_FFFF,
            $sformatf("flow counters from FFFFFFFE: %0d segments played, FLOW_PLAYED %08h, FLOW_LOST %08h, FLOW_AIS %08h",
                      played[31] - played_before, data, lost_count, ais_count));
    end

    // rst_odu_n alone leaves pkt_tready high
    rst_odu_n = 1'b0;
    wait_cycles(10);
    judge(pkt_tready === 1'b1, $sformatf("pkt_tready during rst_odu_n alone: %b", pkt_tready));
    rst_odu_n = 1'b1;
    wait_cycles(100);

    // A full window with the egress stopped: flow 5 at depth 15 takes numbers 0 to 23, and FLOW_STATUS
    // shows the span of the accepted numbers from its base, at most 16
    odu_ready = 1'b0;
    register_write(ADDRESS_CONFIG + 12'(4 * 5), config_word(1'b1, 15, label_of(5)));
    for (int i = 0; i < 24; i++) begin
      send(label_of(5), 16'(i));
      wait_cycles(30);
    end
    wait_cycles(200);
    register_read(ADDRESS_FLOW_STATUS + 12'(4 * 5), data);
    judge(int'(data[20:16]) == ((24 - int'(data[15:0]) > 16) ? 16 : 24 - int'(data[15:0])) && data[20:16] == 5'd16 &&
          data[24] == 1'b1, $sformatf("FLOW_STATUS[5] with the window full: %08h, base %0d, span %0d", data,
                                      data[15:0], data[20:16]));
    odu_ready = 1'b1;
    wait_cycles(400);

    // An enable is refused while the flow is still being flushed. Flow 6 holds segments at depth 15, and
    // a stream of short packets of an unknown label holds its flush walk back; every enable between two
    // reads of FLOW_STATUS that both show flushing must be refused.
    register_write(ADDRESS_CONFIG + 12'(4 * 6), config_word(1'b1, 15, label_of(6)));
    for (int i = 0; i < 5; i++) begin
      send(label_of(6), 16'(i));
    end
    wait_cycles(50);
    begin
      bit stream_on;
      bit seen_flushing;
      bit refused_all;
      stream_on = 1;
      fork
        while (stream_on) begin
          send(20'hABCDE, 16'd1, 2);
        end
      join_none
      register_write(ADDRESS_CONFIG + 12'(4 * 6), config_word(1'b0, 15, label_of(6)));
      seen_flushing = 0;
      refused_all = 1;
      for (int r = 0; r < 6; r++) begin
        logic [31:0] status_before;
        logic [31:0] status_after;
        register_read(ADDRESS_FLOW_STATUS + 12'(4 * 6), status_before);
        apb_access(1'b1, ADDRESS_CONFIG + 12'(4 * 6), config_word(1'b1, 15, label_of(6)), data, slave_error);
        register_read(ADDRESS_FLOW_STATUS + 12'(4 * 6), status_after);
        if (status_before[26] && status_after[26]) begin
          seen_flushing = 1;
          if (slave_error !== 1'b1) begin
            refused_all = 0;
          end
        end
        if (slave_error === 1'b0) begin
          break;
        end
      end
      stream_on = 0;
      judge(seen_flushing && refused_all, $sformatf("enables while flow 6 is flushed: flushing seen %b, all refused %b",
                                                    seen_flushing, refused_all));
      wait fork;
    end
    wait_cycles(200);

    // A refusal while the packet side is in reset returns read data 0, after a read that returned more
    register_read(ADDRESS_ID, kept);
    rst_pkt_n = 1'b0;
    #40;
    apb_access(1'b0, ADDRESS_ID, 32'd0, data, slave_error);
    judge(kept == ID_VALUE && slave_error === 1'b1 && data === 32'd0,
          $sformatf("read of ID during rst_pkt_n: pslverr %b, read data %08h", slave_error, data));
    rst_pkt_n = 1'b1;
    wait_cycles(200);

    // pkt_tready around rst_pkt_n: high again at most three cycles after the pin rises, and never high
    // while the receiver is in reset
    @(negedge clk_pkt);
    rst_pkt_n = 1'b0;
    #60;
    @(negedge clk_pkt);
    pin_cycle = cycle;
    rst_pkt_n = 1'b1;
    rise_cycle = -1;
    for (int k = 0; k < 10 && rise_cycle < 0; k++) begin
      @(negedge clk_pkt);
      if (pkt_tready === 1'b1) begin
        rise_cycle = cycle;
      end
    end
    judge(rise_cycle >= 0 && rise_cycle - pin_cycle <= 3, $sformatf("pkt_tready high %0d cycles after rst_pkt_n rose",
                                                                    rise_cycle - pin_cycle));
    wait_cycles(100);

    // Reset, crossing and handshake rules
    begin
      realtime fall_time;
      realtime rise_time;
      int edges;
      bit ready_at [4];
      logic [31:0] status_word;

      // A pin edge reaches the packet side's reset after more than one and at most two clk_pkt cycles
      // (specification, section Resets): pkt_tready still high after the first rising edge, low after the second
      @(posedge clk_pkt);
      #0.3;
      rst_pkt_n = 1'b0;
      fall_time = $realtime;
      #0.05;
      ready_at[0] = pkt_tready;
      for (int k = 1; k <= 3; k++) begin
        @(posedge clk_pkt);
        #0.1;
        ready_at[k] = pkt_tready;
      end
      judge(ready_at[0] === 1'b1 && ready_at[1] === 1'b1 && ready_at[2] === 1'b0,
            $sformatf("pkt_tready after rst_pkt_n falls, at the pin and after edges 1 to 3: %b %b %b %b",
                      ready_at[0], ready_at[1], ready_at[2], ready_at[3]));
      #60;
      @(posedge clk_pkt);
      #0.3;
      rst_pkt_n = 1'b1;
      for (int k = 1; k <= 3; k++) begin
        @(posedge clk_pkt);
        #0.1;
        ready_at[k] = pkt_tready;
      end
      judge(ready_at[1] === 1'b0 && ready_at[2] === 1'b1,
            $sformatf("pkt_tready after rst_pkt_n rises, after edges 1 to 3: %b %b %b", ready_at[1], ready_at[2],
                      ready_at[3]));
      wait_cycles(200);

      // After rst_pkt_n an access either ends with pslverr in the first pclk cycles, or waits for the
      // 64-cycle context clear (interface specification, sections Resets and Registers)
      for (int k = 0; k <= 5; k++) begin
        @(posedge clk_pkt);
        rst_pkt_n = 1'b0;
        #60;
        rst_pkt_n = 1'b1;
        rise_time = $realtime;
        @(posedge pclk);
        repeat (k) @(posedge pclk);
        apb_access(1'b0, ADDRESS_ID, 32'd0, data, slave_error);
        judge((slave_error === 1'b1 && k < 1) ||
              (slave_error === 1'b0 && data === ID_VALUE && last_end - rise_time >= 64 * 0.941),
              $sformatf("ID read set up after pclk edge %0d from rst_pkt_n rising: pslverr %b, data %08h, ends %0.1f ns after the pin",
                        k + 2, slave_error, data, last_end - rise_time));
        wait_cycles(200);
      end

      // An access while the packet side is in reset is refused at once, with no wait state
      rst_pkt_n = 1'b0;
      #40;
      apb_access(1'b0, ADDRESS_ID, 32'd0, data, slave_error);
      judge(slave_error === 1'b1 && last_waited == 0,
            $sformatf("read of ID during rst_pkt_n: pslverr %b after %0d wait states", slave_error, last_waited));
      #30;
      rst_pkt_n = 1'b1;
      wait_cycles(200);

      // An access already waiting when rst_pkt_n falls ends with pslverr during the reset, and its
      // enable never takes effect
      fork
        apb_access(1'b1, ADDRESS_CONFIG + 12'(4 * 9), config_word(1'b1, 2, label_of(9)), data, slave_error);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #1;
          rst_pkt_n = 1'b0;
          fall_time = $realtime;
          #60;
          rst_pkt_n = 1'b1;
        end
      join
      judge(slave_error === 1'b1 && last_end - fall_time < 60.0,
            $sformatf("enable waiting when rst_pkt_n fell: pslverr %b, ended %0.1f ns after the pin fell (pin low for 60 ns)",
                      slave_error, last_end - fall_time));
      wait_cycles(200);
      register_read(ADDRESS_CONFIG + 12'(4 * 9), data);
      judge(data[31] === 1'b0, $sformatf("flow 9 after an enable cut by rst_pkt_n: %08h", data));

      // scan_out stays low in functional mode whatever scan_in does
      begin
        int scan_moves;
        scan_moves = 0;
        for (int k = 0; k < 20; k++) begin
          scan_in = 16'($urandom);
          #0.7;
          if (scan_out !== 16'd0) scan_moves++;
        end
        scan_in = '0;
        judge(scan_moves == 0, $sformatf("scan_out not low in %0d of 20 samples with scan_mode low", scan_moves));
      end

      // In test mode every tree runs on scan_clk, the APB slave included: with pclk stopped, an ID read
      // timed on scan_clk must end
      rst_pkt_n = 1'b0;
      rst_odu_n = 1'b0;
      presetn = 1'b0;
      #20;
      scan_mode = 1'b1;
      pclk_run = 1'b0;
      #200;
      rst_pkt_n = 1'b1;
      rst_odu_n = 1'b1;
      presetn = 1'b1;
      #300;
      begin
        int waited;
        @(posedge scan_clk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = ADDRESS_ID;
        @(posedge scan_clk);
        #1;
        apb_penable = 1'b1;
        waited = 0;
        forever begin
          @(posedge scan_clk);
          if (apb_pready === 1'b1 || waited > 200) break;
          waited++;
        end
        data = apb_prdata;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        judge(waited <= 200 && data === ID_VALUE, $sformatf("ID read on scan_clk with pclk stopped: %0d wait states, data %08h",
                                                           waited, data));
      end
      rst_pkt_n = 1'b0;
      rst_odu_n = 1'b0;
      presetn = 1'b0;
      #200;
      scan_mode = 1'b0;
      pclk_run = 1'b1;
      #20;
      rst_pkt_n = 1'b1;
      rst_odu_n = 1'b1;
      presetn = 1'b1;
      #300;

      // rst_odu_n at its minimum length, released at phases across a clk_odu cycle
      for (int k = 0; k < 12; k++) begin
        @(posedge clk_pkt);
        #(0.1 * k);
        rst_odu_n = 1'b0;
        #20;
        rst_odu_n = 1'b1;
        wait_cycles(30);
      end

      // White-box checks over the whole run
      judge(ready_in_reset == 0, $sformatf("pkt_tready high in %0d cycles with the receiver in reset", ready_in_reset));
      judge(reset_off_edge == 0, $sformatf("synchronized resets off their clock's edge: %0d (%s)", reset_off_edge,
                                           reset_off_text));
      judge(gray_jumps == 0 && write_gray_moves > 100, $sformatf("FIFO pointers: %0d changes of more than one bit, %0d write pointer moves (%s)",
                                                                 gray_jumps, write_gray_moves, gray_text));
      judge(room_in_write_reset == 0, $sformatf("room flag high in %0d clk_pkt cycles with the write side in reset", room_in_write_reset));
      judge(request_early == 0, $sformatf("request seen in clk_pkt other than two edges after the bridge: %0d cycles",
                                          request_early));
    end

    // Line "held fields": presetn falls 10 to 70 ns after psel of a CATCHUP_BOUND write that waits in
    // the register file for the context clear after rst_pkt_n, and the master ends the access then. Both
    // resets are held low for their minimum length, 60 ns (interface specification, section Resets).
    for (int k = 0; k < 25; k++) begin
      rst_pkt_n = 1'b0;
      #60;
      rst_pkt_n = 1'b1;
      wait (dut.reset_pkt === 1'b0 && dut.reset_pkt_apb === 1'b0);
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = ADDRESS_BOUND;
      apb_pwdata = 32'd1024;
      #10;
      apb_penable = 1'b1;
      #(2.5 * k + 0.2);
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      #60;
      presetn = 1'b1;
      repeat (15) @(posedge pclk);
    end
    $display("held fields: %s, %0d field changes while the request could be seen (%s), %0d requests cleared by presetn in flight (1 or more wanted)",
             held_changes == 0 && request_clears > 0 ? "PASS" : "FAIL", held_changes,
             held_text == "" ? "none" : {"first: ", held_text}, request_clears);
    $display("INFO room flag high while the read side is in reset: %0d clk_pkt cycles, playout commits then: %0d",
             room_in_read_reset, commit_in_read_reset);
    judge(errors == 0, $sformatf("%0d APB or pkt_tready errors outside the cases", errors));
    $display("count at tlast: %s", tlast_line == "" ? "FAIL, counter 0 was not read" : tlast_line);
    $display("port rules: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("%0d of %0d cases failed", failed, passed + failed);
    end
    $finish;
  end

  initial begin
    #800us;
    $fatal(1, "time-out at %0t", $realtime);
  end

endmodule
