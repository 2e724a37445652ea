// Egress FIFO reset against a segment being written: rst_odu_n pulses shorter than its 20 ns minimum,
// placed at each word of a segment, so that words of the cut segment also arrive after the reset.
// The minehead-iwf specification, section Egress, wants the rest of a cut segment dropped up to the
// next segment's first word, each cut segment counted once in counter 14, and output that starts again
// with a segment's first word, with the markers of its own sideband entry. A pulse this short is outside
// the interface specification's reset rules; it is the only way to reach the drop after the reset (at
// the minimum length the rest of the segment falls inside the reset).
//
// The test follows every segment on the write side by its own count of words. A segment with a word
// dropped must have no later word written, must have met a reset, and counts as a cut, which counter 14
// must match. Every segment written whole must leave the east pins whole and in order, with its data,
// flow, AIS flag and frame markers, unless a reset of the FIFO lost it; none may go missing between
// two that are played. Two flows take turns, 21 and 42, whose numbers differ in every bit of odu_flow,
// so a segment that showed another's sideband entry would show the wrong flow, and odu_ready is low one
// cycle in five, so that resets also meet words in the skid buffer. No word may be taken at the third
// clk_odu edge after rst_odu_n falls or later while it is low (interface specification, section
// Resets), and the FIFO may never hold more than its 64 words.
//
// The pulse must still reset both sides of the FIFO together: the read side has to stay in reset until
// the write pointer's return to 0 has crossed to clk_odu, or it leaves reset against the old write
// pointer and plays stale words. The cases take 3 to 5 clk_pkt cycles (2.8 to 4.7 ns), which did so at
// this test's clock phases; 2 cycles (1.9 ns) did not.
//
// Every third packet of a flow has its frame-start flag P set, at offsets that vary with the packet's
// number, so that the flows are aligned and their segments carry frame starts at many words and lanes.
// Half of those offsets put the MFAS byte on a payload byte that is 0 in every fourth packet, so that
// multiframe starts are played too.
//
// The first 21 cases feed the flows slower than the egress plays, so segments come apart and are the
// packets' own. Four gap cases then start the write side's reset in a cycle without a word inside a
// segment, which a payload read refused by a packet's write leaves, with pulses of 3, 4, 5 and 22
// cycles (22 is the minimum length, 20.7 ns), and a stall case holds odu_ready low ten times for 100
// to 217 cycles, so that the FIFO fills with segments of packets. The 18 burst cases send packets back to back: the flows fall behind, their packets are
// dropped as ahead of the window, and the playout fills in AIS segments. A first pulse empties the FIFO
// and the second falls in the back-to-back segments that follow, so that a segment's first word also
// comes inside a reset right after a cut segment, where it must be counted as a cut of its own. The
// first 9 burst cases time the second pulse from the first segment after the first pulse, which has
// been an AIS segment; the last 9 time it from the first segment of a packet, so that segments of
// packets are cut there too.
// The reach lines at the end fail if the cases did not reach the drop after a reset, a cut segment of a
// packet with words after its reset, a first word in a reset right after a cut segment of a packet, a
// read-side reset with words in the skid buffer, or played frame and multiframe starts.
//
// Apart from the cases, the line "idle markers" reports whether the markers were low in every clk_odu
// cycle with odu_valid low, which the interface specification, section ODU words, asks for. It does
// not decide the cases' result; make idle-markers judges it.

