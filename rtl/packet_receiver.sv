// Packet receiver
// Every word of the west stream is registered at the edge, and the header fields and payload words
// are decoded from that register. A word counter checks the shape: a header, then payload words 1 to
// 4 with pkt_tlast on word 4 only, every pkt_tkeep bit set and no gap in pkt_tvalid. The end of each
// packet is reported one cycle after its last word, or after word 4 when that word has no pkt_tlast,
// in which case the receiver then ignores words up to the next pkt_tlast.
module packet_receiver
  import minehead_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // West pins
  input  logic [255:0]           pkt_tdata,
  input  logic [31:0]            pkt_tkeep,
  input  logic                   pkt_tvalid,
  input  logic                   pkt_tlast,

  // Header in the input register
  output logic                   header_valid,
  output logic [19:0]            header_label,
  output logic [15:0]            header_sequence,
  output logic                   header_invalid,
  output logic                   header_remote,
  output logic                   header_frame_start,
  output logic [6:0]             header_offset,

  // Payload word in the input register
  output logic                   word_valid,
  output logic [1:0]             word_index,
  output logic                   word_bad,
  output logic [255:0]           word_data,

  // Packet end, one cycle after the last word
  output logic                   end_valid,
  output logic                   end_bad,
  output logic                   end_looped,
  output logic                   end_bad_next,

  output logic [EVENT_COUNT-1:0] event_pulse
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_PAYLOAD,
    SKIP_TO_LAST
  } receive_state_t;

  // Input register
  logic [255:0] input_data;
  logic         input_keep_full;
  logic         input_valid;
  logic         input_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pkt_tvalid;
    end
    input_data <= pkt_tdata;
    input_keep_full <= &pkt_tkeep;
    input_last <= pkt_tlast;
  end

  // Shape tracking
  receive_state_t state;
  logic [1:0]     payload_count;
  logic           packet_bad;
  logic           packet_looped;

  logic is_header;
  logic is_payload;
  logic control_reserved_bad;
  logic header_bad;
  logic payload_last;
  logic ends_now;
  logic ends_bad;

  assign is_header = input_valid && state == EXPECT_HEADER;
  assign is_payload = input_valid && state == EXPECT_PAYLOAD;
  assign control_reserved_bad = input_data[223:220] != 4'd0;
  assign header_bad = !input_keep_full || input_last || control_reserved_bad;
  assign payload_last = payload_count == 2'd3;

  // Header fields
  assign header_valid = is_header && !header_bad;
  assign header_label = input_data[255:236];
  assign header_invalid = input_data[219];
  assign header_remote = input_data[218];
  assign header_frame_start = input_data[215];
  assign header_offset = input_data[214:208];
  assign header_sequence = input_data[207:192];

  // Payload words
  assign word_valid = is_payload;
  assign word_index = payload_count;
  assign word_data = input_data;
  assign word_bad = !input_keep_full || (input_last != payload_last);

  // Packet end
  assign ends_now = (is_header && input_last) || (is_payload && (input_last || payload_last));
  assign ends_bad = is_header ? 1'b1 : (packet_bad || word_bad);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= EXPECT_HEADER;
      payload_count <= 2'd0;
      packet_bad <= 1'b0;
      packet_looped <= 1'b0;
    end else if (input_valid) begin
      case (state)
        EXPECT_HEADER: begin
          payload_count <= 2'd0;
          packet_bad <= header_bad;
          packet_looped <= !header_bad;
          if (!input_last) begin
            state <= EXPECT_PAYLOAD;
          end
        end
        EXPECT_PAYLOAD: begin
          payload_count <= payload_count + 2'd1;
          packet_bad <= packet_bad || word_bad;
          if (input_last) begin
            state <= EXPECT_HEADER;
          end else if (payload_last) begin
            state <= SKIP_TO_LAST;
          end
        end
        default: begin
          if (input_last) begin
            state <= EXPECT_HEADER;
          end
        end
      endcase
    end else if (state == EXPECT_PAYLOAD) begin
      packet_bad <= 1'b1;
    end
  end

  // End report, and a malformed end of a looped packet one cycle ahead
  assign end_bad_next = is_payload && packet_looped && ends_now && ends_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= ends_now;
    end
    end_bad <= ends_bad;
    end_looped <= is_payload && packet_looped;
  end

  always_comb begin
    event_pulse = '0;
    event_pulse[EV_RECEIVED] = end_valid;
    event_pulse[EV_MALFORMED] = end_valid && end_bad;
  end

endmodule
