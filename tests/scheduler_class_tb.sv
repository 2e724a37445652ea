// The scheduler's top urgency class against many class-2 flows after a mapper stall

module scheduler_class_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h040;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h400;
  localparam logic [11:0] ADDRESS_FLOW_STATUS = 12'h600;
  localparam logic [11:0] ADDRESS_LOST = 12'h800;
  localparam logic [11:0] ADDRESS_AIS = 12'h900;
  localparam logic [11:0] ADDRESS_PLAYED = 12'hA00;
  localparam int COUNTERS = 16;
  localparam int SEGMENTS = 256;
  localparam int POOL_LOW = 16;

  // Counters
  localparam int RECEIVED = 0;
  localparam int ACCEPTED = 1;
  localparam int AHEAD = 4;
  localparam int MISORDER = 9;
  localparam int PLAYED = 12;
  localparam int AIS = 13;

  // Flow 0 is the fast flow and flows 1 to 39 are slow, so the test fits the smallest block (40 flows).
  // Each slow flow at depth 1 holds five segments after the stall, which keeps it in class 2 for
  // three picks, and the pool stays above its low mark.
  localparam int FAST = 0;
  localparam int SLOW_FLOWS = 39;
  localparam int SLOW_DEPTH = 1;
  localparam int SLOW_HELD = 5;
  localparam int FAST_HELD = 15;

  // The fast flow sends 40.3 Gb/s while the backlog drains, one packet every 27 clk_pkt cycles or
  // two back to back every 54
  localparam int FAST_PERIOD = 27;
  localparam int FAST_STREAM = 80;

  // Minimum reset lengths
  localparam real PKT_RESET_NS = 60.0;
  localparam real ODU_RESET_NS = 20.0;
  localparam real APB_RESET_NS = 60.0;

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
  logic         odu_ready = 1'b0;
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

  // APB master, driving 1 ns after the rising edge of pclk
  int errors = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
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
        $display("ERROR: APB access to %03h never ends", address);
        errors++;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0) begin
      $display("ERROR: write of %08h to %03h ends with pslverr %b", data, address, error);
      errors++;
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) begin
      $display("ERROR: read of %03h ends with pslverr %b", address, error);
      errors++;
    end
  endtask

  task automatic read_counters(output logic [31:0] value [COUNTERS]);
    for (int n = 0; n < COUNTERS; n++) begin
      register_read(ADDRESS_COUNTER + 12'(4 * n), value[n]);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_pkt);
  endtask

  function automatic logic [19:0] label_of(input int flow);
    return 20'h1_0000 + 20'(flow * 419);
  endfunction

  function automatic logic [15:0] first_number(input int flow);
    return 16'(100 + 1000 * flow);
  endfunction

  // Every 32-bit lane of payload word k carries flow, number and k, so each ODU word names its packet
  function automatic logic [255:0] payload_word(input int flow, input logic [15:0] number, input int word);
    return {8{8'(flow), number, 8'(word)}};
  endfunction

  // Packet driver. Words go out at the falling edge, and a packet that follows at once comes in the
  // next cycle.
  task automatic send_packet(input int flow, input logic [15:0] number);
    for (int word = 0; word <= 4; word++) begin
      @(negedge clk_pkt);
      if (pkt_tready !== 1'b1) begin
        $display("ERROR: pkt_tready is %b out of reset", pkt_tready);
        errors++;
      end
      pkt_tvalid = 1'b1;
      pkt_tkeep = '1;
      pkt_tlast = (word == 4);
      if (word == 0) begin
        pkt_tdata = '0;
        pkt_tdata[255:236] = label_of(flow);
        pkt_tdata[207:192] = number;
      end
      else begin
        pkt_tdata = payload_word(flow, number, word);
      end
    end
  endtask

  task automatic send_idle(input int cycles);
    @(negedge clk_pkt);
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
    pkt_tkeep = '0;
    pkt_tdata = '0;
    repeat (cycles - 1) @(negedge clk_pkt);
  endtask

  // Mapper. odu_ready is set at the falling edge for the next rising edge, where a word moves.
  bit mapper_ready = 1'b0;
  int segment_word = 0;
  int segment_flow;
  bit segment_ais;
  logic [15:0] segment_number;
  bit segment_good;
  int real_segments [64];
  int ais_segments [64];
  int bad_segments = 0;
  logic [15:0] next_number [64];
  realtime last_word_ns = 0;

  always @(negedge clk_odu) begin
    odu_ready = mapper_ready;
    if (odu_valid === 1'b1 && odu_ready === 1'b1) begin
      last_word_ns = $realtime;
      if (odu_sos === 1'b1) begin
        if (segment_word != 0) begin
          $display("ERROR: segment of flow %0d cut after %0d words", segment_flow, segment_word);
          bad_segments++;
        end
        segment_word = 0;
        segment_flow = int'(odu_flow);
        segment_ais = odu_ais;
        segment_number = odu_data[119:104];
        segment_good = 1'b1;
      end
      else if (segment_word == 0) begin
        $display("ERROR: ODU word of flow %0d without odu_sos", odu_flow);
        bad_segments++;
        segment_good = 1'b0;
      end
      if (int'(odu_flow) != segment_flow || odu_ais !== segment_ais || odu_sof !== 1'b0
          || odu_mfs !== 1'b0) begin
        segment_good = 1'b0;
      end
      if (segment_ais && odu_data !== '1) begin
        segment_good = 1'b0;
      end
      if (!segment_ais && odu_data !== {4{8'(segment_flow), segment_number, 8'(segment_word / 2 + 1)}}) begin
        segment_good = 1'b0;
      end
      segment_word++;

      // An AIS segment stands for the next number, and a real one must carry it
      if (segment_word == 8) begin
        segment_word = 0;
        if (!segment_good) begin
          $display("ERROR: segment of flow %0d (number %0d, ais %b) has wrong words or markers", segment_flow,
                   segment_number, segment_ais);
          bad_segments++;
        end
        else if (segment_ais) begin
          ais_segments[segment_flow]++;
          next_number[segment_flow]++;
        end
        else if (segment_number !== next_number[segment_flow]) begin
          $display("ERROR: flow %0d plays number %0d where %0d is next", segment_flow, segment_number,
                   next_number[segment_flow]);
          bad_segments++;
          next_number[segment_flow] = segment_number + 16'd1;
        end
        else begin
          real_segments[segment_flow]++;
          next_number[segment_flow]++;
        end
      end
    end
  end

  task automatic wait_output_idle(input realtime quiet_ns);
    do begin
      #(quiet_ns / 4);
    end while ($realtime - last_word_ns < quiet_ns || odu_valid === 1'b1);
  endtask

  // Every reset at its minimum length, applied together
  task automatic reset_block();
    rst_pkt_n = 1'b0;
    rst_odu_n = 1'b0;
    presetn = 1'b0;
    fork
      #(ODU_RESET_NS) rst_odu_n = 1'b1;
      #(PKT_RESET_NS) rst_pkt_n = 1'b1;
      #(APB_RESET_NS) presetn = 1'b1;
    join
    wait_cycles(100);
  endtask

  // One case. The mapper stalls while every slow flow takes five packets, which puts each of them in
  // class 2, and the fast flow takes fifteen, which gives it span 15. With lost above 0 the fast flow
  // takes four packets instead, then loses that many numbers in the network, and the next number
  // arrives ahead and starts a catch-up. The mapper then takes every word, and the fast flow goes on
  // at its rate while the slow flows drain. Its stream starts `pause` periods after the release.
  int passed = 0;
  int failed = 0;

  task automatic case_stall(input string name, input int fast_depth, input int group, input int lost,
                            input int pause);
    logic [31:0] counts_before [COUNTERS];
    logic [31:0] counts_after [COUNTERS];
    logic [31:0] data;
    int expected [COUNTERS];
    int moved [COUNTERS];
    int errors_before;
    int fast_held;
    int fast_sent;
    int fast_accepted;
    int fast_real;
    int fast_ais;
    int slow_class2;
    logic [15:0] fast_number;
    string problem;
    string figures;
    errors_before = errors;
    problem = "";
    reset_block();

    for (int flow = 0; flow < 64; flow++) begin
      real_segments[flow] = 0;
      ais_segments[flow] = 0;
      next_number[flow] = first_number(flow);
    end
    bad_segments = 0;

    // Flows and counters
    register_write(ADDRESS_CONFIG + 12'(4 * FAST), {1'b1, 3'b000, 4'(fast_depth), 4'b0000, label_of(FAST)});
    for (int flow = 1; flow <= SLOW_FLOWS; flow++) begin
      register_write(ADDRESS_CONFIG + 12'(4 * flow), {1'b1, 3'b000, 4'(SLOW_DEPTH), 4'b0000, label_of(flow)});
    end
    read_counters(counts_before);

    // Mapper stall. The first segments fill the egress FIFO, and the rest wait in their windows.
    mapper_ready = 1'b0;
    for (int round = 0; round < SLOW_HELD; round++) begin
      for (int flow = 1; flow <= SLOW_FLOWS; flow++) begin
        send_packet(flow, first_number(flow) + 16'(round));
      end
    end
    fast_held = lost > 0 ? 4 : FAST_HELD;
    fast_number = first_number(FAST);
    for (int packet = 0; packet < fast_held; packet++) begin
      send_packet(FAST, fast_number);
      fast_number++;
    end
    fast_sent = fast_held;
    fast_accepted = fast_held;
    if (lost > 0) begin
      fast_number += 16'(lost);
      send_packet(FAST, fast_number);
      fast_number++;
      fast_sent++;
    end
    send_idle(20);

    // Windows before the mapper resumes
    register_read(ADDRESS_FLOW_STATUS + 12'(4 * FAST), data);
    if (data[15:0] != first_number(FAST) || int'(data[20:16]) != fast_held || data[25] != (lost > 0)) begin
      problem = {problem, $sformatf(", fast flow at base %0d span %0d catch-up %b before the release",
                                    data[15:0], data[20:16], data[25])};
    end
    slow_class2 = 0;
    for (int flow = 1; flow <= SLOW_FLOWS; flow++) begin
      register_read(ADDRESS_FLOW_STATUS + 12'(4 * flow), data);
      if (int'(data[20:16]) >= SLOW_DEPTH + 2 && int'(data[20:16]) < 15) begin
        slow_class2++;
      end
    end
    if (slow_class2 != SLOW_FLOWS) begin
      problem = {problem, $sformatf(", %0d of %0d slow flows in class 2 before the release", slow_class2,
                                    SLOW_FLOWS)};
    end
    register_read(ADDRESS_STATUS, data);
    if (data[8:0] < 9'(POOL_LOW)) begin
      problem = {problem, $sformatf(", pool low before the release (%0d free)", data[8:0])};
    end

    // Release and the fast stream
    mapper_ready = 1'b1;
    send_idle(pause * FAST_PERIOD);
    for (int packet = 0; packet < FAST_STREAM; packet += group) begin
      for (int member = 0; member < group; member++) begin
        send_packet(FAST, fast_number);
        fast_number++;
        fast_sent++;
        fast_accepted++;
      end
      send_idle(group * (FAST_PERIOD - 5));
    end
    wait_output_idle(500.0);

    // Outcome. The numbers lost in the network and the ahead packet are played as AIS, the first packet
    // after them is a misorder, and a flow at depth D keeps its last D - 1 segments once its stream stops.
    fast_ais = lost > 0 ? lost + 1 : 0;
    fast_real = fast_accepted - (fast_depth - 1);
    read_counters(counts_after);
    expected = '{default: 0};
    expected[RECEIVED] = SLOW_FLOWS * SLOW_HELD + fast_sent;
    expected[ACCEPTED] = SLOW_FLOWS * SLOW_HELD + fast_accepted;
    expected[AHEAD] = lost > 0 ? 1 : 0;
    expected[MISORDER] = lost > 0 ? 1 : 0;
    expected[PLAYED] = SLOW_FLOWS * SLOW_HELD + fast_real + fast_ais;
    expected[AIS] = fast_ais;
    for (int n = 0; n < COUNTERS; n++) begin
      moved[n] = int'(counts_after[n] - counts_before[n]);
      if ($isunknown(counts_after[n]) || moved[n] != expected[n]) begin
        problem = {problem, $sformatf(", counter %0d moved %0d, not %0d", n, moved[n], expected[n])};
      end
    end
    register_read(ADDRESS_LOST + 12'(4 * FAST), data);
    if (data !== 32'(fast_ais)) begin
      problem = {problem, $sformatf(", fast flow lost %0d, not %0d", data, fast_ais)};
    end
    register_read(ADDRESS_AIS + 12'(4 * FAST), data);
    if (data !== 32'(fast_ais)) begin
      problem = {problem, $sformatf(", fast flow played %0d AIS, not %0d", data, fast_ais)};
    end
    register_read(ADDRESS_PLAYED + 12'(4 * FAST), data);
    if (data !== 32'(fast_real + fast_ais)) begin
      problem = {problem, $sformatf(", fast flow played %0d by its counter, not %0d", data,
                                    fast_real + fast_ais)};
    end
    register_read(ADDRESS_STATUS, data);
    if (data[8:0] !== 9'(SEGMENTS - (fast_depth - 1))) begin
      problem = {problem, $sformatf(", %0d free segments, not %0d", data[8:0], SEGMENTS - (fast_depth - 1))};
    end

    // What the mapper took
    if (real_segments[FAST] != fast_real || ais_segments[FAST] != fast_ais) begin
      problem = {problem, $sformatf(", fast flow at the east pins: %0d real and %0d AIS, not %0d and %0d",
                                    real_segments[FAST], ais_segments[FAST], fast_real, fast_ais)};
    end
    for (int flow = 1; flow <= SLOW_FLOWS; flow++) begin
      if (real_segments[flow] != SLOW_HELD || ais_segments[flow] != 0) begin
        problem = {problem, $sformatf(", flow %0d at the east pins: %0d real and %0d AIS, not %0d and 0", flow,
                                      real_segments[flow], ais_segments[flow], SLOW_HELD)};
      end
    end
    if (bad_segments != 0) begin
      problem = {problem, $sformatf(", %0d bad segments", bad_segments)};
    end
    if (errors != errors_before) begin
      problem = {problem, ", errors in the run"};
    end

    figures = $sformatf("fast flow %0d sent, %0d real and %0d AIS played, %0d ahead drops in all", fast_sent,
                        real_segments[FAST], ais_segments[FAST], moved[AHEAD]);
    if (problem == "") begin
      passed++;
      $display("PASS %s: %s", name, figures);
    end
    else begin
      failed++;
      $display("FAIL %s: %s%s", name, figures, problem);
    end
  endtask

  initial begin
    // The design's assertions sample an unknown reset until the synchronizers have taken the pins
    $assertoff(0, dut);
    #(PKT_RESET_NS);
    $asserton(0, dut);
  end

  initial begin
    // Without class 3 the fast flow would wait at span 15 in class 2, in class 0, and in class 2 with
    // two packets coming at once, and in its catch-up in class 0. The catch-up of 21 numbers takes about
    // 200 cycles, so its stream resumes 16 periods (432 cycles) after the release.
    case_stall("span15_depth4", 4, 1, 0, 1);
    case_stall("span15_depth15", 15, 1, 0, 1);
    case_stall("span15_pairs", 4, 2, 0, 2);
    case_stall("catchup_depth4", 4, 1, 16, 16);

    $display("scheduler class: %0d passed, %0d failed", passed, failed);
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
