// Self-checking top-level testbench of minehead_iwf

timeunit 1ns;
timeprecision 1ps;

import minehead_pkg::*;
import minehead_model_pkg::*;

// Register map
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

// Minimum reset lengths
localparam real PKT_RESET_NS = 60.0;
localparam real ODU_RESET_NS = 20.0;
localparam real APB_RESET_NS = 60.0;


// Pins of the block, driven and watched by the bench class
interface minehead_pins;
  logic         clk_pkt;
  logic         rst_pkt_n;
  logic [255:0] pkt_tdata;
  logic [31:0]  pkt_tkeep;
  logic         pkt_tvalid;
  logic         pkt_tlast;
  logic         pkt_tready;
  logic         clk_odu;
  logic         rst_odu_n;
  logic [127:0] odu_data;
  logic         odu_valid;
  logic         odu_ready;
  logic [5:0]   odu_flow;
  logic         odu_sos;
  logic         odu_ais;
  logic         odu_sof;
  logic [3:0]   odu_sof_lane;
  logic         odu_mfs;
  logic         pclk;
  logic         presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

endinterface

class minehead_bench;

  virtual minehead_pins pins;

  minehead_model model;
  string test_name;
  int bench_errors;
  int flows_present;
  int next_number[FLOW_LIMIT];

  // Clocks
  real pkt_period;
  real pkt_high_ns;
  real pkt_low_ns;
  real odu_period;
  real odu_high_ns;
  real odu_low_ns;
  real apb_period;
  bit clocks_on;

  // Error reporting
  function void bench_error(input string message);
      bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (bench_errors == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function void report_model();
      while (model.errors.size() > 0)
      bench_error(model.errors.pop_front());
  endfunction

  // Packet driver
  packet_source source;
  int headers_taken;
  realtime last_header_ns;
  realtime last_end_ns;
  bit record_last_words;
  realtime last_word_ns[$];

  function void word_taken(input beat_t beat, input realtime taken_ns);
    packet_info_t info;
    if (beat.header_id >= 0 && source.info.exists(beat.header_id)) begin
      info = source.info[beat.header_id];
      void'(model.packet(info.label, info.number, info.invalid, info.remote, info.malformed_header,
                         info.malformed_late, taken_ns));
      headers_taken++;
      last_header_ns = taken_ns;
      report_model();
    end
    if (beat.end_id >= 0) begin
      last_end_ns = taken_ns;
      if (record_last_words)
        last_word_ns.push_back(taken_ns);
      source.info.delete(beat.end_id);
    end
  endfunction

  // Drive at the falling edge; pins.pkt_tready is registered, so its value now holds at the next rising edge
  task packet_driver();
    beat_t beat;
    forever begin
      @(negedge pins.clk_pkt);
      if (source.beats.size() == 0) begin
        pins.pkt_tvalid = 1'b0;
        pins.pkt_tlast = 1'b0;
      end else begin
        beat = source.beats[0];
        pins.pkt_tvalid = beat.valid;
        pins.pkt_tdata = beat.data;
        pins.pkt_tkeep = beat.keep;
        pins.pkt_tlast = beat.last;
        if (!beat.valid) begin
          void'(source.beats.pop_front());
        end else if (pins.pkt_tready === 1'b1) begin
          void'(source.beats.pop_front());
          word_taken(beat, $realtime + pkt_low_ns);
        end
      end
    end
  endtask

  function void flush_tx();
    source.clear();
  endfunction

  function logic [19:0] flow_label(input int f);
      return 20'h1_0000 + 20'(f * 419) + 20'(f * f);
  endfunction

  function void queue_idle(input int cycles);
    source.idle(cycles);
  endfunction

  // One packet of flow `flow`'s stream, under `label`, followed by `gap` idle cycles
  function void queue_labelled(input logic [19:0] label, input int flow, input int number, input int gap,
                                         input bit invalid = 0, input bit remote = 0,
                                         input shape_t shape = SHAPE_GOOD);
    source.packet(label, flow, number, gap, invalid, remote, shape);
  endfunction

  function void queue_packet(input int flow, input int number, input int gap, input bit invalid = 0,
                                       input bit remote = 0, input shape_t shape = SHAPE_GOOD);
      queue_labelled(model.flows[flow].label, flow, number, gap, invalid, remote, shape);
  endfunction

  // Next in-order packet of a flow
  function void queue_next(input int flow, input int gap);
      queue_packet(flow, next_number[flow], gap);
    next_number[flow]++;
  endfunction

  // ODU monitor
  int ready_mode;          // 0 high, 1 low, 2 random, 3 pattern
  int ready_percent;
  logic [31:0] ready_pattern;
  int ready_length;
  int ready_phase;
  bit monitor_on;
  segment_t rx_data;
  int rx_words;
  int rx_flow;
  bit rx_ais;
  bit rx_sof;
  int rx_sof_offset;
  bit rx_mfs;
  realtime rx_first_ns;
  bit rx_waiting;
  logic [127:0] rx_wait_data;
  logic [15:0] rx_wait_marks;
  bit measuring;
  longint window_words;
  longint window_cycles;
  realtime last_odu_ns;
  bit latency_on;
  real latency_max;
  int latency_count;

  function logic [15:0] odu_marks();
      return {pins.odu_flow, pins.odu_sos, pins.odu_ais, pins.odu_sof, pins.odu_sof_lane, pins.odu_mfs, 2'b00};
  endfunction

  function void odu_word_taken(input realtime taken_ns);
    observed_t o;
    real latency;
    last_odu_ns = taken_ns;
    if (pins.odu_sos === 1'b1) begin
      if (rx_words != 0)
        bench_error($sformatf("segment start after %0d words of the previous segment", rx_words));
      rx_words = 0;
      rx_flow = int'(pins.odu_flow);
      rx_ais = pins.odu_ais;
      rx_sof = 0;
      rx_sof_offset = 0;
      rx_mfs = 0;
      rx_first_ns = taken_ns;
      if (latency_on && last_word_ns.size() > 0) begin
        latency = taken_ns - last_word_ns.pop_front();
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
      end
    end else if (rx_words == 0) begin
      bench_error("ODU word without odu_sos where a segment must start");
      return;
    end
    if (int'(pins.odu_flow) != rx_flow || pins.odu_ais !== rx_ais)
      bench_error($sformatf("odu_flow or odu_ais changes inside a segment (word %0d)", rx_words));
    rx_data[1023 - 128 * rx_words -: 128] = pins.odu_data;
    if (pins.odu_sof === 1'b1) begin
      if (rx_sof)
        bench_error("two frame starts in one segment");
      rx_sof = 1;
      rx_sof_offset = 16 * rx_words + int'(pins.odu_sof_lane);
      rx_mfs = pins.odu_mfs;
    end else if (pins.odu_mfs === 1'b1) begin
      bench_error("odu_mfs without odu_sof");
    end
    rx_words++;
    if (rx_words == 8) begin
      o.flow = rx_flow;
      o.ais = rx_ais;
      o.data = rx_data;
      o.sof = rx_sof;
      o.sof_offset = rx_sof_offset;
      o.mfs = rx_mfs;
      o.taken_ns = rx_first_ns;
      rx_words = 0;
      model.observe(o);
      report_model();
    end
  endfunction

  // pins.odu_ready is set at the falling edge for the next rising edge, where the transfer happens
  task odu_monitor();
    bit taken;
    forever begin
      @(negedge pins.clk_odu);
      case (ready_mode)
        0: pins.odu_ready = 1'b1;
        1: pins.odu_ready = 1'b0;
        2: pins.odu_ready = ($urandom_range(99) < ready_percent);
        default: begin
          pins.odu_ready = ready_pattern[ready_phase];
          ready_phase = (ready_phase + 1) % ready_length;
        end
      endcase
      if (!monitor_on || pins.rst_odu_n !== 1'b1 || pins.rst_pkt_n !== 1'b1) begin
        rx_words = 0;
        rx_waiting = 0;
      end else begin
        if (rx_waiting && (pins.odu_valid !== 1'b1 || pins.odu_data !== rx_wait_data || odu_marks() !== rx_wait_marks))
          bench_error("ODU word changed or withdrawn before odu_ready took it");
        taken = (pins.odu_valid === 1'b1) && pins.odu_ready;
        rx_waiting = (pins.odu_valid === 1'b1) && !pins.odu_ready;
        rx_wait_data = pins.odu_data;
        rx_wait_marks = odu_marks();
        if (measuring && pins.odu_ready) begin
          window_cycles++;
          if (taken)
            window_words++;
        end
        if (taken)
          odu_word_taken($realtime + odu_low_ns);
      end
    end
  endtask

  // No port takes a transfer while the logic behind it is in reset
  int pkt_low_count;
  int pkt_high_count;
  int odu_low_count;
  bit reset_checks_on;

  task packet_reset_check();
    forever begin
      @(negedge pins.clk_pkt);
      if (pins.rst_pkt_n === 1'b0) begin
        pkt_low_count++;
        pkt_high_count = 0;
      end else begin
        pkt_low_count = 0;
        pkt_high_count++;
      end
      if (reset_checks_on) begin
        if (pkt_low_count >= 4 && pins.pkt_tready !== 1'b0)
          bench_error("pkt_tready high while rst_pkt_n holds the packet side in reset");
        if (pkt_high_count >= 6 && pins.pkt_tready !== 1'b1)
          bench_error("pkt_tready low with the packet side out of reset");
      end
    end
  endtask

  task odu_reset_check();
    forever begin
      @(negedge pins.clk_odu);
      if (pins.rst_odu_n === 1'b0 || pins.rst_pkt_n === 1'b0)
        odu_low_count++;
      else
        odu_low_count = 0;
      if (reset_checks_on && odu_low_count >= 4 && pins.odu_valid !== 1'b0)
        bench_error("odu_valid high while the egress FIFO is in reset");
    end
  endtask

  // APB master. apb_hold keeps psel high at the end of an access, so the next one follows back to back.
  bit apb_abort;
  bit apb_hold;
  bit apb_chained;

  // Drive after the rising edge, sample 1 ns before the next one
  task apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                  output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    aborted = 0;
    error = 0;
    read_data = '0;
    if (!apb_chained) begin
      @(posedge pins.pclk);
      #1;
    end
    apb_chained = 0;
    pins.apb_psel = 1'b1;
    pins.apb_penable = 1'b0;
    pins.apb_pwrite = write;
    pins.apb_paddr = address;
    pins.apb_pwdata = write_data;
    @(posedge pins.pclk);
    #1;
    pins.apb_penable = 1'b1;
    waited = 0;
    #(apb_period - 2.0);
    while (pins.apb_pready !== 1'b1 && !apb_abort) begin
      waited++;
      if (waited > 2000) begin
        bench_error($sformatf("APB access to %03h never ends (apb_pready stays low)", address));
        break;
      end
      #(apb_period);
    end
    if (apb_abort) begin
      aborted = 1;
    end else begin
      read_data = pins.apb_prdata;
      error = (pins.apb_pslverr === 1'b1);
      if (pins.apb_pslverr !== 1'b0 && pins.apb_pslverr !== 1'b1)
        bench_error($sformatf("apb_pslverr unknown at the end of an access to %03h", address));
    end
    #2;
    if (apb_hold && !aborted) begin
      apb_hold = 0;
      apb_chained = 1;
    end else begin
      apb_hold = 0;
      pins.apb_psel = 1'b0;
      pins.apb_penable = 1'b0;
    end
  endtask

  task reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, ignored, error, aborted);
    if (error != expect_error)
      bench_error($sformatf("write %08h to %03h ended with pslverr %0b, expected %0b", data, address, error,
                            expect_error));
  endtask

  task reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, data, error, aborted);
    if (error != expect_error)
      bench_error($sformatf("read of %03h ended with pslverr %0b, expected %0b", address, error, expect_error));
    if (error && data !== '0)
      bench_error($sformatf("read of %03h refused with read data %08h, expected 0", address, data));
  endtask

  task reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
      logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      bench_error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data,
                            expected, mask));
  endtask

  // Flows
  task flow_enable(input int f, input int depth, input bit exact = 1);
    logic [19:0] label;
    label = flow_label(f);
    reg_write(ADDRESS_CONFIG + 12'(4 * f), {1'b1, 3'b000, 4'(depth), 4'b0000, label});
    model.enable_flow(f, label, depth);
    model.set_exact(f, exact);
  endtask

  task flow_disable(input int f);
      reg_write(ADDRESS_CONFIG + 12'(4 * f), {1'b0, 3'b000, 4'(model.flows[f].depth), 4'b0000, model.flows[f].label});
    model.disable_flow(f);
  endtask

  task cycles(input int count);
      repeat (count)
      @(negedge pins.clk_pkt);
  endtask

  task wait_tx_empty();
      while (source.beats.size() > 0)
      @(negedge pins.clk_pkt);
  endtask

  // Wait until every packet is in, every expected segment is out and the egress has been quiet a while
  task wait_drained(input real timeout_ns = 30000.0);
      realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      @(negedge pins.clk_pkt);
      if (source.beats.size() == 0 && model.outstanding() == 0 && rx_words == 0 && $realtime - last_odu_ns > 120.0 &&
          $realtime - last_end_ns > 120.0)
        break;
      if ($realtime > limit) begin
        for (int f = 0; f < FLOW_LIMIT; f++)
          if (model.flows[f].exact && model.flows[f].expect_number.size() > 0)
            bench_error($sformatf("flow %0d: %0d expected segments never played, the first is number %0d (%s)", f,
                                  model.flows[f].expect_number.size(), model.flows[f].expect_number[0],
                                  model.flows[f].expect_ais[0] ? "AIS" : "real"));
        if (source.beats.size() > 0)
          bench_error("packets still waiting for pkt_tready");
        break;
      end
    end
  endtask

  task wait_observed(input int f, input int count, input real timeout_ns = 20000.0);
      realtime limit;
    limit = $realtime + timeout_ns;
    while (model.flows[f].observed < count) begin
      @(negedge pins.clk_pkt);
      if ($realtime > limit) begin
        bench_error($sformatf("flow %0d: only %0d segments played, waited for %0d", f, model.flows[f].observed,
                              count));
        break;
      end
    end
  endtask

  // Highest flow that the register file knows, from refusals of FLOW_CONFIG reads
  task detect_flows();
    logic [31:0] data;
    bit error;
    bit aborted;
    flows_present = 0;
    for (int f = FLOW_LIMIT - 1; f >= 0 && flows_present == 0; f--) begin
      apb_access(1'b0, ADDRESS_CONFIG + 12'(4 * f), '0, data, error, aborted);
      if (!error)
        flows_present = f + 1;
    end
    if (flows_present < 40)
      bench_error($sformatf("only %0d flows answer, the block has 40 to 64", flows_present));
    model.flow_count = flows_present;
  endtask

  // Start every run with the resets held at power-up
  task start_run(input bit minimum_reset = 0);
      pins.rst_pkt_n = 1'b0;
    pins.rst_odu_n = 1'b0;
    pins.presetn = 1'b0;
    model.reset_all();
    if (minimum_reset) begin
      fork
        #(ODU_RESET_NS) pins.rst_odu_n = 1'b1;
        #(PKT_RESET_NS) pins.rst_pkt_n = 1'b1;
        #(APB_RESET_NS) pins.presetn = 1'b1;
      join
    end else begin
      #100;
      pins.rst_odu_n = 1'b1;
      pins.rst_pkt_n = 1'b1;
      pins.presetn = 1'b1;
    end
    monitor_on = 1;
    reset_checks_on = 1;
    reg_expect(ADDRESS_ID, ID_VALUE, '1, "identification");
  endtask

  // End of run checks

  // FLOW_STATUS of a quiet flow: base, span, started (base set), catch-up, flushing, reserved bits 0
  task check_flow_status(input int f);
    logic [31:0] data;
    logic [31:0] expected;
    flow_model m;
    m = model.flows[f];
    expected = {5'd0, 1'b0, m.catchup, m.has_base, 3'd0, 5'(m.span()), 16'(m.base)};
    reg_read(ADDRESS_FLOW_STATUS + 12'(4 * f), data);
    if (data !== expected)
      bench_error($sformatf("flow %0d status %08h (base %0d span %0d started %0b catch-up %0b flushing %0b), expected %08h",
                            f, data, data[15:0], data[20:16], data[24], data[25], data[26], expected));
  endtask

  task check_flow_registers(input int f);
    logic [31:0] data;
    flow_model m;
    m = model.flows[f];
    if (m.exact && m.has_base)
      check_flow_status(f);
    reg_read(ADDRESS_PLAYED + 12'(4 * f), data);
    if (m.exact ? (data != m.predicted_played) : (model.egress_resets == 0 && data != m.observed))
      bench_error($sformatf("flow %0d played counter %0d, expected %0d", f, data,
                            m.exact ? m.predicted_played : m.observed));
    reg_read(ADDRESS_AIS + 12'(4 * f), data);
    if (m.exact ? (data != m.predicted_ais) : (model.egress_resets == 0 && data != m.observed_ais))
      bench_error($sformatf("flow %0d AIS counter %0d, expected %0d", f, data,
                            m.exact ? m.predicted_ais : m.observed_ais));
    reg_read(ADDRESS_LOST + 12'(4 * f), data);
    if (m.exact && data != m.predicted_lost)
      bench_error($sformatf("flow %0d lost counter %0d, expected %0d", f, data, m.predicted_lost));
  endtask

  task check_status();
    logic [31:0] data;
    bit all_exact;
    all_exact = 1;
    for (int f = 0; f < FLOW_LIMIT; f++)
      if (model.flows[f].enabled && !model.flows[f].exact)
        all_exact = 0;
    reg_read(ADDRESS_STATUS, data);
    if (int'(data[23:16]) != model.depth_sum())
      bench_error($sformatf("STATUS depth sum %0d, expected %0d", data[23:16], model.depth_sum()));
    if (all_exact && int'(data[8:0]) != SEGMENT_COUNT - model.held_total())
      bench_error($sformatf("STATUS free segments %0d, expected %0d", data[8:0], SEGMENT_COUNT - model.held_total()));
    if (int'(data[8:0]) < POOL_RESERVE)
      bench_error($sformatf("STATUS free segments %0d with every flow quiet: the pool is stuck", data[8:0]));
  endtask

  bit drops_known;

  task check_counters();
    logic [31:0] value[EVENT_COUNT];
    for (int i = 0; i < EVENT_COUNT; i++)
      reg_read(ADDRESS_COUNTER + 12'(4 * i), value[i]);
    for (int i = 0; i < EVENT_COUNT; i++) begin
      if (i == EV_UNKNOWN_LABEL || i == EV_DISABLED_FLOW || !model.counter_known[i])
        continue;
      if (i == EV_PLAYED) begin
        if (value[i] != model.observed_total)
          bench_error($sformatf("counter %0d (segments played) is %0d, %0d were seen at the egress", i, value[i],
                                model.observed_total));
      end else if (i == EV_AIS) begin
        if (value[i] != model.observed_ais_total)
          bench_error($sformatf("counter %0d (AIS played) is %0d, %0d were seen at the egress", i, value[i],
                                model.observed_ais_total));
      end else if (value[i] != model.expected_counter[i]) begin
        bench_error($sformatf("counter %0d is %0d, expected %0d", i, value[i], model.expected_counter[i]));
      end
    end
    if (drops_known) begin
      if (value[EV_UNKNOWN_LABEL] < model.label_drops ||
          value[EV_UNKNOWN_LABEL] + value[EV_DISABLED_FLOW] != model.label_drops + model.disabled_drops)
        bench_error($sformatf("label drops %0d and disabled drops %0d, expected %0d unknown and %0d for disabled flows",
                              value[EV_UNKNOWN_LABEL], value[EV_DISABLED_FLOW], model.label_drops,
                              model.disabled_drops));
    end
  endtask

  // Drain, check the flows and the pool, flush every flow, check the pool is whole and the counters
  task finish_checks(input int flow_step = 1);
    logic [31:0] data;
    wait_drained();
    for (int f = 0; f < FLOW_LIMIT; f += flow_step)
      if (model.flows[f].enabled)
        check_flow_registers(f);
    check_status();
    for (int f = 0; f < FLOW_LIMIT; f++)
      if (model.flows[f].enabled)
        flow_disable(f);
    cycles(300);
    reg_read(ADDRESS_STATUS, data);
    if (data[8:0] !== 9'd256)
      bench_error($sformatf("%0d segments free after every flow was disabled, expected 256 (a segment leaked)",
                            data[8:0]));
    check_counters();
  endtask

  // Traffic in the background: in-order packets to the listed flows in turn
  bit traffic_on;
  int traffic_flows[$];
  int traffic_gap;

  task background_traffic();
    int turn;
    turn = 0;
    forever begin
      @(negedge pins.clk_pkt);
      if (traffic_on && traffic_flows.size() > 0 && source.beats.size() < 8) begin
        turn = (turn + 1) % traffic_flows.size();
        queue_next(traffic_flows[turn], traffic_gap);
      end
    end
  endtask

  // ------------------------------------------------------------------------------------------------
  // workload: sustained full-rate traffic on many flows
  task run_workload();
    int flow_total;
    real gbps;
    start_run();
    detect_flows();
    flow_total = (flows_present < 48) ? flows_present : 48;
    for (int f = 0; f < flow_total; f++) begin
      flow_enable(f, 1 + f % 4);
      next_number[f] = 1000 * f + 7;
    end

    // Input at one packet in 7 cycles outruns the egress, so its FIFO stays full once the flows have their depth
    for (int round = 0; round < 13; round++) begin
      while (source.beats.size() > 4 * flow_total)
        @(negedge pins.clk_pkt);
      if (round == 6) begin
        window_words = 0;
        window_cycles = 0;
        measuring = 1;
      end
      for (int f = 0; f < flow_total; f++)
        queue_next(f, 2);
    end
    wait_tx_empty();
    measuring = 0;
    gbps = (window_cycles > 0) ? (window_words * 128.0) / (window_cycles * odu_period) : 0.0;
    $display("FIGURE egress_gbps %0.3f", gbps);
    $display("workload: %0d words in %0d cycles with odu_ready high", window_words, window_cycles);
    if (gbps < 115.0)
      bench_error($sformatf("egress rate %0.3f Gb/s, below 115.0", gbps));
    finish_checks(4);
  endtask

  // latency: depth 1, one packet at a time, over clock phases
  task run_latency();
    real limit;
    start_run();
    flow_enable(0, 1);
    next_number[0] = 40000;
    record_last_words = 1;
    latency_on = 1;
    for (int i = 0; i < 80; i++) begin
      queue_next(0, 0);
      wait_observed(0, i + 1);
      cycles(8 + $urandom_range(13));
    end
    latency_on = 0;
    limit = 11.0 * pkt_period + 6.0 * odu_period;
    $display("FIGURE latency_ns %0.3f", latency_max);
    $display("latency: %0d packets, limit %0.3f ns", latency_count, limit);
    if (latency_count != 80)
      bench_error($sformatf("latency measured on %0d packets, expected 80", latency_count));
    if (latency_max > limit + 0.001)
      bench_error($sformatf("latency %0.3f ns, above the limit of %0.3f ns", latency_max, limit));
    finish_checks();
  endtask

  // Two-word malformed packets of an unknown label, a header every other cycle, while stream_on is set
  bit stream_on;

  task short_packet_stream();
    int number;
    number = 0;
    while (stream_on) begin
      if (source.beats.size() < 8)
        queue_labelled(20'hABCDE, 63, number++, 0, 0, 0, SHAPE_LAST1);
      @(negedge pins.clk_pkt);
    end
  endtask

  // A flush ends once: after a disable, FLOW_STATUS may show flushing and then not, never the reverse.
  // The disable lands while the header stream keeps the sequence loop busy, so the flush may wait.
  task flush_behind_stream();
    logic [31:0] data;
    int ended_at;
    flow_enable(3, 4);
    for (int i = 0; i < 3; i++)
      queue_next(3, 4);
    wait_drained();
    stream_on = 1;
    fork
      short_packet_stream();
    join_none
    cycles(20);
    flow_disable(3);
    ended_at = -1;
    for (int i = 0; i < 10; i++) begin
      reg_read(ADDRESS_FLOW_STATUS + 12'd12, data);
      if (!data[26] && ended_at < 0)
        ended_at = i;
      else if (data[26] && ended_at >= 0)
        bench_error($sformatf("flow 3 shows flushing again at read %0d, after it ended at read %0d", i, ended_at));
    end
    stream_on = 0;
    wait_tx_empty();
    cycles(250);
    reg_expect(ADDRESS_FLOW_STATUS + 12'd12, 32'h0, 32'h0400_0000, "flush over after the stream");
    reg_expect(ADDRESS_STATUS, 32'(SEGMENT_COUNT - model.held_total()), 32'h1FF, "pool after the flush");
  endtask

  // Counterexample of the sequence loop model: disable during a write. A depth-1 flow gets one packet
  // while its disable crosses, at every cycle offset. Each packet is dropped, played or freed by its
  // ready write (counter 15), exactly one of them, and some disable must land between the decision
  // and the ready write.
  task disable_during_write(input int f);
    logic [31:0] start_counts[EVENT_COUNT];
    logic [31:0] end_counts[EVENT_COUNT];
    logic [31:0] played;
    int accepted;
    int dropped;
    int flushed;
    int landed;
    landed = 0;
    for (int step = 0; step <= 40; step++) begin
      flow_enable(f, 1, 0);
      for (int i = 0; i < EVENT_COUNT; i++)
        reg_read(ADDRESS_COUNTER + 12'(4 * i), start_counts[i]);
      fork
        flow_disable(f);
        begin
          cycles(step);
          queue_packet(f, 100 + step, 0);
        end
      join
      wait_tx_empty();
      cycles(250);
      for (int i = 0; i < EVENT_COUNT; i++)
        reg_read(ADDRESS_COUNTER + 12'(4 * i), end_counts[i]);
      reg_read(ADDRESS_PLAYED + 12'(4 * f), played);
      accepted = end_counts[EV_ACCEPTED] - start_counts[EV_ACCEPTED];
      dropped = (end_counts[EV_UNKNOWN_LABEL] - start_counts[EV_UNKNOWN_LABEL]) + (end_counts[EV_DISABLED_FLOW] - start_counts[EV_DISABLED_FLOW]);
      flushed = end_counts[EV_FLUSHED] - start_counts[EV_FLUSHED];
      if (accepted + dropped != 1 || (accepted == 1 && played + flushed != 1) || (accepted == 0 && played + flushed != 0))
        bench_error($sformatf("disable at step %0d: %0d accepted, %0d dropped, %0d played, %0d freed by the flush",
                              step, accepted, dropped, played, flushed));
      if (accepted == 1 && flushed == 1)
        landed++;
      reg_expect(ADDRESS_STATUS, 32'(SEGMENT_COUNT - model.held_total()), 32'h1FF, "pool end_counts a disable during a write");
    end
    $display("reorder: the disable met the write in %0d of 41 steps", landed);
    if (landed == 0)
      bench_error("no disable landed between a decision and its ready write");
  endtask

  // Judge a base that raced its own lost declaration: AIS only if its late copy was counted late
  task judge_base(input string what, input int f, input int number, input logic [31:0] late_before);
    logic [31:0] late_after;
    reg_read(ADDRESS_COUNTER + 12'(4 * EV_LATE), late_after);
    if (!model.flows[f].played_ais.exists(number))
      bench_error($sformatf("%s: flow %0d did not play %0d", what, f, number));
    else if (model.flows[f].played_ais[number] && late_after == late_before)
      bench_error($sformatf("%s: flow %0d declared %0d lost, but its packet was not late", what, f, number));
    else if (!model.flows[f].played_ais[number] && late_after != late_before)
      bench_error($sformatf("%s: flow %0d played %0d real, but its packet was counted late", what, f, number));
  endtask

  function void expect_played(input string what, input int f, input int number, input bit ais);
    if (!model.flows[f].played_ais.exists(number))
      bench_error($sformatf("%s: flow %0d did not play %0d", what, f, number));
    else if (model.flows[f].played_ais[number] != ais)
      bench_error($sformatf("%s: flow %0d played %0d %s, expected %s", what, f, number,
                            model.flows[f].played_ais[number] ? "as AIS" : "real", ais ? "AIS" : "real"));
  endfunction

  // Counterexample of the sequence loop model: stall in the loop. At depth 2 with base 99 held, 100 is
  // rolled back in its own loop cycle 2, 102 makes the base lost, and a good 100 follows at the
  // minimum header spacing, so the advance and that decision meet.
  task stall_in_loop(input int f);
    logic [31:0] late_before;
    int b;
    flow_enable(f, 2);
    b = 1000;
    for (int round = 0; round < 6; round++) begin
      for (int i = -2; i <= 0; i++)
        queue_packet(f, b + i, 10);
      wait_drained();
      model.set_exact(f, 0);
      reg_read(ADDRESS_COUNTER + 12'(4 * EV_LATE), late_before);
      queue_idle(round);
      queue_packet(f, b + 1, 0, 0, 0, SHAPE_LAST1);
      queue_packet(f, b + 3, 0);
      queue_packet(f, b + 1, 0);
      wait_drained();
      queue_packet(f, b + 4, 12);
      wait_drained();
      judge_base("stall in the loop", f, b + 1, late_before);
      expect_played("stall in the loop", f, b + 2, 1);
      expect_played("stall in the loop", f, b + 3, 0);
      flow_disable(f);
      flow_enable(f, 2);
      b += 100;
    end
  endtask

  // Counterexample of the sequence loop model: swapped pair (R1). 99, 101, 102 and 100 at the minimum
  // header spacing on a flow that holds its depth.
  task swapped_pair(input int f, input int depth);
    logic [31:0] late_before;
    int b;
    flow_enable(f, depth);
    b = 2000;
    for (int round = 0; round < 6; round++) begin
      for (int i = -4; i < -1; i++)
        queue_packet(f, b + i, 10);
      wait_drained();
      model.set_exact(f, 0);
      reg_read(ADDRESS_COUNTER + 12'(4 * EV_LATE), late_before);
      queue_idle(round);
      queue_packet(f, b - 1, 0);
      queue_packet(f, b + 1, 0);
      queue_packet(f, b + 2, 0);
      queue_packet(f, b, 0);
      wait_drained();
      queue_packet(f, b + 3, 12);
      wait_drained();
      judge_base("swapped pair", f, b, late_before);
      expect_played("swapped pair", f, b + 1, 0);
      flow_disable(f);
      flow_enable(f, depth);
      b += 100;
    end
  endtask

  // reorder: swapped pairs with the playout held off by a full FIFO, a disable during a write, back-to-back packets
  task run_reorder();
    logic [31:0] data;
    int b;
    int filler;
    logic [31:0] late_before;
    logic [31:0] late_after;
    int r1_lost;
    start_run();
    flow_enable(0, 1);
    flow_enable(1, 1);
    flow_enable(2, 2);
    flow_enable(4, 8);
    next_number[0] = 100;
    next_number[1] = 200;
    next_number[2] = 65530;
    next_number[4] = 900;
    queue_next(1, 10);
    queue_next(2, 10);
    wait_drained();
    r1_lost = 0;

    // Counterexample of the sequence loop model: swapped pair (R1), here with the pick held back.
    // R1: the missing base arrives while later ones wait behind a full FIFO, and the FIFO opens at steps from
    // well before its header to after its segment is written. Whether the base comes in before the pick that
    // can declare it lost depends on the pointer crossing, so each outcome is judged by the late counter: AIS
    // for the base is right only if the packet was counted late, and a real segment only if it was not.
    model.set_exact(1, 0);
    model.set_exact(2, 0);
    for (int step = 0; step < 20; step++) begin
      for (int which = 1; which <= 2; which++) begin
        reg_read(ADDRESS_COUNTER + 12'(4 * EV_LATE), late_before);
        @(posedge pins.clk_odu);
        ready_mode = 1;
        for (filler = 0; filler < 10; filler++)
          queue_next(0, 0);
        wait_tx_empty();
        cycles(120);
        b = next_number[which];
        queue_packet(which, b + 1, 6);
        if (which == 2)
          queue_packet(which, b + 2, 6);
        wait_tx_empty();
        cycles(10);
        fork
          begin
            queue_idle(30);
            queue_packet(which, b, 4);
          end
          begin
            cycles(4 + 2 * step);
            @(posedge pins.clk_odu);
            ready_mode = 0;
          end
        join
        next_number[which] = b + ((which == 2) ? 3 : 2);
        wait_drained();
        reg_read(ADDRESS_COUNTER + 12'(4 * EV_LATE), late_after);
        if (!model.flows[which].played_ais.exists(b) || !model.flows[which].played_ais.exists(b + 1))
          bench_error($sformatf("R1 step %0d: flow %0d did not play %0d and %0d", step, which, b, b + 1));
        else if (model.flows[which].played_ais[b] && late_after == late_before)
          bench_error($sformatf("R1 step %0d: flow %0d declared %0d lost, but the packet was not late", step, which, b));
        else if (!model.flows[which].played_ais[b] && late_after != late_before)
          bench_error($sformatf("R1 step %0d: flow %0d played %0d real, but the packet was counted late", step, which, b));
        else if (model.flows[which].played_ais[b + 1])
          bench_error($sformatf("R1 step %0d: flow %0d played %0d as AIS", step, which, b + 1));
        if (model.flows[which].played_ais.exists(b))
          r1_lost += model.flows[which].played_ais[b];
      end
    end
    $display("reorder: the base was late and played as AIS in %0d of 40 swapped pairs", r1_lost);

    // A disable that meets a packet of the flow in the sequence loop or in the write
    drops_known = 0;
    next_number[3] = 3000;
    for (int step = 0; step <= 40; step += 2) begin
      flow_enable(3, 4, 0);
      queue_next(3, 0);
      queue_next(3, 0);
      wait_tx_empty();
      cycles(30);
      fork
        flow_disable(3);
        begin
          cycles(step);
          queue_next(3, 0);
        end
      join
      wait_tx_empty();
      cycles(250);
      reg_read(ADDRESS_STATUS, data);
      if (int'(data[8:0]) != SEGMENT_COUNT - model.held_total())
        bench_error($sformatf("disable at step %0d: %0d segments free, expected %0d", step, data[8:0],
                              SEGMENT_COUNT - model.held_total()));
    end

    flush_behind_stream();

    // Back-to-back packets of one flow at the minimum header spacing
    b = next_number[4];
    for (int i = 0; i < 10; i++)
      queue_packet(4, b + i, 0);
    wait_drained();
    for (int i = 15; i >= 10; i--)
      queue_packet(4, b + i, 0);
    wait_drained();
    queue_packet(4, b + 16, 0);
    queue_packet(4, b + 16, 0);
    queue_packet(4, b + 17, 0);
    queue_packet(4, b + 17, 0);
    queue_packet(4, b + 17, 0);
    queue_packet(4, b + 19, 0);
    queue_packet(4, b + 18, 0);
    wait_drained();
    queue_packet(4, b + 3, 0);
    queue_packet(4, b + 12, 0);
    wait_drained();

    // Long runs at the minimum spacing on flows that play at once, so that advances keep meeting decisions
    for (int run = 0; run < 8; run++) begin
      queue_idle($urandom_range(7));
      for (int i = 0; i < 22; i++)
        queue_next(1 + run % 2, 0);
      wait_drained();
    end

    // Two flows interleaved at the minimum spacing, each out of order
    next_number[1] = next_number[1] + 1;
    for (int i = 0; i < 12; i++) begin
      queue_packet(4, b + 20 + (i ^ 1), 0);
      queue_packet(1, next_number[1] + i, 0);
    end
    next_number[1] += 12;
    wait_drained();

    // Counterexamples of the sequence loop model
    swapped_pair(5, 2);
    swapped_pair(6, 1);
    stall_in_loop(7);
    disable_during_write(8);
    finish_checks();
  endtask

  // loss: AIS with frame and multiframe continuity
  int lost_numbers[FLOW_LIMIT][$];

  function bit is_lost(input int f, input int number);
      foreach (lost_numbers[f][i])
      if (lost_numbers[f][i] == number)
        return 1;
    return 0;
  endfunction

  task run_loss();
    int first[FLOW_LIMIT];
    int length[FLOW_LIMIT];
    int longest;
    int m;
    bit start;
    int offset;
    logic [7:0] mfas;
    start_run();

    // R5: a frame at offset 122 + f, the next segment lost; the count is 0 after the enable
    for (int f = 0; f < 6; f++) begin
      first[f] = 1000 * f + 50;
      length[f] = 12;
      model.flows[f].place_frame(first[f] + 5, 122 + f, 77 + f);
      lost_numbers[f].push_back(first[f] + 6);
    end

    // R3: a count loaded from the stream (MFAS 200), then offsets 122 to 124 with the next segment lost
    for (int f = 6; f < 9; f++) begin
      first[f] = 1000 * f + 3;
      length[f] = 130;
      model.flows[f].place_frame(first[f] + 4, 58 + f - 6, 200 + f);
      lost_numbers[f].push_back(first[f] + 4 + 119 + 1);
      lost_numbers[f].push_back(first[f] + 40);
      lost_numbers[f].push_back(first[f] + 41);
    end

    // A lost frame-start segment of an aligned flow, and one whose frame has MFAS 0
    first[12] = 12000;
    length[12] = 128;
    model.flows[12].place_frame(first[12] + 2, 20, 255);
    lost_numbers[12].push_back(first[12] + 2 + 119);
    first[13] = 13000;
    length[13] = 128;
    model.flows[13].place_frame(first[13] + 3, 100, 17);
    lost_numbers[13].push_back(first[13] + 3 + 120);
    lost_numbers[13].push_back(first[13] + 3 + 119);

    // L and R flags: L on a frame start of an unaligned flow (P ignored), L after a spill
    first[9] = 9000;
    length[9] = 20;
    model.flows[9].place_frame(first[9] + 3, 40, 5);
    first[11] = 11000;
    length[11] = 20;
    model.flows[11].place_frame(first[11] + 2, 125, 9);

    // Resynchronization leaves the flow unaligned
    first[10] = 10000;
    length[10] = 16;
    model.flows[10].place_frame(first[10] + 1, 0, 60);

    for (int f = 0; f < 14; f++)
      flow_enable(f, (f < 6) ? 3 : (f < 9 || f >= 12) ? 2 : (f == 10) ? 3 : 4);

    longest = 0;
    for (int f = 0; f < 14; f++)
      if (length[f] > longest)
        longest = length[f];
    for (int r = 0; r < longest; r++) begin
      while (source.beats.size() > 60)
        @(negedge pins.clk_pkt);
      for (int f = 0; f < 14; f++) begin
        if (r >= length[f] || is_lost(f, first[f] + r))
          continue;
        if (f == 9)
          queue_packet(f, first[f] + r, 5, r == 3 || r == 8 || r == 9, r == 5 || r == 6);
        else if (f == 11)
          queue_packet(f, first[f] + r, 5, r == 3, r == 4);
        else
          queue_packet(f, first[f] + r, 5);
      end
    end
    wait_drained();

    // Flow 10: eight far jumps restart it just before a frame start, whose segment is then lost
    m = first[10] + 1200;
    do begin
      m++;
      model.flows[10].frame_in(m + 2, start, offset, mfas);
    end while (!start || offset > 100);
    for (int i = 7; i >= 0; i--)
      queue_packet(10, m - i, 12);
    queue_packet(10, m + 1, 12);
    for (int i = 3; i <= 7; i++)
      queue_packet(10, m + i, 12);
    wait_drained();
    finish_checks();
  endtask

  // Counterexample of the message model: pool deadlock. The depth sum is filled with flows of one depth
  // (40 at depth 6 when fewer than 49 flows exist, else 48 at depth 5), a further enable is refused, and
  // every flow holds depth - 1 segments with nothing played. One more packet each starts every flow,
  // with no pool-empty drop.
  task pool_deadlock();
    int depth;
    int flow_total;
    logic [31:0] empty_before;
    depth = (flows_present > 48) ? 5 : 6;
    flow_total = 240 / depth;
    for (int f = 0; f < flow_total; f++) begin
      flow_enable(f, depth);
      next_number[f] = 100;
    end
    reg_write(ADDRESS_CONFIG + 12'(4 * flow_total), {1'b1, 3'b000, 4'd1, 4'b0000, flow_label(flow_total)}, 1);
    reg_expect(ADDRESS_CONFIG + 12'(4 * flow_total), 32'h0, 32'h8000_0000, "enable beyond the depth sum refused");
    reg_read(ADDRESS_COUNTER + 12'(4 * EV_POOL_EMPTY), empty_before);
    for (int r = 0; r < depth - 1; r++)
      for (int f = 0; f < flow_total; f++)
        queue_next(f, 1);
    wait_drained();
    reg_expect(ADDRESS_STATUS, 32'(240 << 16) | 32'(SEGMENT_COUNT - flow_total * (depth - 1)), 32'h00FF_01FF,
               "every flow one short of its depth");
    for (int f = 0; f < flow_total; f++)
      if (model.flows[f].observed != 0)
        bench_error($sformatf("pool deadlock: flow %0d played below its depth", f));
    for (int f = 0; f < flow_total; f++)
      queue_next(f, 1);
    wait_drained();
    for (int f = 0; f < flow_total; f++)
      if (model.flows[f].observed != 1)
        bench_error($sformatf("pool deadlock: flow %0d played %0d segments at its depth, expected 1", f,
                              model.flows[f].observed));
    reg_expect(ADDRESS_COUNTER + 12'(4 * EV_POOL_EMPTY), empty_before, '1, "no pool-empty drop at the depth sum");
  endtask

  // pool: the depth-sum limit, pressure with the egress blocked, and a refill after an outage
  task run_pool();
    logic [31:0] data;
    logic [31:0] ais_sum;
    logic [31:0] lost_sum;
    logic [31:0] value[EVENT_COUNT];
    start_run();
    detect_flows();
    for (int f = 0; f < 16; f++) begin
      flow_enable(f, 15, 0);
      next_number[f] = 2000 * f + 11;
    end
    reg_expect(ADDRESS_STATUS, 32'(240) << 16, 32'h00FF_0000, "depth sum at the limit");
    reg_write(ADDRESS_CONFIG + 12'(4 * 16), {1'b1, 3'b000, 4'd1, 4'b0000, flow_label(16)}, 1);
    reg_expect(ADDRESS_CONFIG + 12'(4 * 16), 32'h0, 32'h8000_0000, "refused enable leaves the flow disabled");
    reg_write(ADDRESS_CONFIG + 12'(4 * 17), {1'b1, 3'b000, 4'd0, 4'b0000, flow_label(17)}, 1);
    reg_write(ADDRESS_CONFIG, {1'b1, 3'b000, 4'd14, 4'b0000, flow_label(0)}, 1);
    reg_expect(ADDRESS_CONFIG, {1'b1, 3'b000, 4'd15, 4'b0000, flow_label(0)}, '1, "refused write to an enabled flow");

    // Egress blocked: windows and pool fill, packets are dropped, and everything must move again afterwards
    @(posedge pins.clk_odu);
    ready_mode = 1;
    for (int r = 0; r < 20; r++)
      for (int f = 0; f < 16; f++)
        queue_next(f, 0);
    wait_tx_empty();
    cycles(200);
    @(posedge pins.clk_odu);
    ready_mode = 0;
    wait_drained();
    check_status();
    for (int f = 0; f < 16; f++)
      if (model.flows[f].observed == 0)
        bench_error($sformatf("flow %0d played nothing after the pool ran empty", f));

    // Every accepted segment was played real, played as AIS for L (none here), or flushed
    ais_sum = 0;
    lost_sum = 0;
    for (int f = 0; f < 16; f++) begin
      reg_read(ADDRESS_AIS + 12'(4 * f), data);
      ais_sum += data;
      reg_read(ADDRESS_LOST + 12'(4 * f), data);
      lost_sum += data;
    end
    for (int f = 0; f < 16; f++)
      flow_disable(f);
    cycles(300);
    reg_expect(ADDRESS_STATUS, 32'd256, 32'h1FF, "pool whole after the flush");
    for (int i = 0; i < EVENT_COUNT; i++)
      reg_read(ADDRESS_COUNTER + 12'(4 * i), value[i]);
    if (value[EV_POOL_EMPTY] == 0 && value[EV_AHEAD] == 0)
      bench_error("no packet was dropped with the egress blocked: the pool was never under pressure");
    if (value[EV_ACCEPTED] != (value[EV_PLAYED] - value[EV_AIS]) + (ais_sum - lost_sum) + value[EV_FLUSHED])
      bench_error($sformatf("accepted %0d, but played real %0d, L %0d and flushed %0d", value[EV_ACCEPTED],
                            value[EV_PLAYED] - value[EV_AIS], ais_sum - lost_sum, value[EV_FLUSHED]));
    if (value[EV_ACCEPTED] + value[EV_DUPLICATE] + value[EV_LATE] + value[EV_AHEAD] + value[EV_POOL_EMPTY] !=
        value[EV_RECEIVED])
      bench_error($sformatf("%0d packets received, but their outcomes add up to %0d", value[EV_RECEIVED],
                            value[EV_ACCEPTED] + value[EV_DUPLICATE] + value[EV_LATE] + value[EV_AHEAD] +
                            value[EV_POOL_EMPTY]));
    if (value[EV_PLAYED] != model.observed_total || value[EV_AIS] != model.observed_ais_total)
      bench_error($sformatf("played %0d and AIS %0d counted, %0d and %0d seen", value[EV_PLAYED], value[EV_AIS],
                            model.observed_total, model.observed_ais_total));

    // Refill at the limit: steady traffic, an outage, then every flow at once
    model.reset_all();
    model.flow_count = flows_present;
    for (int i = 0; i < EVENT_COUNT; i++)
      model.expected_counter[i] = value[i];
    model.observed_total = value[EV_PLAYED];
    model.observed_ais_total = value[EV_AIS];
    for (int f = 0; f < 16; f++) begin
      flow_enable(f, 15);
      next_number[f] += 100;
    end
    for (int r = 0; r < 20; r++)
      for (int f = 0; f < 16; f++)
        queue_next(f, 5);
    wait_drained();
    cycles(2000);
    for (int burst = 0; burst < 3; burst++) begin
      for (int f = 0; f < 16; f++)
        queue_next(f, 0);
      wait_drained();
      check_status();
    end
    finish_checks();
    pool_deadlock();
    finish_checks();
  endtask

  // catchup: bursts of losses, the end of a catch-up, losses during a fill, far jumps, resyncs against disables
  task burst_loss(input int f, input int count);
    int x;
    int depth;
    depth = model.flows[f].depth;
    x = next_number[f];
    if (count > RESET_BOUND) begin
      for (int i = 0; i < RESYNC_RUN; i++)
        queue_packet(f, x + count + i, 12);
      next_number[f] = x + count + RESYNC_RUN;
    end else begin
      queue_packet(f, x + count, 12);
      next_number[f] = x + count + 1;
      wait_drained();
    end
    for (int i = 0; i <= depth; i++)
      queue_next(f, 15);
    wait_drained();
  endtask

  // Counterexample of the message model: resync window. A flow holding depth - 1 segments from 100 gets
  // eight far packets from `far_first`. The window restarts at the eighth, the old segments are freed
  // (counters 10 and 15), and after the walk the next ones play from the restart on, none of 100's.
  task resync_window(input int f, input int depth, input int far_first);
    flow_enable(f, depth);
    for (int i = 0; i < depth - 1; i++)
      queue_packet(f, 100 + i, 12);
    wait_drained();
    for (int i = 0; i < RESYNC_RUN; i++)
      queue_packet(f, far_first + i, 12);
    wait_drained();
    check_flow_status(f);
    for (int i = RESYNC_RUN; i < RESYNC_RUN + depth; i++)
      queue_packet(f, far_first + i, 12);
    wait_drained();
    if (model.flows[f].observed != 2)
      bench_error($sformatf("resync window at depth %0d: %0d segments played after the restart, expected 2", depth,
                            model.flows[f].observed));
  endtask

  // Counterexample of the message model: catch-up end. At depth 2, 100 and 101 arrive and 120 starts a
  // catch-up that ends at base 121. A missing 121 then waits for the depth, and 121 still plays real.
  task catchup_end(input int f);
    flow_enable(f, 2);
    queue_packet(f, 100, 12);
    queue_packet(f, 101, 12);
    wait_drained();
    queue_packet(f, 120, 12);
    wait_drained();
    queue_packet(f, 122, 12);
    wait_drained();
    check_flow_status(f);
    queue_packet(f, 121, 12);
    queue_packet(f, 123, 12);
    wait_drained();
    expect_played("catch-up end", f, 120, 1);
    expect_played("catch-up end", f, 121, 0);
    expect_played("catch-up end", f, 122, 0);
  endtask

  // A resynchronization against a disable of its flow. The flow holds 14 segments and has had seven
  // far jumps, and its disable lands at `step` cycles against the eighth, from before its lookup to
  // after the walk over the old window. FLOW_STATUS and an enable then alternate back to back. Once
  // flushing reads 0 it stays 0 and the enable is taken, and a taken enable finds the flow's segments
  // free. With hold_flush a stream of short headers can hold the disable's flush back.
  int resync_met_disable;
  int resync_dropped;
  int flush_seen_high;

  task resync_meets_disable(input int f, input int step, input bit hold_flush);
    int tracked[6];
    logic [31:0] count_before[6];
    logic [31:0] count_after[6];
    logic [31:0] data;
    logic [31:0] enable_word;
    bit error;
    bit aborted;
    bit ended;
    bit taken;
    int resynced;
    int others_held;
    int b;
    tracked = '{EV_ACCEPTED, EV_AHEAD, EV_UNKNOWN_LABEL, EV_DISABLED_FLOW, EV_RESYNC, EV_FLUSHED};
    b = 1000 + 211 * step;
    if (!model.flows[f].enabled)
      flow_enable(f, 15);
    for (int i = 0; i < 14; i++)
      queue_packet(f, b + i, 0);
    wait_drained();
    for (int i = 0; i < RESYNC_RUN - 1; i++)
      queue_packet(f, b + 20000 + i, 0);
    wait_drained();
    foreach (tracked[k])
      reg_read(ADDRESS_COUNTER + 12'(4 * tracked[k]), count_before[k]);
    if (hold_flush) begin
      stream_on = 1;
      fork
        short_packet_stream();
      join_none
    end

    // The eighth far jump against the disable, then reads and enables until one is taken
    enable_word = {1'b1, 3'b000, 4'd15, 4'b0000, model.flows[f].label};
    ended = 0;
    taken = 0;
    fork
      begin
        cycles(step);
        queue_packet(f, b + 20000 + RESYNC_RUN - 1, 0);
      end
      begin
        apb_hold = 1;
        reg_write(ADDRESS_CONFIG + 12'(4 * f), {1'b0, 3'b000, 4'd15, 4'b0000, model.flows[f].label});
        for (int r = 0; r < 24 && !taken; r++) begin
          if (hold_flush && r == 4)
            stream_on = 0;
          apb_hold = 1;
          reg_read(ADDRESS_FLOW_STATUS + 12'(4 * f), data);
          if (data[26]) begin
            flush_seen_high++;
            if (ended)
              bench_error($sformatf("flow %0d shows flushing again at read %0d after a disable at step %0d", f, r,
                                    step));
          end
          ended = ended || !data[26];
          apb_hold = (r < 23);
          apb_access(1'b1, ADDRESS_CONFIG + 12'(4 * f), enable_word, data, error, aborted);
          taken = !error;
          if (error && ended)
            bench_error($sformatf("flow %0d: enable refused after FLOW_STATUS showed its flush over (step %0d)", f,
                                  step));
        end
        apb_hold = 0;
        apb_chained = 0;
        pins.apb_psel = 1'b0;
        pins.apb_penable = 1'b0;
      end
    join
    stream_on = 0;
    if (!taken)
      bench_error($sformatf("flow %0d: no enable taken within 24 tries after a disable at step %0d", f, step));
    others_held = model.held_total() - model.flows[f].held();
    reg_expect(ADDRESS_STATUS, 32'(SEGMENT_COUNT - others_held), 32'h1FF, "pool when the enable is taken");
    reg_expect(ADDRESS_FLOW_STATUS + 12'(4 * f), 32'h0, 32'hFFFF_0000, "a flow enabled again has no base");
    wait_tx_empty();
    cycles(100);

    // Either the eighth packet resynchronized the flow and its own segment was flushed with the disable,
    // or it came after the disable and was dropped
    foreach (tracked[k]) begin
      reg_read(ADDRESS_COUNTER + 12'(4 * tracked[k]), count_after[k]);
      count_after[k] -= count_before[k];
    end
    resynced = count_after[4];
    if (resynced > 1 || count_after[0] != resynced || count_after[1] != 0 ||
        count_after[2] + count_after[3] != 1 - resynced || count_after[5] != 14 + resynced)
      bench_error($sformatf({"resync against a disable at step %0d: %0d accepted, %0d ahead, %0d label drops, ",
                             "%0d resyncs, %0d flushed"}, step, count_after[0], count_after[1],
                            count_after[2] + count_after[3], count_after[4], count_after[5]));
    model.disable_flow(f);
    if (resynced == 0) begin
      model.expected_counter[EV_ACCEPTED]--;
      model.expected_counter[EV_RESYNC]--;
      model.expected_counter[EV_FLUSHED]--;
      model.disabled_drops++;
      resync_dropped++;
    end else begin
      resync_met_disable++;
    end
    model.enable_flow(f, model.flows[f].label, 15);
  endtask

  task run_catchup();
    int x;
    int sweep_flows[6] = '{0, 12, 25, 38, 63, 7};
    start_run();
    flow_enable(0, 8);
    flow_enable(1, 15);
    next_number[0] = 100;
    next_number[1] = 60000;
    for (int i = 0; i < 17; i++) begin
      queue_next(0, 10);
      queue_next(1, 10);
    end
    wait_drained();

    burst_loss(0, 2);
    burst_loss(1, 2);
    burst_loss(0, 9);
    burst_loss(1, 9);
    burst_loss(0, 15);
    burst_loss(1, 15);
    burst_loss(0, 16);
    burst_loss(1, 16);
    burst_loss(0, 100);
    burst_loss(1, 100);
    burst_loss(0, 2000);
    burst_loss(1, 2000);

    // A smaller bound turns the same jump into a far one, which a good packet then forgives
    reg_write(ADDRESS_BOUND, 32'd64);
    model.bound = 64;
    x = next_number[0];
    queue_packet(0, x + 100, 12);
    queue_next(0, 12);
    wait_drained();
    reg_write(ADDRESS_BOUND, 32'd1024);
    model.bound = 1024;

    // End of a catch-up: 100 to 119 lost, 120 ahead, 121 arrives while the base is between 106 and 121
    flow_enable(2, 1);
    next_number[2] = 90;
    for (int i = 0; i < 10; i++)
      queue_next(2, 10);
    wait_drained();
    queue_packet(2, 120, 10);
    wait_observed(2, 16);
    queue_packet(2, 121, 10);
    wait_drained();

    // A second ahead packet moves the target: 150 starts it, 170 lands beyond any base it can have
    queue_packet(2, 150, 10);
    wait_observed(2, 32 + 14);
    queue_packet(2, 170, 10);
    wait_drained();
    queue_packet(2, 171, 10);
    queue_packet(2, 172, 10);
    wait_drained();

    // Two losses during the first fill
    flow_enable(3, 4);
    queue_packet(3, 500, 10);
    for (int i = 3; i <= 8; i++)
      queue_packet(3, 500 + i, 20);
    wait_drained();

    // Far late: seven, a late one within the bound, seven more, a good one, then a mixed run that restarts
    flow_enable(4, 2);
    next_number[4] = 5000;
    for (int i = 0; i < 10; i++)
      queue_next(4, 10);
    wait_drained();
    for (int i = 0; i < 7; i++)
      queue_packet(4, 3000 + i, 10);
    queue_packet(4, 4995, 10);
    for (int i = 0; i < 7; i++)
      queue_packet(4, 3100 + i, 10);
    queue_next(4, 10);
    for (int i = 0; i < 4; i++)
      queue_packet(4, 3200 + i, 10);
    for (int i = 0; i < 4; i++)
      queue_packet(4, 8000 + i, 10);
    next_number[4] = 8004;
    for (int i = 0; i < 4; i++)
      queue_next(4, 10);
    wait_drained();

    // A far end that restarts at 0 is far late and takes the window back after eight packets
    for (int i = 0; i < 12; i++)
      queue_packet(4, 65536 + i, 10);
    wait_drained();

    resync_window(5, 2, 3200);
    resync_window(6, 8, 3200);
    resync_window(7, 2, 63636);
    resync_window(8, 8, 63636);
    catchup_end(9);
    finish_checks();
    every_flow_restart();
    finish_checks();

    // A resynchronization against a disable, at every offset on one flow and at some on others
    resync_met_disable = 0;
    resync_dropped = 0;
    flush_seen_high = 0;
    for (int step = 0; step < 32; step++)
      resync_meets_disable(3, step, step % 2);
    foreach (sweep_flows[k])
      resync_meets_disable(sweep_flows[k] % flows_present, $urandom_range(31), k % 2);
    $display("catchup: %0d resyncs met a disable, %0d eighth packets came after it, flushing read high %0d times",
             resync_met_disable, resync_dropped, flush_seen_high);
    if (resync_met_disable == 0 || resync_dropped == 0)
      bench_error("the disables did not sweep across the eighth far packet");
    finish_checks();
  endtask

  // Eight far jumps to `start` on each listed flow; their last packets are 40 cycles apart, so that
  // no resynchronization finds the flush engine busy with the one before
  task restart_flows(input int first_flow, input int flow_total, input int start[FLOW_LIMIT]);
    for (int f = first_flow; f < flow_total; f++)
      for (int i = 7; i >= 0; i--)
        queue_packet(f, (start[f] - i) & 16'hFFFF, 0);
    wait_drained();
  endtask

  // Every flow restarts and catches up twice, to targets y and ~y, with FLOW_STATUS read after each
  // step. With y = 2 mod 4 the bases read (y - 16, y + 1, ~y - 16, ~y + 1) hold every bit at 0 and 1.
  task every_flow_restart();
    int y[FLOW_LIMIT];
    int start[FLOW_LIMIT];
    detect_flows();
    for (int f = 0; f < flows_present; f++) begin
      flow_enable(f, 2);
      y[f] = ((4096 + 9371 * f) % 24576 + 4096 + ((f % 2) ? 32768 : 0)) & 16'hFFFC | 2;
    end

    // First packets far from y, then the window restarts at y - 16 and catches up to y
    for (int f = 0; f < flows_present; f++)
      queue_packet(f, (y[f] + 16384) & 16'hFFFF, 0);
    wait_drained();
    for (int f = 0; f < flows_present; f++)
      start[f] = y[f] - 16;
    restart_flows(0, flows_present, start);
    for (int f = 0; f < flows_present; f++)
      check_flow_status(f);
    for (int f = 0; f < flows_present; f++)
      queue_packet(f, y[f], 0);
    wait_drained();
    for (int f = 0; f < flows_present; f++)
      check_flow_status(f);

    // The same with every bit of the target inverted
    for (int f = 0; f < flows_present; f++)
      start[f] = (~y[f] - 16) & 16'hFFFF;
    restart_flows(0, flows_present, start);
    for (int f = 0; f < flows_present; f++)
      check_flow_status(f);
    for (int f = 0; f < flows_present; f++)
      queue_packet(f, ~y[f] & 16'hFFFF, 0);
    wait_drained();
    for (int f = 0; f < flows_present; f++)
      check_flow_status(f);
  endtask

  // Resets
  task pulse_reset(input bit packet_side, input bit odu_side, input bit apb_side);
      if (packet_side) begin
      pins.rst_pkt_n = 1'b0;
      traffic_on = 0;
      flush_tx();
      model.reset_all();
      model.flow_count = flows_present;
    end
    if (odu_side) begin
      pins.rst_odu_n = 1'b0;
      if (!packet_side)
        model.egress_reset();
    end
    if (apb_side)
      pins.presetn = 1'b0;
    fork
      if (odu_side)
        #(ODU_RESET_NS) pins.rst_odu_n = 1'b1;
      if (packet_side)
        #(PKT_RESET_NS) pins.rst_pkt_n = 1'b1;
      if (apb_side)
        #(APB_RESET_NS) pins.presetn = 1'b1;
    join
  endtask

  // An access and a packet in the first cycle after the packet side leaves reset
  task access_after_packet_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    fork
      apb_access(1'b1, ADDRESS_BOUND, 32'd512, data, error, aborted);
      queue_labelled(20'hABCDE, 63, 7, 4);
    join
    reg_expect(ADDRESS_BOUND, error ? 32'd1024 : 32'd512, 32'hFFFF, "bound written in the first cycle after reset");
    reg_write(ADDRESS_BOUND, 32'd1024);
    wait_tx_empty();
  endtask

  task enable_four(input bit exact = 1);
      for (int f = 0; f < 4; f++)
      flow_enable(f, f + 1, exact);
  endtask

  task run_reset_alone();
    logic [31:0] data;
    bit error;
    bit aborted;
    start_run();
    flows_present = FLOW_LIMIT;
    enable_four();
    for (int f = 0; f < 4; f++)
      next_number[f] = 300 * f + 20;
    traffic_flows = '{0, 1, 2, 3};
    traffic_gap = 6;

    // pins.rst_pkt_n alone in mid-traffic
    traffic_on = 1;
    cycles(900 + $urandom_range(300));
    pulse_reset(1, 0, 0);
    access_after_packet_reset();
    enable_four();
    traffic_on = 1;
    cycles(800);
    traffic_on = 0;
    wait_drained();
    check_counters();

    // While the packet side is in reset the bridge refuses every access
    pins.rst_pkt_n = 1'b0;
    traffic_on = 0;
    flush_tx();
    model.reset_all();
    #40;
    reg_read(ADDRESS_ID, data, 1);
    #100;
    pins.rst_pkt_n = 1'b1;
    #100;
    reg_expect(ADDRESS_ID, ID_VALUE, '1, "identification after a long reset");
    enable_four();

    // pins.rst_odu_n alone in mid-traffic, then a packet and an access in its first cycle
    traffic_on = 1;
    cycles(700 + $urandom_range(300));
    pulse_reset(0, 1, 0);
    fork
      queue_next(0, 0);
      reg_expect(ADDRESS_ID, ID_VALUE, '1, "identification after rst_odu_n");
    join
    cycles(800);
    traffic_on = 0;
    wait_drained();

    // pins.presetn alone in mid-traffic: the traffic goes on untouched
    traffic_on = 1;
    cycles(500 + $urandom_range(300));
    @(posedge pins.pclk);
    #2;
    pulse_reset(0, 0, 1);
    reg_expect(ADDRESS_ID, ID_VALUE, '1, "identification in the first cycle after presetn");
    cycles(600);
    traffic_on = 0;
    wait_drained();

    // pins.presetn at each step of an access handshake; the write may or may not land
    for (int step = 0; step <= 44; step += 4) begin
      fork
        apb_access(1'b1, ADDRESS_BOUND, 32'(100 + step), data, error, aborted);
        begin
          cycles(step);
          apb_abort = 1;
          pulse_reset(0, 0, 1);
          apb_abort = 0;
        end
      join
      reg_read(ADDRESS_BOUND, data);
      if (data[15:0] != 16'd1024 && data[15:0] != 16'(100 + step))
        bench_error($sformatf("bound reads %0d after a write cut by presetn, expected 1024 or %0d", data[15:0],
                              100 + step));
      reg_write(ADDRESS_BOUND, 32'd1024);
      reg_expect(ADDRESS_BOUND, 32'd1024, 32'hFFFF, "bound after presetn");
    end

    // R6: pins.rst_odu_n at each cycle of a segment's way from the last word in to the last word out
    for (int step = 0; step < 30; step++) begin
      queue_next(0, 0);
      while (source.beats.size() > 0)
        @(negedge pins.clk_pkt);
      cycles(step);
      pulse_reset(0, 1, 0);
      queue_next(0, 4);
      queue_next(0, 4);
      wait_drained();
    end

    // pins.rst_pkt_n at steps of a segment transfer and of an access handshake
    for (int step = 0; step < 30; step += 3) begin
      queue_next(0, 0);
      wait_tx_empty();
      cycles(step);
      pulse_reset(1, 0, 0);
      access_after_packet_reset();
      flow_enable(0, 1);
      queue_next(0, 4);
      wait_drained();
    end
    for (int step = 0; step <= 44; step += 4) begin
      fork
        apb_access(1'b1, ADDRESS_CONFIG + 12'd4, {1'b1, 3'b000, 4'd2, 4'b0000, flow_label(1)}, data, error, aborted);
        begin
          cycles(step);
          apb_abort = 1;
          pulse_reset(1, 0, 0);
          apb_abort = 0;
        end
      join
      access_after_packet_reset();
      reg_expect(ADDRESS_CONFIG + 12'd4, 32'h0, 32'h8000_0000, "flow disabled after rst_pkt_n");
    end
    flow_enable(0, 1);
    flow_enable(1, 2);
    for (int i = 0; i < 6; i++) begin
      queue_next(0, 4);
      queue_next(1, 4);
    end
    finish_checks();
  endtask

  task recover_after_all();
    logic [31:0] data;
    bit error;
    bit aborted;
    fork
      apb_access(1'b0, ADDRESS_ID, '0, data, error, aborted);
      queue_labelled(20'hABCDE, 63, 9, 4);
    join
    if (!error && data !== ID_VALUE)
      bench_error($sformatf("identification reads %08h in the first cycle after every reset", data));
    flow_enable(0, 1);
    for (int i = 0; i < 3; i++)
      queue_next(0, 4);
    wait_drained();
    if (model.flows[0].observed != 3)
      bench_error($sformatf("%0d segments after the resets, expected 3", model.flows[0].observed));
  endtask

  task run_reset_all();
    logic [31:0] data;
    bit error;
    bit aborted;
    int flow_total;
    start_run(1);
    detect_flows();
    flow_total = flows_present;
    flows_present = FLOW_LIMIT;
    enable_four();
    for (int f = 0; f < 4; f++)
      next_number[f] = 700 * f + 3;
    traffic_flows = '{0, 1, 2, 3};
    traffic_gap = 4;
    traffic_on = 1;
    cycles(600);
    traffic_on = 0;
    wait_drained();
    check_counters();

    // From random states reached by traffic and register writes
    for (int trial = 0; trial < 4; trial++) begin
      for (int f = 0; f < 4; f++)
        if (model.flows[f].enabled)
          model.set_exact(f, 0);
        else
          flow_enable(f, f + 1, 0);
      traffic_on = 1;
      fork
        reg_write(ADDRESS_BOUND, 32'(500 + trial));
        cycles(200 + $urandom_range(600));
      join
      #($urandom_range(1000) / 1000.0);
      pulse_reset(1, 1, 1);
      recover_after_all();

      // The window state is back at its reset value, also for a flow that was being advanced
      for (int f = 1; f < ((trial == 3) ? flow_total : 4); f++)
        reg_expect(ADDRESS_FLOW_STATUS + 12'(4 * f), 32'h0, '1, $sformatf("flow %0d status after the resets", f));
    end

    // At each cycle of a segment transfer between the clocks
    for (int step = 0; step < 30; step += 2) begin
      queue_next(0, 0);
      wait_tx_empty();
      cycles(step);
      pulse_reset(1, 1, 1);
      recover_after_all();
    end

    // At each cycle of an access handshake
    for (int step = 0; step <= 48; step += 4) begin
      fork
        apb_access(1'b1, ADDRESS_BOUND, 32'd300, data, error, aborted);
        begin
          cycles(step);
          apb_abort = 1;
          pulse_reset(1, 1, 1);
          apb_abort = 0;
        end
      join
      recover_after_all();
      reg_expect(ADDRESS_BOUND, 32'd1024, 32'hFFFF, "bound back at its reset value");
    end
    next_number[1] = 77;
    flow_enable(1, 3);
    for (int i = 0; i < 8; i++)
      queue_next(1, 3);
    finish_checks();
  endtask

  // With scan_mode high and scan_en low every tree runs on scan_clk, the APB slave included, so with
  // scan_clk running like pclk the registers must still answer. scan_mode is static, so it moves only
  // while every reset is held.
  task scan_clock_access();
    pins.rst_pkt_n = 1'b0;
    pins.rst_odu_n = 1'b0;
    pins.presetn = 1'b0;
    #20;
    pins.scan_mode = 1'b1;
    #200;
    pins.rst_pkt_n = 1'b1;
    pins.rst_odu_n = 1'b1;
    pins.presetn = 1'b1;
    reg_expect(ADDRESS_ID, ID_VALUE, '1, "identification in test mode");
    reg_write(ADDRESS_BOUND, 32'h0000_5A3C);
    reg_expect(ADDRESS_BOUND, 32'h0000_5A3C, '1, "bound written in test mode");
    reg_expect(ADDRESS_STATUS, 32'd256, '1, "status in test mode");
    reg_write(ADDRESS_ID, 32'h0, 1);
    pins.rst_pkt_n = 1'b0;
    pins.rst_odu_n = 1'b0;
    pins.presetn = 1'b0;
    #200;
    pins.scan_mode = 1'b0;
    #20;
  endtask

  // Enable rules on every flow: a refused enable and a disable both keep the label and depth, and a
  // disable of a disabled flow changes nothing
  task every_flow_config();
    logic [19:0] label;
    int depth;
    for (int f = 0; f < flows_present; f++)
      flow_enable(f, 1 + f % 5);
    reg_expect(ADDRESS_STATUS, 32'(model.depth_sum()) << 16, 32'h00FF_0000, "depth sum with every flow enabled");
    for (int f = 0; f < flows_present; f++)
      reg_write(ADDRESS_CONFIG + 12'(4 * f), {1'b1, 3'b000, 4'(1 + (f + 2) % 15), 4'b0000, flow_label(f) ^ 20'h5A5A5}, 1);
    for (int f = 0; f < flows_present; f++) begin
      label = model.flows[f].label;
      depth = model.flows[f].depth;
      reg_write(ADDRESS_CONFIG + 12'(4 * f), {1'b0, 3'b000, 4'(15 - f % 5), 4'b0000, ~label});
      model.disable_flow(f);
      if (f % 4 == 0)
        reg_write(ADDRESS_CONFIG + 12'(4 * f), {1'b0, 3'b111, 4'(f % 16), 4'b1111, 20'(f)});
      reg_expect(ADDRESS_CONFIG + 12'(4 * f), {1'b0, 3'b000, 4'(depth), 4'b0000, label}, '1,
                 "refused enable and disable keep label and depth");
    end
    reg_expect(ADDRESS_STATUS, 32'd0, 32'h00FF_0000, "depth sum with every flow disabled");
  endtask

  // Writes and reads back to back, with psel held high between them, and bus noise while psel is low
  task back_to_back_access();
    logic [31:0] data[6];
    bit error[6];
    bit aborted;
    apb_hold = 1;
    apb_access(1'b1, ADDRESS_BOUND, 32'h0000_1357, data[0], error[0], aborted);
    apb_hold = 1;
    apb_access(1'b0, ADDRESS_BOUND, '0, data[1], error[1], aborted);
    apb_hold = 1;
    apb_access(1'b1, ADDRESS_BOUND, 32'hFFFF_2468, data[2], error[2], aborted);
    apb_hold = 1;
    apb_access(1'b1, ADDRESS_ID, 32'h0000_0001, data[3], error[3], aborted);
    apb_hold = 1;
    apb_access(1'b0, ADDRESS_BOUND, '0, data[4], error[4], aborted);
    apb_access(1'b0, ADDRESS_ID, '0, data[5], error[5], aborted);
    if (error[0] || error[1] || error[2] || !error[3] || error[4] || error[5])
      bench_error($sformatf("back-to-back accesses ended with pslverr %0b%0b%0b%0b%0b%0b, expected 000100", error[0],
                            error[1], error[2], error[3], error[4], error[5]));
    if (data[1] !== 32'h0000_1357 || data[3] !== 32'h0 || data[4] !== 32'h0000_2468 || data[5] !== ID_VALUE)
      bench_error($sformatf("back-to-back reads %08h %08h %08h %08h, expected 00001357 00000000 00002468 %08h",
                            data[1], data[3], data[4], data[5], ID_VALUE));
    pins.apb_pwrite = 1'b1;
    pins.apb_paddr = ADDRESS_BOUND;
    pins.apb_pwdata = 32'h0000_0BAD;
    #30;
    reg_expect(ADDRESS_BOUND, 32'h0000_2468, '1, "bound after bus noise with psel low");
    reg_write(ADDRESS_BOUND, 32'd1024);
  endtask

  // Register model for the APB patterns: the bound and the configuration of every flow
  logic [15:0] shadow_bound;
  logic [31:0] shadow_config[FLOW_LIMIT];
  int shadow_disabled_at[FLOW_LIMIT];

  function void shadow_reset();
    shadow_bound = 16'd1024;
    for (int f = 0; f < FLOW_LIMIT; f++) begin
      shadow_config[f] = '0;
      shadow_disabled_at[f] = -10;
    end
  endfunction

  function int shadow_depth_sum();
    int total;
    total = 0;
    for (int f = 0; f < FLOW_LIMIT; f++)
      if (shadow_config[f][31])
        total += int'(shadow_config[f][27:24]);
    return total;
  endfunction

  // While psel is low the master may drive anything else, here writes that would change state
  function void apb_idle_noise();
    pins.apb_psel = 1'b0;
    pins.apb_penable = 1'b0;
    pins.apb_pwrite = 1'($urandom_range(1));
    pins.apb_pwdata = $urandom;
    case ($urandom_range(3))
      0: pins.apb_paddr = ADDRESS_BOUND;
      1: pins.apb_paddr = ADDRESS_CONFIG + 12'(4 * $urandom_range(17));
      2: pins.apb_paddr = ADDRESS_ID;
      default: pins.apb_paddr = 12'($urandom);
    endcase
  endfunction

  function logic [11:0] pattern_address(input logic [11:0] last_address);
    int f;
    f = ($urandom_range(7) == 0) ? $urandom_range(FLOW_LIMIT - 1) : $urandom_range(17);
    if ($urandom_range(9) < 4)
      return last_address;
    case ($urandom_range(11))
      0: return ADDRESS_ID;
      1, 2: return ADDRESS_BOUND;
      3: return ADDRESS_STATUS;
      4: return ADDRESS_COUNTER + 12'(4 * $urandom_range(EVENT_COUNT - 1));
      5, 6, 7: return ADDRESS_CONFIG + 12'(4 * f);
      8: return ADDRESS_FLOW_STATUS + 12'(4 * f);
      9: return 12'h800 + 12'(256 * $urandom_range(2)) + 12'(4 * f);
      10: return 12'($urandom) & 12'hFFC;
      default: return 12'($urandom) | 12'($urandom_range(1, 3));
    endcase
  endfunction

  // Outcome of access `index` by the register map, and the model's update. An enable right after a
  // disable of its flow may find the flush running, so there either outcome stands.
  function void pattern_outcome(input int index, input bit write, input logic [11:0] address,
                                input logic [31:0] data, output bit error, output logic [31:0] read_data,
                                output bit either);
    int f;
    int depth;
    f = int'(address[7:2]);
    error = 1;
    read_data = '0;
    either = 0;
    if (address[1:0] != 2'd0)
      return;
    case (address[11:8])
      4'h0: begin
        if (address[7:2] == 6'd1) begin
          error = 0;
          if (write)
            shadow_bound = data[15:0];
          else
            read_data = {16'd0, shadow_bound};
        end else if (!write) begin
          if (address[7:2] == 6'd0) begin
            error = 0;
            read_data = ID_VALUE;
          end else if (address[7:2] == 6'd2) begin
            error = 0;
            read_data = (32'(shadow_depth_sum()) << 16) | 32'(SEGMENT_COUNT);
          end else if (address[7:6] == 2'd1) begin
            error = 0;
          end
        end
      end
      4'h4: begin
        if (f >= flows_present)
          return;
        error = 0;
        if (!write) begin
          read_data = shadow_config[f];
        end else if (!data[31]) begin
          if (shadow_config[f][31])
            shadow_disabled_at[f] = index;
          shadow_config[f][31] = 1'b0;
        end else begin
          depth = int'(data[27:24]);
          if (shadow_config[f][31] || depth == 0 || shadow_depth_sum() + depth > 240) begin
            error = 1;
          end else begin
            either = (index - shadow_disabled_at[f] <= 2);
            shadow_config[f] = {1'b1, 3'd0, data[27:24], 4'd0, data[19:0]};
          end
        end
      end
      4'h6, 4'h8, 4'h9, 4'hA: begin
        if (!write && f < flows_present)
          error = 0;
      end
      default: ;
    endcase
  endfunction

  // Random APB3 transfers over the register map. Each follows the one before with psel held high, or
  // after one to five idle cycles with paddr, pwrite and pwdata moving. Reads, pslverr and read data
  // are checked on every transfer, writes through the reads that follow them.
  task apb_patterns(input int transfers);
    logic [11:0] address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic [31:0] expected_data;
    logic [31:0] previous;
    bit write;
    bit error;
    bit expected_error;
    bit either;
    bit aborted;
    int gap;
    int next_gap;
    int held;
    int idle_runs;

    shadow_reset();
    address = ADDRESS_BOUND;
    held = 0;
    idle_runs = 0;
    next_gap = 1;
    for (int i = 0; i < transfers; i++) begin
      gap = next_gap;
      if (i == transfers - 1)
        next_gap = 1;
      else if ($urandom_range(9) < 4)
        next_gap = 0;
      else if ($urandom_range(9) < 6)
        next_gap = 1;
      else
        next_gap = $urandom_range(2, 5);
      address = pattern_address(address);
      write = ($urandom_range(9) < 5);
      write_data = $urandom;
      if (address[11:8] == 4'h4) begin
        write_data[31] = ($urandom_range(9) < 6);
        write_data[27:24] = ($urandom_range(7) == 0) ? 4'd0 : 4'($urandom_range(1, 15));
      end
      previous = shadow_config[address[7:2]];
      apb_hold = (next_gap == 0);
      apb_access(write, address, write_data, read_data, error, aborted);
      pattern_outcome(i, write, address, write_data, expected_error, expected_data, either);
      if (either && error) begin
        shadow_config[address[7:2]] = previous;
        expected_error = 1;
      end
      if (error != expected_error)
        bench_error($sformatf("APB transfer %0d (%0s %03h, data %08h, after %0d idle cycles) ended with pslverr %0b",
                              i, write ? "write" : "read", address, write_data, gap, error));
      else if (error && read_data !== '0)
        bench_error($sformatf("APB transfer %0d (%0s %03h) refused with read data %08h, expected 0", i,
                              write ? "write" : "read", address, read_data));
      else if (!write && !error && read_data !== expected_data)
        bench_error($sformatf("APB transfer %0d (read %03h after %0d idle cycles) returned %08h, expected %08h", i,
                              address, gap, read_data, expected_data));
      if (gap == 0)
        held++;

      // Idle cycles with the bus moving
      if (next_gap > 0) begin
        apb_idle_noise();
        repeat (next_gap - 1) begin
          @(posedge pins.pclk);
          #1;
          apb_idle_noise();
        end
        if (next_gap > 1)
          idle_runs++;
      end
    end

    // Every register read back, then the flows left disabled and the bound at its reset value
    reg_expect(ADDRESS_BOUND, {16'd0, shadow_bound}, '1, "bound after the APB patterns");
    reg_expect(ADDRESS_STATUS, (32'(shadow_depth_sum()) << 16) | 32'(SEGMENT_COUNT), '1,
               "status after the APB patterns");
    for (int f = 0; f < flows_present; f++)
      reg_expect(ADDRESS_CONFIG + 12'(4 * f), shadow_config[f], '1, "flow configuration after the APB patterns");
    for (int f = 0; f < flows_present; f++)
      if (shadow_config[f][31])
        reg_write(ADDRESS_CONFIG + 12'(4 * f), 32'h0);
    reg_write(ADDRESS_BOUND, 32'd1024);
    reg_expect(ADDRESS_STATUS, 32'(SEGMENT_COUNT), '1, "status with the flows disabled again");
    $display("apb: %0d random transfers, %0d with psel held from the one before, %0d after two or more idle cycles",
             transfers, held, idle_runs);
  endtask

  // apb: register map, refusals, random transfer patterns, a label write against a lookup, counters
  task run_apb();
    logic [31:0] data;
    logic [11:0] unmapped[$];
    int first_played;
    scan_clock_access();
    start_run();
    reg_expect(ADDRESS_BOUND, 32'd1024, '1, "bound after reset");
    reg_expect(ADDRESS_STATUS, 32'd256, '1, "status after reset");
    for (int i = 0; i < EVENT_COUNT; i++)
      reg_expect(ADDRESS_COUNTER + 12'(4 * i), 32'h0, '1, "counter after reset");

    // Read-only registers and holes refuse with read data 0
    reg_write(ADDRESS_ID, 32'h1234_5678, 1);
    reg_write(ADDRESS_STATUS, 32'h0, 1);
    reg_write(ADDRESS_COUNTER + 12'd4, 32'h55, 1);
    reg_expect(ADDRESS_COUNTER + 12'd4, 32'h0, '1, "counter after a refused write");
    unmapped = '{12'h00C, 12'h010, 12'h03C, 12'h080, 12'h100, 12'h3FC, 12'hB00, 12'hC00, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, 1);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end

    // The bound keeps 16 bits
    reg_write(ADDRESS_BOUND, 32'h0001_2345);
    reg_expect(ADDRESS_BOUND, 32'h0000_2345, 32'h0000_FFFF, "bound keeps bits 15:0");
    reg_write(ADDRESS_BOUND, 32'd1024);

    // Flows beyond the parameter refuse
    detect_flows();
    if (flows_present < FLOW_LIMIT) begin
      reg_write(ADDRESS_CONFIG + 12'(4 * flows_present), {1'b1, 3'b000, 4'd1, 4'b0000, 20'h1}, 1);
      reg_read(ADDRESS_FLOW_STATUS + 12'(4 * flows_present), data, 1);
      reg_read(ADDRESS_PLAYED + 12'(4 * flows_present), data, 1);
    end
    reg_write(ADDRESS_FLOW_STATUS, 32'h0, 1);
    reg_write(ADDRESS_LOST, 32'h0, 1);
    reg_write(ADDRESS_AIS, 32'h0, 1);
    reg_write(ADDRESS_PLAYED, 32'h0, 1);
    back_to_back_access();
    apb_patterns(240);
    every_flow_config();

    // Enable rules: depth 0, an enabled flow, the sum of depths
    reg_write(ADDRESS_CONFIG + 12'd8, {1'b1, 3'b000, 4'd0, 4'b0000, flow_label(2)}, 1);
    reg_expect(ADDRESS_CONFIG + 12'd8, 32'h0, 32'h8000_0000, "depth 0 refused");
    flow_enable(2, 5);
    reg_expect(ADDRESS_CONFIG + 12'd8, {1'b1, 3'b000, 4'd5, 4'b0000, flow_label(2)}, '1, "enabled flow reads back");
    reg_write(ADDRESS_CONFIG + 12'd8, {1'b1, 3'b000, 4'd6, 4'b0000, 20'h12345}, 1);
    reg_expect(ADDRESS_CONFIG + 12'd8, {1'b1, 3'b000, 4'd5, 4'b0000, flow_label(2)}, '1, "enabled flow unchanged");
    flow_disable(2);
    reg_expect(ADDRESS_CONFIG + 12'd8, {1'b0, 3'b000, 4'd5, 4'b0000, flow_label(2)}, '1, "disable keeps label and depth");
    for (int f = 0; f < 16; f++)
      flow_enable(f, 15);
    reg_write(ADDRESS_CONFIG + 12'(4 * 20), {1'b1, 3'b000, 4'd1, 4'b0000, flow_label(20)}, 1);
    flow_disable(15);
    reg_write(ADDRESS_CONFIG + 12'(4 * 20), {1'b1, 3'b000, 4'd15, 4'b0000, flow_label(20)});
    model.enable_flow(20, flow_label(20), 15);
    reg_write(ADDRESS_CONFIG + 12'(4 * 15), {1'b1, 3'b000, 4'd1, 4'b0000, flow_label(15)}, 1);
    reg_expect(ADDRESS_STATUS, 32'(240) << 16, 32'h00FF_0000, "depth sum");
    for (int f = 1; f < 15; f++)
      flow_disable(f);
    flow_disable(20);
    reg_expect(ADDRESS_STATUS, 32'(15) << 16, 32'h00FF_0000, "depth sum after disables");

    // Traffic for the per-flow counters: flow 0 at depth 15 with two losses
    next_number[0] = 400;
    for (int i = 0; i < 30; i++) begin
      if (i == 4 || i == 9)
        next_number[0]++;
      else
        queue_next(0, 6);
    end
    wait_drained();
    check_flow_registers(0);
    flow_disable(0);

    // A label written while packets with that label stream in: drops until the enable lands, none after
    next_number[5] = 100;
    drops_known = 0;
    model.enable_flow(5, 20'hF0F0F, 1);
    model.set_exact(5, 0);
    fork
      begin
        for (int i = 0; i < 60; i++)
          queue_labelled(20'hF0F0F, 5, next_number[5] + i, 8);
      end
      begin
        cycles(150);
        reg_write(ADDRESS_CONFIG + 12'd20, {1'b1, 3'b000, 4'd1, 4'b0000, 20'hF0F0F});
      end
    join
    wait_drained();
    if (model.flows[5].observed == 0)
      bench_error("no packet of the relabelled flow was played");
    first_played = model.flows[5].next_number - model.flows[5].observed;
    if (model.flows[5].next_number != next_number[5] + 60 || model.flows[5].observed_ais != 0)
      bench_error($sformatf("relabelled flow played %0d to %0d with %0d AIS, expected to end at %0d with none",
                            first_played, model.flows[5].next_number - 1, model.flows[5].observed_ais,
                            next_number[5] + 59));
    reg_write(ADDRESS_CONFIG + 12'd20, {1'b1, 3'b000, 4'd1, 4'b0000, 20'h11111}, 1);
    finish_checks();
  endtask

  // backpressure: pins.odu_ready patterns
  task run_backpressure();
      start_run();
    for (int f = 0; f < 8; f++) begin
      flow_enable(f, 1 + f % 4);
      next_number[f] = 5000 * f + 1;
    end
    traffic_flows = '{0, 1, 2, 3, 4, 5, 6, 7};

    // Random, then alternating, then one in four, then long stalls
    ready_percent = 60;
    ready_mode = 2;
    traffic_gap = 20;
    traffic_on = 1;
    cycles(2500);
    ready_pattern = 32'b10;
    ready_length = 2;
    ready_phase = 0;
    ready_mode = 3;
    cycles(2000);
    ready_pattern = 32'b0001;
    ready_length = 4;
    traffic_gap = 45;
    cycles(2500);
    ready_pattern = 32'b0111_1111;
    ready_length = 8;
    traffic_gap = 12;
    cycles(1500);
    traffic_gap = 25;
    for (int stall = 0; stall < 4; stall++) begin
      ready_mode = 1;
      cycles(150 + 40 * stall);
      ready_mode = 0;
      cycles(400);
    end
    traffic_on = 0;
    ready_mode = 2;
    ready_percent = 30;
    wait_drained();
    ready_mode = 0;
    finish_checks();
  endtask

  // malformed: every shape, before and after acceptance
  task run_malformed();
      shape_t shapes[$];
    int n;
    int words;
    start_run();
    flow_enable(0, 2);
    flow_enable(1, 1);
    flow_enable(2, 8);
    next_number[0] = 60;
    next_number[1] = 700;
    next_number[2] = 65000;
    queue_next(0, 10);
    queue_next(1, 10);
    wait_drained();
    shapes = '{SHAPE_CONTROL, SHAPE_KEEP0, SHAPE_KEEP1, SHAPE_KEEP2, SHAPE_KEEP3, SHAPE_KEEP4, SHAPE_LAST0,
               SHAPE_LAST1, SHAPE_LAST2, SHAPE_LAST3, SHAPE_LONG5, SHAPE_LONG6};

    // Spaced: a bad copy, then the good one into the slot it must have left free
    foreach (shapes[i]) begin
      for (int f = 0; f < 2; f++) begin
        n = next_number[f];
        queue_packet(f, n, 12, 0, 0, shapes[i]);
        queue_packet(f, n, 12);
        queue_packet(f, n + 1, 12);
        next_number[f] = n + 2;
        wait_drained();
      end
    end

    // The next header right behind a bad packet, at least five cycles after its header; the good copy later
    foreach (shapes[i]) begin
      n = next_number[2];
      words = shape_words(shapes[i]);
      queue_packet(2, n, (words < 5) ? 5 - words : 0, 0, 0, shapes[i]);
      queue_packet(2, n + 1, 0);
      queue_packet(2, n + 2, 20);
      queue_packet(2, n, 0);
      next_number[2] = n + 3;
    end
    wait_drained();

    // A swapped pair of flow 0 right behind a bad packet of flow 1, at every spacing: the rollback of
    // flow 1 must not touch flow 0's last accepted number, which the misorder count shows
    foreach (shapes[i]) begin
      for (int gap = 0; gap < 6; gap++) begin
        n = next_number[1];
        words = shape_words(shapes[i]);
        queue_packet(1, n, gap, 0, 0, shapes[i]);
        queue_packet(0, next_number[0] + 1, 12);
        queue_packet(0, next_number[0], 12);
        queue_packet(1, n, 12);
        next_number[0] += 2;
        next_number[1] = n + 1;
      end
    end
    wait_drained();

    // A bad packet ahead of the base must leave its slot free for the good copy later
    n = next_number[0];
    queue_packet(0, n + 2, 10, 0, 0, SHAPE_LAST2);
    queue_packet(0, n, 10);
    queue_packet(0, n + 1, 10);
    queue_packet(0, n + 2, 10);
    queue_packet(0, n + 3, 10);
    next_number[0] = n + 4;
    wait_drained();

    // Counterexample of the sequence loop model: rollback in loop cycle 2. At depth 1, 101 ends on
    // word 1 and 102's header follows two cycles after its own, so 101 is played as AIS.
    flow_enable(3, 1);
    queue_packet(3, 100, 12);
    queue_packet(3, 101, 0, 0, 0, SHAPE_LAST1);
    queue_packet(3, 102, 12);
    wait_drained();
    expect_played("rollback in loop cycle 2", 3, 101, 1);
    expect_played("rollback in loop cycle 2", 3, 102, 0);

    // Counterexample of the sequence loop model: span after rollback. At depth 2, 103 ends on word 3
    // after 100. Its rollback takes the span back to 1, so 101 is never declared lost.
    flow_enable(4, 2);
    queue_packet(4, 100, 12);
    queue_packet(4, 103, 20, 0, 0, SHAPE_LAST3);
    queue_packet(4, 101, 12);
    queue_packet(4, 102, 12);
    queue_packet(4, 103, 12);
    wait_drained();
    for (int number = 100; number <= 102; number++)
      expect_played("span after rollback", 4, number, 0);
    finish_checks();
  endtask

  // mixed_rate: one fast flow among 47 slow ones, then a steady delay at depth 8
  task run_mixed_rate();
    int slow_total;
    int fast;
    int steady;
    int slow_list[$];
    int pending;
    real delay;
    real delay_min;
    real delay_max;
    start_run();
    detect_flows();
    fast = 0;
    slow_total = (flows_present - 2 < 47) ? flows_present - 2 : 47;
    flow_enable(fast, 4);
    next_number[fast] = 100;
    for (int f = 1; f <= slow_total; f++) begin
      flow_enable(f, 4);
      next_number[f] = 1000 * f;
    end

    // Slow flows fill to one short of their depth, then two synchronized bursts of two packets each
    for (int r = 0; r < 3; r++)
      for (int f = 1; f <= slow_total; f++)
        slow_list.push_back(f);
    repeat (60)
      slow_list.push_back(0);
    for (int burst = 0; burst < 2; burst++) begin
      for (int r = 0; r < 2; r++)
        for (int f = 1; f <= slow_total; f++)
          slow_list.push_back(f);
      repeat (120)
        slow_list.push_back(0);
    end

    // One fast packet every 24 cycles, with up to three slow packets between
    while (slow_list.size() > 0) begin
      queue_next(fast, 0);
      for (int k = 0; k < 3; k++) begin
        pending = (slow_list.size() > 0) ? slow_list.pop_front() : 0;
        if (pending > 0)
          queue_next(pending, 0);
        else
          queue_idle(5);
      end
      queue_idle(4);
      while (source.beats.size() > 48)
        @(negedge pins.clk_pkt);
    end
    wait_drained();

    // Steady delay at depth 8: a segment leaves only after the packet seven numbers later has come in
    for (int f = 1; f <= slow_total; f++)
      flow_disable(f);
    steady = slow_total + 1;
    flow_enable(steady, 8);
    next_number[steady] = 3333;
    for (int i = 0; i < 40; i++) begin
      queue_next(steady, 30);
      queue_next(fast, 0);
    end
    wait_drained();
    if (model.flows[steady].observed != 33)
      bench_error($sformatf("depth-8 flow played %0d segments of 40, expected 33", model.flows[steady].observed));
    delay_min = 1.0e9;
    delay_max = 0.0;
    for (int n = 3333; n < 3333 + 33; n++) begin
      if (!model.flows[steady].played_ns.exists(n))
        continue;
      if (model.flows[steady].played_ns[n] < model.flows[steady].arrival_ns[n + 7])
        bench_error($sformatf("depth-8 flow: number %0d left before number %0d came in", n, n + 7));
      delay = model.flows[steady].played_ns[n] - model.flows[steady].arrival_ns[n];
      if (delay < delay_min)
        delay_min = delay;
      if (delay > delay_max)
        delay_max = delay;
    end
    $display("mixed_rate: depth-8 delay from %0.1f to %0.1f ns", delay_min, delay_max);
    if (delay_max - delay_min > 30.0)
      bench_error($sformatf("depth-8 delay varies from %0.1f to %0.1f ns, it must be steady", delay_min, delay_max));
    finish_checks();
  endtask

  task run();
    real period;
    real watchdog_ns;
    model = new();
    source = new();
    source.flows = model.flows;
    source.next_id = 0;
    bench_errors = 0;
    flows_present = FLOW_LIMIT;
    ready_mode = 0;
    ready_percent = 100;
    ready_pattern = '1;
    ready_length = 1;
    ready_phase = 0;
    monitor_on = 0;
    reset_checks_on = 0;
    rx_words = 0;
    rx_waiting = 0;
    measuring = 0;
    window_words = 0;
    window_cycles = 0;
    last_odu_ns = 0;
    last_end_ns = 0;
    latency_on = 0;
    latency_max = 0.0;
    latency_count = 0;
    record_last_words = 0;
    headers_taken = 0;
    traffic_on = 0;
    traffic_gap = 6;
    drops_known = 1;
    apb_abort = 0;
    apb_hold = 0;
    apb_chained = 0;
    stream_on = 0;
    pkt_low_count = 0;
    pkt_high_count = 0;
    odu_low_count = 0;
    for (int f = 0; f < FLOW_LIMIT; f++)
      next_number[f] = 0;

    pins.rst_pkt_n = 1'b0;
    pins.rst_odu_n = 1'b0;
    pins.presetn = 1'b0;
    pins.pkt_tvalid = 1'b0;
    pins.pkt_tlast = 1'b0;
    pins.pkt_tdata = '0;
    pins.pkt_tkeep = '0;
    pins.odu_ready = 1'b1;
    pins.apb_psel = 1'b0;
    pins.apb_penable = 1'b0;
    pins.apb_pwrite = 1'b0;
    pins.apb_paddr = '0;
    pins.apb_pwdata = '0;
    pins.scan_en = 1'b0;
    pins.scan_mode = 1'b0;
    pins.scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941;
    pkt_period = period;
    pkt_high_ns = $floor(pkt_period * 500.0) / 1000.0;
    pkt_low_ns = pkt_period - pkt_high_ns;
    odu_period = 1.111;
    odu_high_ns = 0.555;
    odu_low_ns = odu_period - odu_high_ns;
    apb_period = 10.0;
    clocks_on = 1;
    fork
      packet_driver();
      odu_monitor();
      packet_reset_check();
      odu_reset_check();
      background_traffic();
    join_none

    watchdog_ns = 400000.0;
    fork
      begin
        #(watchdog_ns);
        $display("ERROR watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "reorder": run_reorder();
      "loss": run_loss();
      "pool": run_pool();
      "catchup": run_catchup();
      "reset_alone": run_reset_alone();
      "reset_all": run_reset_all();
      "apb": run_apb();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "mixed_rate": run_mixed_rate();
      default: bench_error($sformatf("no run named %s", test_name));
    endcase

    report_model();
    $display("run %s ended at %0.1f ns: %0d packets, %0d segments checked (%0d AIS), %0d errors", test_name,
             $realtime, headers_taken, model.observed_total, model.observed_ais_total, bench_errors);
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function new(virtual minehead_pins bench_pins);
    pins = bench_pins;
  endfunction

endclass

module minehead_iwf_tb;

  minehead_pins pins ();

  // Pass the keep bits through a nonblocking copy in this module. Verilator 5.046 otherwise
  // evaluates the netlist's AND of them only at time 0, since the class writes them through the
  // virtual interface.
  logic [31:0] pkt_tkeep_pin;

  always @(pins.pkt_tkeep) begin
    pkt_tkeep_pin <= pins.pkt_tkeep;
  end

  minehead_iwf dut (
    .clk_pkt(pins.clk_pkt),
    .rst_pkt_n(pins.rst_pkt_n),
    .pkt_tdata(pins.pkt_tdata),
    .pkt_tkeep(pkt_tkeep_pin),
    .pkt_tvalid(pins.pkt_tvalid),
    .pkt_tlast(pins.pkt_tlast),
    .pkt_tready(pins.pkt_tready),
    .clk_odu(pins.clk_odu),
    .rst_odu_n(pins.rst_odu_n),
    .odu_data(pins.odu_data),
    .odu_valid(pins.odu_valid),
    .odu_ready(pins.odu_ready),
    .odu_flow(pins.odu_flow),
    .odu_sos(pins.odu_sos),
    .odu_ais(pins.odu_ais),
    .odu_sof(pins.odu_sof),
    .odu_sof_lane(pins.odu_sof_lane),
    .odu_mfs(pins.odu_mfs),
    .pclk(pins.pclk),
    .presetn(pins.presetn),
    .apb_paddr(pins.apb_paddr),
    .apb_psel(pins.apb_psel),
    .apb_penable(pins.apb_penable),
    .apb_pwrite(pins.apb_pwrite),
    .apb_pwdata(pins.apb_pwdata),
    .apb_prdata(pins.apb_prdata),
    .apb_pready(pins.apb_pready),
    .apb_pslverr(pins.apb_pslverr),
    .scan_clk(pins.scan_clk),
    .scan_en(pins.scan_en),
    .scan_mode(pins.scan_mode),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out)
  );

  minehead_bench bench;

  initial begin
    bench = new(pins);
    bench.run();
  end

  // The design's assertions sample an unknown reset until the synchronizers have taken the pins, so
  // they are off until every reset has been held for its minimum length.
  initial begin
    $assertoff(0, dut);
    #(PKT_RESET_NS);
    $asserton(0, dut);
  end

  // Clocks, with the periods that the bench has read
  initial begin
    pins.clk_pkt = 1'b0;
    wait (bench != null);
    wait (bench.clocks_on);
    forever begin
      #(bench.pkt_low_ns) pins.clk_pkt = 1'b1;
      #(bench.pkt_high_ns) pins.clk_pkt = 1'b0;
    end
  end

  initial begin
    pins.clk_odu = 1'b0;
    wait (bench != null);
    wait (bench.clocks_on);
    #0.37;
    forever begin
      #(bench.odu_low_ns) pins.clk_odu = 1'b1;
      #(bench.odu_high_ns) pins.clk_odu = 1'b0;
    end
  end

  initial begin
    pins.pclk = 1'b0;
    wait (bench != null);
    wait (bench.clocks_on);
    #1.3;
    forever begin
      #(bench.apb_period / 2.0) pins.pclk = 1'b1;
      #(bench.apb_period / 2.0) pins.pclk = 1'b0;
    end
  end

  // In phase with pclk, so that the APB master's timing also holds when scan_mode puts scan_clk on the APB tree
  initial begin
    pins.scan_clk = 1'b0;
    #1.3;
    forever begin
      #5.0 pins.scan_clk = 1'b1;
      #5.0 pins.scan_clk = 1'b0;
    end
  end

endmodule
