// Window state of one flow
// The sequence unit computes every new value centrally and this module only loads it. In one cycle
// a flow sees at most one central write (decision, rollback, flush or reset) and one advance from
// the playout, and the two touch different slots. Each group of registers has its own clock gate.
module sequence_flow (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Configuration and flush
  input  logic        enable,
  input  logic        flush_done,
  input  logic        in_loop_next,

  // Central write
  input  logic        write,
  input  logic        write_base,
  input  logic [15:0] write_base_value,
  input  logic        write_target,
  input  logic [15:0] write_target_value,
  input  logic        write_last,
  input  logic [15:0] write_last_value,
  input  logic        write_count,
  input  logic [2:0]  write_count_value,
  input  logic        write_span,
  input  logic [4:0]  write_span_value,
  input  logic        write_catchup,
  input  logic        write_catchup_value,
  input  logic        write_started,
  input  logic        write_started_value,
  input  logic        write_clear_all,
  input  logic [15:0] write_accepted_set,
  input  logic [15:0] write_accepted_clear,

  // Slot of the packet in flight, accepted but not yet ready, after this cycle
  input  logic        unready_next,
  input  logic [3:0]  unready_slot_next,

  // Advance from the playout
  input  logic        advance,
  input  logic [15:0] advance_base_value,
  input  logic [4:0]  advance_span_value,
  input  logic        advance_catchup_end,
  input  logic [15:0] advance_slot,

  // State
  output logic [15:0] base,
  output logic [15:0] target,
  output logic [15:0] last,
  output logic [2:0]  count,
  output logic [4:0]  span,
  output logic        catchup,
  output logic        started,
  output logic [15:0] accepted,
  output logic        flushing,

  // Registered views for the playout
  output logic        started_view,
  output logic        base_accepted,
  output logic        base_ready,
  output logic        in_loop
);

  // Clock gates
  logic base_clock;
  logic target_clock;
  logic last_clock;
  logic state_clock;
  logic base_load;
  logic target_load;
  logic last_load;
  logic state_load;

  assign base_load = advance || (write && write_base);
  assign target_load = write && write_target;
  assign last_load = write && write_last;
  assign state_load = advance || write;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (scan_en),
    .gated_clk   (base_clock)
  );

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_load),
    .test_enable (scan_en),
    .gated_clk   (target_clock)
  );

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_load),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  // Base
  always_ff @(posedge base_clock) begin
    if (advance) begin
      base <= advance_base_value;
    end else begin
      base <= write_base_value;
    end
  end

  // Catch-up target and last accepted number
  always_ff @(posedge target_clock) begin
    target <= write_target_value;
  end

  always_ff @(posedge last_clock) begin
    last <= write_last_value;
  end

  // Next window state
  logic [15:0] accepted_next;
  logic [4:0]  span_next;
  logic        catchup_next;
  logic        started_next;
  logic [2:0]  count_next;
  logic [3:0]  base_slot_next;

  always_comb begin
    accepted_next = accepted;
    span_next = span;
    catchup_next = catchup;
    started_next = started;
    count_next = count;

    if (write) begin
      if (write_clear_all) begin
        accepted_next = '0;
      end
      accepted_next = (accepted_next | write_accepted_set) & ~write_accepted_clear;
      if (write_span) begin
        span_next = write_span_value;
      end
      if (write_catchup) begin
        catchup_next = write_catchup_value;
      end
      if (write_started) begin
        started_next = write_started_value;
      end
      if (write_count) begin
        count_next = write_count_value;
      end
    end

    if (advance) begin
      accepted_next = accepted_next & ~advance_slot;
      if (!(write && write_span)) begin
        span_next = advance_span_value;
      end
      if (advance_catchup_end) begin
        catchup_next = 1'b0;
      end
    end
  end

  always_comb begin
    base_slot_next = base[3:0];
    if (advance) begin
      base_slot_next = advance_base_value[3:0];
    end else if (write && write_base) begin
      base_slot_next = write_base_value[3:0];
    end
  end

  // Reset arrives as a central write that clears the window
  logic base_accepted_next;

  assign base_accepted_next = accepted_next[base_slot_next];

  always_ff @(posedge state_clock) begin
    accepted <= accepted_next;
    span <= span_next;
    catchup <= catchup_next;
    started <= started_next;
    count <= count_next;
    base_accepted <= base_accepted_next;
  end

  // Flush flag and the playout's views
  logic flushing_next;

  assign flushing_next = flushing ? !flush_done : (!enable && started);

  // Every accepted slot is ready but the one of the packet in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      flushing <= 1'b0;
      started_view <= 1'b0;
      in_loop <= 1'b0;
      base_ready <= 1'b0;
    end else begin
      flushing <= flushing_next;
      started_view <= started_next && !flushing_next && enable;
      in_loop <= in_loop_next;
      base_ready <= base_accepted_next && !(unready_next && unready_slot_next == base_slot_next);
    end
  end

endmodule
