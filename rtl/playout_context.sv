// Playout context
// The context macro holds one entry per flow: frame position, multiframe count, aligned flag and
// the lost, AIS and played counters. A committed segment reads its flow's entry, waits for the
// descriptor when the base was played, works out the segment's frame markers and the next
// entry, and writes the entry back, so updates are strictly one at a time. A resynchronized
// flow's entry loses its alignment in a read-modify-write before any further update. The
// register file's counter reads and entry clears use the macro only between updates, and after
// reset we clear all 64 entries before context_ready rises.
module playout_context
  import minehead_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // Pick and commit
  input  logic              pick_valid,
  input  logic [5:0]        pick_flow,
  input  logic              commit,
  input  logic              commit_lost,
  output logic              idle,
  output logic              register_access,
  output logic              context_ready,

  // Descriptor of the committed segment
  input  logic              desc_return_valid,
  input  descriptor_t       desc_return_data,

  // Update in this cycle, for a payload read that starts at once
  output logic              join_now,
  output logic              join_played,
  output logic [7:0]        join_segment,

  // Segment description, one pulse per committed segment
  output logic              job_valid,
  output logic [5:0]        job_flow,
  output logic              job_ais,
  output logic              job_invalid,
  output logic [7:0]        job_segment,
  output logic              job_sof,
  output logic [2:0]        job_sof_word,
  output logic [3:0]        job_sof_lane,
  output logic              job_mfs,
  output logic              job_marker_valid,
  output logic signed [8:0] job_marker_byte,
  output logic [7:0]        job_marker_mfas,

  // Register file
  input  logic              context_read_valid,
  input  logic [5:0]        context_read_flow,
  output logic              context_read_done,
  output logic [31:0]       context_lost,
  output logic [31:0]       context_ais,
  output logic [31:0]       context_played,
  input  logic              context_clear_valid,
  input  logic [5:0]        context_clear_flow,
  output logic              context_clear_done,

  // Resynchronized flow
  input  logic              resync_valid,
  input  logic [5:0]        resync_flow,
  output logic              resync_ready
);

  typedef enum logic [2:0] {
    WALK,
    IDLE,
    FETCH,
    JOIN,
    STORE,
    COUNT,
    REALIGN
  } state_t;

  state_t state;
  logic [5:0] walk_address;
  logic [5:0] update_flow;
  logic update_lost;
  logic have_descriptor;
  descriptor_t descriptor;
  descriptor_t descriptor_now;

  // Entry fields
  logic [13:0] position;
  logic [7:0] multiframe;
  logic aligned;
  logic [31:0] lost_count;
  logic [31:0] ais_count;
  logic [31:0] played_count;

  logic realign_pending;
  logic [5:0] realign_flow;
  logic realign_serve;
  logic clear_serve;
  logic read_serve;
  logic macro_enable;
  logic macro_write;
  logic macro_zero;
  logic [5:0] macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;

  logic segment_ais;
  logic segment_invalid;
  logic pointer_valid;
  logic aligned_next;
  logic [13:0] position_now;
  logic frame_here;
  logic frame_tail;
  logic [7:0] frame_mfas;
  logic [13:0] position_next;
  logic [7:0] multiframe_next;
  logic [13:0] tail_offset;
  logic join_ready;

  // Realignment first, then the register file, between updates only
  assign realign_serve = (state == IDLE) & realign_pending;
  assign clear_serve = (state == IDLE) & ~realign_pending & context_clear_valid & ~context_clear_done;
  assign read_serve = (state == IDLE) & ~realign_pending & context_read_valid & ~context_read_done
                      & ~clear_serve;
  assign register_access = realign_serve | clear_serve | read_serve;
  assign idle = (state == IDLE);
  assign resync_ready = ~realign_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      realign_pending <= 1'b0;
    end
    else if (resync_valid) begin
      realign_pending <= 1'b1;
    end
    else if (realign_serve) begin
      realign_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resync_valid) begin
      realign_flow <= resync_flow;
    end
  end

  // Macro port. The pick's entry is read ahead of the commit, so the enable never waits for
  // the commit check.
  always_comb begin
    macro_enable = 1'b0;
    macro_write = 1'b0;
    macro_zero = 1'b1;
    macro_address = pick_flow;
    case (state)
      WALK: begin
        macro_enable = 1'b1;
        macro_write = 1'b1;
        macro_address = walk_address;
      end
      STORE: begin
        macro_enable = 1'b1;
        macro_write = 1'b1;
        macro_zero = 1'b0;
        macro_address = update_flow;
      end
      IDLE: begin
        if (realign_serve) begin
          macro_enable = 1'b1;
          macro_address = realign_flow;
        end
        else if (clear_serve) begin
          macro_enable = 1'b1;
          macro_write = 1'b1;
          macro_address = context_clear_flow;
        end
        else if (read_serve) begin
          macro_enable = 1'b1;
          macro_address = context_read_flow;
        end
        else begin
          macro_enable = pick_valid;
        end
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    macro_write_data = '0;
    if (~macro_zero) begin
      macro_write_data[13:0] = position;
      macro_write_data[21:14] = multiframe;
      macro_write_data[22] = aligned;
      macro_write_data[63:32] = lost_count;
      macro_write_data[95:64] = ais_count;
      macro_write_data[127:96] = played_count;
    end
  end

  sram_context u_context (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // Segment markers and next entry
  // The descriptor is used in its return cycle, so that a played segment's markers are ready
  // before its first payload word, which can return two cycles later.
  assign descriptor_now = have_descriptor ? descriptor : desc_return_data;
  assign segment_ais = update_lost | descriptor_now.payload_invalid;
  assign segment_invalid = ~update_lost & descriptor_now.payload_invalid;
  assign pointer_valid = ~segment_ais & descriptor_now.frame_start;
  assign aligned_next = aligned | pointer_valid;
  assign position_now = pointer_valid ? {7'd0, descriptor_now.offset} : position;
  assign frame_here = (position_now[13:7] == 7'd0);
  assign frame_tail = (position_now >= 14'(FRAME_BYTES - 6));
  assign frame_mfas = (pointer_valid & descriptor_now.mfas_valid) ? descriptor_now.mfas : multiframe;
  assign position_next = frame_here ? position_now + 14'(FRAME_BYTES - 128) : position_now - 14'd128;
  assign multiframe_next = (aligned_next & frame_here) ? frame_mfas + 8'd1 : multiframe;
  assign tail_offset = position_now - 14'(FRAME_BYTES);
  assign join_ready = update_lost | have_descriptor | desc_return_valid;
  assign join_now = (state == JOIN) & join_ready;
  assign join_played = ~segment_ais;
  assign join_segment = descriptor_now.segment;

  // Update sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WALK;
      walk_address <= '0;
      context_ready <= 1'b0;
      context_read_done <= 1'b0;
      context_clear_done <= 1'b0;
      job_valid <= 1'b0;
    end
    else begin
      context_read_done <= 1'b0;
      context_clear_done <= clear_serve;
      job_valid <= 1'b0;
      case (state)
        WALK: begin
          walk_address <= walk_address + 6'd1;
          if (walk_address == 6'd63) begin
            state <= IDLE;
            context_ready <= 1'b1;
          end
        end
        IDLE: begin
          if (realign_serve) begin
            state <= REALIGN;
          end
          else if (read_serve) begin
            state <= COUNT;
          end
          else if (commit) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= JOIN;
        end
        JOIN: begin
          if (join_ready) begin
            state <= STORE;
            job_valid <= 1'b1;
          end
        end
        STORE: begin
          state <= IDLE;
        end
        COUNT: begin
          state <= IDLE;
          context_read_done <= 1'b1;
        end
        REALIGN: begin
          state <= STORE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Committed segment and its descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      have_descriptor <= 1'b0;
    end
    else if (commit) begin
      have_descriptor <= 1'b0;
    end
    else if (desc_return_valid) begin
      have_descriptor <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      update_flow <= pick_flow;
      update_lost <= commit_lost;
    end
    else if (realign_serve) begin
      update_flow <= realign_flow;
    end
    if (desc_return_valid) begin
      descriptor <= desc_return_data;
    end
  end

  // Entry registers
  always_ff @(posedge clk) begin
    if ((state == FETCH) || (state == COUNT) || (state == REALIGN)) begin
      position <= (state == REALIGN) ? 14'd0 : macro_read_data[13:0];
      multiframe <= macro_read_data[21:14];
      aligned <= (state != REALIGN) & macro_read_data[22];
      lost_count <= macro_read_data[63:32];
      ais_count <= macro_read_data[95:64];
      played_count <= macro_read_data[127:96];
    end
    else if ((state == JOIN) && join_ready) begin
      position <= position_next;
      multiframe <= multiframe_next;
      aligned <= aligned_next;
      if (update_lost && (lost_count != '1)) begin
        lost_count <= lost_count + 32'd1;
      end
      if (segment_ais && (ais_count != '1)) begin
        ais_count <= ais_count + 32'd1;
      end
      if (played_count != '1) begin
        played_count <= played_count + 32'd1;
      end
    end
  end

  // One resynchronization at a time: the sequence unit waits for resync_ready
  one_realign: assert property (@(posedge clk) disable iff (reset)
    resync_valid |-> ~realign_pending);

  assign context_lost = lost_count;
  assign context_ais = ais_count;
  assign context_played = played_count;

  // Segment description
  always_ff @(posedge clk) begin
    if ((state == JOIN) && join_ready) begin
      job_flow <= update_flow;
      job_ais <= segment_ais;
      job_invalid <= segment_invalid;
      job_segment <= descriptor_now.segment;
      job_sof <= aligned_next & frame_here;
      job_sof_word <= position_now[6:4];
      job_sof_lane <= position_now[3:0];
      job_mfs <= aligned_next & frame_here & (frame_mfas == 8'd0);
      job_marker_valid <= segment_ais & aligned & (frame_here | frame_tail);
      job_marker_byte <= frame_here ? {2'b00, position_now[6:0]} : tail_offset[8:0];
      job_marker_mfas <= frame_here ? frame_mfas : multiframe - 8'd1;
    end
  end

endmodule
