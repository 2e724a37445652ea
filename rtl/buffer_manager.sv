// Buffer manager
// Segment p keeps payload word k in bank k at address p, and the descriptor of flow f, slot s sits
// in window bank s[1:0] at address {f, s[3:2]}. Payload words pass a write register and a pocket
// register at their bank pair, and the descriptor is written with the last word. Writes win over
// reads in every bank, so a playout read is accepted only when its bank is not being written, and
// every read returns from a register two cycles after it is accepted.
module buffer_manager
  import minehead_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Payload words from the packet receiver
  input  logic                   word_valid,
  input  logic [1:0]             word_index,
  input  logic [255:0]           word_data,

  // Packet writes from the sequence unit
  input  logic                   payload_write,
  input  logic [7:0]             payload_segment,
  input  logic                   payload_frame_start,
  input  logic [6:0]             payload_offset,
  input  logic                   descriptor_write,
  input  logic [5:0]             descriptor_flow,
  input  logic [3:0]             descriptor_slot,
  input  descriptor_t            descriptor_data,

  // Pool
  input  logic                   segment_take,
  output logic                   segment_available,
  output logic [7:0]             segment_pointer,
  input  logic                   release_valid,
  input  logic [7:0]             release_segment,
  input  logic                   release_flushed,
  output logic [8:0]             pool_free,
  output logic                   pool_low,

  // Flush engine
  input  logic                   flush_start,
  input  logic [5:0]             flush_flow,
  input  logic [15:0]            flush_mask,
  input  logic                   flush_disable,
  output logic                   flush_busy,
  output logic                   flush_done,
  output logic [5:0]             flush_done_flow,
  output logic                   flush_done_disable,
  input  logic                   packet_pending,
  input  logic [5:0]             packet_flow,
  input  logic [3:0]             packet_slot,

  // Playout
  input  logic                   desc_read_valid,
  input  logic [5:0]             desc_read_flow,
  input  logic [3:0]             desc_read_slot,
  output logic                   desc_read_accept,
  output logic                   desc_return_valid,
  output descriptor_t            desc_return_data,
  input  logic                   payload_read_valid,
  input  logic [1:0]             payload_read_bank,
  input  logic [7:0]             payload_read_segment,
  output logic                   payload_read_accept,
  output logic                   payload_return_valid,
  output logic [255:0]           payload_return_data,
  input  logic                   free_valid,
  input  logic [7:0]             free_segment,

  output logic [EVENT_COUNT-1:0] event_pulse
);

  //--------------------------------------------------------------------------
  // Payload write path
  //--------------------------------------------------------------------------

  // Write register
  logic         stage_valid;
  logic [1:0]   stage_index;
  logic [255:0] stage_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= word_valid;
    end
    stage_index <= word_index;
    stage_data <= word_data;
  end

  // Pocket registers, one per bank pair
  logic [1:0]        pocket_valid;
  logic [1:0]        pocket_bank_odd;
  logic [1:0][7:0]   pocket_address;
  logic [1:0][255:0] pocket_data;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (reset) begin
        pocket_valid[pair] <= 1'b0;
      end else begin
        pocket_valid[pair] <= stage_valid && payload_write && stage_index[1] == pair[0];
      end
      if (stage_valid && stage_index[1] == pair[0]) begin
        pocket_bank_odd[pair] <= stage_index[0];
        pocket_address[pair] <= payload_segment;
        pocket_data[pair] <= stage_data;
      end
    end
  end

  logic [3:0] payload_writing;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      payload_writing[bank] = pocket_valid[bank / 2] && pocket_bank_odd[bank / 2] == bank[0];
    end
  end

  // MFAS byte capture (frame start offset + 6)
  logic [6:0] mfas_position;
  logic       mfas_present;
  logic [7:0] mfas_byte;
  logic [7:0] mfas_held;
  logic [7:0] mfas_value;
  logic       mfas_here;

  assign mfas_position = payload_offset + 7'd6;
  assign mfas_present = payload_frame_start && payload_offset <= 7'd121;
  assign mfas_byte = stage_data[8 * (31 - mfas_position[4:0]) +: 8];
  assign mfas_here = stage_valid && stage_index == mfas_position[6:5];
  assign mfas_value = mfas_here ? mfas_byte : mfas_held;

  always_ff @(posedge clk) begin
    if (mfas_here) begin
      mfas_held <= mfas_byte;
    end
  end

  // Descriptor pocket
  descriptor_t descriptor_next;

  always_comb begin
    descriptor_next = descriptor_data;
    descriptor_next.mfas_valid = mfas_present;
    descriptor_next.mfas = mfas_present ? mfas_value : 8'd0;
  end

  logic        window_write_valid;
  logic [1:0]  window_write_bank;
  logic [7:0]  window_write_address;
  descriptor_t window_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_write_valid <= 1'b0;
    end else begin
      window_write_valid <= descriptor_write;
    end
    window_write_bank <= descriptor_slot[1:0];
    window_write_address <= {descriptor_flow, descriptor_slot[3:2]};
    window_write_data <= descriptor_next;
  end

  logic [3:0] window_writing;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      window_writing[bank] = window_write_valid && window_write_bank == 2'(bank);
    end
  end

  //--------------------------------------------------------------------------
  // Pool and flush engine
  //--------------------------------------------------------------------------

  logic       desc_read_now;
  logic       flush_read_valid;
  logic [1:0] flush_read_bank;
  logic [7:0] flush_read_address;
  logic       flush_release_valid;
  logic [7:0] flush_release_segment;
  descriptor_t window_return;

  buffer_flush u_flush (
    .clk             (clk),
    .reset           (reset),
    .start           (flush_start),
    .start_flow      (flush_flow),
    .start_mask      (flush_mask),
    .start_disable   (flush_disable),
    .busy            (flush_busy),
    .done            (flush_done),
    .done_flow       (flush_done_flow),
    .done_disable    (flush_done_disable),
    .hint_valid      (packet_pending),
    .hint_flow       (packet_flow),
    .hint_slot       (packet_slot),
    .bank_writing    (window_writing),
    .playout_reading (desc_read_now),
    .read_valid      (flush_read_valid),
    .read_bank       (flush_read_bank),
    .read_address    (flush_read_address),
    .return_segment  (window_return.segment),
    .release_valid   (flush_release_valid),
    .release_segment (flush_release_segment)
  );

  buffer_free_list u_free_list (
    .clk             (clk),
    .reset           (reset),
    .take            (segment_take),
    .available       (segment_available),
    .pointer         (segment_pointer),
    .playout_release (free_valid),
    .playout_segment (free_segment),
    .flush_release   (flush_release_valid),
    .flush_segment   (flush_release_segment),
    .packet_release  (release_valid),
    .packet_segment  (release_segment),
    .pool_free       (pool_free),
    .pool_low        (pool_low)
  );

  //--------------------------------------------------------------------------
  // Window banks
  //--------------------------------------------------------------------------

  // A window write goes first, then the playout's descriptor read, then the flush walk. The
  // playout reads the slot it has just advanced past, and a new packet can take that slot five
  // cycles after the advance, so its read must never wait for a walk.
  logic       window_read_valid;
  logic [1:0] window_read_bank;
  logic [7:0] window_read_address;

  assign desc_read_accept = !window_write_valid;
  assign desc_read_now = desc_read_valid && desc_read_accept;
  assign window_read_valid = flush_read_valid || desc_read_now;
  assign window_read_bank = desc_read_now ? desc_read_slot[1:0] : flush_read_bank;
  assign window_read_address = desc_read_now ? {desc_read_flow, desc_read_slot[3:2]}
                                             : flush_read_address;

  logic [3:0][31:0] window_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_window
    logic       bank_read;
    logic       bank_enable;
    logic [7:0] bank_address;

    assign bank_read = window_read_valid && window_read_bank == 2'(bank);
    assign bank_enable = window_writing[bank] || bank_read;
    assign bank_address = window_writing[bank] ? window_write_address : window_read_address;

    sram_window u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (window_writing[bank]),
      .address    (bank_address),
      .write_data (window_write_data),
      .read_data  (window_read_data[bank])
    );
  end

  // Window read return
  logic       window_read_first;
  logic       window_read_playout;
  logic [1:0] window_read_bank_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_read_first <= 1'b0;
      window_read_playout <= 1'b0;
      desc_return_valid <= 1'b0;
    end else begin
      window_read_first <= window_read_valid;
      window_read_playout <= desc_read_now;
      desc_return_valid <= window_read_playout;
    end
    window_read_bank_first <= window_read_bank;
    if (window_read_first) begin
      window_return <= window_read_data[window_read_bank_first];
    end
  end

  assign desc_return_data = window_return;

  //--------------------------------------------------------------------------
  // Payload banks
  //--------------------------------------------------------------------------

  logic payload_read_now;

  assign payload_read_accept = !payload_writing[payload_read_bank];
  assign payload_read_now = payload_read_valid && payload_read_accept;

  logic [3:0][255:0] payload_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_payload
    logic       bank_read;
    logic       bank_enable;
    logic [7:0] bank_address;

    assign bank_read = payload_read_now && payload_read_bank == 2'(bank);
    assign bank_enable = payload_writing[bank] || bank_read;
    assign bank_address = payload_writing[bank] ? pocket_address[bank / 2] : payload_read_segment;

    sram_payload u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (payload_writing[bank]),
      .address    (bank_address),
      .write_data (pocket_data[bank / 2]),
      .read_data  (payload_read_data[bank])
    );
  end

  // Payload read return
  logic       payload_read_first;
  logic [1:0] payload_read_bank_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_read_first <= 1'b0;
      payload_return_valid <= 1'b0;
    end else begin
      payload_read_first <= payload_read_now;
      payload_return_valid <= payload_read_first;
    end
    payload_read_bank_first <= payload_read_bank;
    if (payload_read_first) begin
      payload_return_data <= payload_read_data[payload_read_bank_first];
    end
  end

  // Flushed segments, from the walk and from writes that found their slot flushed. The two
  // can meet in one cycle, and the second count then goes out in the next.
  logic flushed_owed;

  always_ff @(posedge clk) begin
    if (reset) begin
      flushed_owed <= 1'b0;
    end else begin
      flushed_owed <= (flush_release_valid && release_flushed)
                      || (flushed_owed && (flush_release_valid || release_flushed));
    end
  end

  always_comb begin
    event_pulse = '0;
    event_pulse[EV_FLUSHED] = flush_release_valid || release_flushed || flushed_owed;
  end

  flushed_count_kept: assert property (@(posedge clk) disable iff (reset)
    !(flush_release_valid && release_flushed && flushed_owed));

  // The playout's descriptor read is never refused two cycles in a row
  desc_read_wait_one: assert property (@(posedge clk) disable iff (reset)
    desc_read_valid && !desc_read_accept |=> !(desc_read_valid && !desc_read_accept));

  // A new descriptor never overwrites one that the flush engine has still to read
  overwrite_after_flush_read: assert property (@(posedge clk) disable iff (reset)
    window_write_valid && u_flush.busy && window_write_address[7:2] == u_flush.flow
    |-> !u_flush.mask[{window_write_address[1:0], window_write_bank}]);

endmodule
