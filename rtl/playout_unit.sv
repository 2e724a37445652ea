// Playout unit
// The scheduler picks a flow whose base can be played or declared lost, and a commit advances
// that flow, reads its descriptor and starts the context update. A played segment's four
// payload words are read two cycles apart and each return gives two ODU words, while a lost or
// invalid segment becomes eight generated AIS words. Segments reach the egress in commit order,
// one at a time, and a new commit waits until the previous segment has left the pending slot.
module playout_unit
  import minehead_pkg::*;
#(
  parameter int FLOWS = 64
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
  output logic                  advance_valid,
  output logic [5:0]            advance_flow,
  output logic                  advance_lost,
  input  logic                  resync_valid,
  input  logic [5:0]            resync_flow,
  output logic                  resync_ready,

  // Register file
  input  logic [FLOWS-1:0][3:0] flow_depth,
  input  logic                  context_read_valid,
  input  logic [5:0]            context_read_flow,
  output logic                  context_read_done,
  output logic [31:0]           context_lost,
  output logic [31:0]           context_ais,
  output logic [31:0]           context_played,
  input  logic                  context_clear_valid,
  input  logic [5:0]            context_clear_flow,
  output logic                  context_clear_done,
  output logic                  context_ready,
  output logic [EVENT_COUNT-1:0] event_pulse,

  // Buffer manager
  output logic                  desc_read_valid,
  output logic [5:0]            desc_read_flow,
  output logic [3:0]            desc_read_slot,
  input  logic                  desc_read_accept,
  input  logic                  desc_return_valid,
  input  descriptor_t           desc_return_data,
  output logic                  payload_read_valid,
  output logic [1:0]            payload_read_bank,
  output logic [7:0]            payload_read_segment,
  input  logic                  payload_read_accept,
  input  logic                  payload_return_valid,
  input  logic [255:0]          payload_return_data,
  output logic                  free_valid,
  output logic [7:0]            free_segment,
  input  logic                  pool_low,

  // Egress
  input  logic                  segment_room,
  output logic                  write_valid,
  output logic                  write_first,
  output logic [127:0]          write_data,
  output logic [5:0]            write_flow,
  output logic                  write_ais,
  output logic                  write_sof,
  output logic [2:0]            write_sof_word,
  output logic [3:0]            write_sof_lane,
  output logic                  write_mfs
);

  typedef struct packed {
    logic [5:0] flow;
    logic       sof;
    logic [2:0] sof_word;
    logic [3:0] sof_lane;
    logic       mfs;
    logic [7:0] segment;
  } sideband_t;

  // Scheduler
  logic pick_valid;
  logic pick_holds;
  logic [5:0] pick_flow;
  logic pick_lost;
  logic [3:0] pick_slot;
  logic commit;

  // Context update
  logic context_idle;
  logic register_access;
  logic join_now;
  logic join_played;
  logic [7:0] join_segment;
  logic job_valid;
  logic [5:0] job_flow;
  logic job_ais;
  logic job_invalid;
  logic [7:0] job_segment;
  logic job_sof;
  logic [2:0] job_sof_word;
  logic [3:0] job_sof_lane;
  logic job_mfs;
  logic job_marker_valid;
  logic signed [8:0] job_marker_byte;
  logic [7:0] job_marker_mfas;

  // Descriptor request
  logic desc_waiting;
  logic [5:0] desc_wait_flow;
  logic [3:0] desc_wait_slot;

  // Pending segment
  logic pending_valid;
  logic pending_real;
  logic pending_invalid;
  logic [7:0] pending_segment;
  logic [5:0] pending_flow;
  logic pending_sof;
  logic [2:0] pending_sof_word;
  logic [3:0] pending_sof_lane;
  logic pending_mfs;
  logic pending_marker_valid;
  logic signed [8:0] pending_marker_byte;
  logic [7:0] pending_marker_mfas;

  // Payload reads
  logic read_active;
  logic [1:0] read_word;
  logic [7:0] read_segment;
  logic read_spacing;
  logic read_direct;
  logic read_queued;
  logic read_start;
  logic [7:0] start_segment;
  logic read_taken;
  logic job_reading;
  logic [2:0] outstanding;

  // AIS words
  logic ais_start;
  logic ais_active;
  logic ais_last;
  logic [2:0] ais_word;
  logic signed [8:0] ais_marker_lane;
  logic ais_marker_valid;
  logic [7:0] ais_marker_mfas;
  logic [5:0] ais_flow;
  logic ais_sof;
  logic [2:0] ais_sof_word;
  logic [3:0] ais_sof_lane;
  logic ais_mfs;
  logic [127:0] ais_data;

  // Payload returns
  logic [1:0] return_word;
  logic return_last;
  sideband_t sideband_entry [4];
  sideband_t sideband_head;
  logic [1:0] sideband_write;
  logic [1:0] sideband_read;
  logic [2:0] sideband_count;
  logic sideband_push;

  // Word register for the low half of a payload word and for AIS words
  logic port_valid;
  logic port_first;
  logic [127:0] port_data;
  logic [5:0] port_flow;
  logic port_ais;
  logic port_sof;
  logic [2:0] port_sof_word;
  logic [3:0] port_sof_lane;
  logic port_mfs;

  logic played_pulse;
  logic ais_pulse;

  playout_scheduler #(
    .FLOWS (FLOWS)
  ) u_scheduler (
    .clk                (clk),
    .reset              (reset),
    .flow_started       (flow_started),
    .flow_base_slot     (flow_base_slot),
    .flow_base_accepted (flow_base_accepted),
    .flow_base_ready    (flow_base_ready),
    .flow_span          (flow_span),
    .flow_catchup       (flow_catchup),
    .flow_in_loop       (flow_in_loop),
    .flow_depth         (flow_depth),
    .pool_low           (pool_low),
    .commit             (commit),
    .pick_valid         (pick_valid),
    .pick_holds         (pick_holds),
    .pick_flow          (pick_flow),
    .pick_lost          (pick_lost),
    .pick_slot          (pick_slot)
  );

  // Commit
  assign commit = pick_holds & context_ready & context_idle & ~register_access & ~pending_valid & segment_room;
  assign advance_valid = commit;
  assign advance_flow = pick_flow;
  assign advance_lost = pick_lost;

  playout_context u_context (
    .clk                 (clk),
    .reset               (reset),
    .pick_valid          (pick_valid),
    .pick_flow           (pick_flow),
    .commit              (commit),
    .commit_lost         (pick_lost),
    .idle                (context_idle),
    .register_access     (register_access),
    .context_ready       (context_ready),
    .desc_return_valid   (desc_return_valid),
    .desc_return_data    (desc_return_data),
    .join_now            (join_now),
    .join_played         (join_played),
    .join_segment        (join_segment),
    .job_valid           (job_valid),
    .job_flow            (job_flow),
    .job_ais             (job_ais),
    .job_invalid         (job_invalid),
    .job_segment         (job_segment),
    .job_sof             (job_sof),
    .job_sof_word        (job_sof_word),
    .job_sof_lane        (job_sof_lane),
    .job_mfs             (job_mfs),
    .job_marker_valid    (job_marker_valid),
    .job_marker_byte     (job_marker_byte),
    .job_marker_mfas     (job_marker_mfas),
    .context_read_valid  (context_read_valid),
    .context_read_flow   (context_read_flow),
    .context_read_done   (context_read_done),
    .context_lost        (context_lost),
    .context_ais         (context_ais),
    .context_played      (context_played),
    .context_clear_valid (context_clear_valid),
    .context_clear_flow  (context_clear_flow),
    .context_clear_done  (context_clear_done),
    .resync_valid        (resync_valid),
    .resync_flow         (resync_flow),
    .resync_ready        (resync_ready)
  );

  // Descriptor request, held until accepted
  assign desc_read_valid = (commit & ~pick_lost) | desc_waiting;
  assign desc_read_flow = desc_waiting ? desc_wait_flow : pick_flow;
  assign desc_read_slot = desc_waiting ? desc_wait_slot : pick_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_waiting <= 1'b0;
    end
    else begin
      desc_waiting <= desc_read_valid & ~desc_read_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      desc_wait_flow <= pick_flow;
      desc_wait_slot <= pick_slot;
    end
  end

  // Payload reads. The first read may start in the context update's own cycle when nothing
  // else is queued, which saves two cycles on an idle unit. Reads are spaced two cycles apart
  // so that every return can leave its low half in the word register.
  assign read_direct = join_now & join_played & ~read_active & ~ais_active & ~pending_valid & ~read_spacing;
  assign read_queued = pending_valid & pending_real & ~read_active & ~ais_active & ~read_spacing;
  assign read_start = read_direct | read_queued;
  assign start_segment = read_direct ? join_segment : pending_segment;

  assign payload_read_valid = read_start | (read_active & ~read_spacing);
  assign payload_read_bank = read_active ? read_word : 2'd0;
  assign payload_read_segment = read_active ? read_segment : start_segment;
  assign read_taken = payload_read_valid & payload_read_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_word <= '0;
      read_spacing <= 1'b0;
      outstanding <= '0;
    end
    else begin
      read_spacing <= read_taken;
      outstanding <= outstanding + 3'(read_taken) - 3'(payload_return_valid);
      if (read_start) begin
        read_active <= 1'b1;
        read_word <= read_taken ? 2'd1 : 2'd0;
      end
      else if (read_taken) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_segment <= start_segment;
    end
  end

  // A segment whose reads started in its update cycle skips the pending slot
  always_ff @(posedge clk) begin
    if (reset) begin
      job_reading <= 1'b0;
    end
    else if (read_direct) begin
      job_reading <= 1'b1;
    end
    else if (job_valid) begin
      job_reading <= 1'b0;
    end
  end

  // Pending slot
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end
    else if (job_valid & (job_ais | ~job_reading)) begin
      pending_valid <= 1'b1;
    end
    else if (read_queued | ais_start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_segment <= '0;
    end
    else if (job_valid) begin
      pending_segment <= job_segment;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      pending_real <= ~job_ais;
      pending_invalid <= job_invalid;
      pending_flow <= job_flow;
      pending_sof <= job_sof;
      pending_sof_word <= job_sof_word;
      pending_sof_lane <= job_sof_lane;
      pending_mfs <= job_mfs;
      pending_marker_valid <= job_marker_valid;
      pending_marker_byte <= job_marker_byte;
      pending_marker_mfas <= job_marker_mfas;
    end
  end

  // AIS words, after every earlier payload word has returned
  assign ais_last = ais_active & (ais_word == 3'd7);
  assign ais_start = pending_valid & ~pending_real & ~read_active & (outstanding == 3'd0) & ~payload_return_valid
                   & (~ais_active | ais_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      ais_active <= 1'b0;
      ais_word <= '0;
    end
    else if (ais_start) begin
      ais_active <= 1'b1;
      ais_word <= '0;
    end
    else if (ais_active) begin
      ais_word <= ais_word + 3'd1;
      if (ais_last) begin
        ais_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ais_start) begin
      ais_marker_lane <= pending_marker_byte;
      ais_marker_valid <= pending_marker_valid;
      ais_marker_mfas <= pending_marker_mfas;
      ais_flow <= pending_flow;
      ais_sof <= pending_sof;
      ais_sof_word <= pending_sof_word;
      ais_sof_lane <= pending_sof_lane;
      ais_mfs <= pending_mfs;
    end
    else if (ais_active) begin
      ais_marker_lane <= ais_marker_lane - 9'sd16;
    end
  end

  playout_ais_word u_ais_word (
    .marker_valid (ais_marker_valid),
    .marker_lane  (ais_marker_lane),
    .marker_mfas  (ais_marker_mfas),
    .data         (ais_data)
  );

  // Sideband of played segments, in commit order
  assign sideband_push = job_valid & ~job_ais;
  assign sideband_head = sideband_entry[sideband_read];
  assign return_last = payload_return_valid & (return_word == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      sideband_write <= '0;
      sideband_read <= '0;
      sideband_count <= '0;
      return_word <= '0;
    end
    else begin
      if (sideband_push) begin
        sideband_write <= sideband_write + 2'd1;
      end
      if (return_last) begin
        sideband_read <= sideband_read + 2'd1;
      end
      sideband_count <= sideband_count + 3'(sideband_push) - 3'(return_last);
      if (payload_return_valid) begin
        return_word <= return_word + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sideband_push) begin
      sideband_entry[sideband_write] <= '{
        flow:     job_flow,
        sof:      job_sof,
        sof_word: job_sof_word,
        sof_lane: job_sof_lane,
        mfs:      job_mfs,
        segment:  job_segment
      };
    end
  end

  // Word register
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= payload_return_valid | ais_active;
    end
  end

  // Sideband flops are reset so that the egress never sees an unknown marker
  always_ff @(posedge clk) begin
    if (reset) begin
      port_first <= 1'b0;
      port_flow <= '0;
      port_ais <= 1'b0;
      port_sof <= 1'b0;
      port_sof_word <= '0;
      port_sof_lane <= '0;
      port_mfs <= 1'b0;
    end
    else if (payload_return_valid) begin
      port_first <= 1'b0;
    end
    else if (ais_active) begin
      port_first <= (ais_word == 3'd0);
      port_flow <= ais_flow;
      port_ais <= 1'b1;
      port_sof <= ais_sof;
      port_sof_word <= ais_sof_word;
      port_sof_lane <= ais_sof_lane;
      port_mfs <= ais_mfs;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_return_valid) begin
      port_data <= payload_return_data[127:0];
    end
    else if (ais_active) begin
      port_data <= ais_data;
    end
  end

  // Egress write port. The high half of a payload word goes out in its return cycle.
  assign write_valid = payload_return_valid | port_valid;
  assign write_first = payload_return_valid ? (return_word == 2'd0) : port_first;
  assign write_data = payload_return_valid ? payload_return_data[255:128] : port_data;
  assign write_flow = payload_return_valid ? sideband_head.flow : port_flow;
  assign write_ais = payload_return_valid ? 1'b0 : port_ais;
  assign write_sof = payload_return_valid ? sideband_head.sof : port_sof;
  assign write_sof_word = payload_return_valid ? sideband_head.sof_word : port_sof_word;
  assign write_sof_lane = payload_return_valid ? sideband_head.sof_lane : port_sof_lane;
  assign write_mfs = payload_return_valid ? sideband_head.mfs : port_mfs;

  // Segment release
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end
    else begin
      free_valid <= return_last | (ais_start & pending_invalid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_segment <= '0;
    end
    else if (return_last) begin
      free_segment <= sideband_head.segment;
    end
    else if (ais_start) begin
      free_segment <= pending_segment;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      played_pulse <= 1'b0;
      ais_pulse <= 1'b0;
    end
    else begin
      played_pulse <= write_valid & write_first;
      ais_pulse <= write_valid & write_first & write_ais;
    end
  end

  always_comb begin
    event_pulse = '0;
    event_pulse[EV_PLAYED] = played_pulse;
    event_pulse[EV_AIS] = ais_pulse;
  end

  // Contract checks
  advance_outside_loop: assert property (@(posedge clk) disable iff (reset)
    advance_valid |-> flow_started[advance_flow] && !flow_in_loop[advance_flow]);
  lost_never_accepted: assert property (@(posedge clk) disable iff (reset)
    advance_valid && advance_lost |-> !flow_base_accepted[advance_flow]);
  played_only_ready: assert property (@(posedge clk) disable iff (reset)
    advance_valid && !advance_lost |-> flow_base_accepted[advance_flow] && flow_base_ready[advance_flow]);

  // Returns come at most every other cycle, and a played segment's sideband is there first
  return_spacing: assert property (@(posedge clk) disable iff (reset)
    payload_return_valid |-> !port_valid && (outstanding != 3'd0));
  return_has_sideband: assert property (@(posedge clk) disable iff (reset)
    payload_return_valid && (return_word == 2'd0) |-> (sideband_count != 3'd0));
  descriptor_expected: assert property (@(posedge clk) disable iff (reset)
    desc_return_valid |-> !context_idle);

endmodule