module fifo_cut_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h040;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h400;
  localparam int FIFO_DROP = 14;
  localparam int SEGMENTS = 256;
  localparam int FLOWS [2] = '{21, 42};
  localparam logic [19:0] LABELS [2] = '{20'h2_3456, 20'h2_789A};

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

  int errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // APB master, driving 1 ns after the rising edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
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
      if (waited > 1000) begin
        error($sformatf("APB access to %03h never ends", address));
        break;
      end
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      error($sformatf("APB access to %03h ends with pslverr %b", address, apb_pslverr));
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  // Packets of two flows in turn, each flow's in order. Word w of packet n of a flow is
  // {n, w, flow, n mod 4, fill}, and beat b (1 to 4) carries words 2b-2 (upper half) and 2b-1. With two
  // flows a segment whose sideband entry is missed shows the other flow's entry. P is set in packets whose
  // number is a multiple of 3: for multiples of 6 at offset 16k + 14 (k = (n / 6) mod 7), whose MFAS byte
  // is byte 4 of word k + 1, that is n mod 4; for the others at (37 n) mod 128.
  bit traffic_on = 0;
  int next_number [2] = '{100, 5000};
  int packet_gap = 6;

  function automatic logic [127:0] word_of(input int number, input int w, input int flow);
    return {16'(number), 8'(w), 8'(flow), 8'(number % 4), {11{8'h5A ^ 8'(number)}}};
  endfunction

  task automatic send_packet(input int which);
    int number;
    number = next_number[which];
    @(negedge clk_pkt);
    pkt_tvalid = 1'b1;
    pkt_tkeep = '1;
    pkt_tlast = 1'b0;
    pkt_tdata = '0;
    pkt_tdata[255:236] = LABELS[which];
    pkt_tdata[207:192] = 16'(number);
    if (number % 6 == 0) begin
      pkt_tdata[215] = 1'b1;
      pkt_tdata[214:208] = 7'(16 * ((number / 6) % 7) + 14);
    end
    else if (number % 3 == 0) begin
      pkt_tdata[215] = 1'b1;
      pkt_tdata[214:208] = 7'((number * 37) % 128);
    end
    for (int beat = 1; beat <= 4; beat++) begin
      do @(negedge clk_pkt); while (pkt_tready !== 1'b1);
      pkt_tdata = {word_of(number, 2 * beat - 2, FLOWS[which]), word_of(number, 2 * beat - 1, FLOWS[which])};
      pkt_tlast = (beat == 4);
    end
    do @(negedge clk_pkt); while (pkt_tready !== 1'b1);
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
    pkt_tkeep = '0;
    pkt_tdata = '0;
    next_number[which]++;
    repeat (packet_gap) @(negedge clk_pkt);
  endtask

  initial begin
    int which;
    which = 0;
    wait (rst_pkt_n === 1'b1);
    forever begin
      if (traffic_on) begin
        send_packet(which);
        which = 1 - which;
      end
      else begin
        @(negedge clk_pkt);
      end
    end
  end

  // A segment as the write side receives it from the playout, with the markers that its sideband entry
  // must give at the east pins
  typedef struct packed {
    logic [1023:0] data;
    logic [5:0]    flow;
    logic          ais;
    logic          sof;
    logic [2:0]    sof_word;
    logic [3:0]    sof_lane;
    logic          mfs;
  } segment_t;

  // Segments written whole, in FIFO order, that the east pins must show in that order. When the write
  // side enters a reset, those not yet played move to `old`: the read side may still play them until
  // its own reset, and loses the rest. Once a segment written after the reset is played, none of the
  // old ones may follow.
  segment_t expected[$];
  segment_t old[$];

  // Write side of the egress FIFO, in the middle of each clk_pkt cycle: the test follows each segment
  // from its first word by its own count and sees which words the macros take. A word is a written
  // segment's only if every word before it was written: once one is dropped, none after it may be. A
  // segment with no word in a reset must be written whole.
  segment_t incoming;
  int segment_words = 0;        // words of the open segment seen so far, 0 when none is open
  int segment_written = 0;      // of those, words written to the macros
  bit segment_touched = 0;      // a word of it came while the write side was in reset
  int cut_segments = 0;         // segments with fewer than 8 words written
  int cut_real = 0;             // of those, segments of packets rather than AIS
  int words_after_reset = 0;    // words of a cut segment that arrived after the reset had ended
  bit segment_after = 0;        // the open segment had such words
  int real_cut_after = 0;       // cut segments of packets with words after the reset
  bit reset_seen = 0;           // the FIFO reset was high while the open segment was arriving
  bit reset_over = 0;           // and has ended since
  bit last_cut = 0;             // the last segment closed was cut
  bit last_cut_real = 0;        // and was a segment of a packet
  int first_in_reset_after_cut = 0;  // first words that came in a reset right after a cut segment
  int first_in_reset_after_real = 0; // of those, right after a cut segment of a packet
  bit write_reset_before = 0;
  int written_whole = 0;

  function automatic void close_segment();
    if (segment_words != 0) begin
      last_cut = (segment_written < 8);
      last_cut_real = last_cut && !incoming.ais;
      if (segment_written == 8) begin
        expected.push_back(incoming);
        written_whole++;
      end
      else begin
        cut_segments++;
        if (!incoming.ais) begin
          cut_real++;
          if (segment_after) begin
            real_cut_after++;
          end
        end
        if (!segment_touched) begin
          error($sformatf("segment of flow %0d with %0d of its 8 words written and no reset while it came",
                          incoming.flow, segment_written));
        end
      end
    end
    segment_words = 0;
    segment_written = 0;
    segment_touched = 0;
    segment_after = 0;
    reset_seen = 0;
    reset_over = 0;
  endfunction

  always @(negedge clk_pkt) begin
    bit in_reset;
    if (rst_pkt_n === 1'b1 && dut.reset_pkt === 1'b0) begin
      in_reset = (dut.u_egress.u_write.fifo_reset === 1'b1);
      if (in_reset && !write_reset_before) begin
        while (expected.size() > 0) begin
          old.push_back(expected.pop_front());
        end
      end
      write_reset_before = in_reset;
      if (segment_words != 0) begin
        if (in_reset) begin
          reset_seen = 1;
          segment_touched = 1;
        end
        else if (reset_seen) begin
          reset_over = 1;
        end
      end
      if (dut.u_egress.u_write.write_valid === 1'b1) begin
        if (dut.u_egress.u_write.write_first === 1'b1) begin
          close_segment();
          reset_seen = in_reset;
          segment_touched = in_reset;
          if (in_reset && last_cut) begin
            first_in_reset_after_cut++;
            first_in_reset_after_real += last_cut_real;
          end
          incoming = '0;
          incoming.flow = dut.u_egress.u_write.write_flow;
          incoming.ais = dut.u_egress.u_write.write_ais;
          // Without a frame start the pins show no word, lane or multiframe marker
          incoming.sof = dut.u_egress.u_write.write_sof;
          if (incoming.sof) begin
            incoming.sof_word = dut.u_egress.u_write.write_sof_word;
            incoming.sof_lane = dut.u_egress.u_write.write_sof_lane;
            incoming.mfs = dut.u_egress.u_write.write_mfs;
          end
        end
        if (dut.u_egress.u_write.write_first === 1'b1 || segment_words != 0) begin
          incoming.data[1023 - 128 * segment_words -: 128] = dut.u_egress.u_write.write_data;
          if (reset_over && segment_written < 8) begin
            words_after_reset++;
            segment_after = 1;
          end
          if (dut.u_egress.u_write.fifo_write_enable === 1'b1) begin
            if (segment_written != segment_words) begin
              error($sformatf("word %0d of a segment written after an earlier word of it was dropped",
                              segment_words));
            end
            segment_written++;
          end
          segment_words++;
          if (segment_words == 8) begin
            close_segment();
          end
        end
      end
    end
    else begin
      segment_words = 0;
      segment_written = 0;
      expected.delete();
      old.delete();
    end
  end

  // The FIFO's macros hold at most 64 words: the write pointer may run at most 64 words ahead of the
  // read pointer, or a word not yet read is written over. The room rule (specification, section
  // Egress) keeps it so. The two pointers are compared once neither side has been in reset for 8
  // clk_pkt cycles, since the sides enter and leave a reset at different times.
  int fill_peak = 0;
  int quiet_cycles = 0;

  always @(negedge clk_pkt) begin
    int fill;
    if (rst_pkt_n !== 1'b1 || dut.reset_pkt !== 1'b0 || dut.u_egress.u_write.fifo_reset !== 1'b0 ||
        dut.u_egress.u_read.fifo_reset !== 1'b0) begin
      quiet_cycles = 0;
    end
    else if (quiet_cycles < 8) begin
      quiet_cycles++;
    end
    else begin
      fill = int'(7'(dut.u_egress.u_write.write_pointer - dut.u_egress.u_read.read_pointer));
      if (fill > fill_peak) begin
        fill_peak = fill;
      end
      if (fill > 64) begin
        error($sformatf("the FIFO holds %0d words, over its 64", fill));
      end
    end
  end

  // East pins, in the middle of each clk_odu cycle, where odu_ready is also set for the next edge (high
  // four cycles in five at random, so that the skid buffer holds words). Each segment must start with
  // odu_sos and keep its flow and AIS flag, and must equal the next segment written whole: its data, its
  // flow, its AIS flag and the frame markers of its sideband entry. A read-side reset may cut the segment
  // being played; output then starts again with a segment's first word. A segment of packets must also
  // hold its packet's words in order, and each flow's packets must come in order.
  segment_t received;
  int rx_words = 0;
  int rx_sof_count = 0;
  int last_number [2] = '{-1, -1};
  int segments_out = 0;
  int ais_out = 0;
  int sof_out = 0;              // segments played with a frame start
  int sof_ais_out = 0;          // of those, AIS segments
  int mfs_out = 0;              // segments played with a multiframe start
  int old_played = 0;
  int read_resets = 0;
  int read_resets_holding = 0;  // read-side resets that met words in the skid buffer
  bit read_reset_before = 0;

  function automatic string describe(input segment_t s);
    return $sformatf("flow %0d %s, first word %h, frame start %0b at word %0d lane %0d, multiframe %0b", s.flow,
                     s.ais ? "AIS" : "real", s.data[1023 -: 128], s.sof, s.sof_word, s.sof_lane, s.mfs);
  endfunction

  function automatic void judge_received();
    int which;
    int number;
    int later;
    segments_out++;
    if (received.sof) begin
      sof_out++;
      sof_ais_out += received.ais;
    end
    if (received.mfs) begin
      mfs_out++;
    end
    if (received.ais) begin
      ais_out++;
    end
    else begin
      which = (received.flow == 6'(FLOWS[1]));
      number = int'(received.data[1023 -: 16]);
      for (int w = 0; w < 8; w++) begin
        if (received.data[1023 - 128 * w -: 128] !== word_of(number, w, received.flow)) begin
          error($sformatf("word %0d of a segment of flow %0d is not word %0d of its packet %0d", w,
                          received.flow, w, number));
          break;
        end
      end
      if (number <= last_number[which]) begin
        error($sformatf("flow %0d: packet %0d played after packet %0d", received.flow, number,
                        last_number[which]));
      end
      last_number[which] = number;
    end
    if (expected.size() > 0 && received === expected[0]) begin
      void'(expected.pop_front());
      old.delete();
    end
    else if (old.size() > 0 && received === old[0]) begin
      void'(old.pop_front());
      old_played++;
    end
    else begin
      later = -1;
      foreach (expected[i]) begin
        if (later < 0 && received === expected[i]) begin
          later = i;
        end
      end
      if (later > 0) begin
        error($sformatf("%0d written segments missing at the east pins before one of flow %0d", later,
                        received.flow));
        repeat (later + 1) void'(expected.pop_front());
      end
      else begin
        error($sformatf("played %s; next written %s", describe(received),
                        expected.size() > 0 ? describe(expected[0]) : "none"));
      end
    end
  endfunction

  // The interface specification, section Resets: the ODU domain enters reset up to two of its cycles
  // after rst_odu_n falls (three with a metastable synchronizer flop, which the simulator never shows),
  // transfers in those cycles complete, and odu_valid is low from the first cycle of the reset. So no
  // word may be taken at the third rising edge of clk_odu after the pin fell, or later while it is low.
  int odu_edges_low = 0;        // rising edges of clk_odu since rst_odu_n fell, 0 while it is high
  int taken_late = 0;

  always @(posedge clk_odu) begin
    if (rst_odu_n !== 1'b1) begin
      odu_edges_low++;
    end
    else begin
      odu_edges_low = 0;
    end
  end

  // The interface specification, section ODU words: while odu_valid is low the markers are low. Counted
  // on its own (line idle_markers), apart from the cut cases, by cycles out of any reset and in one.
  int idle_marked = 0;
  int idle_marked_reset = 0;
  int idle_cycles = 0;
  string idle_first = "";

  // Long stretches with odu_ready low fill the FIFO with segments of packets
  bit hold_ready_low = 0;

  always @(negedge clk_odu) begin
    bit in_reset;
    odu_ready = hold_ready_low ? 1'b0 : ($urandom_range(4) != 0);
    if (rst_odu_n !== 1'b1 && odu_edges_low + 1 >= 3 && odu_valid === 1'b1 && odu_ready === 1'b1) begin
      taken_late++;
      error($sformatf("odu_valid high at rising edge %0d of clk_odu after rst_odu_n fell, and the word is taken",
                      odu_edges_low + 1));
    end
    if (rst_pkt_n === 1'b1 && dut.reset_pkt === 1'b0 && odu_valid === 1'b0) begin
      idle_cycles++;
      if (odu_flow !== 6'd0 || odu_sos !== 1'b0 || odu_ais !== 1'b0 || odu_sof !== 1'b0 || odu_sof_lane !== 4'd0 ||
          odu_mfs !== 1'b0) begin
        if (rst_odu_n !== 1'b1 || dut.u_egress.u_read.fifo_reset === 1'b1) begin
          idle_marked_reset++;
        end
        else begin
          idle_marked++;
        end
        if (idle_first == "") begin
          idle_first = $sformatf("at %0.3f ns flow %0d, sos %b, ais %b, sof %b, lane %0d, mfs %b", $realtime, odu_flow,
                                 odu_sos, odu_ais, odu_sof, odu_sof_lane, odu_mfs);
        end
      end
    end
    in_reset = (rst_odu_n !== 1'b1 || dut.u_egress.u_read.fifo_reset === 1'b1 || rst_pkt_n !== 1'b1);
    if (dut.u_egress.u_read.fifo_reset === 1'b1 && !read_reset_before) begin
      read_resets++;
      if (dut.u_egress.u_read.skid_count !== 2'd0) begin
        read_resets_holding++;
      end
      old.delete();
    end
    read_reset_before = (dut.u_egress.u_read.fifo_reset === 1'b1);
    if (in_reset) begin
      rx_words = 0;
    end
    else if (odu_valid === 1'b1 && odu_ready === 1'b1) begin
      if (odu_sos === 1'b1) begin
        if (rx_words != 0) begin
          error($sformatf("segment start after %0d words of the previous segment", rx_words));
        end
        rx_words = 0;
      end
      else if (rx_words == 0) begin
        error("ODU word without odu_sos where a segment must start");
      end
      if (rx_words != 0 || odu_sos === 1'b1) begin
        if (rx_words == 0) begin
          received = '0;
          received.flow = odu_flow;
          received.ais = odu_ais;
          rx_sof_count = 0;
        end
        else if (odu_flow !== received.flow || odu_ais !== received.ais) begin
          error($sformatf("odu_flow or odu_ais changes at word %0d of a segment", rx_words));
        end
        received.data[1023 - 128 * rx_words -: 128] = odu_data;
        if (odu_sof === 1'b1) begin
          rx_sof_count++;
          received.sof = 1'b1;
          received.sof_word = 3'(rx_words);
          received.sof_lane = odu_sof_lane;
          received.mfs = odu_mfs;
        end
        else if (odu_sof_lane !== 4'd0 || odu_mfs !== 1'b0) begin
          error($sformatf("odu_sof_lane or odu_mfs set without odu_sof at word %0d", rx_words));
        end
        rx_words++;
        if (rx_words == 8) begin
          if (rx_sof_count > 1) begin
            error("two frame starts in one segment");
          end
          judge_received();
          rx_words = 0;
        end
      end
    end
  end

  // One case: rst_odu_n low for `length` clk_pkt cycles, timed so that the FIFO reset reaches the write
  // side in the cycle of word `word` of a segment (8 is the cycle after its last word, if the words come
  // in consecutive cycles). The pin falls at the middle of cycle F + word - 2, where F is the first word's
  // cycle, and the write side's synchronizer raises the reset two edges later.
  localparam int GAP_LENGTHS [4] = '{3, 4, 5, 22};
  int passed = 0;
  int failed = 0;
  int reached_after_reset = 0;

  task automatic run_case(input int word, input int length, input bit burst = 0, input bit packet = 0,
                          input bit gap = 0);
    string name;
    string problem;
    int errors_before;
    int cut_before;
    int after_before;
    int segments_before;
    int start_cycle;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int expected_cuts;
    int after_reset;
    int back_before;
    int real_before;
    int waited;
    name = gap ? $sformatf("gap_length_%0d", length) :
                 $sformatf("%s%sword_%0d_length_%0d", burst ? "burst_" : "", packet ? "packet_" : "", word, length);
    problem = "";
    register_read(ADDRESS_COUNTER + 12'(4 * FIFO_DROP), count_before);
    errors_before = errors;
    cut_before = cut_segments;
    real_before = cut_real;
    back_before = first_in_reset_after_cut;

    // In a burst case a first reset empties the FIFO, so that the segments after it come back to back
    if (burst) begin
      @(negedge clk_pkt);
      rst_odu_n = 1'b0;
      repeat (5) @(negedge clk_pkt);
      rst_odu_n = 1'b1;
    end

    after_before = words_after_reset;
    segments_before = segments_out;
    if (gap) begin
      // The pin falls in the cycle of a payload read that a packet's write refused, so that the write
      // side's reset starts two cycles later, in the cycle without a word that the retry leaves in the
      // segment being written. With the packets apart such refusals come after a reset has emptied the
      // FIFO, so a first pulse empties it, and again after 400 cycles without one, up to 20 times.
      for (int attempt = 0; attempt < 20; attempt++) begin
        @(negedge clk_pkt);
        rst_odu_n = 1'b0;
        repeat (5) @(negedge clk_pkt);
        rst_odu_n = 1'b1;
        waited = 0;
        @(negedge clk_pkt);
        while (!(dut.u_playout.payload_read_valid === 1'b1 && dut.u_playout.payload_read_accept === 1'b0 &&
                 dut.u_playout.read_active === 1'b1 && dut.u_egress.u_write.fifo_reset === 1'b0) && waited < 400) begin
          @(negedge clk_pkt);
          waited++;
        end
        if (waited < 400) begin
          break;
        end
      end
      rst_odu_n = 1'b0;
      repeat (2) @(negedge clk_pkt);
      if (!(dut.u_egress.u_write.fifo_reset === 1'b1 && dut.u_egress.u_write.segment_open === 1'b1 &&
            dut.u_egress.u_write.write_valid === 1'b0)) begin
        problem = ", the write side's reset did not begin in a cycle without a word inside a segment";
      end
      repeat (length - 2) @(negedge clk_pkt);
      rst_odu_n = 1'b1;
    end
    else begin
      // A segment whose first word comes in a cycle of its own, with the rest of the segment to follow
      @(negedge clk_pkt);
      while (!(dut.u_egress.u_write.write_valid === 1'b1 && dut.u_egress.u_write.write_first === 1'b1 &&
               dut.u_egress.u_write.fifo_reset === 1'b0 && (!packet || dut.u_egress.u_write.write_ais === 1'b0))) begin
        @(negedge clk_pkt);
      end
      start_cycle = cycle;
      while (cycle < start_cycle + word - 2) begin
        @(negedge clk_pkt);
      end
      rst_odu_n = 1'b0;
      repeat (length) @(negedge clk_pkt);
      rst_odu_n = 1'b1;
    end

    // Let the output play on, then judge
    repeat (200) @(negedge clk_pkt);
    register_read(ADDRESS_COUNTER + 12'(4 * FIFO_DROP), count_after);
    expected_cuts = cut_segments - cut_before;
    after_reset = words_after_reset - after_before;
    if (int'(count_after - count_before) != expected_cuts) begin
      problem = {problem, $sformatf(", counter 14 moved %0d for %0d cut segments", int'(count_after - count_before),
                                    expected_cuts)};
    end
    if (segments_out - segments_before < 4) begin
      problem = {problem, $sformatf(", only %0d segments played after the reset", segments_out - segments_before)};
    end
    if (errors != errors_before) begin
      problem = {problem, $sformatf(", %0d errors", errors - errors_before)};
    end
    if (problem == "") begin
      passed++;
      $display("PASS %s: %0d cut (%0d of packets), %0d of their words after the reset, %0d first words in the reset after a cut, %0d segments played after it",
               name, expected_cuts, cut_real - real_before, after_reset, first_in_reset_after_cut - back_before,
               segments_out - segments_before);
    end
    else begin
      failed++;
      $display("FAIL %s%s", name, problem);
    end
    reached_after_reset += after_reset;
  endtask

  // Ten stretches of 100 to 217 clk_odu cycles with odu_ready low, with packets apart: the FIFO fills
  // with segments of packets, which must all leave whole and in order once odu_ready returns. The FIFO
  // must have held at least 56 words at least once: the room rule stops the playout at 48 words plus the
  // segment being written, and a segment picked before its first word arrives may add 8 more.
  task automatic run_stalls();
    int errors_before;
    int segments_before;
    errors_before = errors;
    segments_before = segments_out;
    fill_peak = 0;
    for (int k = 0; k < 10; k++) begin
      hold_ready_low = 1'b1;
      repeat (100 + 13 * k) @(negedge clk_odu);
      hold_ready_low = 1'b0;
      repeat (150) @(negedge clk_odu);
    end
    if (errors == errors_before && fill_peak >= 56) begin
      passed++;
      $display("PASS ready_low: the FIFO held up to %0d words, %0d segments played", fill_peak,
               segments_out - segments_before);
    end
    else begin
      failed++;
      $display("FAIL ready_low: the FIFO held up to %0d words (56 wanted), %0d errors", fill_peak, errors - errors_before);
    end
  endtask

  initial begin
    logic [31:0] status;
    $assertoff(0, dut);
    #100;
    rst_pkt_n = 1'b1;
    rst_odu_n = 1'b1;
    presetn = 1'b1;
    $asserton(0, dut);
    repeat (100) @(posedge clk_pkt);

    // Two flows at depth 1, fed in turn and in order, together a little slower than the egress plays
    for (int which = 0; which < 2; which++) begin
      register_write(ADDRESS_CONFIG + 12'(4 * FLOWS[which]), {1'b1, 3'b000, 4'd1, 4'b0000, LABELS[which]});
    end
    traffic_on = 1;
    repeat (400) @(posedge clk_pkt);

    for (int length = 3; length <= 5; length++) begin
      for (int word = 2; word <= 8; word++) begin
        run_case(word, length);
      end
    end

    // Resets that begin in a cycle without a word inside a segment, at 3 to 5 cycles and at the
    // minimum length (22 cycles, 20.7 ns)
    foreach (GAP_LENGTHS[i]) begin
      run_case(0, GAP_LENGTHS[i], 1'b0, 1'b0, 1'b1);
    end
    run_stalls();

    // Packets back to back, faster than the egress plays: the flows fall behind, and after a reset has
    // emptied the FIFO the playout's segments follow back to back
    packet_gap = 0;
    repeat (3000) @(posedge clk_pkt);
    for (int length = 3; length <= 5; length++) begin
      for (int word = 6; word <= 8; word++) begin
        run_case(word, length, 1'b1);
      end
    end
    for (int length = 3; length <= 5; length++) begin
      for (int word = 6; word <= 8; word++) begin
        run_case(word, length, 1'b1, 1'b1);
      end
    end

    // The drop after the reset must have been reached, or the cases prove nothing about it
    if (reached_after_reset == 0) begin
      failed++;
      $display("FAIL reach: no word of a cut segment arrived after its reset");
    end
    else begin
      passed++;
      $display("PASS reach: %0d words of cut segments arrived after their resets", reached_after_reset);
    end
    if (real_cut_after == 0) begin
      failed++;
      $display("FAIL reach_real: no segment of a packet had words after its reset");
    end
    else begin
      passed++;
      $display("PASS reach_real: %0d segments of packets had words after their resets, of %0d cut segments of packets",
               real_cut_after, cut_real);
    end
    if (first_in_reset_after_cut == 0 || first_in_reset_after_real == 0) begin
      failed++;
      $display("FAIL reach_back_to_back: %0d first words came in a reset right after a cut segment, %0d of them after a cut segment of a packet",
               first_in_reset_after_cut, first_in_reset_after_real);
    end
    else begin
      passed++;
      $display("PASS reach_back_to_back: %0d first words came in a reset right after a cut segment, %0d of them after a cut segment of a packet",
               first_in_reset_after_cut, first_in_reset_after_real);
    end
    if (read_resets_holding == 0) begin
      failed++;
      $display("FAIL reach_skid: no read-side reset met words in the skid buffer, of %0d", read_resets);
    end
    else begin
      passed++;
      $display("PASS reach_skid: %0d of %0d read-side resets met words in the skid buffer", read_resets_holding,
               read_resets);
    end

    if (sof_out == 0 || mfs_out == 0) begin
      failed++;
      $display("FAIL reach_markers: %0d segments played with a frame start, %0d with a multiframe start", sof_out,
               mfs_out);
    end
    else begin
      passed++;
      $display("PASS reach_markers: %0d segments played with a frame start (%0d of them AIS), %0d with a multiframe start",
               sof_out, sof_ais_out, mfs_out);
    end

    // Every segment back in the pool once the flow is quiet and disabled
    traffic_on = 0;
    repeat (300) @(posedge clk_pkt);
    for (int which = 0; which < 2; which++) begin
      register_write(ADDRESS_CONFIG + 12'(4 * FLOWS[which]), {1'b0, 3'b000, 4'd1, 4'b0000, LABELS[which]});
    end
    repeat (300) @(posedge clk_pkt);
    register_read(ADDRESS_STATUS, status);
    if (status[8:0] !== 9'(SEGMENTS) || expected.size() != 0 || errors != 0) begin
      failed++;
      $display("FAIL end: %0d free segments, expected %0d, %0d written segments never played, %0d errors in the run",
               status[8:0], SEGMENTS, expected.size(), errors);
    end
    else begin
      passed++;
      $display("PASS end: %0d free segments, %0d of %0d segments written whole played (%0d of them AIS), %0d more from before a reset, at %0.1f us",
               status[8:0], segments_out - old_played, written_whole, ais_out, old_played, $realtime / 1000.0);
    end

    // Reported apart from the cut cases, which it does not decide
    $display("idle markers: %s, %0d of %0d cycles with odu_valid low showed a marker, %0d of them out of any reset%s",
             (idle_marked + idle_marked_reset == 0 && idle_cycles > 0) ? "PASS" : "FAIL", idle_marked + idle_marked_reset,
             idle_cycles, idle_marked, idle_first == "" ? "" : {", first ", idle_first});
    $display("fifo cut: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("%0d of %0d cases failed", failed, passed + failed);
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "time-out at %0t", $realtime);
  end

endmodule
