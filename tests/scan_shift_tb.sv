// Scan shift through every chain of the routed netlist

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int FLUSH_CYCLES = 1024;
  localparam int PATTERN_CYCLES = 2048;

  logic         clk_pkt = 1'b0;
  logic         clk_odu = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_pkt_n = 1'b1;
  logic         rst_odu_n = 1'b1;
  logic         presetn = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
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

  // The functional clocks keep running, so the root muxes must hold them off
  always begin
    #0.470 clk_pkt = 1'b1;
    #0.471 clk_pkt = 1'b0;
  end

  always begin
    #0.555 clk_odu = 1'b1;
    #0.556 clk_odu = 1'b0;
  end

  // pclk runs at another period than scan_clk, so that a root clock mux that still passes pclk in
  // test mode breaks the shift of the chains behind it
  always #3.7 pclk = ~pclk;
  always #5 scan_clk = ~scan_clk;

  int recorded_length [CHAINS];
  int measured_length [CHAINS];
  logic inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [15:0] sent [PATTERN_CYCLES];
  logic [15:0] flushed;
  logic [15:0] seen;
  bit setup_failed [CHAINS];
  int failed_chains;

  // Drive between edges, look one half period after the edge
  task automatic shift(input logic [15:0] bits, output logic [15:0] observed);
    scan_in = bits;
    @(posedge scan_clk);
    @(negedge scan_clk);
    observed = scan_out;
  endtask

  initial begin
    // The layout's record of the chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), recorded_length[chain])) begin
        $error("chain %0d: the layout recorded no length", chain);
        setup_failed[chain] = 1;
        recorded_length[chain] = -1;
      end
      measured_length[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Flush with zeros from the unknown start
    @(negedge scan_clk);
    repeat (FLUSH_CYCLES) shift('0, seen);
    flushed = seen;
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted[chain] = flushed[chain];
      if ($isunknown(flushed[chain])) begin
        $error("chain %0d: scan_out still %b after %0d shifts of 0", chain, flushed[chain], FLUSH_CYCLES);
        setup_failed[chain] = 1;
      end
    end

    // A marker of ones, then random bits behind it
    for (int cycle = 0; cycle < PATTERN_CYCLES; cycle++) begin
      sent[cycle] = (cycle == 0) ? '1 : 16'($urandom);
      shift(sent[cycle], seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured_length[chain] == 0) begin
          if (seen[chain] !== flushed[chain]) begin
            measured_length[chain] = cycle + 1;
            if (seen[chain] !== ~flushed[chain]) begin
              mismatches[chain]++;
            end
          end
        end
        else begin
          compared[chain]++;
          if (seen[chain] !== (sent[cycle + 1 - measured_length[chain]][chain] ^ inverted[chain])) begin
            mismatches[chain]++;
          end
        end
      end
    end

    // Lengths and polarity against the layout's record. Every stage passes its QN on, so a chain of
    // odd length inverts.
    $display("chain  recorded  measured   polarity  compared  mismatches");
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_failed;
      chain_failed = setup_failed[chain];
      $display("%5d  %8d  %8d  %9s  %8d  %10d", chain, recorded_length[chain], measured_length[chain],
               $isunknown(inverted[chain]) ? "unknown" : (inverted[chain] ? "inverted" : "direct"),
               compared[chain], mismatches[chain]);
      if (measured_length[chain] == 0) begin
        $error("chain %0d: the marker never reached scan_out[%0d] in %0d shifts", chain, chain, PATTERN_CYCLES);
        chain_failed = 1;
      end
      else if (measured_length[chain] != recorded_length[chain]) begin
        $error("chain %0d: %0d flops between scan_in and scan_out, the layout recorded %0d", chain,
               measured_length[chain], recorded_length[chain]);
        chain_failed = 1;
      end
      if (recorded_length[chain] > 0 && inverted[chain] !== 1'(recorded_length[chain] % 2)) begin
        $error("chain %0d: polarity %b, a chain of %0d flops gives %0d", chain, inverted[chain],
               recorded_length[chain], recorded_length[chain] % 2);
        chain_failed = 1;
      end
      if (mismatches[chain] != 0 || compared[chain] < measured_length[chain]) begin
        $error("chain %0d: %0d of %0d pattern bits came out wrong", chain, mismatches[chain], compared[chain]);
        chain_failed = 1;
      end
      if (chain_failed) begin
        failed_chains++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    $finish;
  end

endmodule
