// Egress FIFO reset against a segment being written: rst_odu_n pulses shorter than its 20 ns minimum,
// placed at each word of a segment, so that words of the cut segment also arrive after the reset.
// The minehead-iwf specification, section Egress FIFO, wants the rest of a cut segment dropped up to the
// next segment's first word, each cut segment counted once in counter 14, and output that starts again
// with a segment's first word and whole segments after it. A pulse this short is outside the interface
// specification's reset rules; it is the only way to reach the drop after the reset (at the minimum
// length the rest of the segment falls inside the reset).
//
// The pulse must still reset both sides of the FIFO together: the read side has to stay in reset until
// the write pointer's return to 0 has crossed to clk_odu, about 2 clk_pkt and 2 clk_odu edges after the
// pin falls, or it leaves reset against the old write pointer and plays stale words. Its reset ends 1
// to 2 clk_odu edges after the pin rises, so the pulse must be about 4 ns or longer. The cases take 3 to
// 5 clk_pkt cycles (2.8 to 4.7 ns); at these clock phases all three lengths reset both sides together,
// and a pulse of 2 cycles (1.9 ns) does not.
//
// The first 21 cases feed the flow slower than the egress plays, so segments come apart. The 9 burst
// cases feed it faster, empty the FIFO with a first pulse and place the second in the back-to-back
// segments that follow, so that a segment's first word also comes inside a reset right after a cut
// segment, where it must be counted as a cut of its own.

