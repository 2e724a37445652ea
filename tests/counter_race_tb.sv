// Unknown-label and disabled-flow drops against a flow disable in flight

module counter_race_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h040;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h400;
  localparam logic [11:0] ADDRESS_FLOW_STATUS = 12'h600;
  localparam int COUNTERS = 16;
  localparam int SEGMENTS = 256;

  // Counters of the cases
  localparam int RECEIVED = 0;
  localparam int ACCEPTED = 1;
  localparam int UNKNOWN_LABEL = 6;
  localparam int DISABLED_FLOW = 7;
  localparam int FLUSHED = 15;

  // The header is in the input register in cycle H, so the label table compares it in H and loop
  // cycle 1 classifies it in H + 1. A disable whose enable reads low from cycle H + k on is therefore
  // seen by the lookup for k <= 0 and by the decision for k = 1.
  localparam int LOOKUP_CYCLE = 0;
  localparam int DECISION_CYCLE = 1;

  // clk_pkt rising edge n is at PKT_FIRST_PS + n * PKT_PERIOD_PS, pclk rises 1.3 ns after each 10 ns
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

  // Cycle in which the watched flow's enable first reads low in the packet domain. It is used only to
  // place the disable against the lookup.
  int watched_flow = 0;
  int disable_cycle = -1;
  logic enable_before = 1'b0;

  always @(negedge clk_pkt) begin
    if (enable_before === 1'b1 && dut.u_registers.flow_enable[watched_flow] === 1'b0) begin
      disable_cycle = cycle;
    end
    enable_before = dut.u_registers.flow_enable[watched_flow];
  end

  // APB master, driving 1 ns after the rising edge of pclk. With aligned set the setup phase starts at
  // once, for a caller that is already there.
  int errors = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, input bit aligned = 0);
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

  // One well-formed packet whose header the input register takes at rising edge header_cycle
  task automatic send_packet(input logic [19:0] label, input logic [15:0] number, input int header_cycle);
    while (cycle < header_cycle - 1) begin
      @(negedge clk_pkt);
    end
    if (cycle != header_cycle - 1) begin
      $display("ERROR: header for cycle %0d is late, cycle %0d", header_cycle, cycle);
      errors++;
    end
    pkt_tvalid = 1'b1;
    pkt_tkeep = '1;
    pkt_tlast = 1'b0;
    pkt_tdata = '0;
    pkt_tdata[255:236] = label;
    pkt_tdata[207:192] = number;
    for (int word = 1; word <= 4; word++) begin
      @(negedge clk_pkt);
      pkt_tdata = {8{24'hA5A5A5, 8'(word)}};
      pkt_tlast = (word == 4);
    end
    @(negedge clk_pkt);
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
    pkt_tkeep = '0;
    pkt_tdata = '0;
  endtask

  task automatic send_now(input logic [19:0] label, input logic [15:0] number);
    @(negedge clk_pkt);
    send_packet(label, number, cycle + 2);
  endtask

  function automatic logic [19:0] label_of(input int flow);
    return 20'h1_0000 + 20'(flow * 419);
  endfunction

  // Flow status polls
  task automatic wait_flow_status(input int flow, input int bit_index, input logic value, input string what,
                                  output bit reached);
    logic [31:0] data;
    reached = 0;
    for (int tries = 0; tries < 50 && !reached; tries++) begin
      register_read(ADDRESS_FLOW_STATUS + 12'(4 * flow), data);
      reached = data[bit_index] === value;
    end
    if (!reached) begin
      $display("ERROR: flow %0d never %s, FLOW_STATUS %08h", flow, what, data);
      errors++;
    end
  endtask

  // Flow enabled at depth 1 and started with packet 100, which is played, so the window is empty at base
  // 101 and packet 101 falls in it
  task automatic start_flow(input int flow);
    logic [31:0] data;
    bit played;
    register_write(ADDRESS_CONFIG + 12'(4 * flow), {1'b1, 3'b000, 4'd1, 4'b0000, label_of(flow)});
    send_now(label_of(flow), 16'd100);
    wait_cycles(20);
    played = 0;
    for (int tries = 0; tries < 50 && !played; tries++) begin
      register_read(ADDRESS_FLOW_STATUS + 12'(4 * flow), data);
      played = data[15:0] == 16'd101 && data[20:16] == 5'd0 && data[24];
    end
    if (!played) begin
      $display("ERROR: flow %0d did not play packet 100, FLOW_STATUS %08h", flow, data);
      errors++;
    end
  endtask

  // Judgment of one case
  logic [31:0] counts_before [COUNTERS];
  logic [31:0] counts_after [COUNTERS];
  int passed = 0;
  int failed = 0;

  function automatic string delta_text(input int delta [COUNTERS]);
    string text;
    text = "";
    for (int n = 0; n < COUNTERS; n++) begin
      if (delta[n] != 0) begin
        text = {text, text == "" ? "" : " ", $sformatf("c%0d%s%0d", n, delta[n] > 0 ? "+" : "", delta[n])};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  task automatic judge(input string name, input int expected [COUNTERS], input string problem);
    int moved [COUNTERS];
    logic [31:0] status;
    bit same;
    read_counters(counts_after);
    register_read(ADDRESS_STATUS, status);
    same = 1;
    for (int n = 0; n < COUNTERS; n++) begin
      moved[n] = int'(counts_after[n] - counts_before[n]);
      if ($isunknown(counts_after[n]) || moved[n] != expected[n]) begin
        same = 0;
      end
    end
    if (status[8:0] !== 9'(SEGMENTS)) begin
      problem = {problem, $sformatf(", %0d free segments, not %0d", status[8:0], SEGMENTS)};
    end
    if (same && problem == "") begin
      passed++;
      $display("PASS %s", name);
    end
    else begin
      failed++;
      $display("FAIL %s: expected %s, counters moved %s%s", name, delta_text(expected), delta_text(moved),
               problem);
    end
  endtask

  // Cases 0a and 0b: a label on no enabled flow
  task automatic case_label(input string name, input logic [19:0] label);
    int expected [COUNTERS];
    int errors_before;
    errors_before = errors;
    read_counters(counts_before);
    send_now(label, 16'd7);
    wait_cycles(40);
    expected = '{default: 0};
    expected[RECEIVED] = 1;
    expected[UNKNOWN_LABEL] = 1;
    judge(name, expected, errors == errors_before ? "" : ", errors in the run");
  endtask

  // Case 1: the flow was disabled, and read back so, well before the lookup
  task automatic case_disabled_before(input string name, input int flow);
    int expected [COUNTERS];
    int errors_before;
    logic [31:0] data;
    bit flushed;
    string problem;
    errors_before = errors;
    problem = "";
    start_flow(flow);
    read_counters(counts_before);
    register_write(ADDRESS_CONFIG + 12'(4 * flow), 32'd0);
    register_read(ADDRESS_CONFIG + 12'(4 * flow), data);
    if (data !== {1'b0, 3'b000, 4'd1, 4'b0000, label_of(flow)}) begin
      problem = $sformatf(", FLOW_CONFIG reads %08h after the disable", data);
    end
    wait_flow_status(flow, 26, 1'b0, "ends its flush", flushed);
    wait_cycles(100);
    send_now(label_of(flow), 16'd101);
    wait_cycles(40);
    expected = '{default: 0};
    expected[RECEIVED] = 1;
    expected[UNKNOWN_LABEL] = 1;
    judge(name, expected, errors == errors_before ? problem : {problem, ", errors in the run"});
  endtask

  // Case 2: the disable reaches clk_pkt `offset` cycles after the lookup of packet 101
  task automatic case_timed(input string name, input int flow, input int offset);
    int expected [COUNTERS];
    int errors_before;
    longint edge_ps;
    longint phase_ps;
    int request_edge;
    int header_cycle;
    logic [31:0] ignored;
    logic error;
    bit flushed;
    string problem;
    errors_before = errors;
    problem = "";
    start_flow(flow);
    read_counters(counts_before);
    watched_flow = flow;
    wait_cycles(2);
    disable_cycle = -1;

    // Bridge and register file idle, then a setup phase whose request edge is clear of the clk_pkt edges
    repeat (6) @(posedge pclk);
    if (dut.u_apb.state != 0 || dut.u_registers.state != 0) begin
      problem = ", bridge busy before the disable";
    end
    do begin
      @(posedge pclk);
      #1;
      edge_ps = longint'($realtime * 1000.0 + 0.5) - 1000 + APB_PERIOD_PS;
      phase_ps = (edge_ps - PKT_FIRST_PS) % PKT_PERIOD_PS;
    end while (phase_ps < 100 || phase_ps > PKT_PERIOD_PS - 100);

    // The request is taken by the synchronizer at the next clk_pkt edge and the enable falls four edges on
    request_edge = int'((edge_ps - PKT_FIRST_PS) / PKT_PERIOD_PS) + 1;
    header_cycle = request_edge + 4 - offset;
    fork
      apb_access(1'b1, ADDRESS_CONFIG + 12'(4 * flow), 32'd0, ignored, error, 1'b1);
      send_packet(label_of(flow), 16'd101, header_cycle);
    join
    if (error !== 1'b0) begin
      problem = {problem, ", the disable ends with pslverr"};
    end
    wait_cycles(40);
    if (disable_cycle - header_cycle != offset) begin
      problem = {problem, $sformatf(", the disable reached clk_pkt at lookup%s%0d",
                                    disable_cycle < header_cycle ? "" : "+", disable_cycle - header_cycle)};
    end
    wait_flow_status(flow, 26, 1'b0, "ends its flush", flushed);

    expected = '{default: 0};
    expected[RECEIVED] = 1;
    if (offset <= LOOKUP_CYCLE) begin
      expected[UNKNOWN_LABEL] = 1;
    end
    else if (offset <= DECISION_CYCLE) begin
      expected[DISABLED_FLOW] = 1;
    end
    else begin
      expected[ACCEPTED] = 1;
      expected[FLUSHED] = 1;
    end
    judge(name, expected, errors == errors_before ? problem : {problem, ", errors in the run"});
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

    // Every flow holds label 0 and is disabled after rst_pkt_n
    case_label("unknown_label", 20'hABCDE);
    case_label("label_0_after_reset", 20'h00000);

    case_disabled_before("disabled_before_lookup", 1);

    for (int offset = -1; offset <= 4; offset++) begin
      case_timed($sformatf("disable_at_lookup%s%0d", offset < 0 ? "" : "+", offset), 11 + offset, offset);
    end

    $display("counter race: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("%0d of %0d cases failed", failed, passed + failed);
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "time-out at %0t", $realtime);
  end

endmodule
