// Wait of a register access on the context macro, around the playout unit
module playout_wait_props
  import minehead_pkg::*;
#(
  parameter int FLOWS = 44,
  parameter int BOUND = 31,
  parameter bit PICKS_HOLD = 1'b0,
  parameter int RESYNC_GAP = 0,
  parameter bit PACKET_LOOP = 1'b0,
  parameter int HEADER_GAP = 2
) (
  input  logic                  clk,
  input  logic                  reset,

  // Sequence unit
  input  logic [FLOWS-1:0]      flow_started,
  input  logic [FLOWS-1:0][3:0] flow_base_slot,
  input  logic [FLOWS-1:0]      flow_base_accepted,
  input  logic [FLOWS-1:0]      flow_base_ready,
  input  logic [FLOWS-1:0][4:0] flow_span,
  input  logic [FLOWS-1:0]      flow_catchup,
  input  logic [FLOWS-1:0]      flow_in_loop,
  input  logic                  resync_valid,
  input  logic [5:0]            resync_flow,

  // Register file
  input  logic [FLOWS-1:0][3:0] flow_depth,
  input  logic                  context_read_valid,
  input  logic [5:0]            context_read_flow,
  input  logic                  context_clear_valid,
  input  logic [5:0]            context_clear_flow,

  // Buffer manager
  input  logic                  desc_read_accept,
  input  logic                  desc_return_valid,
  input  descriptor_t           desc_return_data,
  input  logic                  payload_read_accept,
  input  logic                  payload_return_valid,
  input  logic [255:0]          payload_return_data,
  input  logic                  pool_low,

  // Egress
  input  logic                  segment_room,

  // Packet in stage 2, for the sequence loop model
  input  logic                  header_valid,
  input  logic [5:0]            header_flow
);

  logic pick_open;
  logic pick_holds;
  logic advance_valid;
  logic [5:0] advance_flow;
  logic advance_lost;
  logic resync_ready;
  logic context_read_done;
  logic [31:0] context_lost;
  logic [31:0] context_ais;
  logic [31:0] context_played;
  logic context_clear_done;
  logic context_ready;
  logic [EVENT_COUNT-1:0] event_pulse;
  logic desc_read_valid;
  logic [5:0] desc_read_flow;
  logic [3:0] desc_read_slot;
  logic payload_read_valid;
  logic [1:0] payload_read_bank;
  logic [7:0] payload_read_segment;
  logic free_valid;
  logic [7:0] free_segment;
  logic write_valid;
  logic write_first;
  logic [127:0] write_data;
  logic [5:0] write_flow;
  logic write_ais;
  logic write_sof;
  logic [2:0] write_sof_word;
  logic [3:0] write_sof_lane;
  logic write_mfs;

  // The unit is read on its own at FLOWS = 44, with pick_open and pick_holds brought out as ports
  playout_unit u_playout (
    .pick_open            (pick_open),
    .pick_holds           (pick_holds),
    .clk                  (clk),
    .reset                (reset),
    .flow_started         (flow_started),
    .flow_base_slot       (flow_base_slot),
    .flow_base_accepted   (flow_base_accepted),
    .flow_base_ready      (flow_base_ready),
    .flow_span            (flow_span),
    .flow_catchup         (flow_catchup),
    .flow_in_loop         (flow_in_loop),
    .advance_valid        (advance_valid),
    .advance_flow         (advance_flow),
    .advance_lost         (advance_lost),
    .resync_valid         (resync_valid),
    .resync_flow          (resync_flow),
    .resync_ready         (resync_ready),
    .flow_depth           (flow_depth),
    .context_read_valid   (context_read_valid),
    .context_read_flow    (context_read_flow),
    .context_read_done    (context_read_done),
    .context_lost         (context_lost),
    .context_ais          (context_ais),
    .context_played       (context_played),
    .context_clear_valid  (context_clear_valid),
    .context_clear_flow   (context_clear_flow),
    .context_clear_done   (context_clear_done),
    .context_ready        (context_ready),
    .event_pulse          (event_pulse),
    .desc_read_valid      (desc_read_valid),
    .desc_read_flow       (desc_read_flow),
    .desc_read_slot       (desc_read_slot),
    .desc_read_accept     (desc_read_accept),
    .desc_return_valid    (desc_return_valid),
    .desc_return_data     (desc_return_data),
    .payload_read_valid   (payload_read_valid),
    .payload_read_bank    (payload_read_bank),
    .payload_read_segment (payload_read_segment),
    .payload_read_accept  (payload_read_accept),
    .payload_return_valid (payload_return_valid),
    .payload_return_data  (payload_return_data),
    .free_valid           (free_valid),
    .free_segment         (free_segment),
    .pool_low             (pool_low),
    .segment_room         (segment_room),
    .write_valid          (write_valid),
    .write_first          (write_first),
    .write_data           (write_data),
    .write_flow           (write_flow),
    .write_ais            (write_ais),
    .write_sof            (write_sof),
    .write_sof_word       (write_sof_word),
    .write_sof_lane       (write_sof_lane),
    .write_mfs            (write_mfs)
  );

  // Past values
  logic past_valid = 1'b0;
  logic past_reset;
  logic past_read_valid;
  logic past_read_done;
  logic past_clear_valid;
  logic past_clear_done;
  logic past_resync_valid;
  logic past_resync_ready;
  logic past_desc_lost;
  logic [1:0] desc_taken;
  logic [1:0] payload_taken;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_reset <= reset;
    past_read_valid <= context_read_valid;
    past_read_done <= context_read_done;
    past_clear_valid <= context_clear_valid;
    past_clear_done <= context_clear_done;
    past_resync_valid <= resync_valid;
    past_resync_ready <= resync_ready;
    past_desc_lost <= desc_read_valid & ~desc_read_accept;
    if (reset) begin
      desc_taken <= '0;
      payload_taken <= '0;
    end
    else begin
      desc_taken <= {desc_taken[0], desc_read_valid & desc_read_accept};
      payload_taken <= {payload_taken[0], payload_read_valid & payload_read_accept};
    end
  end

  // One reset cycle at the start
  always_comb begin
    assume (reset == ~past_valid);
  end

  // Register file
  // The register file carries one access at a time (its state machine: a read in CONTEXT_READ, a
  // clear in CONTEXT_CLEAR). It takes an access only while context_ready is high (state IDLE), and
  // context_ready falls only at reset, which also clears both requests. Each request rises in EXECUTE,
  // is held until its done pulse and falls in the cycle after it.
  always_comb begin
    if (past_valid) begin
      assume (~(context_read_valid & context_clear_valid));
      assume (~context_read_valid | context_ready);
      assume (~context_clear_valid | context_ready);
      if (~past_reset & past_read_valid & ~past_read_done) begin
        assume (context_read_valid);
      end
      if (~past_reset & past_read_done) begin
        assume (~context_read_valid);
      end
      if (~past_reset & past_clear_valid & ~past_clear_done) begin
        assume (context_clear_valid);
      end
      if (~past_reset & past_clear_done) begin
        assume (~context_clear_valid);
      end
    end
  end

  // Sequence unit
  // A resynchronization is decided only while resync_ready is high (sequence unit, signal resync), and
  // resync_valid is that decision registered. The decision also starts the flush engine, whose busy
  // flag then blocks a second one in the next cycle. Every other output of the sequence unit is free.
  always_comb begin
    if (past_valid & ~past_reset) begin
      if (resync_valid) begin
        assume (past_resync_ready & ~past_resync_valid);
      end
    end
  end

  // Buffer manager
  // A descriptor returns two cycles after its read is accepted (buffer manager, window_read_playout and
  // desc_return_valid). A read is refused only in a cycle with a window write, and window writes are
  // never in two cycles running, so a read loses at most once in a row (buffer manager, check
  // desc_read_wait_one). A payload word returns two cycles after its read is accepted (buffer manager,
  // payload_read_first and payload_return_valid). Payload reads may be refused for any number of cycles.
  always_comb begin
    if (past_valid & ~past_reset) begin
      assume (desc_return_valid == desc_taken[1]);
      assume (payload_return_valid == payload_taken[1]);
      if (past_desc_lost) begin
        assume (desc_read_accept);
      end
    end
  end

  // Conditions of the bounded wait, which no neighbour guarantees. Every open pick commits, that is,
  // the picked flow's base still holds two cycles after its request (PICKS_HOLD). A stream of short
  // packets for two due flows breaks this and holds every access back (task packets).
  // Resynchronizations come at least RESYNC_GAP cycles apart. Flows preloaded with seven far jumps
  // can resynchronize every fourth cycle, one after the other, and each realignment goes ahead of a
  // register access.
  logic [7:0] resync_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      resync_age <= '1;
    end
    else if (resync_valid) begin
      resync_age <= '0;
    end
    else if (resync_age != '1) begin
      resync_age <= resync_age + 8'd1;
    end
  end

  generate
    if (PICKS_HOLD) begin : g_picks_hold
      always_comb begin
        if (past_valid & ~reset & pick_open) begin
          assume (pick_holds);
        end
      end
    end

    if (RESYNC_GAP > 0) begin : g_resync_gap
      always_comb begin
        if (past_valid & ~reset & resync_valid) begin
          assume (resync_age >= 8'(RESYNC_GAP - 1));
        end
      end
    end
  endgenerate

  // Sequence loop model, to look for a starvation that the sequence unit can give. Headers reach stage 2
  // at least HEADER_GAP cycles apart, and HEADER_GAP may be as low as 2, since a packet ends on its
  // second word at the earliest (packet receiver). A header names one flow (label table: the
  // lowest-numbered enabled match), which is in the loop in the next two cycles (sequence unit,
  // in_loop_next). The flows' window state, their depths and the pool's low flag stay as they are, so
  // no commit may happen, and no flush or resynchronization runs.
  logic [1:0] header_seen;
  logic [1:0][5:0] header_seen_flow;
  logic [FLOWS-1:0] loop_vector;

  logic [3:0] header_age;

  always_ff @(posedge clk) begin
    header_seen <= {header_seen[0], header_valid & ~reset};
    header_seen_flow <= {header_seen_flow[0], header_flow};
    if (reset) begin
      header_age <= '1;
    end
    else if (header_valid) begin
      header_age <= '0;
    end
    else if (header_age != '1) begin
      header_age <= header_age + 4'd1;
    end
  end

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      loop_vector[f] = (header_seen[0] & (header_seen_flow[0] == 6'(f)))
                       | (header_seen[1] & (header_seen_flow[1] == 6'(f)));
    end
  end

  generate
    if (PACKET_LOOP) begin : g_packet_loop
      logic [FLOWS-1:0] past_started;
      logic [FLOWS-1:0][3:0] past_base_slot;
      logic [FLOWS-1:0] past_base_accepted;
      logic [FLOWS-1:0] past_base_ready;
      logic [FLOWS-1:0][4:0] past_span;
      logic [FLOWS-1:0] past_catchup;
      logic [FLOWS-1:0][3:0] past_depth;
      logic past_pool_low;

      always_ff @(posedge clk) begin
        past_started <= flow_started;
        past_base_slot <= flow_base_slot;
        past_base_accepted <= flow_base_accepted;
        past_base_ready <= flow_base_ready;
        past_span <= flow_span;
        past_catchup <= flow_catchup;
        past_depth <= flow_depth;
        past_pool_low <= pool_low;
      end

      always_comb begin
        if (past_valid) begin
          assume (~header_valid | (header_age >= 4'(HEADER_GAP - 1)));
          assume (header_flow < 6'(FLOWS));
          assume (flow_in_loop == loop_vector);
          assume (~resync_valid);
          assume (~advance_valid);
        end
        if (past_valid & ~past_reset) begin
          assume (flow_started == past_started);
          assume (flow_base_slot == past_base_slot);
          assume (flow_base_accepted == past_base_accepted);
          assume (flow_base_ready == past_base_ready);
          assume (flow_span == past_span);
          assume (flow_catchup == past_catchup);
          assume (flow_depth == past_depth);
          assume (pool_low == past_pool_low);
        end
      end
    end
  endgenerate

  // Bounded wait
  logic [7:0] wait_count;
  logic waiting;

  assign waiting = (context_read_valid & ~context_read_done) | (context_clear_valid & ~context_clear_done);

  always_ff @(posedge clk) begin
    if (reset | ~waiting) begin
      wait_count <= '0;
    end
    else if (wait_count != '1) begin
      wait_count <= wait_count + 8'd1;
    end
  end

  always_comb begin
    if (past_valid & ~reset) begin
      bounded_wait: assert (~waiting | (wait_count < 8'(BOUND)));
    end
  end

  // Accesses served after a wait behind the playout
  logic commit_seen;

  always_ff @(posedge clk) begin
    if (reset | ~waiting) begin
      commit_seen <= 1'b0;
    end
    else begin
      commit_seen <= commit_seen | advance_valid;
    end
  end

  always_comb begin
    if (past_valid & ~reset) begin
      read_served: cover (context_read_done & commit_seen);
      clear_served: cover (context_clear_done & commit_seen);
      read_served_late: cover (context_read_done & commit_seen & (wait_count > 8'(BOUND / 2)));
    end
  end

endmodule

// Context macro wrapper. The entry's contents never steer the playout's control, only the values it
// writes, so the macro is replaced by one whose read data is free in every cycle.
module sram_context (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  (* anyseq *) logic [255:0] free_data;

  assign read_data = free_data;

endmodule
