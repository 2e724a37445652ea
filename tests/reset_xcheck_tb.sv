// Control outputs known after every reset at its minimum length, from an unknown start

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Minimum reset lengths
  localparam real PKT_RESET_NS = 60.0;
  localparam real ODU_RESET_NS = 20.0;
  localparam real APB_RESET_NS = 60.0;

  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 300;
  localparam logic [31:0] ID_VALUE = 32'h4D48_0001;
  localparam logic [19:0] LABEL = 20'h1_2345;
  localparam int OUTPUTS = 11;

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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks from a random phase each
  real pkt_start;
  real odu_start;
  real apb_start;

  initial begin
    pkt_start = real'($urandom_range(940)) / 1000.0;
    odu_start = real'($urandom_range(1110)) / 1000.0;
    apb_start = real'($urandom_range(9999)) / 1000.0;
    $display("first rising edges: clk_pkt %0.3f ns, clk_odu %0.3f ns, pclk %0.3f ns", pkt_start, odu_start, apb_start);
  end

  initial begin
    #(pkt_start);
    forever begin
      clk_pkt = 1'b1;
      #0.470;
      clk_pkt = 1'b0;
      #0.471;
    end
  end

  initial begin
    #(odu_start);
    forever begin
      clk_odu = 1'b1;
      #0.555;
      clk_odu = 1'b0;
      #0.556;
    end
  end

  initial begin
    #(apb_start);
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  always #5 scan_clk = ~scan_clk;

  // Checks, each output in the middle of its own clock's cycle
  string output_name [OUTPUTS] = '{"pkt_tready", "odu_valid", "odu_sos", "odu_ais", "odu_sof", "odu_mfs",
                                   "apb_pready", "apb_pslverr", "scan_out", "odu_flow", "odu_sof_lane"};
  int unknown_cycles [OUTPUTS];
  int checked_cycles [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 0;
  int errors = 0;

  function automatic void check(input int index, input logic [15:0] value);
    if (!checking) begin
      return;
    end
    checked_cycles[index]++;
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = $realtime;
        if (index >= 8) begin
          $error("%s is %b at %0.3f ns, after every reset", output_name[index], value, $realtime);
        end
        else begin
          $error("%s is %b at %0.3f ns, after every reset", output_name[index], value[0], $realtime);
        end
      end
      unknown_cycles[index]++;
    end
  endfunction

  always @(negedge clk_pkt) begin
    check(0, 16'(pkt_tready));
    check(8, scan_out);
  end

  always @(negedge clk_odu) begin
    check(1, 16'(odu_valid));
    check(2, 16'(odu_sos));
    check(3, 16'(odu_ais));
    check(4, 16'(odu_sof));
    check(5, 16'(odu_mfs));
    check(9, 16'(odu_flow));
    check(10, 16'(odu_sof_lane));
  end

  always @(negedge pclk) begin
    check(6, 16'(apb_pready));
    check(7, 16'(apb_pslverr));
  end

  int odu_words = 0;

  always @(posedge clk_odu) begin
    if (checking && odu_valid === 1'b1 && odu_ready === 1'b1) begin
      odu_words++;
    end
  end

  // APB master: drive after the rising edge, end when pready is high at an edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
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
        $error("APB access to %03h never ends", address);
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

  // One good packet: header and four words, label LABEL, frame start at offset 0, number 0
  task automatic send_packet();
    logic [255:0] header;
    header = '0;
    header[255:236] = LABEL;
    header[215] = 1'b1;
    header[214:208] = 7'd0;
    header[207:192] = 16'd0;
    for (int word = 0; word < 5; word++) begin
      @(negedge clk_pkt);
      pkt_tvalid = 1'b1;
      pkt_tkeep = '1;
      pkt_tlast = (word == 4);
      pkt_tdata = (word == 0) ? header : {8{32'hA5A5_0000 + 32'(word)}};
    end
    @(negedge clk_pkt);
    pkt_tvalid = 1'b0;
    pkt_tlast = 1'b0;
    pkt_tkeep = '0;
    pkt_tdata = '0;
  endtask

  logic [31:0] data;
  logic error;
  int failed;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
      checked_cycles[index] = 0;
    end

    // The design's assertions sample an unknown reset until the synchronizers have taken the pins, so
    // they are off until every reset has been held for its minimum length.
    $assertoff(0, dut);

    // All three resets from time 0, each released after its minimum length
    fork
      #(ODU_RESET_NS) rst_odu_n = 1'b1;
      #(PKT_RESET_NS) rst_pkt_n = 1'b1;
      #(APB_RESET_NS) presetn = 1'b1;
    join
    checking = 1;
    $asserton(0, dut);

    // Idle, then one read and one flow for the packet
    repeat (IDLE_CYCLES) @(negedge clk_pkt);
    apb_access(1'b0, 12'h000, '0, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      $error("ID reads %08h with pslverr %b, expected %08h without", data, error, ID_VALUE);
      errors++;
    end
    apb_access(1'b1, 12'h400, {1'b1, 3'b000, 4'd1, 4'b0000, LABEL}, data, error);
    if (error !== 1'b0) begin
      $error("enable of flow 0 ends with pslverr %b", error);
      errors++;
    end
    send_packet();
    repeat (TAIL_CYCLES) @(negedge clk_pkt);

    failed = 0;
    $display("     output  checked  unknown  first unknown (ns)");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failed++;
        $display("%11s  %7d  %7d  %0.3f", output_name[index], checked_cycles[index], unknown_cycles[index],
                 first_unknown[index]);
      end
      else begin
        $display("%11s  %7d  %7d  -", output_name[index], checked_cycles[index], unknown_cycles[index]);
      end
      if (checked_cycles[index] == 0) begin
        $error("%s was never checked", output_name[index]);
        errors++;
      end
    end
    $display("ODU words taken: %0d", odu_words);
    if (odu_words != 8) begin
      $error("the packet left as %0d ODU words, expected 8", odu_words);
      errors++;
    end
    // The outputs, and the run's own checks as one more
    if (errors != 0) begin
      failed++;
    end
    $display("reset xcheck: %0d passed, %0d failed", OUTPUTS + 1 - failed, failed);
    $finish;
  end

endmodule
