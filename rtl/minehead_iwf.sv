// minehead-iwf: OTN-over-packet pseudowire egress unit
module minehead_iwf
  import minehead_pkg::*;
#(
  parameter int FLOWS = 44
) (
  // West edge
  input  logic         clk_pkt,
  input  logic         rst_pkt_n,
  input  logic [255:0] pkt_tdata,
  input  logic [31:0]  pkt_tkeep,
  input  logic         pkt_tvalid,
  input  logic         pkt_tlast,
  output logic         pkt_tready,

  // East edge
  input  logic         clk_odu,
  input  logic         rst_odu_n,
  output logic [127:0] odu_data,
  output logic         odu_valid,
  input  logic         odu_ready,
  output logic [5:0]   odu_flow,
  output logic         odu_sos,
  output logic         odu_ais,
  output logic         odu_sof,
  output logic [3:0]   odu_sof_lane,
  output logic         odu_mfs,

  // North edge
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  //--------------------------------------------------------------------------
  // Clocks and resets
  //--------------------------------------------------------------------------

  logic clock_pkt;
  logic clock_odu;
  logic clock_apb;

  clock_mux u_clock_pkt (
    .functional_clk (clk_pkt),
    .scan_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (clock_pkt)
  );

  clock_mux u_clock_odu (
    .functional_clk (clk_odu),
    .scan_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (clock_odu)
  );

  clock_mux u_clock_apb (
    .functional_clk (pclk),
    .scan_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (clock_apb)
  );

  logic reset_pkt;
  logic reset_pkt_odu;
  logic reset_pkt_apb;
  logic reset_odu;
  logic reset_odu_pkt;
  logic reset_apb;

  reset_sync u_reset_pkt (
    .clk        (clock_pkt),
    .reset_n_in (rst_pkt_n),
    .reset_out  (reset_pkt)
  );

  reset_sync u_reset_pkt_odu (
    .clk        (clock_odu),
    .reset_n_in (rst_pkt_n),
    .reset_out  (reset_pkt_odu)
  );

  reset_sync u_reset_pkt_apb (
    .clk        (clock_apb),
    .reset_n_in (rst_pkt_n),
    .reset_out  (reset_pkt_apb)
  );

  reset_sync u_reset_odu (
    .clk        (clock_odu),
    .reset_n_in (rst_odu_n),
    .reset_out  (reset_odu)
  );

  reset_sync u_reset_odu_pkt (
    .clk        (clock_pkt),
    .reset_n_in (rst_odu_n),
    .reset_out  (reset_odu_pkt)
  );

  reset_sync u_reset_apb (
    .clk        (clock_apb),
    .reset_n_in (presetn),
    .reset_out  (reset_apb)
  );

  assign pkt_tready = !reset_pkt;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  //--------------------------------------------------------------------------
  // Packet side
  //--------------------------------------------------------------------------

  logic                   header_valid;
  logic [19:0]            header_label;
  logic [15:0]            header_sequence;
  logic                   header_invalid;
  logic                   header_remote;
  logic                   header_frame_start;
  logic [6:0]             header_offset;
  logic                   word_valid;
  logic [1:0]             word_index;
  logic                   word_bad;
  logic [255:0]           word_data;
  logic                   end_valid;
  logic                   end_bad;
  logic                   end_looped;
  logic                   end_bad_next;
  logic [EVENT_COUNT-1:0] receiver_events;

  packet_receiver u_receiver (
    .clk                (clock_pkt),
    .reset              (reset_pkt),
    .pkt_tdata          (pkt_tdata),
    .pkt_tkeep          (pkt_tkeep),
    .pkt_tvalid         (pkt_tvalid),
    .pkt_tlast          (pkt_tlast),
    .header_valid       (header_valid),
    .header_label       (header_label),
    .header_sequence    (header_sequence),
    .header_invalid     (header_invalid),
    .header_remote      (header_remote),
    .header_frame_start (header_frame_start),
    .header_offset      (header_offset),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .word_bad           (word_bad),
    .word_data          (word_data),
    .end_valid          (end_valid),
    .end_bad            (end_bad),
    .end_looped         (end_looped),
    .end_bad_next       (end_bad_next),
    .event_pulse        (receiver_events)
  );

  // Configuration
  logic [FLOWS-1:0][19:0] flow_label;
  logic [FLOWS-1:0]       flow_enable;
  logic [FLOWS-1:0][3:0]  flow_depth;
  logic [15:0]            catchup_bound;

  logic [FLOWS-1:0] label_hit;
  logic             label_enabled_match;
  logic             label_disabled_match;

  label_table #(
    .FLOWS (FLOWS)
  ) u_label_table (
    .label          (header_label),
    .flow_label     (flow_label),
    .flow_enable    (flow_enable),
    .hit            (label_hit),
    .enabled_match  (label_enabled_match),
    .disabled_match (label_disabled_match)
  );

  // Sequence unit to playout and register file
  logic [FLOWS-1:0]       flow_started;
  logic [FLOWS-1:0][3:0]  flow_base_slot;
  logic [FLOWS-1:0]       flow_base_accepted;
  logic [FLOWS-1:0]       flow_base_ready;
  logic [FLOWS-1:0][4:0]  flow_span;
  logic [FLOWS-1:0]       flow_catchup;
  logic [FLOWS-1:0]       flow_in_loop;
  logic [FLOWS-1:0]       flow_flushing;
  logic [FLOWS-1:0][15:0] flow_base;
  logic                   advance_valid;
  logic [5:0]             advance_flow;
  logic                   advance_lost;
  logic                   resync_valid;
  logic [5:0]             resync_flow;
  logic                   resync_ready;

  // Sequence unit to buffer manager
  logic                   segment_available;
  logic [7:0]             segment_pointer;
  logic                   segment_take;
  logic                   release_valid;
  logic [7:0]             release_segment;
  logic                   release_flushed;
  logic                   payload_write;
  logic [7:0]             payload_segment;
  logic                   payload_frame_start;
  logic [6:0]             payload_offset;
  logic                   descriptor_write;
  logic [5:0]             descriptor_flow;
  logic [3:0]             descriptor_slot;
  descriptor_t            descriptor_data;
  logic                   flush_start;
  logic [5:0]             flush_flow;
  logic [15:0]            flush_mask;
  logic                   flush_disable;
  logic                   flush_busy;
  logic                   flush_done;
  logic [5:0]             flush_done_flow;
  logic                   flush_done_disable;
  logic                   packet_pending;
  logic [5:0]             packet_flow;
  logic [3:0]             packet_slot;
  logic [EVENT_COUNT-1:0] sequence_events;

  sequence_unit #(
    .FLOWS (FLOWS)
  ) u_sequence (
    .clk                  (clock_pkt),
    .reset                (reset_pkt),
    .scan_en              (scan_en),
    .header_valid         (header_valid),
    .header_sequence      (header_sequence),
    .header_invalid       (header_invalid),
    .header_remote        (header_remote),
    .header_frame_start   (header_frame_start),
    .header_offset        (header_offset),
    .word_valid           (word_valid),
    .word_bad             (word_bad),
    .end_valid            (end_valid),
    .end_bad              (end_bad),
    .end_looped           (end_looped),
    .end_bad_next         (end_bad_next),
    .label_hit            (label_hit),
    .label_enabled_match  (label_enabled_match),
    .label_disabled_match (label_disabled_match),
    .flow_enable          (flow_enable),
    .catchup_bound        (catchup_bound),
    .flow_flushing        (flow_flushing),
    .flow_base            (flow_base),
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
    .segment_available    (segment_available),
    .segment_pointer      (segment_pointer),
    .segment_take         (segment_take),
    .release_valid        (release_valid),
    .release_segment      (release_segment),
    .release_flushed      (release_flushed),
    .payload_write        (payload_write),
    .payload_segment      (payload_segment),
    .payload_frame_start  (payload_frame_start),
    .payload_offset       (payload_offset),
    .descriptor_write     (descriptor_write),
    .descriptor_flow      (descriptor_flow),
    .descriptor_slot      (descriptor_slot),
    .descriptor_data      (descriptor_data),
    .flush_start          (flush_start),
    .flush_flow           (flush_flow),
    .flush_mask           (flush_mask),
    .flush_disable        (flush_disable),
    .flush_busy           (flush_busy),
    .flush_done           (flush_done),
    .flush_done_flow      (flush_done_flow),
    .flush_done_disable   (flush_done_disable),
    .packet_pending       (packet_pending),
    .packet_flow          (packet_flow),
    .packet_slot          (packet_slot),
    .event_pulse          (sequence_events)
  );

  // Buffer manager to playout
  logic                   desc_read_valid;
  logic [5:0]             desc_read_flow;
  logic [3:0]             desc_read_slot;
  logic                   desc_read_accept;
  logic                   desc_return_valid;
  descriptor_t            desc_return_data;
  logic                   payload_read_valid;
  logic [1:0]             payload_read_bank;
  logic [7:0]             payload_read_segment;
  logic                   payload_read_accept;
  logic                   payload_return_valid;
  logic [255:0]           payload_return_data;
  logic                   free_valid;
  logic [7:0]             free_segment;
  logic                   pool_low;
  logic [8:0]             pool_free;
  logic [EVENT_COUNT-1:0] buffer_events;

  buffer_manager u_buffer (
    .clk                  (clock_pkt),
    .reset                (reset_pkt),
    .word_valid           (word_valid),
    .word_index           (word_index),
    .word_data            (word_data),
    .payload_write        (payload_write),
    .payload_segment      (payload_segment),
    .payload_frame_start  (payload_frame_start),
    .payload_offset       (payload_offset),
    .descriptor_write     (descriptor_write),
    .descriptor_flow      (descriptor_flow),
    .descriptor_slot      (descriptor_slot),
    .descriptor_data      (descriptor_data),
    .segment_take         (segment_take),
    .segment_available    (segment_available),
    .segment_pointer      (segment_pointer),
    .release_valid        (release_valid),
    .release_segment      (release_segment),
    .release_flushed      (release_flushed),
    .pool_free            (pool_free),
    .pool_low             (pool_low),
    .flush_start          (flush_start),
    .flush_flow           (flush_flow),
    .flush_mask           (flush_mask),
    .flush_disable        (flush_disable),
    .flush_busy           (flush_busy),
    .flush_done           (flush_done),
    .flush_done_flow      (flush_done_flow),
    .flush_done_disable   (flush_done_disable),
    .packet_pending       (packet_pending),
    .packet_flow          (packet_flow),
    .packet_slot          (packet_slot),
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
    .event_pulse          (buffer_events)
  );

  //--------------------------------------------------------------------------
  // Playout and egress
  //--------------------------------------------------------------------------

  logic                   context_read_valid;
  logic [5:0]             context_read_flow;
  logic                   context_read_done;
  logic [31:0]            context_lost;
  logic [31:0]            context_ais;
  logic [31:0]            context_played;
  logic                   context_clear_valid;
  logic [5:0]             context_clear_flow;
  logic                   context_clear_done;
  logic                   context_ready;
  logic [EVENT_COUNT-1:0] playout_events;

  logic                   segment_room;
  logic                   write_valid;
  logic                   write_first;
  logic [127:0]           write_data;
  logic [5:0]             write_flow;
  logic                   write_ais;
  logic                   write_sof;
  logic [2:0]             write_sof_word;
  logic [3:0]             write_sof_lane;
  logic                   write_mfs;
  logic                   segment_dropped;

  playout_unit #(
    .FLOWS (FLOWS)
  ) u_playout (
    .clk                  (clock_pkt),
    .reset                (reset_pkt),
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
    .event_pulse          (playout_events),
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

  egress_unit #(
    .FLOWS (FLOWS)
  ) u_egress (
    .clk_pkt         (clock_pkt),
    .reset_pkt       (reset_pkt),
    .reset_odu_pkt   (reset_odu_pkt),
    .clk_odu         (clock_odu),
    .reset_odu       (reset_odu),
    .reset_pkt_odu   (reset_pkt_odu),
    .scan_en         (scan_en),
    .segment_room    (segment_room),
    .write_valid     (write_valid),
    .write_first     (write_first),
    .write_data      (write_data),
    .write_flow      (write_flow),
    .write_ais       (write_ais),
    .write_sof       (write_sof),
    .write_sof_word  (write_sof_word),
    .write_sof_lane  (write_sof_lane),
    .write_mfs       (write_mfs),
    .segment_dropped (segment_dropped),
    .odu_data        (odu_data),
    .odu_valid       (odu_valid),
    .odu_flow        (odu_flow),
    .odu_sos         (odu_sos),
    .odu_ais         (odu_ais),
    .odu_sof         (odu_sof),
    .odu_sof_lane    (odu_sof_lane),
    .odu_mfs         (odu_mfs),
    .odu_ready       (odu_ready)
  );

  //--------------------------------------------------------------------------
  // Registers
  //--------------------------------------------------------------------------

  logic [EVENT_COUNT-1:0] event_pulse;

  always_comb begin
    event_pulse = receiver_events | sequence_events | buffer_events | playout_events;
    event_pulse[EV_FIFO_DROP] = segment_dropped;
  end

  logic        bus_request;
  logic [11:0] bus_address;
  logic        bus_write;
  logic [31:0] bus_write_data;
  logic        bus_acknowledge;
  logic [31:0] bus_read_data;
  logic        bus_error;

  register_file #(
    .FLOWS (FLOWS)
  ) u_registers (
    .clk                 (clock_pkt),
    .reset               (reset_pkt),
    .flow_label          (flow_label),
    .flow_enable         (flow_enable),
    .flow_depth          (flow_depth),
    .catchup_bound       (catchup_bound),
    .event_pulse         (event_pulse),
    .flow_flushing       (flow_flushing),
    .pool_free           (pool_free),
    .flow_base           (flow_base),
    .flow_span           (flow_span),
    .flow_started        (flow_started),
    .flow_catchup        (flow_catchup),
    .context_read_valid  (context_read_valid),
    .context_read_flow   (context_read_flow),
    .context_read_done   (context_read_done),
    .context_lost        (context_lost),
    .context_ais         (context_ais),
    .context_played      (context_played),
    .context_clear_valid (context_clear_valid),
    .context_clear_flow  (context_clear_flow),
    .context_clear_done  (context_clear_done),
    .context_ready       (context_ready),
    .bus_request         (bus_request),
    .bus_address         (bus_address),
    .bus_write           (bus_write),
    .bus_write_data      (bus_write_data),
    .bus_acknowledge     (bus_acknowledge),
    .bus_read_data       (bus_read_data),
    .bus_error           (bus_error)
  );

  apb_bridge u_apb (
    .pclk            (clock_apb),
    .reset_apb       (reset_apb),
    .reset_pkt_apb   (reset_pkt_apb),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .bus_request     (bus_request),
    .bus_address     (bus_address),
    .bus_write       (bus_write),
    .bus_write_data  (bus_write_data),
    .bus_acknowledge (bus_acknowledge),
    .bus_read_data   (bus_read_data),
    .bus_error       (bus_error)
  );

endmodule