module fifo_cut_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h040;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h400;
  localparam int FIFO_DROP = 14;
  localparam int SEGMENTS = 256;
  localparam int FLOW = 5;
  localparam logic [19:0] LABEL = 20'h2_3456;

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

  // Packets of the flow, in order, each segment word carrying its packet's number and its own index:
  // word w of packet n is {n, w, fill}. Beat b (1 to 4) carries words 2b-2 (upper half) and 2b-1.
  bit traffic_on = 0;
  int next_number = 100;
  int packet_gap = 6;

  function automatic logic [127:0] word_of(input int number, input int w);
    return {16'(number), 8'(w), {13{8'h5A ^ 8'(number)}}};
  endfunction

  task automatic send_packet(input int number);
    @(negedge clk_pkt);
    pkt_tvalid = 1'b1;
    pkt_tkeep = '1;
    pkt_tlast = 1'b0;
    pkt_tdata = '0;
    pkt_tdata[255:236] = LABEL;
    pkt_tdata[207:192] = 16'(number);
    for (int beat = 1; beat <= 4; beat++) begin
      do @(negedge clk_pkt); while (pkt_tready !== 1'b1);
      pkt_tdata = {word_of(number, 2 * beat - 2), word_of(number, 2 * beat - 1)};
      pkt_tlast = (beat == 4);
    end
    do @(negedge clk_pkt); while (pkt_tready !== 1'b1);
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
    pkt_tkeep = '0;
    pkt_tdata = '0;
    repeat (packet_gap) @(negedge clk_pkt);
  endtask

  initial begin
    wait (rst_pkt_n === 1'b1);
    forever begin
      if (traffic_on) begin
        send_packet(next_number);
        next_number++;
      end
      else begin
        @(negedge clk_pkt);
      end
    end
  end

  // Write side of the egress FIFO, in the middle of each clk_pkt cycle: the test follows each segment
  // from its first word by its own count and sees which words the macros take. A word is a written
  // segment's only if every word before it was written: once one is dropped, none after it may be.
  int segment_words = 0;        // words of the open segment seen so far, 0 when none is open
  int segment_written = 0;      // of those, words written to the macros
  int cut_segments = 0;         // segments with fewer than 8 words written
  int words_after_reset = 0;    // words of a cut segment that arrived after the reset had ended
  bit reset_seen = 0;           // the FIFO reset was high while the open segment was arriving
  bit reset_over = 0;           // and has ended since
  int first_word_cycle = -1;
  bit last_cut = 0;             // the last segment closed was cut
  int first_in_reset_after_cut = 0;  // first words that came in a reset right after a cut segment

  function automatic void close_segment();
    if (segment_words != 0) begin
      last_cut = (segment_written < 8);
      if (segment_written < 8) begin
        cut_segments++;
      end
    end
    segment_words = 0;
    segment_written = 0;
    reset_seen = 0;
    reset_over = 0;
  endfunction

  always @(negedge clk_pkt) begin
    if (rst_pkt_n === 1'b1 && dut.reset_pkt === 1'b0) begin
      if (segment_words != 0) begin
        if (dut.u_egress.u_write.fifo_reset === 1'b1) begin
          reset_seen = 1;
        end
        else if (reset_seen) begin
          reset_over = 1;
        end
      end
      if (dut.u_egress.u_write.write_valid === 1'b1) begin
        if (dut.u_egress.u_write.write_first === 1'b1) begin
          close_segment();
          first_word_cycle = cycle;
          reset_seen = (dut.u_egress.u_write.fifo_reset === 1'b1);
          if (reset_seen && last_cut) begin
            first_in_reset_after_cut++;
          end
        end
        if (dut.u_egress.u_write.write_first === 1'b1 || segment_words != 0) begin
          if (reset_over && segment_written < 8) begin
            words_after_reset++;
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
  end

  // East pins, in the middle of each clk_odu cycle. Each segment must start with odu_sos, hold 8 words
  // of one packet in order, and come after the previous one's packet. A read-side reset may cut the
  // segment being played; output then starts again with a segment's first word.
  int rx_words = 0;
  int rx_number = -1;
  int last_number = -1;
  int segments_out = 0;
  int ais_out = 0;

  always @(negedge clk_odu) begin
    if (rst_odu_n !== 1'b1 || dut.u_egress.u_read.fifo_reset === 1'b1 || rst_pkt_n !== 1'b1) begin
      rx_words = 0;
    end
    else if (odu_valid === 1'b1 && odu_ready === 1'b1) begin
      if (odu_sos === 1'b1) begin
        if (rx_words != 0) begin
          error($sformatf("segment start after %0d words of the previous segment", rx_words));
        end
        rx_words = 0;
        rx_number = int'(odu_data[127:112]);
      end
      else if (rx_words == 0) begin
        error($sformatf("ODU word without odu_sos where a segment must start (word index %0d of packet %0d)",
                        odu_data[111:104], odu_data[127:112]));
      end
      if (rx_words != 0 || odu_sos === 1'b1) begin
        if (odu_ais === 1'b1) begin
          if (rx_words == 0) begin
            ais_out++;
          end
        end
        else if (int'(odu_data[127:112]) != rx_number || int'(odu_data[111:104]) != rx_words ||
                 odu_flow !== 6'(FLOW)) begin
          error($sformatf("word %0d of the segment of packet %0d is word %0d of packet %0d, flow %0d", rx_words,
                          rx_number, odu_data[111:104], odu_data[127:112], odu_flow));
        end
        rx_words++;
        if (rx_words == 8) begin
          if (odu_ais !== 1'b1) begin
            if (rx_number <= last_number) begin
              error($sformatf("packet %0d played after packet %0d", rx_number, last_number));
            end
            last_number = rx_number;
          end
          segments_out++;
          rx_words = 0;
        end
      end
    end
  end

  // One case: rst_odu_n low for `length` clk_pkt cycles, timed so that the FIFO reset reaches the write
  // side in the cycle of word `word` of a segment (8 is the cycle after its last word, if the words come
  // in consecutive cycles). The pin falls at the middle of cycle F + word - 2, where F is the first word's
  // cycle, and the write side's synchronizer raises the reset two edges later.
  int passed = 0;
  int failed = 0;
  int reached_after_reset = 0;

  task automatic run_case(input int word, input int length, input bit burst = 0);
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
    name = $sformatf("%sword_%0d_length_%0d", burst ? "burst_" : "", word, length);
    problem = "";
    register_read(ADDRESS_COUNTER + 12'(4 * FIFO_DROP), count_before);
    errors_before = errors;
    cut_before = cut_segments;
    back_before = first_in_reset_after_cut;

    // In a burst case a first reset empties the FIFO, so that the segments after it come back to back
    if (burst) begin
      @(negedge clk_pkt);
      rst_odu_n = 1'b0;
      repeat (5) @(negedge clk_pkt);
      rst_odu_n = 1'b1;
    end

    // A segment whose first word comes in a cycle of its own, with the rest of the segment to follow
    @(negedge clk_pkt);
    while (!(dut.u_egress.u_write.write_valid === 1'b1 && dut.u_egress.u_write.write_first === 1'b1 &&
             dut.u_egress.u_write.fifo_reset === 1'b0)) begin
      @(negedge clk_pkt);
    end
    start_cycle = cycle;
    after_before = words_after_reset;
    segments_before = segments_out;
    while (cycle < start_cycle + word - 2) begin
      @(negedge clk_pkt);
    end
    rst_odu_n = 1'b0;
    repeat (length) @(negedge clk_pkt);
    rst_odu_n = 1'b1;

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
      $display("PASS %s: %0d cut, %0d of their words after the reset, %0d first words in the reset after a cut, %0d segments played after it",
               name, expected_cuts, after_reset, first_in_reset_after_cut - back_before,
               segments_out - segments_before);
    end
    else begin
      failed++;
      $display("FAIL %s%s", name, problem);
    end
    reached_after_reset += after_reset;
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

    // One flow at depth 1, fed in order a little slower than the egress plays
    register_write(ADDRESS_CONFIG + 12'(4 * FLOW), {1'b1, 3'b000, 4'd1, 4'b0000, LABEL});
    traffic_on = 1;
    repeat (400) @(posedge clk_pkt);

    for (int length = 3; length <= 5; length++) begin
      for (int word = 2; word <= 8; word++) begin
        run_case(word, length);
      end
    end

    // Packets faster than the egress plays, so that a backlog builds and segments follow back to back
    // after a reset has emptied the FIFO
    packet_gap = 0;
    repeat (3000) @(posedge clk_pkt);
    for (int length = 3; length <= 5; length++) begin
      for (int word = 6; word <= 8; word++) begin
        run_case(word, length, 1'b1);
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
    if (first_in_reset_after_cut == 0) begin
      failed++;
      $display("FAIL reach_back_to_back: no segment's first word came in a reset right after a cut segment");
    end
    else begin
      passed++;
      $display("PASS reach_back_to_back: %0d first words came in a reset right after a cut segment",
               first_in_reset_after_cut);
    end

    // Every segment back in the pool once the flow is quiet and disabled
    traffic_on = 0;
    repeat (300) @(posedge clk_pkt);
    register_write(ADDRESS_CONFIG + 12'(4 * FLOW), {1'b0, 3'b000, 4'd1, 4'b0000, LABEL});
    repeat (300) @(posedge clk_pkt);
    register_read(ADDRESS_STATUS, status);
    if (status[8:0] !== 9'(SEGMENTS) || errors != 0) begin
      failed++;
      $display("FAIL pool: %0d free segments, expected %0d, %0d errors in the run", status[8:0], SEGMENTS, errors);
    end
    else begin
      passed++;
      $display("PASS pool: %0d free segments, %0d segments played, %0d of them AIS", status[8:0], segments_out,
               ais_out);
    end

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
