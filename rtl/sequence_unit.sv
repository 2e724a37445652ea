// Sequence unit
// A header's label hit is registered as a one-hot flow vector (stage 2). Loop cycle 1 selects that
// flow's window state with the vector, takes the distance to the base and checks the slot, and loop
// cycle 2 classifies the packet and writes the flow back, so a packet two cycles later sees the new
// state. The same loop carries the flush of a disabled flow. Only one packet is in flight at a time,
// so a slot is ready exactly when it is accepted and is not that packet's slot; the packet's end
// either writes its descriptor, which makes the slot ready, or rolls the slot back.
module sequence_unit
  import minehead_pkg::*;
#(
  parameter int FLOWS = 64
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Packet receiver
  input  logic                   header_valid,
  input  logic [15:0]            header_sequence,
  input  logic                   header_invalid,
  input  logic                   header_remote,
  input  logic                   header_frame_start,
  input  logic [6:0]             header_offset,
  input  logic                   word_valid,
  input  logic                   word_bad,
  input  logic                   end_valid,
  input  logic                   end_bad,
  input  logic                   end_looped,
  input  logic                   end_bad_next,

  // Label table
  input  logic [FLOWS-1:0]       label_hit,
  input  logic                   label_enabled_match,
  input  logic                   label_disabled_match,

  // Register file
  input  logic [FLOWS-1:0]       flow_enable,
  input  logic [15:0]            catchup_bound,
  output logic [FLOWS-1:0]       flow_flushing,
  output logic [FLOWS-1:0][15:0] flow_base,

  // Playout
  output logic [FLOWS-1:0]       flow_started,
  output logic [FLOWS-1:0][3:0]  flow_base_slot,
  output logic [FLOWS-1:0]       flow_base_accepted,
  output logic [FLOWS-1:0]       flow_base_ready,
  output logic [FLOWS-1:0][4:0]  flow_span,
  output logic [FLOWS-1:0]       flow_catchup,
  output logic [FLOWS-1:0]       flow_in_loop,
  input  logic                   advance_valid,
  input  logic [5:0]             advance_flow,
  input  logic                   advance_lost,
  output logic                   resync_valid,
  output logic [5:0]             resync_flow,
  input  logic                   resync_ready,

  // Buffer manager: pool
  input  logic                   segment_available,
  input  logic [7:0]             segment_pointer,
  output logic                   segment_take,
  output logic                   release_valid,
  output logic [7:0]             release_segment,
  output logic                   release_flushed,

  // Buffer manager: packet writes
  output logic                   payload_write,
  output logic [7:0]             payload_segment,
  output logic                   payload_frame_start,
  output logic [6:0]             payload_offset,
  output logic                   descriptor_write,
  output logic [5:0]             descriptor_flow,
  output logic [3:0]             descriptor_slot,
  output descriptor_t            descriptor_data,

  // Buffer manager: flush engine
  output logic                   flush_start,
  output logic [5:0]             flush_flow,
  output logic [15:0]            flush_mask,
  output logic                   flush_disable,
  input  logic                   flush_busy,
  input  logic                   flush_done,
  input  logic [5:0]             flush_done_flow,
  input  logic                   flush_done_disable,
  output logic                   packet_pending,
  output logic [5:0]             packet_flow,
  output logic [3:0]             packet_slot,

  output logic [EVENT_COUNT-1:0] event_pulse
);

  // Per-flow state
  logic [FLOWS-1:0][15:0] state_base;
  logic [FLOWS-1:0][15:0] state_target;
  logic [FLOWS-1:0][15:0] state_last;
  logic [FLOWS-1:0][2:0]  state_count;
  logic [FLOWS-1:0][4:0]  state_span;
  logic [FLOWS-1:0]       state_catchup;
  logic [FLOWS-1:0]       state_started;
  logic [FLOWS-1:0][15:0] state_accepted;
  logic [FLOWS-1:0]       state_flushing;

  //--------------------------------------------------------------------------
  // Stage 2: hit vector and header fields
  //--------------------------------------------------------------------------

  logic [FLOWS-1:0] select;
  logic             loop1_packet;
  logic             loop1_op;
  logic             loop1_hit;
  logic             loop1_unknown;
  logic             loop1_disabled;
  logic [15:0]      loop1_sequence;
  logic             loop1_invalid;
  logic             loop1_remote;
  logic             loop1_frame_start;
  logic [6:0]       loop1_offset;

  logic             loop2_packet;
  logic             loop2_op;

  // Flush requests enter the loop when no packet is in it and the engine is idle. A header that
  // arrives behind a request would meet it in the loop, so the request is dropped and tried again.
  logic [FLOWS-1:0] op_candidates;
  logic [FLOWS-1:0] op_below;
  logic [FLOWS-1:0] op_vector;
  logic             op_request;

  assign op_candidates = state_flushing & state_started;

  always_comb begin
    logic [FLOWS-1:0] prefix;
    prefix = op_candidates;
    for (int step = 1; step < FLOWS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    op_below = prefix << 1;
  end

  // The choice is registered a cycle ahead, to keep the 64-flow priority off the select path. A
  // choice is stale for one cycle only after a commit, while the engine is busy anyway.
  logic [FLOWS-1:0] op_choice;
  logic             op_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_waiting <= 1'b0;
    end else begin
      op_waiting <= |op_candidates;
    end
    op_choice <= op_candidates & ~op_below;
  end

  assign op_vector = op_choice;
  assign op_request = op_waiting && !flush_busy && !header_valid && !loop1_packet
                      && !loop1_op && !loop2_op;

  logic [FLOWS-1:0] select_next;

  always_comb begin
    select_next = '0;
    if (header_valid) begin
      select_next = label_hit;
    end else if (op_request) begin
      select_next = op_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
      loop1_packet <= 1'b0;
      loop1_op <= 1'b0;
    end else begin
      select <= select_next;
      loop1_packet <= header_valid;
      loop1_op <= !header_valid && op_request;
    end
    loop1_hit <= label_enabled_match;
    loop1_unknown <= !label_enabled_match && !label_disabled_match;
    loop1_disabled <= !label_enabled_match && label_disabled_match;
    loop1_sequence <= header_sequence;
    loop1_invalid <= header_invalid;
    loop1_remote <= header_remote;
    loop1_frame_start <= header_frame_start;
    loop1_offset <= header_offset;
  end

  //--------------------------------------------------------------------------
  // Loop cycle 1: select, distance, slot check
  //--------------------------------------------------------------------------

  logic [15:0] select_base;
  logic [15:0] select_target;
  logic [15:0] select_last;
  logic [2:0]  select_count;
  logic [4:0]  select_span;
  logic        select_catchup;
  logic        select_started;
  logic [15:0] select_accepted;
  logic [5:0]  select_flow;

  always_comb begin
    select_base = '0;
    select_target = '0;
    select_last = '0;
    select_count = '0;
    select_span = '0;
    select_catchup = 1'b0;
    select_started = 1'b0;
    select_accepted = '0;
    select_flow = '0;
    for (int f = 0; f < FLOWS; f++) begin
      select_base = select_base | ({16{select[f]}} & state_base[f]);
      select_target = select_target | ({16{select[f]}} & state_target[f]);
      select_last = select_last | ({16{select[f]}} & state_last[f]);
      select_count = select_count | ({3{select[f]}} & state_count[f]);
      select_span = select_span | ({5{select[f]}} & state_span[f]);
      select_catchup = select_catchup | (select[f] & state_catchup[f]);
      select_started = select_started | (select[f] & state_started[f]);
      select_accepted = select_accepted | ({16{select[f]}} & state_accepted[f]);
      select_flow = select_flow | ({6{select[f]}} & 6'(f));
    end
  end

  logic [15:0] distance;
  logic        slot_taken;

  assign distance = loop1_sequence - select_base;
  assign slot_taken = select_accepted[loop1_sequence[3:0]];

  // Packet in flight, declared here for the ready bit that lands during loop cycle 1
  logic [FLOWS-1:0] packet_vector;
  logic             packet_accepted;
  logic             packet_cancel;
  logic             ready_pending;
  logic             ready_now;
  logic [15:0]      packet_slot_vector;

  assign ready_now = ready_pending && !packet_cancel;
  assign packet_slot_vector = 16'd1 << packet_slot;

  // Every accepted slot of a flow is ready except that of the packet in flight, so the flush
  // snapshot is the accepted mask without that slot.
  logic in_flight_same_flow;

  assign in_flight_same_flow = packet_accepted && |(packet_vector & select);

  // Decision register
  logic [FLOWS-1:0] decision_vector;
  logic [5:0]       decision_flow;
  logic             decision_hit;
  logic             decision_unknown;
  logic             decision_disabled;
  logic [15:0]      decision_sequence;
  logic [15:0]      decision_distance;
  logic             decision_window;
  logic             decision_taken;
  logic             decision_started;
  logic             decision_catchup;
  logic [2:0]       decision_count;
  logic [4:0]       decision_span;
  logic [15:0]      decision_target;
  logic [15:0]      decision_last;
  logic [15:0]      decision_snapshot;
  logic             decision_segment_valid;
  logic             decision_early_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop2_packet <= 1'b0;
      loop2_op <= 1'b0;
      decision_vector <= '0;
    end else begin
      loop2_packet <= loop1_packet;
      loop2_op <= loop1_op && !header_valid;
      decision_vector <= select;
    end
    decision_flow <= select_flow;
    decision_hit <= loop1_hit;
    decision_unknown <= loop1_unknown;
    decision_disabled <= loop1_disabled;
    decision_sequence <= loop1_sequence;
    decision_distance <= distance;
    decision_window <= distance[15:4] == 12'd0;
    decision_taken <= slot_taken;
    decision_started <= select_started;
    decision_catchup <= select_catchup;
    decision_count <= select_count;
    decision_span <= select_span;
    decision_target <= select_target;
    decision_last <= select_last;
    decision_snapshot <= select_accepted & ~(in_flight_same_flow ? packet_slot_vector : 16'd0);
    decision_segment_valid <= segment_available;
    decision_early_bad <= word_valid && word_bad;
  end

  //--------------------------------------------------------------------------
  // Loop cycle 2: classify and write back
  //--------------------------------------------------------------------------

  logic        ahead_within;
  logic        late_within;
  logic        late_half;
  logic        resource;
  logic        first;
  logic        far;
  logic        resync;
  logic        accept;
  logic [15:0] target_distance;
  logic        target_move;
  logic [4:0]  offset_span;
  logic [4:0]  accept_span;
  logic        misorder;

  assign late_half = decision_distance[15];
  assign ahead_within = decision_distance <= catchup_bound;
  // Within the bound behind the base when distance + bound carries past 65535
  assign late_within = 17'(decision_distance) + 17'(catchup_bound) >= 17'h10000;
  assign resource = decision_segment_valid && !decision_early_bad;
  assign first = !decision_started;
  assign far = !first && !decision_window && (late_half ? !late_within : !ahead_within);
  assign resync = far && decision_count == 3'd7 && !flush_busy && resync_ready;
  assign target_distance = decision_sequence - decision_target;
  assign target_move = !decision_catchup || (target_distance != 16'd0 && !target_distance[15]);
  assign offset_span = {1'b0, decision_distance[3:0]} + 5'd1;
  assign accept_span = offset_span > decision_span ? offset_span : decision_span;
  assign misorder = decision_sequence != decision_last + 16'd1;

  logic decision_packet;

  assign decision_packet = loop2_packet && decision_hit;

  always_comb begin
    accept = 1'b0;
    if (decision_packet) begin
      if (first || resync) begin
        accept = resource;
      end else if (decision_window) begin
        accept = !decision_taken && resource;
      end
    end
  end

  assign segment_take = accept;

  // End of the packet in flight
  logic        end_now;
  logic        rollback_now;
  logic        descriptor_now;
  logic        packet_first;
  logic [4:0]  packet_span;
  logic [15:0] packet_last;
  logic [3:0]  packet_advances;
  logic [7:0]  packet_segment;
  logic        packet_invalid;
  logic        packet_remote;
  logic        packet_frame_start;
  logic [6:0]  packet_offset;
  logic [4:0]  rollback_span;

  assign end_now = end_valid && end_looped;
  assign rollback_now = end_now && end_bad && packet_accepted && !packet_cancel;
  assign descriptor_now = end_now && !end_bad && packet_accepted && !packet_cancel;
  assign rollback_span = packet_span > 5'(packet_advances) ? packet_span - 5'(packet_advances) : 5'd0;

  // A flush that would meet a rollback or ready write is dropped and tried again later
  logic op_commit;

  assign op_commit = loop2_op && !rollback_now && !ready_now;

  // Central write
  logic             write_valid;
  logic [FLOWS-1:0] write_vector;
  logic             write_base;
  logic [15:0]      write_base_value;
  logic             write_target;
  logic             write_last;
  logic [15:0]      write_last_value;
  logic             write_count;
  logic [2:0]       write_count_value;
  logic             write_span;
  logic [4:0]       write_span_value;
  logic             write_catchup;
  logic             write_catchup_value;
  logic             write_started;
  logic             write_started_value;
  logic             write_clear_all;
  logic [15:0]      write_accepted_set;
  logic [15:0]      write_accepted_clear;
  logic [15:0]      decision_slot_vector;

  assign decision_slot_vector = 16'd1 << decision_sequence[3:0];

  always_comb begin
    write_valid = 1'b0;
    write_vector = decision_vector;
    write_base = 1'b0;
    write_base_value = decision_sequence;
    write_target = 1'b0;
    write_last = 1'b0;
    write_last_value = decision_sequence;
    write_count = 1'b0;
    write_count_value = 3'd0;
    write_span = 1'b0;
    write_span_value = 5'd0;
    write_catchup = 1'b0;
    write_catchup_value = 1'b0;
    write_started = 1'b0;
    write_started_value = 1'b0;
    write_clear_all = 1'b0;
    write_accepted_set = '0;
    write_accepted_clear = '0;

    if (reset) begin
      write_valid = 1'b1;
      write_base = 1'b1;
      write_base_value = 16'd0;
      write_started = 1'b1;
      write_clear_all = 1'b1;
      write_span = 1'b1;
      write_catchup = 1'b1;
      write_count = 1'b1;
    end else if (decision_packet) begin
      write_valid = 1'b1;
      if (first || resync) begin
        // New window at this packet
        if (accept || resync) begin
          write_base = 1'b1;
          write_started = 1'b1;
          write_started_value = 1'b1;
          write_clear_all = 1'b1;
          write_span = 1'b1;
          write_span_value = accept ? 5'd1 : 5'd0;
          write_catchup = 1'b1;
          write_catchup_value = 1'b0;
          write_count = 1'b1;
          write_last = 1'b1;
        end
        if (accept) begin
          write_accepted_set = decision_slot_vector;
        end
      end else if (decision_window) begin
        write_count = 1'b1;
        if (accept) begin
          write_accepted_set = decision_slot_vector;
          write_span = 1'b1;
          write_span_value = accept_span;
          write_last = 1'b1;
        end
      end else if (far) begin
        write_count = 1'b1;
        write_count_value = decision_count == 3'd7 ? 3'd7 : decision_count + 3'd1;
      end else begin
        write_count = 1'b1;
        if (!late_half) begin
          write_catchup = 1'b1;
          write_catchup_value = 1'b1;
          write_target = target_move;
        end
      end
    end else if (op_commit) begin
      write_valid = 1'b1;
      write_started = 1'b1;
      write_started_value = 1'b0;
      write_clear_all = 1'b1;
      write_span = 1'b1;
      write_catchup = 1'b1;
      write_count = 1'b1;
    end else if (rollback_now) begin
      write_valid = 1'b1;
      write_vector = packet_vector;
      write_accepted_clear = packet_slot_vector;
      write_span = 1'b1;
      write_span_value = rollback_span;
      write_last = 1'b1;
      write_last_value = packet_last;
      write_started = packet_first;
      write_started_value = 1'b0;
    end
  end

  // Advance from the playout
  logic [FLOWS-1:0] advance_vector;
  logic [15:0]      advance_base;
  logic [15:0]      advance_target;
  logic [4:0]       advance_span;
  logic [15:0]      advance_base_value;
  logic [4:0]       advance_span_value;
  logic             advance_catchup_end;
  logic [15:0]      advance_slot;

  always_comb begin
    advance_vector = '0;
    for (int f = 0; f < FLOWS; f++) begin
      advance_vector[f] = advance_valid && !reset && advance_flow == 6'(f);
    end
  end

  always_comb begin
    advance_base = '0;
    advance_target = '0;
    advance_span = '0;
    for (int f = 0; f < FLOWS; f++) begin
      advance_base = advance_base | ({16{advance_vector[f]}} & state_base[f]);
      advance_target = advance_target | ({16{advance_vector[f]}} & state_target[f]);
      advance_span = advance_span | ({5{advance_vector[f]}} & state_span[f]);
    end
  end

  assign advance_base_value = advance_base + 16'd1;
  assign advance_span_value = advance_span != 5'd0 ? advance_span - 5'd1 : 5'd0;
  assign advance_catchup_end = advance_base == advance_target;
  assign advance_slot = 16'd1 << advance_base[3:0];

  // The packet in flight after this cycle: its slot is accepted and not yet ready
  logic             unready_next;
  logic [FLOWS-1:0] unready_vector_next;
  logic [3:0]       unready_slot_next;
  logic             packet_accepted_next;

  always_comb begin
    packet_accepted_next = packet_accepted;
    if (loop1_packet) begin
      packet_accepted_next = 1'b0;
    end else if (loop2_packet) begin
      packet_accepted_next = accept;
    end else if (end_now) begin
      packet_accepted_next = 1'b0;
    end
  end

  assign unready_next = packet_accepted_next || descriptor_now;
  assign unready_vector_next = loop1_packet ? select : packet_vector;
  assign unready_slot_next = loop1_packet ? loop1_sequence[3:0] : packet_slot;

  // A rollback lowers the span, and a pick is two cycles old at its commit. We hold the flow in
  // the loop from the cycle before the rollback to two cycles after it, so that no pick made
  // against the raised span releases or loses a base.
  logic rollback_recent;
  logic rollback_near;

  assign rollback_near = (end_bad_next && packet_accepted) || rollback_now || rollback_recent;

  // Flows
  logic [FLOWS-1:0] in_loop_next;
  logic [FLOWS-1:0] flush_done_vector;

  assign in_loop_next = select_next | (select & {FLOWS{loop1_packet || loop1_op}})
                        | (packet_vector & {FLOWS{rollback_near}});

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      flush_done_vector[f] = flush_done && flush_done_disable && flush_done_flow == 6'(f);
    end
  end

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    sequence_flow u_flow (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .enable              (flow_enable[f]),
      .flush_done          (flush_done_vector[f]),
      .in_loop_next        (in_loop_next[f]),
      .write               (write_valid && (write_vector[f] || reset)),
      .write_base          (write_base),
      .write_base_value    (write_base_value),
      .write_target        (write_target),
      .write_target_value  (decision_sequence),
      .write_last          (write_last),
      .write_last_value    (write_last_value),
      .write_count         (write_count),
      .write_count_value   (write_count_value),
      .write_span          (write_span),
      .write_span_value    (write_span_value),
      .write_catchup       (write_catchup),
      .write_catchup_value (write_catchup_value),
      .write_started       (write_started),
      .write_started_value (write_started_value),
      .write_clear_all     (write_clear_all),
      .write_accepted_set  (write_accepted_set),
      .write_accepted_clear(write_accepted_clear),
      .unready_next        (unready_next && unready_vector_next[f]),
      .unready_slot_next   (unready_slot_next),
      .advance             (advance_vector[f]),
      .advance_base_value  (advance_base_value),
      .advance_span_value  (advance_span_value),
      .advance_catchup_end (advance_catchup_end),
      .advance_slot        (advance_slot),
      .base                (state_base[f]),
      .target              (state_target[f]),
      .last                (state_last[f]),
      .count               (state_count[f]),
      .span                (state_span[f]),
      .catchup             (state_catchup[f]),
      .started             (state_started[f]),
      .accepted            (state_accepted[f]),
      .flushing            (state_flushing[f]),
      .started_view        (flow_started[f]),
      .base_accepted       (flow_base_accepted[f]),
      .base_ready          (flow_base_ready[f]),
      .in_loop             (flow_in_loop[f])
    );

    assign flow_base_slot[f] = state_base[f][3:0];
  end

  assign flow_span = state_span;
  assign flow_catchup = state_catchup;
  assign flow_flushing = state_flushing;
  assign flow_base = state_base;

  //--------------------------------------------------------------------------
  // Packet in flight
  //--------------------------------------------------------------------------

  // Outcome, counted at the packet's end when its shape is good
  logic packet_outcome_accepted;
  logic packet_outcome_duplicate;
  logic packet_outcome_late;
  logic packet_outcome_ahead;
  logic packet_outcome_pool;
  logic packet_outcome_unknown;
  logic packet_outcome_disabled;
  logic packet_outcome_misorder;
  logic packet_write;
  logic packet_advance;
  logic packet_release;

  assign packet_advance = advance_valid && advance_flow == packet_flow;
  assign packet_release = end_now && packet_accepted && (end_bad || packet_cancel);

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_accepted <= 1'b0;
      packet_cancel <= 1'b0;
      packet_write <= 1'b0;
      ready_pending <= 1'b0;
      rollback_recent <= 1'b0;
      packet_vector <= '0;
    end else begin
      // Loop cycle 1 of a packet starts its context
      packet_accepted <= packet_accepted_next;
      if (loop1_packet) begin
        packet_vector <= select;
        packet_cancel <= 1'b0;
        packet_write <= loop1_hit && segment_available;
      end else if (loop2_packet) begin
        packet_write <= accept;
      end else if (end_now) begin
        packet_write <= 1'b0;
      end

      // A flush of the flow cancels the write in flight
      if (!loop1_packet && op_commit && packet_accepted && decision_flow == packet_flow) begin
        packet_cancel <= 1'b1;
      end

      ready_pending <= descriptor_now;
      rollback_recent <= rollback_now;
    end
  end

  always_ff @(posedge clk) begin
    if (loop1_packet) begin
      packet_flow <= select_flow;
      packet_slot <= loop1_sequence[3:0];
      packet_segment <= segment_pointer;
      packet_span <= select_span;
      packet_last <= select_last;
      packet_invalid <= loop1_invalid;
      packet_remote <= loop1_remote;
      packet_frame_start <= loop1_frame_start;
      packet_offset <= loop1_offset;
    end

    if (loop2_packet) begin
      packet_first <= first;
      if (decision_packet && resync) begin
        packet_span <= 5'd0;
      end
      packet_advances <= 4'd0;
      packet_outcome_accepted <= accept;
      packet_outcome_duplicate <= decision_packet && decision_started && decision_window
                                  && decision_taken;
      packet_outcome_late <= decision_packet && decision_started && !decision_window && late_half
                             && !resync;
      packet_outcome_ahead <= decision_packet && decision_started && !decision_window && !late_half
                              && !resync;
      packet_outcome_pool <= decision_packet && (first || resync || (decision_window && !decision_taken))
                             && !decision_segment_valid;
      packet_outcome_unknown <= loop2_packet && decision_unknown;
      packet_outcome_disabled <= loop2_packet && decision_disabled;
      packet_outcome_misorder <= accept && !first && !resync && misorder;
    end else if (packet_advance && packet_advances != 4'd15) begin
      packet_advances <= packet_advances + 4'd1;
    end
  end

  // The descriptor lands two cycles after the end, so the hint covers those cycles too
  assign packet_pending = packet_accepted || ready_pending;

  // Segment release: a rolled-back packet, or a flushed one
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_flushed <= 1'b0;
    end else begin
      release_valid <= packet_release || (ready_pending && packet_cancel);
      release_flushed <= (packet_release || ready_pending) && packet_cancel;
    end
    release_segment <= packet_segment;
  end

  // Buffer manager writes
  assign payload_write = packet_write;
  assign payload_segment = packet_segment;
  assign payload_frame_start = packet_frame_start;
  assign payload_offset = packet_offset;

  assign descriptor_write = descriptor_now;
  assign descriptor_flow = packet_flow;
  assign descriptor_slot = packet_slot;

  always_comb begin
    descriptor_data = '0;
    descriptor_data.segment = packet_segment;
    descriptor_data.payload_invalid = packet_invalid;
    descriptor_data.frame_start = packet_frame_start;
    descriptor_data.offset = packet_offset;
  end

  // Resynchronization, for the playout's realignment
  always_ff @(posedge clk) begin
    if (reset) begin
      resync_valid <= 1'b0;
    end else begin
      resync_valid <= decision_packet && resync;
    end
    resync_flow <= decision_flow;
  end

  // Flush engine start
  assign flush_start = (decision_packet && resync) || op_commit;
  assign flush_flow = decision_flow;
  assign flush_mask = decision_snapshot;
  assign flush_disable = !decision_packet;

  // Events
  logic end_good;

  assign end_good = end_now && !end_bad;

  always_comb begin
    event_pulse = '0;
    event_pulse[EV_ACCEPTED] = end_good && packet_outcome_accepted;
    event_pulse[EV_DUPLICATE] = end_good && packet_outcome_duplicate;
    event_pulse[EV_LATE] = end_good && packet_outcome_late;
    event_pulse[EV_AHEAD] = end_good && packet_outcome_ahead;
    event_pulse[EV_POOL_EMPTY] = end_good && packet_outcome_pool;
    event_pulse[EV_UNKNOWN_LABEL] = end_good && packet_outcome_unknown;
    event_pulse[EV_DISABLED_FLOW] = end_good && packet_outcome_disabled;
    event_pulse[EV_MISORDER] = end_good && packet_outcome_misorder;
    event_pulse[EV_REMOTE] = end_good && packet_outcome_accepted && packet_remote;
    event_pulse[EV_RESYNC] = decision_packet && resync;
  end

  //--------------------------------------------------------------------------
  // Assertions
  //--------------------------------------------------------------------------

  // The loop closes in two cycles: a packet in loop cycle 1 sees what the packet before it, in
  // loop cycle 2 one cycle earlier, wrote to the same flow.
  loop_sees_accept: assert property (@(posedge clk) disable iff (reset)
    loop1_packet && $past(decision_packet && accept) && select == $past(decision_vector)
    |-> select_accepted[$past(decision_sequence[3:0])] && select_started);

  loop_sees_base: assert property (@(posedge clk) disable iff (reset)
    loop1_packet && $past(decision_packet && write_base) && select == $past(decision_vector)
    |-> select_base == $past(decision_sequence));

  // Headers of the loop are at least two cycles apart, and the playout never advances a flow in it
  loop_spacing: assert property (@(posedge clk) disable iff (reset)
    loop1_packet |-> !loop2_packet && !loop2_op);

  advance_outside_loop: assert property (@(posedge clk) disable iff (reset)
    advance_valid |-> !flow_in_loop[advance_flow]);

  // Decision, rollback and the ready point of the packet in flight never meet
  single_writer: assert property (@(posedge clk) disable iff (reset)
    $onehot0({decision_packet, rollback_now, ready_now}));

  // The ready point finds its slot accepted
  ready_on_accepted: assert property (@(posedge clk) disable iff (reset)
    ready_now |-> |(packet_vector & select_flow_accepted(packet_slot)));

  // A rollback never meets an advance of its flow, so it writes its span as it is
  rollback_without_advance: assert property (@(posedge clk) disable iff (reset)
    rollback_now |-> !packet_advance);

  take_when_available: assert property (@(posedge clk) disable iff (reset)
    segment_take |-> decision_segment_valid);

  flush_when_idle: assert property (@(posedge clk) disable iff (reset)
    flush_start |-> !flush_busy);

  function automatic logic [FLOWS-1:0] select_flow_accepted(input logic [3:0] slot);
    for (int f = 0; f < FLOWS; f++) begin
      select_flow_accepted[f] = state_accepted[f][slot];
    end
  endfunction

endmodule
