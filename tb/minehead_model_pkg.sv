// Reference model of minehead_iwf: flow windows, playout rules, ODU stream and counters
package minehead_model_pkg;

  import minehead_pkg::*;

  localparam int FLOW_LIMIT = 64;
  localparam int SEGMENT_BYTES = 128;
  localparam int RESYNC_RUN = 8;
  localparam int RESET_BOUND = 1024;
  localparam int MFAS_INLINE_LIMIT = 121;

  typedef logic [1023:0] segment_t;

  typedef enum int {
    OUTCOME_ACCEPTED,
    OUTCOME_DUPLICATE,
    OUTCOME_LATE,
    OUTCOME_AHEAD,
    OUTCOME_FAR_AHEAD,
    OUTCOME_FAR_LATE,
    OUTCOME_RESYNC,
    OUTCOME_POOL_EMPTY,
    OUTCOME_UNKNOWN_LABEL,
    OUTCOME_DISABLED_FLOW,
    OUTCOME_MALFORMED
  } outcome_t;

  typedef enum int {ALIGN_NO, ALIGN_YES, ALIGN_UNKNOWN} align_t;

  typedef enum int {
    SHAPE_GOOD,
    SHAPE_CONTROL,
    SHAPE_KEEP0,
    SHAPE_KEEP1,
    SHAPE_KEEP2,
    SHAPE_KEEP3,
    SHAPE_KEEP4,
    SHAPE_LAST0,
    SHAPE_LAST1,
    SHAPE_LAST2,
    SHAPE_LAST3,
    SHAPE_LONG5,
    SHAPE_LONG6
  } shape_t;

  // One cycle on the packet interface, idle when valid is clear
  typedef struct {
    bit valid;
    logic [255:0] data;
    logic [31:0] keep;
    bit last;
    int header_id;
    int end_id;
  } beat_t;

  typedef struct {
    logic [19:0] label;
    int flow;
    int number;
    bit invalid;
    bit remote;
    bit malformed_header;
    bit malformed_late;
  } packet_info_t;

  // One segment as taken at the east pins
  typedef struct {
    int flow;
    bit ais;
    segment_t data;
    bit sof;
    int sof_offset;
    bit mfs;
    realtime taken_ns;
  } observed_t;

  // Frame markers and AIS content the model expects for one segment
  typedef struct {
    bit check_markers;
    bit sof;
    int sof_offset;
    bit check_mfs;
    bit mfs;
    bit check_data;
    segment_t data;
    segment_t care;
  } frame_expectation_t;

  function automatic logic [31:0] mix32(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] x;
    x = a * 32'h9E3779B1;
    x = x ^ (b * 32'h85EBCA77);
    x = x ^ (c * 32'hC2B2AE3D) ^ 32'h27D4EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic longint floor_div(input longint a, input longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  // (to - from) mod 65536
  function automatic int wrap_distance(input int from, input int to);
    return (to - from) & 32'hFFFF;
  endfunction

  function automatic void put_byte(inout segment_t s, input int index, input logic [7:0] value);
    s[1023 - 8 * index -: 8] = value;
  endfunction

  function automatic logic [7:0] fas_byte(input int index);
    return (index < 3) ? 8'hF6 : 8'h28;
  endfunction

  function automatic logic [127:0] odu_word(input segment_t s, input int index);
    return s[1023 - 128 * index -: 128];
  endfunction

  // Per-flow state: the stream it carries, its eager window and its scoreboard
  class flow_model;
    int index;
    bit enabled;
    int depth;
    logic [19:0] label;

    // ODU stream: frame k starts at stream byte phase + k * FRAME_BYTES with MFAS mfas_origin + k
    longint phase;
    int mfas_origin;
    logic [31:0] seed;

    // Window, advanced at once whenever a rule allows
    bit has_base;
    int base;
    bit taken[int];
    bit payload_invalid[int];
    bit have_last;
    int last_accepted;
    bit started;
    bit catchup;
    int catchup_target;
    int far_count;

    // Expected played sequence, exact when the stimulus is spaced
    bit exact;
    bit waiting;
    int expect_number[$];
    bit expect_ais[$];
    bit expect_restart[$];
    bit restart_next;

    // Sent packets
    bit sent_good[int];
    bit sent_invalid[int];
    bit must_real[int];
    realtime arrival_ns[int];
    realtime played_ns[int];
    bit played_ais[int];

    // Scoreboard
    bit number_known;
    int next_number;
    bit resolving;
    observed_t pending[$];
    int observed;
    int observed_ais;
    int predicted_played;
    int predicted_ais;
    int predicted_lost;
    int flushed;
    align_t align;
    int next_frame;
    int mfas_current;
    bit mfas_known;
    realtime last_taken_ns;

    function new(int flow_index);
      index = flow_index;
      enabled = 0;
      depth = 1;
      label = 20'h0;
      seed = mix32(32'h4D48_0001, flow_index, 32'h55AA);
      phase = longint'(mix32(seed, 1, 2) % FRAME_BYTES);
      mfas_origin = int'(mix32(seed, 3, 4) % 256);
      exact = 1;
      clear_window();
      clear_epoch();
    endfunction

    function void clear_window();
      has_base = 0;
      base = 0;
      taken.delete();
      payload_invalid.delete();
      have_last = 0;
      last_accepted = 0;
      started = 0;
      catchup = 0;
      catchup_target = 0;
      far_count = 0;
      waiting = 0;
    endfunction

    function void clear_epoch();
      expect_number.delete();
      expect_ais.delete();
      expect_restart.delete();
      restart_next = 1;
      sent_good.delete();
      sent_invalid.delete();
      must_real.delete();
      arrival_ns.delete();
      played_ns.delete();
      played_ais.delete();
      number_known = 0;
      next_number = 0;
      resolving = 0;
      pending.delete();
      observed = 0;
      observed_ais = 0;
      predicted_played = 0;
      predicted_ais = 0;
      predicted_lost = 0;
      align = ALIGN_NO;
      next_frame = 0;
      // the count after an enable is 0, the MFAS of the next frame
      mfas_current = 255;
      mfas_known = 1;
    endfunction

    // Stream truth
    function void frame_in(input int number, output bit start, output int offset, output logic [7:0] mfas);
      longint first;
      longint k;
      longint position;
      first = longint'(number) * SEGMENT_BYTES;
      k = floor_div(first - phase + FRAME_BYTES - 1, FRAME_BYTES);
      position = phase + k * FRAME_BYTES;
      start = (position <= first + SEGMENT_BYTES - 1);
      offset = int'(position - first);
      mfas = 8'(mfas_origin + k);
    endfunction

    function segment_t payload(input int number);
      segment_t s;
      longint first;
      longint k;
      longint position;
      first = longint'(number) * SEGMENT_BYTES;
      for (int w = 0; w < 32; w++)
        s[1023 - 32 * w -: 32] = mix32(seed, number, w);

      // Frame bytes, also those of a frame that started up to 6 bytes earlier
      k = floor_div(first - 6 - phase + FRAME_BYTES - 1, FRAME_BYTES);
      position = phase + k * FRAME_BYTES;
      while (position <= first + SEGMENT_BYTES - 1) begin
        for (int b = 0; b <= 6; b++) begin
          if (position + b >= first && position + b < first + SEGMENT_BYTES)
            put_byte(s, int'(position + b - first), (b == 6) ? 8'(mfas_origin + k) : fas_byte(b));
        end
        k = k + 1;
        position = position + FRAME_BYTES;
      end
      return s;
    endfunction

    // Move the stream so that a frame starts in segment `number` at `offset` with MFAS `mfas`
    function void place_frame(input int number, input int offset, input int mfas);
      longint position;
      longint k;
      position = longint'(number) * SEGMENT_BYTES + offset;
      phase = position % FRAME_BYTES;
      k = (position - phase) / FRAME_BYTES;
      mfas_origin = int'((mfas - k) & 255);
    endfunction

    // Window rules
    function int span();
      int result;
      result = 0;
      foreach (taken[n]) begin
        if (wrap_distance(base, n) + 1 > result)
          result = wrap_distance(base, n) + 1;
      end
      return result;
    endfunction

    function int held();
      return taken.num();
    endfunction

    function void accept(input int number, input bit invalid);
      taken[number] = 1;
      payload_invalid[number] = invalid;
    endfunction

    function outcome_t far_jump(input int number, input bit invalid, output int freed);
      freed = 0;
      far_count = far_count + 1;
      if (far_count < RESYNC_RUN)
        return (wrap_distance(base, number) < 32768) ? OUTCOME_FAR_AHEAD : OUTCOME_FAR_LATE;
      freed = taken.num();
      taken.delete();
      payload_invalid.delete();
      base = number;
      catchup = 0;
      far_count = 0;
      started = 0;
      restart_next = 1;
      accept(number, invalid);
      have_last = 1;
      last_accepted = number;
      return OUTCOME_RESYNC;
    endfunction

    // The sequence decision for one well-formed packet of this flow
    function outcome_t decide(input int number, input bit invalid, input int bound, input bit pool_empty,
                              output bit misorder, output int freed);
      int d;
      int n;
      misorder = 0;
      freed = 0;
      if (!has_base) begin
        has_base = 1;
        base = number;
        accept(number, invalid);
        have_last = 1;
        last_accepted = number;
        return OUTCOME_ACCEPTED;
      end
      d = wrap_distance(base, number);
      if (d < SLOT_COUNT) begin
        n = number;
        far_count = 0;
        if (taken.exists(n))
          return OUTCOME_DUPLICATE;
        if (pool_empty)
          return OUTCOME_POOL_EMPTY;
        accept(n, invalid);
        misorder = have_last && (n != last_accepted + 1);
        have_last = 1;
        last_accepted = n;
        return OUTCOME_ACCEPTED;
      end
      if (d < 32768) begin
        if (d <= bound) begin
          far_count = 0;
          if (!catchup || wrap_distance(base, number) > wrap_distance(base, catchup_target))
            catchup_target = number;
          catchup = 1;
          return OUTCOME_AHEAD;
        end
        return far_jump(number, invalid, freed);
      end
      if (65536 - d > bound)
        return far_jump(number, invalid, freed);
      far_count = 0;
      return OUTCOME_LATE;
    endfunction

    function void push_expect(input int number, input bit ais, input bit lost);
      if (exact) begin
        expect_number.push_back(number);
        expect_ais.push_back(ais);
        expect_restart.push_back(restart_next);
      end
      restart_next = 0;
      predicted_played++;
      if (ais)
        predicted_ais++;
      if (lost)
        predicted_lost++;
    endfunction

    function void advance();
      taken.delete(base);
      payload_invalid.delete(base);
      base = base + 1;
    endfunction

    // Apply the start, release and lost rules until none applies
    function void settle(input bit pool_low);
      int current_span;
      if (waiting)
        return;
      forever begin
        current_span = span();
        if (!started) begin
          if (current_span >= depth || catchup)
            started = 1;
          else
            return;
        end
        if (catchup) begin
          if (taken.exists(base))
            push_expect(base, payload_invalid[base], 0);
          else
            push_expect(base, 1, 1);
          advance();
          if (wrap_distance(catchup_target + 1, base) < 32768)
            catchup = 0;
          continue;
        end
        if (taken.exists(base)) begin
          if (current_span >= depth || (pool_low && current_span >= 1)) begin
            push_expect(base, payload_invalid[base], 0);
            advance();
            continue;
          end
          return;
        end
        if (current_span >= depth + 1 || (pool_low && current_span >= 1)) begin
          push_expect(base, 1, 1);
          advance();
          continue;
        end
        return;
      end
    endfunction

    // Frame tracking: what segment `number` must show, then step past it
    function void frame_step(input int number, input bit ais, output frame_expectation_t e);
      bit start;
      int offset;
      logic [7:0] mfas;
      int previous;
      e.check_markers = 0;
      e.sof = 0;
      e.sof_offset = 0;
      e.check_mfs = 0;
      e.mfs = 0;
      e.check_data = 0;
      e.data = '1;
      e.care = '1;
      frame_in(number, start, offset, mfas);

      if (!ais && start) begin
        // a real frame start aligns the flow and, when its MFAS byte is inside, loads the count
        if (offset <= MFAS_INLINE_LIMIT) begin
          mfas_current = int'(mfas);
          mfas_known = 1;
        end else begin
          mfas_current = (mfas_current + 1) & 255;
        end
        e.check_markers = 1;
        e.sof = 1;
        e.sof_offset = offset;
        e.check_mfs = mfas_known;
        e.mfs = (mfas_current == 0);
        align = ALIGN_YES;
        next_frame = offset + FRAME_BYTES - SEGMENT_BYTES;
        return;
      end

      if (align == ALIGN_NO) begin
        e.check_markers = 1;
        e.check_data = ais;
        return;
      end
      if (align == ALIGN_UNKNOWN)
        return;

      // aligned: markers and AIS bytes follow the tracked position
      e.check_markers = 1;
      e.check_data = ais;
      previous = next_frame - FRAME_BYTES;
      for (int b = 0; b <= 6; b++) begin
        if (previous + b >= 0 && previous + b < SEGMENT_BYTES) begin
          put_byte(e.data, previous + b, (b == 6) ? 8'(mfas_current) : fas_byte(b));
          if (b == 6 && !mfas_known)
            put_byte(e.care, previous + b, 8'h00);
        end
      end
      if (next_frame < SEGMENT_BYTES) begin
        mfas_current = (mfas_current + 1) & 255;
        e.sof = 1;
        e.sof_offset = next_frame;
        e.check_mfs = mfas_known;
        e.mfs = (mfas_current == 0);
        for (int b = 0; b <= 6; b++) begin
          if (next_frame + b < SEGMENT_BYTES) begin
            put_byte(e.data, next_frame + b, (b == 6) ? 8'(mfas_current) : fas_byte(b));
            if (b == 6 && !mfas_known)
              put_byte(e.care, next_frame + b, 8'h00);
          end
        end
        next_frame = next_frame + FRAME_BYTES - SEGMENT_BYTES;
      end else begin
        next_frame = next_frame - SEGMENT_BYTES;
      end
    endfunction

    // Step over a number that was played but never seen (cut by an egress reset)
    function void frame_skip(input int number, input bit ais_known, input bit ais);
      frame_expectation_t ignored;
      bit start;
      int offset;
      logic [7:0] mfas;
      if (ais_known || align == ALIGN_YES) begin
        frame_step(number, ais_known ? ais : 1'b1, ignored);
        return;
      end
      frame_in(number, start, offset, mfas);
      if (start) begin
        align = ALIGN_UNKNOWN;
        mfas_known = 0;
      end
    endfunction
  endclass

  function automatic int shape_words(input shape_t shape);
    case (shape)
      SHAPE_LAST0: return 1;
      SHAPE_LAST1: return 2;
      SHAPE_LAST2: return 3;
      SHAPE_LAST3: return 4;
      SHAPE_LONG5: return 6;
      SHAPE_LONG6: return 7;
      default: return 5;
    endcase
  endfunction

  // Packets as words for the packet interface, built from each flow's stream
  class packet_source;
    flow_model flows[FLOW_LIMIT];
    beat_t beats[$];
    packet_info_t info[int];
    int next_id;

    function void idle(input int cycles);
      beat_t beat;
      beat.valid = 0;
      beat.data = '0;
      beat.keep = '0;
      beat.last = 0;
      beat.header_id = -1;
      beat.end_id = -1;
      repeat (cycles)
        beats.push_back(beat);
    endfunction

    function void clear();
      beats.delete();
      info.delete();
    endfunction

    // Header: label stack entry and control word, big-endian from byte 0; then the segment in words 1 to 4
    function void packet(input logic [19:0] label, input int flow, input int number, input int gap,
                         input bit invalid, input bit remote, input shape_t shape);
      segment_t segment;
      bit start;
      int offset;
      logic [7:0] mfas;
      logic [31:0] control;
      logic [255:0] header;
      beat_t beat;
      packet_info_t entry;
      int words;
      int id;

      segment = flows[flow].payload(number);
      flows[flow].frame_in(number, start, offset, mfas);
      control = {4'b0000, invalid, remote, 2'b00, start, start ? 7'(offset) : 7'd0, 16'(number)};
      if (shape == SHAPE_CONTROL)
        control[31:28] = 4'b0100;
      header = {label, 3'b000, 1'b1, 8'd64, control,
                mix32(32'hC0DE, number, 1), mix32(32'hC0DE, number, 2), mix32(32'hC0DE, number, 3),
                mix32(32'hC0DE, number, 4), mix32(32'hC0DE, number, 5), mix32(32'hC0DE, number, 6)};
      words = shape_words(shape);

      id = next_id++;
      entry.label = label;
      entry.flow = flow;
      entry.number = number;
      entry.invalid = invalid;
      entry.remote = remote;
      entry.malformed_header = (shape == SHAPE_CONTROL || shape == SHAPE_KEEP0 || shape == SHAPE_LAST0);
      entry.malformed_late = (shape != SHAPE_GOOD) && !entry.malformed_header;
      info[id] = entry;

      for (int w = 0; w < words; w++) begin
        beat.valid = 1;
        if (w == 0)
          beat.data = header;
        else if (w <= 4)
          beat.data = segment[1023 - 256 * (w - 1) -: 256];
        else
          beat.data = {8{mix32(32'hBAD, number, w)}};
        beat.keep = '1;
        if ((shape == SHAPE_KEEP0 && w == 0) || (shape == SHAPE_KEEP1 && w == 1) ||
            (shape == SHAPE_KEEP2 && w == 2) || (shape == SHAPE_KEEP3 && w == 3) ||
            (shape == SHAPE_KEEP4 && w == 4))
          beat.keep = 32'hFFFF_7FFF;
        beat.last = (w == words - 1);
        beat.header_id = (w == 0) ? id : -1;
        beat.end_id = (w == words - 1) ? id : -1;
        beats.push_back(beat);
      end
      idle(gap);
    endfunction
  endclass

  // The whole block: flows, pool, counters and the scoreboard
  class minehead_model;
    flow_model flows[FLOW_LIMIT];
    int flow_count;
    int bound;
    longint expected_counter[EVENT_COUNT];
    bit counter_known[EVENT_COUNT];
    int label_drops;
    int disabled_drops;
    bit pool_uncertain;
    string errors[$];
    int error_total;
    int observed_total;
    int observed_ais_total;
    int egress_resets;

    function new();
      for (int f = 0; f < FLOW_LIMIT; f++)
        flows[f] = new(f);
      flow_count = FLOW_LIMIT;
      error_total = 0;
      reset_all();
    endfunction

    function void fail(input string message);
      error_total++;
      errors.push_back(message);
    endfunction

    // rst_pkt_n: every flow disabled, counters cleared
    function void reset_all();
      for (int f = 0; f < FLOW_LIMIT; f++) begin
        flows[f].enabled = 0;
        flows[f].label = 20'h0;
        flows[f].exact = 1;
        flows[f].flushed = 0;
        flows[f].clear_window();
        flows[f].clear_epoch();
      end
      bound = RESET_BOUND;
      for (int i = 0; i < EVENT_COUNT; i++) begin
        expected_counter[i] = 0;
        counter_known[i] = 1;
      end
      label_drops = 0;
      disabled_drops = 0;
      pool_uncertain = 0;
      observed_total = 0;
      observed_ais_total = 0;
      egress_resets = 0;
    endfunction

    // rst_odu_n alone: segments in the egress are cut, so each flow finds its place again by payload
    function void egress_reset();
      egress_resets++;
      counter_known[EV_PLAYED] = 0;
      counter_known[EV_AIS] = 0;
      counter_known[EV_FIFO_DROP] = 0;
      for (int f = 0; f < FLOW_LIMIT; f++) begin
        if (flows[f].number_known || flows[f].expect_number.size() > 0)
          flows[f].resolving = 1;
      end
    endfunction

    function void count(input int event_index, input int amount = 1);
      expected_counter[event_index] += amount;
    endfunction

    function void forget_counter(input int event_index);
      counter_known[event_index] = 0;
    endfunction

    function void enable_flow(input int f, input logic [19:0] label, input int depth);
      flows[f].enabled = 1;
      flows[f].label = label;
      flows[f].depth = depth;
      flows[f].clear_window();
      flows[f].clear_epoch();
      flows[f].flushed = 0;
    endfunction

    // A disable frees the buffered segments; the bench disables exact flows only when they are quiet
    function void disable_flow(input int f);
      if (flows[f].exact)
        count(EV_FLUSHED, flows[f].held());
      else
        forget_counter(EV_FLUSHED);
      flows[f].flushed += flows[f].held();
      flows[f].enabled = 0;
      flows[f].clear_window();
    endfunction

    function void set_exact(input int f, input bit exact);
      flows[f].exact = exact;
      if (!exact) begin
        flows[f].expect_number.delete();
        flows[f].expect_ais.delete();
        flows[f].expect_restart.delete();
        for (int i = EV_ACCEPTED; i <= EV_MISORDER; i++)
          if (i != EV_UNKNOWN_LABEL && i != EV_DISABLED_FLOW && i != EV_MALFORMED)
            forget_counter(i);
        forget_counter(EV_REMOTE);
        forget_counter(EV_RESYNC);
        forget_counter(EV_FLUSHED);
      end
    endfunction

    function int lookup(input logic [19:0] label);
      for (int f = 0; f < flow_count; f++)
        if (flows[f].enabled && flows[f].label == label)
          return f;
      return -1;
    endfunction

    function int held_total();
      int total;
      total = 0;
      for (int f = 0; f < FLOW_LIMIT; f++)
        total += flows[f].held();
      return total;
    endfunction

    function int depth_sum();
      int total;
      total = 0;
      for (int f = 0; f < FLOW_LIMIT; f++)
        if (flows[f].enabled)
          total += flows[f].depth;
      return total;
    endfunction

    // A packet whose header has just been taken; malformed_late means its shape fails after the header
    function outcome_t packet(input logic [19:0] label, input int number, input bit invalid, input bit remote,
                              input bit malformed_header, input bit malformed_late, input realtime now_ns);
      int f;
      bit misorder;
      int freed;
      outcome_t outcome;
      count(EV_RECEIVED);
      if (malformed_header) begin
        count(EV_MALFORMED);
        return OUTCOME_MALFORMED;
      end
      f = lookup(label);
      if (f < 0) begin
        for (int g = 0; g < flow_count; g++)
          if (!flows[g].enabled && flows[g].label == label && label != 0)
            f = -2 - g;
        // a malformed packet counts only as received and malformed
        if (malformed_late) begin
          count(EV_MALFORMED);
          return OUTCOME_MALFORMED;
        end
        if (f == -1) begin
          label_drops++;
          return OUTCOME_UNKNOWN_LABEL;
        end
        disabled_drops++;
        return OUTCOME_DISABLED_FLOW;
      end

      // A packet rolled back at its end leaves no trace but its counters. Its last accepted number
      // is restored, so misorders stay exact.
      if (malformed_late) begin
        count(EV_MALFORMED);
        return OUTCOME_MALFORMED;
      end

      outcome = flows[f].decide(number, invalid, bound, 1'b0, misorder, freed);
      case (outcome)
        OUTCOME_ACCEPTED: begin
          count(EV_ACCEPTED);
          if (misorder)
            count(EV_MISORDER);
          if (remote)
            count(EV_REMOTE);
        end
        OUTCOME_DUPLICATE: count(EV_DUPLICATE);
        OUTCOME_LATE, OUTCOME_FAR_LATE: count(EV_LATE);
        OUTCOME_AHEAD, OUTCOME_FAR_AHEAD: count(EV_AHEAD);
        OUTCOME_RESYNC: begin
          count(EV_ACCEPTED);
          count(EV_RESYNC);
          count(EV_FLUSHED, freed);
          forget_counter(EV_MISORDER);
          flows[f].flushed += freed;
          if (remote)
            count(EV_REMOTE);
        end
        default: ;
      endcase
      if (outcome == OUTCOME_ACCEPTED || outcome == OUTCOME_RESYNC) begin
        if (!invalid)
          flows[f].sent_good[number] = 1;
        else
          flows[f].sent_invalid[number] = 1;
        flows[f].arrival_ns[number] = now_ns;
        if (flows[f].exact && !invalid)
          flows[f].must_real[number] = 1;
      end else if (!flows[f].exact && !invalid) begin
        // the window may differ from ours, so keep the payload in case the block took it
        flows[f].sent_good[number] = 1;
        flows[f].arrival_ns[number] = now_ns;
      end
      flows[f].settle(1'b0);
      return outcome;
    endfunction

    // While the egress is blocked a flow cannot be picked, so its rules wait with it
    function void hold_flow(input int f, input bit held);
      flows[f].waiting = held;
      if (!held && flows[f].enabled)
        flows[f].settle(1'b0);
    endfunction

    // Scoreboard entry: one whole segment from the east pins
    function void observe(input observed_t o);
      flow_model m;
      if (o.flow < 0 || o.flow >= flow_count) begin
        fail($sformatf("segment for flow %0d, which does not exist", o.flow));
        return;
      end
      m = flows[o.flow];
      observed_total++;
      if (o.ais)
        observed_ais_total++;

      if (m.resolving || (!m.exact && !m.number_known)) begin
        resolve(m, o);
        return;
      end
      check_one(m, o);
    endfunction

    // Find where a flow stands after an egress reset or an unknown start, from the payload of a real segment
    function void resolve(flow_model m, input observed_t o);
      int found;
      int lower;
      int first_pending;
      if (o.ais) begin
        m.pending.push_back(o);
        if (m.pending.size() > 64)
          fail($sformatf("flow %0d: more than 64 AIS segments in a row with no real one to place them", m.index));
        return;
      end
      found = 0;
      lower = m.number_known ? m.next_number : -2147483647;
      foreach (m.sent_good[n]) begin
        if (found == 0 && n >= lower && m.payload(n) === o.data) begin
          found = 1;
          first_pending = n - m.pending.size();
          if (m.number_known && first_pending < m.next_number) begin
            fail($sformatf("flow %0d: segment %0d with %0d AIS before it goes back past %0d", m.index, n,
                           m.pending.size(), m.next_number));
            return;
          end
          if (m.number_known && first_pending - m.next_number > 16)
            fail($sformatf("flow %0d: %0d segments missing at the egress reset", m.index,
                           first_pending - m.next_number));

          // numbers cut at the egress: step the frame state past them
          if (m.exact) begin
            while (m.expect_number.size() > 0 && m.expect_number[0] < first_pending) begin
              m.frame_skip(m.expect_number[0], 1'b1, m.expect_ais[0]);
              void'(m.expect_number.pop_front());
              void'(m.expect_ais.pop_front());
              void'(m.expect_restart.pop_front());
            end
          end else if (m.number_known) begin
            for (int k = m.next_number; k < first_pending; k++)
              m.frame_skip(k, 1'b0, 1'b0);
          end
          m.next_number = first_pending;
          m.number_known = 1;
          m.resolving = 0;
          while (m.pending.size() > 0)
            check_one(m, m.pending.pop_front());
          check_one(m, o);
        end
      end
      if (found == 0)
        fail($sformatf("flow %0d: real segment matches no packet sent to the flow (next number %0d)", m.index,
                       m.next_number));
    endfunction

    function void check_one(flow_model m, input observed_t o);
      int n;
      bit want_ais;
      frame_expectation_t e;
      if (m.exact) begin
        if (m.expect_number.size() == 0) begin
          fail($sformatf("flow %0d: segment played (%s) where none is due", m.index, o.ais ? "AIS" : "real"));
          return;
        end
        n = m.expect_number.pop_front();
        want_ais = m.expect_ais.pop_front();
        if (m.expect_restart.pop_front())
          m.align = ALIGN_NO;
        if (o.ais != want_ais)
          fail($sformatf("flow %0d number %0d: played %s, expected %s", m.index, n, o.ais ? "AIS" : "real",
                         want_ais ? "AIS" : "real"));
      end else begin
        n = m.next_number;
      end

      if (!o.ais) begin
        if (!m.sent_good.exists(n))
          fail($sformatf("flow %0d number %0d: real segment, but no good packet with that number was sent", m.index, n));
        else if (o.data !== m.payload(n))
          fail($sformatf("flow %0d number %0d: payload differs from the packet", m.index, n));
      end else if (m.must_real.exists(n)) begin
        fail($sformatf("flow %0d number %0d: played as AIS although the packet was accepted", m.index, n));
      end

      m.frame_step(n, o.ais, e);
      if (e.check_markers) begin
        if (o.sof != e.sof || (e.sof && o.sof_offset != e.sof_offset))
          fail($sformatf("flow %0d number %0d: frame start %s at byte %0d, expected %s at byte %0d", m.index, n,
                         o.sof ? "marked" : "not marked", o.sof_offset, e.sof ? "marked" : "not marked",
                         e.sof_offset));
        else if (e.sof && e.check_mfs && o.mfs != e.mfs)
          fail($sformatf("flow %0d number %0d: multiframe start %0b, expected %0b", m.index, n, o.mfs, e.mfs));
      end
      if (!o.sof && o.mfs)
        fail($sformatf("flow %0d number %0d: odu_mfs without odu_sof", m.index, n));
      if (e.check_data && ((o.data ^ e.data) & e.care) != '0)
        fail($sformatf("flow %0d number %0d: AIS content differs (got %h, expected %h)", m.index, n,
                       o.data & e.care, e.data & e.care));

      m.played_ns[n] = o.taken_ns;
      m.played_ais[n] = o.ais;
      m.next_number = n + 1;
      m.number_known = 1;
      m.observed++;
      if (o.ais)
        m.observed_ais++;
      m.last_taken_ns = o.taken_ns;
    endfunction

    // Expected segments still to come, over every exact flow
    function int outstanding();
      int total;
      total = 0;
      for (int f = 0; f < FLOW_LIMIT; f++)
        if (flows[f].exact)
          total += flows[f].expect_number.size();
      return total;
    endfunction
  endclass

endpackage
