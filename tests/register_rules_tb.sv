// Directed cases of the register map, the label lookup and the packet header's fields that the
// testbench's runs and the other directed tests do not reach, against the interface specification
// (sections Registers, Packet format and Control word) and the minehead-iwf specification (sections
// Frames and AIS, and Sequence window):
// - the holes of the register map past the counters and past the last flow of each per-flow block end
//   with pslverr and read data 0, and a write to them changes nothing;
// - two enabled flows with one label leave the packets to the lower-numbered one, also far apart; a
//   disabled flow holding the label takes none; every label bit counts; label 0 is a label like any
//   other;
// - header fields that the receiver ignores (the rest of the label stack entry, control word bits
//   25:24, header bytes 8 to 31) change nothing, and R clear leaves counter 11 alone;
// - P at an offset of 64 or more, P at 122 to 127 with no MFAS byte, and L that makes P ignored;
// - a malformed header word is dropped without a lookup, so eight far numbers leave the flow's
//   far-jump count alone;
// - an enable is refused only while its own flow is flushed;
// - CATCHUP_BOUND takes every value up to FFFF, and 0 makes every ahead packet a far jump.
// Every case is judged through the ports and registers.

module register_rules_tb;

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
  localparam int EV_RECEIVED = 0;
  localparam int EV_ACCEPTED = 1;
  localparam int EV_UNKNOWN_LABEL = 6;
  localparam int EV_MALFORMED = 8;
  localparam int EV_RESYNC = 10;
  localparam int EV_REMOTE = 11;
  localparam int EV_PLAYED = 12;
  localparam int EV_AIS = 13;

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


  // One packet: the header from its fields, then payload words 1 to 4 from segment bytes 0 to 127.
  // last_word carries pkt_tlast, and words after it are not sent.
  typedef logic [7:0] segment_t [128];

  function automatic logic [255:0] header_word(input logic [19:0] label, input logic [15:0] number,
                                               input logic [15:0] control_high = 16'd0);
    logic [255:0] word;
    word = '0;
    word[255:236] = label;
    word[223:208] = control_high;
    word[207:192] = number;
    return word;
  endfunction

  function automatic segment_t plain_segment(input logic [15:0] number);
    segment_t bytes;
    for (int b = 0; b < 128; b++) begin
      bytes[b] = 8'(b) ^ number[7:0] ^ number[15:8];
    end
    return bytes;
  endfunction

  task automatic send_packet(input logic [255:0] header, input segment_t bytes, input int last_word = 4,
                             input logic [31:0] header_keep = '1);
    @(negedge clk_pkt);
    for (int w = 0; w <= last_word; w++) begin
      if (pkt_tready !== 1'b1) begin
        error($sformatf("pkt_tready low at word %0d", w));
      end
      pkt_tvalid = 1'b1;
      pkt_tkeep = (w == 0) ? header_keep : '1;
      pkt_tlast = (w == last_word);
      if (w == 0) begin
        pkt_tdata = header;
      end
      else begin
        for (int b = 0; b < 32; b++) begin
          pkt_tdata[255 - 8 * b -: 8] = bytes[32 * (w - 1) + b];
        end
      end
      @(negedge clk_pkt);
    end
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
    pkt_tkeep = '0;
    pkt_tdata = '0;
  endtask

  task automatic send(input logic [19:0] label, input logic [15:0] number, input logic [15:0] control_high = 16'd0);
    send_packet(header_word(label, number, control_high), plain_segment(number));
  endtask

  // Frame markers of every segment taken at the east pins
  typedef struct {
    int flow;
    bit ais;
    int sof_count;
    int sof_word;
    int sof_lane;
    bit mfs;
  } segment_marks_t;

  segment_marks_t marks [$];
  segment_marks_t marks_open;
  int word_in_segment = 0;

  always @(posedge clk_odu) begin
    if (odu_valid === 1'b1 && odu_ready === 1'b1) begin
      if (odu_sos === 1'b1) begin
        word_in_segment = 0;
        marks_open = '{flow: int'(odu_flow), ais: odu_ais, sof_count: 0, sof_word: -1, sof_lane: -1, mfs: 1'b0};
      end
      if (odu_sof === 1'b1) begin
        marks_open.sof_count++;
        marks_open.sof_word = word_in_segment;
        marks_open.sof_lane = int'(odu_sof_lane);
        marks_open.mfs = odu_mfs;
      end
      word_in_segment++;
      if (word_in_segment == 8) begin
        marks.push_back(marks_open);
      end
    end
  end

  function automatic string marks_text(input segment_marks_t m);
    return $sformatf("flow %0d ais %b, %0d frame starts, word %0d lane %0d mfs %b", m.flow, m.ais, m.sof_count,
                     m.sof_word, m.sof_lane, m.mfs);
  endfunction

  // A segment with a frame start at byte `offset`: the FAS bytes there, and the MFAS byte 6 bytes on
  function automatic segment_t frame_segment(input logic [15:0] number, input int offset, input logic [7:0] mfas);
    segment_t bytes;
    bytes = plain_segment(number);
    for (int b = 0; b < 6; b++) begin
      if (offset + b < 128) bytes[offset + b] = (b < 3) ? 8'hF6 : 8'h28;
    end
    if (offset + 6 < 128) bytes[offset + 6] = mfas;
    return bytes;
  endfunction

  // Control word bits 31:16 with P and its offset, and L
  function automatic logic [15:0] frame_control(input bit invalid, input int offset);
    return {4'd0, invalid, 3'd0, 1'b1, 7'(offset)};
  endfunction

  // Markers of the segments of one flow taken since `first`
  task automatic flow_marks(input int flow, input int first, output segment_marks_t seen [$]);
    seen = {};
    for (int i = first; i < marks.size(); i++) begin
      if (marks[i].flow == flow) seen.push_back(marks[i]);
    end
  endtask

  function automatic string all_marks_text(input segment_marks_t seen [$]);
    string text;
    text = $sformatf("%0d segments", seen.size());
    foreach (seen[i]) text = {text, "; ", marks_text(seen[i])};
    return text;
  endfunction

  task automatic enable_flow(input int flow, input int depth, input logic [19:0] label);
    register_write(ADDRESS_CONFIG + 12'(4 * flow), config_word(1'b1, depth, label));
  endtask

  task automatic disable_flow(input int flow);
    register_write(ADDRESS_CONFIG + 12'(4 * flow), 32'd0);
  endtask

  initial begin
    logic [31:0] data;
    logic slave_error;
    logic [11:0] holes [$];
    logic [19:0] label;
    int played_before [64];
    segment_t bytes;
    int first_mark;
    bit ok;
    string text;
    $assertoff(0, dut);
    #100;
    rst_pkt_n = 1'b1;
    rst_odu_n = 1'b1;
    presetn = 1'b1;
    $asserton(0, dut);
    wait_cycles(100);
    read_counters(counts_before);

    // Holes of the register map: past the sixteen counters (0x080 to 0x0FC), and past the last flow in
    // each per-flow block (0x500, 0x700, 0xB00 pages). Each access ends with pslverr and read data 0,
    // and a write changes nothing.
    holes = '{12'h080, 12'h0C0, 12'h0FC, 12'h500, 12'h5FC, 12'h700, 12'h7FC, 12'hB00};
    foreach (holes[i]) begin
      apb_access(1'b0, holes[i], '0, data, slave_error);
      judge(slave_error === 1'b1 && data === 32'd0, $sformatf("read of the hole %03h: pslverr %b, read data %08h",
                                                              holes[i], slave_error, data));
      apb_access(1'b1, holes[i], config_word(1'b1, 15, 20'hB_0001), data, slave_error);
      judge(slave_error === 1'b1 && data === 32'd0, $sformatf("write to the hole %03h: pslverr %b, read data %08h",
                                                              holes[i], slave_error, data));
    end
    register_read(ADDRESS_CONFIG, data);
    text = $sformatf("FLOW_CONFIG[0] %08h", data);
    ok = (data == 32'd0);
    register_read(ADDRESS_CONFIG + 12'(4 * 43), data);
    text = {text, $sformatf(", FLOW_CONFIG[43] %08h", data)};
    ok &= (data == 32'd0);
    register_read(ADDRESS_STATUS, data);
    text = {text, $sformatf(", STATUS %08h", data)};
    ok &= (data == 32'd256);
    judge(ok, {"after the writes to the holes: ", text});

    // Two enabled flows with one label far apart in number: the lower-numbered one gets the packets
    begin
      int pairs [2][2] = '{'{10, 42}, '{0, 43}};
      foreach (pairs[p]) begin
        label = 20'h3_1000 + 20'(p);
        foreach (played[f]) played_before[f] = played[f];
        enable_flow(pairs[p][0], 1, label);
        enable_flow(pairs[p][1], 1, label);
        send(label, 16'd500);
        send(label, 16'd501);
        wait_cycles(100);
        text = "";
        ok = 1;
        for (int f = 0; f < 64; f++) begin
          if (played[f] != played_before[f]) text = {text, $sformatf(" flow %0d played %0d", f, played[f] - played_before[f])};
          ok &= (played[f] - played_before[f]) == ((f == pairs[p][0]) ? 2 : 0);
        end
        judge(ok, $sformatf("one label on flows %0d and %0d:%s", pairs[p][0], pairs[p][1], text));
        judge_counters($sformatf("one label on flows %0d and %0d", pairs[p][0], pairs[p][1]),
                       '{EV_RECEIVED, EV_ACCEPTED, EV_PLAYED, EV_RECEIVED, EV_ACCEPTED, EV_PLAYED});
        disable_flow(pairs[p][0]);
        disable_flow(pairs[p][1]);
        wait_cycles(100);
        read_counters(counts_before);
      end
    end

    // A disabled flow keeps its label but takes no packets, also when it is numbered below the enabled
    // flow that holds the same label
    enable_flow(14, 1, 20'h3_2000);
    disable_flow(14);
    enable_flow(15, 1, 20'h3_2000);
    wait_cycles(100);
    read_counters(counts_before);
    foreach (played[f]) played_before[f] = played[f];
    send(20'h3_2000, 16'd900);
    send(20'h3_2000, 16'd901);
    wait_cycles(100);
    judge(played[14] == played_before[14] && played[15] == played_before[15] + 2,
          $sformatf("one label on the disabled flow 14 and the enabled flow 15: played %0d and %0d",
                    played[14] - played_before[14], played[15] - played_before[15]));
    judge_counters("one label on the disabled flow 14 and the enabled flow 15",
                   '{EV_RECEIVED, EV_ACCEPTED, EV_PLAYED, EV_RECEIVED, EV_ACCEPTED, EV_PLAYED});
    disable_flow(15);
    wait_cycles(100);
    read_counters(counts_before);

    // Every label bit counts: a label that differs from an enabled flow's in bit 19 alone, then in bit 0
    // alone, matches no flow
    enable_flow(4, 1, 20'h0_5A5A);
    enable_flow(5, 1, 20'h8_3C3C);
    foreach (played[f]) played_before[f] = played[f];
    send(20'h8_5A5A, 16'd10);
    send(20'h0_3C3C, 16'd10);
    send(20'h0_5A5B, 16'd10);
    wait_cycles(100);
    judge(played[4] == played_before[4] && played[5] == played_before[5],
          $sformatf("labels one bit away from flows 4 and 5: played %0d and %0d", played[4] - played_before[4],
                    played[5] - played_before[5]));
    judge_counters("labels one bit away from enabled flows",
                   '{EV_RECEIVED, EV_UNKNOWN_LABEL, EV_RECEIVED, EV_UNKNOWN_LABEL, EV_RECEIVED, EV_UNKNOWN_LABEL});
    disable_flow(4);
    disable_flow(5);
    wait_cycles(100);
    read_counters(counts_before);

    // Header fields that the receiver ignores: the rest of the label stack entry (bits 235:224), control
    // word bits 25:24, and header bytes 8 to 31. With all of them set, the packets of flow 6 are accepted
    // and played like any other, and without R none is counted in counter 11.
    enable_flow(6, 1, 20'h4_1234);
    foreach (played[f]) played_before[f] = played[f];
    begin
      logic [255:0] header;
      header = header_word(20'h4_1234, 16'd300);
      header[235:224] = 12'hFFF;
      header[191:0] = '1;
      send_packet(header, plain_segment(16'd300));
      wait_cycles(100);
      judge(played[6] == played_before[6] + 1, $sformatf("label stack entry bits 11:0 and header bytes 8 to 31 set: played %0d",
                                                         played[6] - played_before[6]));
      judge_counters("label stack entry bits 11:0 and header bytes 8 to 31 set", '{EV_RECEIVED, EV_ACCEPTED, EV_PLAYED});
      send(20'h4_1234, 16'd301, 16'h0300);
      send(20'h4_1234, 16'd302, 16'h0100);
      send(20'h4_1234, 16'd303, 16'h0200);
      wait_cycles(100);
      judge(played[6] == played_before[6] + 4, $sformatf("control word bits 25:24 set, R clear: played %0d",
                                                         played[6] - played_before[6] - 1));
      judge_counters("control word bits 25:24 set, R clear",
                     '{EV_RECEIVED, EV_ACCEPTED, EV_PLAYED, EV_RECEIVED, EV_ACCEPTED, EV_PLAYED,
                       EV_RECEIVED, EV_ACCEPTED, EV_PLAYED});
    end
    disable_flow(6);
    wait_cycles(100);
    read_counters(counts_before);

    // Label 0 is a label like any other: an enabled flow holding it gets its packets, although every
    // flow that was never enabled holds 0 too
    foreach (played[f]) played_before[f] = played[f];
    enable_flow(40, 1, 20'h0_0000);
    send(20'h0_0000, 16'd7);
    wait_cycles(100);
    judge(played[40] == played_before[40] + 1, $sformatf("label 0 on flow 40: played %0d", played[40] - played_before[40]));
    judge_counters("label 0 on flow 40", '{EV_RECEIVED, EV_ACCEPTED, EV_PLAYED});
    disable_flow(40);
    wait_cycles(100);
    read_counters(counts_before);

    // A frame start at an offset of 64 or more: flow 20 takes P at offset 100 with MFAS 0, then P at
    // offset 100 with MFAS 5. Each frame start is marked in word 6 at lane 4, the first with odu_mfs.
    begin
      segment_marks_t seen [$];
      enable_flow(20, 1, 20'h5_0020);
      first_mark = marks.size();
      send_packet(header_word(20'h5_0020, 16'd1, frame_control(1'b0, 100)), frame_segment(16'd1, 100, 8'h00));
      wait_cycles(60);
      send_packet(header_word(20'h5_0020, 16'd2, frame_control(1'b0, 100)), frame_segment(16'd2, 100, 8'h05));
      wait_cycles(100);
      flow_marks(20, first_mark, seen);
      judge(seen.size() == 2 && seen[0].ais == 0 && seen[0].sof_count == 1 && seen[0].sof_word == 6 &&
            seen[0].sof_lane == 4 && seen[0].mfs == 1 && seen[1].sof_count == 1 && seen[1].sof_word == 6 &&
            seen[1].sof_lane == 4 && seen[1].mfs == 0,
            {"P at offset 100, MFAS 0 then 5: ", all_marks_text(seen)});
      disable_flow(20);
    end

    // P with an offset of 122 to 127 carries no MFAS byte, so the count runs on: flow 21 takes P at
    // offset 10 with MFAS 7, then P at offset 125, whose frame has MFAS 8 and no odu_mfs
    begin
      segment_marks_t seen [$];
      enable_flow(21, 1, 20'h5_0021);
      first_mark = marks.size();
      send_packet(header_word(20'h5_0021, 16'd1, frame_control(1'b0, 10)), frame_segment(16'd1, 10, 8'h07));
      wait_cycles(60);
      send_packet(header_word(20'h5_0021, 16'd2, frame_control(1'b0, 125)), frame_segment(16'd2, 125, 8'h00));
      wait_cycles(100);
      flow_marks(21, first_mark, seen);
      judge(seen.size() == 2 && seen[0].sof_count == 1 && seen[0].sof_word == 0 && seen[0].sof_lane == 10 &&
            seen[0].mfs == 0 && seen[1].sof_count == 1 && seen[1].sof_word == 7 && seen[1].sof_lane == 13 &&
            seen[1].mfs == 0,
            {"P at offset 10 with MFAS 7, then at offset 125: ", all_marks_text(seen)});
      disable_flow(21);
    end

    // With L set, P is ignored: flow 22, just enabled and so unaligned, takes a segment with L and P at
    // offset 0, then a real segment without P. Both leave without frame markers, the first as AIS.
    begin
      segment_marks_t seen [$];
      enable_flow(22, 1, 20'h5_0022);
      first_mark = marks.size();
      send_packet(header_word(20'h5_0022, 16'd1, frame_control(1'b1, 0)), frame_segment(16'd1, 0, 8'h00));
      wait_cycles(60);
      send(20'h5_0022, 16'd2);
      wait_cycles(100);
      flow_marks(22, first_mark, seen);
      judge(seen.size() == 2 && seen[0].ais == 1 && seen[0].sof_count == 0 && seen[1].ais == 0 &&
            seen[1].sof_count == 0, {"L with P at offset 0 on an unaligned flow, then a real segment: ",
                                     all_marks_text(seen)});
      disable_flow(22);
    end

    // A packet whose header word is malformed is dropped without a lookup: eight with far numbers of each
    // kind (pkt_tlast on the header, a pkt_tkeep bit low on it, control word bit 30 set) leave flow 7's
    // base and far-jump count alone, so its next number is still accepted
    begin
      logic [31:0] status_before;
      string kinds [3] = '{"headers with pkt_tlast", "headers with pkt_tkeep bit 3 low", "headers with control word bit 30 set"};
      enable_flow(7, 1, 20'h6_0007);
      send(20'h6_0007, 16'd50);
      wait_cycles(80);
      for (int k = 0; k < 3; k++) begin
        read_counters(counts_before);
        register_read(ADDRESS_FLOW_STATUS + 12'(4 * 7), status_before);
        for (int i = 0; i < 8; i++) begin
          case (k)
            0: send_packet(header_word(20'h6_0007, 16'(30000 + 7 * i)), plain_segment(16'd0), 0);
            1: send_packet(header_word(20'h6_0007, 16'(30000 + 7 * i)), plain_segment(16'd0), 4, 32'hFFFF_FFF7);
            default: send_packet(header_word(20'h6_0007, 16'(30000 + 7 * i), 16'h4000), plain_segment(16'd0));
          endcase
          wait_cycles(20);
        end
        wait_cycles(60);
        register_read(ADDRESS_FLOW_STATUS + 12'(4 * 7), data);
        judge(data == status_before, $sformatf("eight %s: FLOW_STATUS[7] %08h, %08h before", kinds[k], data,
                                               status_before));
        judge_counters({"eight ", kinds[k]}, '{EV_RECEIVED, EV_MALFORMED, EV_RECEIVED, EV_MALFORMED,
                       EV_RECEIVED, EV_MALFORMED, EV_RECEIVED, EV_MALFORMED, EV_RECEIVED, EV_MALFORMED,
                       EV_RECEIVED, EV_MALFORMED, EV_RECEIVED, EV_MALFORMED, EV_RECEIVED, EV_MALFORMED});
        send(20'h6_0007, 16'(51 + k));
        wait_cycles(80);
        judge_counters($sformatf("number %0d after the %s", 51 + k, kinds[k]), '{EV_RECEIVED, EV_ACCEPTED, EV_PLAYED});
      end
      disable_flow(7);
      wait_cycles(100);
      read_counters(counts_before);
    end

    // An enable is refused only while its own flow is flushed: flow 12 holds five segments at depth 15,
    // and a stream of short packets of an unknown label holds its flush walk back. An enable of flow 13
    // between two reads of FLOW_STATUS[12] that both show flushing must succeed.
    begin
      bit stream_on;
      logic [31:0] status_before;
      logic [31:0] status_after;
      enable_flow(12, 15, 20'h6_000C);
      for (int i = 0; i < 5; i++) begin
        send(20'h6_000C, 16'(i));
      end
      wait_cycles(50);
      stream_on = 1;
      fork
        while (stream_on) begin
          send_packet(header_word(20'hABCDE, 16'd1), plain_segment(16'd1), 1);
        end
      join_none
      disable_flow(12);
      register_read(ADDRESS_FLOW_STATUS + 12'(4 * 12), status_before);
      apb_access(1'b1, ADDRESS_CONFIG + 12'(4 * 13), config_word(1'b1, 1, 20'h6_000D), data, slave_error);
      register_read(ADDRESS_FLOW_STATUS + 12'(4 * 12), status_after);
      stream_on = 0;
      wait fork;
      judge(status_before[26] === 1'b1 && status_after[26] === 1'b1 && slave_error === 1'b0,
            $sformatf("enable of flow 13 while flow 12 is flushed: pslverr %b, FLOW_STATUS[12] %08h before, %08h after",
                      slave_error, status_before, status_after));
      wait_cycles(300);
      disable_flow(13);
      wait_cycles(100);
      read_counters(counts_before);
    end

    // CATCHUP_BOUND takes every value: a packet 20 numbers ahead of the base is within the bound at 1024
    // and at FFFF alike, so flows 8 and 9 end the same way under the two bounds
    begin
      logic [31:0] lost [2];
      logic [31:0] status [2];
      string moved [2];
      for (int i = 0; i < 2; i++) begin
        register_write(ADDRESS_BOUND, i == 0 ? 32'd1024 : 32'h0000_FFFF);
        enable_flow(8 + i, 1, 20'h7_0008 + 20'(i));
        send(20'h7_0008 + 20'(i), 16'd100);
        wait_cycles(80);
        read_counters(counts_before);
        send(20'h7_0008 + 20'(i), 16'd121);
        wait_cycles(600);
        register_read(ADDRESS_LOST + 12'(4 * (8 + i)), lost[i]);
        register_read(ADDRESS_FLOW_STATUS + 12'(4 * (8 + i)), status[i]);
        read_counters(counts_after);
        moved[i] = moved_text();
        disable_flow(8 + i);
        wait_cycles(100);
      end
      register_write(ADDRESS_BOUND, 32'd1024);
      judge(lost[0] == lost[1] && status[0][25:24] == status[1][25:24] && moved[0] == moved[1],
            $sformatf("number 121 after 100 with bound 1024, then FFFF: FLOW_LOST %0d and %0d, FLOW_STATUS %08h and %08h, counters moved%s and%s",
                      lost[0], lost[1], status[0], status[1], moved[0], moved[1]));
      read_counters(counts_before);
    end

    // CATCHUP_BOUND 0 makes every ahead packet a far jump: eight ahead of flow 16's base resynchronize it
    // at the eighth, with no catch-up before
    begin
      logic [31:0] lost;
      logic [31:0] status;
      register_write(ADDRESS_BOUND, 32'd0);
      enable_flow(16, 1, 20'h7_0010);
      send(20'h7_0010, 16'd100);
      wait_cycles(80);
      read_counters(counts_before);
      for (int i = 0; i < 7; i++) begin
        send(20'h7_0010, 16'(121 + i));
        wait_cycles(20);
      end
      wait_cycles(100);
      register_read(ADDRESS_LOST + 12'(4 * 16), lost);
      register_read(ADDRESS_FLOW_STATUS + 12'(4 * 16), status);
      judge(lost == 0 && status[25] == 1'b0, $sformatf("seven ahead packets with bound 0: FLOW_LOST[16] %0d, FLOW_STATUS[16] %08h",
                                                      lost, status));
      judge_counters("seven ahead packets with bound 0", '{EV_RECEIVED, 4, EV_RECEIVED, 4, EV_RECEIVED, 4,
                     EV_RECEIVED, 4, EV_RECEIVED, 4, EV_RECEIVED, 4, EV_RECEIVED, 4});
      send(20'h7_0010, 16'd128);
      wait_cycles(100);
      read_counters(counts_after);
      judge(counts_after[EV_RESYNC] - counts_before[EV_RESYNC] == 1 && counts_after[EV_ACCEPTED] - counts_before[EV_ACCEPTED] == 1,
            $sformatf("eighth ahead packet with bound 0: counters moved%s", moved_text()));
      register_write(ADDRESS_BOUND, 32'd1024);
      disable_flow(16);
      wait_cycles(100);
      read_counters(counts_before);
    end

    wait_cycles(200);
    judge(errors == 0, $sformatf("%0d APB or pkt_tready errors outside the cases", errors));
    $display("register rules: %0d passed, %0d failed", passed, failed);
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
