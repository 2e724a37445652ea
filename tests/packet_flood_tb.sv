// Register access against two kinds of packet traffic, whole block, measured at the ports: a flood of
// two-word packets for two flows whose bases are due (the default), and with +burst, bursts of
// resynchronizations over all 44 flows. The burst also counts, from the playout context's request and
// done flags, the cycles in which a read waits for the context macro.
module packet_flood_tb;
  timeunit 1ns;
  timeprecision 1ps;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h400;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h040;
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

  int errors = 0;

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

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_pkt);
  endtask

  // Segment bytes, byte 0 first, a pattern of the number
  function automatic logic [1023:0] segment_bytes(input int number);
    logic [1023:0] bytes;
    for (int b = 0; b < 128; b++) begin
      bytes[1023 - 8 * b -: 8] = 8'(number * 7 + b * 13) | 8'h01;
    end
    return bytes;
  endfunction

  // One well-formed packet, its words in consecutive cycles
  task automatic send(input int flow, input int number);
    logic [1023:0] bytes;
    bytes = segment_bytes(number);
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

  int words_out = 0;
  always @(posedge clk_odu) if (odu_valid === 1'b1 && odu_ready === 1'b1) words_out++;

  bit flood = 1'b0;

  // The flood drives a word in every cycle and does not wait for pkt_tready, so a refused word is an error
  bit flood_refused = 1'b0;
  always @(posedge clk_pkt) if (flood && pkt_tvalid === 1'b1 && pkt_tready !== 1'b1 && !flood_refused) begin
    flood_refused = 1'b1;
    error("pkt_tready low under a word of the flood");
  end

  int flood_packets = 0;
  localparam int FLOW_A = 8;
  localparam int FLOW_B = 9;
  localparam int FILLER = 20;
  localparam int FLOOD_CYCLES = 2000;

  // Two-word packets, alternating between the two flows, one header every other cycle. Each repeats a
  // number that its flow already holds, so the window never changes.
  task automatic runt_flood();
    int which = 0;
    @(negedge clk_pkt);
    while (flood) begin
      pkt_tvalid = 1'b1;
      pkt_tkeep = '1;
      pkt_tlast = 1'b0;
      pkt_tdata = '0;
      pkt_tdata[255:236] = label_of(which ? FLOW_B : FLOW_A);
      pkt_tdata[207:192] = 16'(which ? 1100 : 1000);
      @(negedge clk_pkt);
      pkt_tlast = 1'b1;
      pkt_tdata = '1;
      @(negedge clk_pkt);
      which = 1 - which;
      flood_packets++;
    end
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
    pkt_tdata = '0;
  endtask

  realtime read_start;
  realtime read_end;
  realtime flood_end;
  logic [31:0] value;
  int words_before;
  int words_flood;
  int words_after;

  // Packet words are set after a falling edge of clk_pkt and held until a rising edge takes them
  task automatic beat(input logic [255:0] data, input bit last);
    pkt_tvalid = 1'b1;
    pkt_tkeep = '1;
    pkt_tlast = last;
    pkt_tdata = data;
    forever begin
      @(posedge clk_pkt);
      if (pkt_tready === 1'b1) break;
    end
    @(negedge clk_pkt);
  endtask

  task automatic idle();
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
    pkt_tkeep = '0;
    pkt_tdata = '0;
  endtask

  function automatic logic [255:0] header(input int flow, input int number);
    logic [255:0] word;
    word = '0;
    word[255:236] = label_of(flow);
    word[207:192] = 16'(number);
    return word;
  endfunction

  // A two-word packet: malformed, but its decision, a far jump included, stands
  task automatic runt(input int flow, input int number);
    beat(header(flow, number), 1'b0);
    beat('1, 1'b1);
  endtask

  // The context's side of a read: cycles in which the register file's request waits for the context
  // macro, from the playout context's request and done flags
  int context_wait = 0;
  int context_wait_longest = 0;
  always @(posedge clk_pkt) begin
    if (dut.u_playout.u_context.context_read_valid === 1'b1 && dut.u_playout.u_context.context_read_done !== 1'b1)
      context_wait++;
    else
      context_wait = 0;
    if (context_wait > context_wait_longest) context_wait_longest = context_wait;
  end

  localparam int FLOWS = 44;
  localparam int TRIALS = 8;
  localparam int ROUNDS = 8;

  realtime burst_start;
  realtime burst_end;
  realtime baseline;
  realtime longest;
  logic [31:0] resyncs_before;
  logic [31:0] resyncs_after;
  int longest_trial;
  int longest_context;
  int region;

  // Two flows' flood of two-word packets, with a counter read started in it
  task automatic run_flood();
    enable_flow(FLOW_A, 2);
    enable_flow(FLOW_B, 2);
    enable_flow(FILLER, 1);

    // Fill the FIFO behind a stalled east port
    @(negedge clk_odu);
    odu_ready = 1'b0;
    for (int n = 0; n < 8; n++) send(FILLER, 2000 + n);
    wait_cycles(200);

    // Both flows get a base that is due: three segments at depth 2
    for (int n = 0; n < 3; n++) send(FLOW_A, 1000 + n);
    for (int n = 0; n < 3; n++) send(FLOW_B, 1100 + n);
    wait_cycles(50);

    // The flood starts before the east port is released, then a counter read meets it
    flood = 1'b1;
    fork
      runt_flood();
    join_none
    wait_cycles(50);
    @(negedge clk_odu);
    odu_ready = 1'b1;
    wait_cycles(400);
    words_before = words_out;
    read_start = $realtime;
    read_end = 0;
    fork
      begin
        register_read(ADDRESS_PLAYED + 12'(4 * FLOW_A), value);
        read_end = $realtime;
      end
    join_none
    wait_cycles(FLOOD_CYCLES);
    words_flood = words_out - words_before;
    flood = 1'b0;
    flood_end = $realtime;
    wait (read_end > 0);
    wait_cycles(2000);
    words_after = words_out - words_before - words_flood;
    $display("packet flood: read %s %0.1f ns after it started (%0d clk_pkt cycles), value %0d",
             (read_end < flood_end) ? "ended during the flood," : "ended after the flood,",
             read_end - read_start, int'((read_end - read_start) / 0.941), value);
    $display("packet flood: %0d words out in the %0d clk_pkt cycles of the flood after the read started, %0d after it, %0d runt packets, %0d errors",
             words_flood, FLOOD_CYCLES, words_after, flood_packets, errors);
  endtask

  // Bursts of resynchronizations over every flow, with a counter read started at a later point of each
  task automatic run_burst();
    for (int f = 0; f < FLOWS; f++) enable_flow(f, 1);

    // Every flow starts at 100 and plays it, so each window is empty and every walk is short
    for (int f = 0; f < FLOWS; f++) begin
      send(f, 100);
      wait_cycles(10);
    end
    wait_cycles(300);

    read_start = $realtime;
    context_wait_longest = 0;
    register_read(ADDRESS_PLAYED, value);
    baseline = $realtime - read_start;
    if (value !== 32'd1) error($sformatf("flow 0 played %0d segments before the bursts, expected 1", value));
    $display("resync burst: a counter read with no traffic took %0.1f ns and waited %0d clk_pkt cycles for the context macro",
             baseline, context_wait_longest);

    longest = 0;
    longest_trial = -1;
    longest_context = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      // Seven far jumps for each flow, 5,000 past any base that the flow can hold, in turns
      region = 5000 * (trial + 1);
      @(negedge clk_pkt);
      for (int k = 0; k < 7; k++)
        for (int f = 0; f < FLOWS; f++) runt(f, region + k);
      idle();
      wait_cycles(100);
      register_read(ADDRESS_COUNTER + 12'(4 * 10), resyncs_before);

      // The eighth far jumps follow, one header every other cycle, in rounds over every flow. A flow
      // that has resynchronized takes the later rounds' numbers into its new window. A counter read starts
      // 20 * trial clk_pkt cycles after the burst.
      read_end = 0;
      burst_end = 0;
      context_wait_longest = 0;
      @(negedge clk_pkt);
      burst_start = $realtime;
      fork
        begin
          for (int r = 0; r < ROUNDS; r++)
            for (int f = 0; f < FLOWS; f++) runt(f, region + 7 + r);
          idle();
          burst_end = $realtime;
        end
      join_none
      wait_cycles(20 * trial);
      @(posedge pclk);
      read_start = $realtime + 1.0;
      register_read(ADDRESS_PLAYED, value);
      read_end = $realtime;
      wait (burst_end > 0);
      wait_cycles(100);
      register_read(ADDRESS_COUNTER + 12'(4 * 10), resyncs_after);
      if (resyncs_after - resyncs_before != FLOWS)
        error($sformatf("trial %0d: %0d resynchronizations, expected one for each of the %0d flows", trial,
                        resyncs_after - resyncs_before, FLOWS));
      $display("resync burst: trial %0d, read started %0.1f ns after the burst, took %0.1f ns (%0d clk_pkt cycles) and waited %0d clk_pkt cycles for the context macro, %0d resynchronizations in %0.1f ns",
               trial, read_start - burst_start, read_end - read_start, int'((read_end - read_start) / 0.941),
               context_wait_longest, resyncs_after - resyncs_before, burst_end - burst_start);
      if (context_wait_longest > longest_context) longest_context = context_wait_longest;
      if (read_end - read_start > longest) begin
        longest = read_end - read_start;
        longest_trial = trial;
      end
    end
    $display("resync burst: longest read %0.1f ns (%0d clk_pkt cycles) in trial %0d, %0.1f ns more than with no traffic, longest wait for the context macro %0d clk_pkt cycles, %0d errors",
             longest, int'(longest / 0.941), longest_trial, longest - baseline, longest_context, errors);
  endtask

  initial begin
    // The design's assertions sample an unknown reset until the synchronizers have taken the pins
    $assertoff(0, dut);
    #100;
    rst_pkt_n = 1'b1;
    rst_odu_n = 1'b1;
    presetn = 1'b1;
    $asserton(0, dut);
    wait_cycles(100);
    if ($test$plusargs("burst"))
      run_burst();
    else
      run_flood();
    $finish;
  end
endmodule
