// Egress FIFO read side (clk_odu).
// A word is read from the macros once the synchronized write pointer shows it, and lands in
// the output register, or in a two-entry skid buffer while odu_ready is low. Reads are issued
// from registered state only: at most three words are held or in flight, which the output
// register and the skid buffer can always take, so odu_ready reaches no macro pin.
module egress_read (
  input  logic             clk,
  input  logic             reset_odu,
  input  logic             reset_pkt_odu,

  // FIFO macros
  output logic             fifo_read_enable,
  output logic [5:0]       fifo_read_address,
  input  logic [127:0]     fifo_read_data,

  // Write side
  input  logic [6:0]       write_gray,
  output logic [6:0]       read_gray,
  input  logic [7:0][15:0] sideband,

  // East pins
  output logic [127:0]     odu_data,
  output logic             odu_valid,
  output logic [5:0]       odu_flow,
  output logic             odu_sos,
  output logic             odu_ais,
  output logic             odu_sof,
  output logic [3:0]       odu_sof_lane,
  output logic             odu_mfs,
  input  logic             odu_ready
);

  // Word as held in the output and skid registers
  typedef struct packed {
    logic [127:0] data;
    logic [5:0]   flow;
    logic         sos;
    logic         ais;
    logic         sof;
    logic [3:0]   sof_lane;
    logic         mfs;
  } egress_word_t;

  logic fifo_reset;
  logic [6:0] write_gray_sync;
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic not_empty;
  logic [1:0] held_count;
  logic read_pending;
  logic [2:0] pending_index;
  logic issue;
  logic [15:0] segment_info;
  logic [5:0] info_flow;
  logic info_ais;
  logic info_sof;
  logic [2:0] info_sof_word;
  logic [3:0] info_sof_lane;
  logic info_mfs;
  logic frame_word;
  egress_word_t arriving;
  egress_word_t out_word;
  egress_word_t skid_first;
  egress_word_t skid_second;
  logic out_valid;
  logic [1:0] skid_count;
  logic take;
  logic head_free;

  // Either reset clears the FIFO
  assign fifo_reset = reset_odu | reset_pkt_odu;

  // Write pointer from clk_pkt
  for (genvar i = 0; i < 7; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk      (clk),
      .data_in  (write_gray[i]),
      .data_out (write_gray_sync[i])
    );
  end

  // Read issue
  assign not_empty = (write_gray_sync != read_gray);
  assign held_count = {1'b0, out_valid} + skid_count;
  assign issue = ~fifo_reset & not_empty & ({1'b0, held_count} + {2'b00, read_pending} <= 3'd2);
  assign read_pointer_next = read_pointer + 7'd1;

  assign fifo_read_enable = issue;
  assign fifo_read_address = read_pointer[5:0];

  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
      read_pending <= 1'b0;
      pending_index <= 3'd0;
    end
    else begin
      read_pending <= issue;
      if (issue) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        pending_index <= read_pointer[2:0];
      end
    end
  end

  // Sideband entry taken with the segment's first word. The write side filled it before its
  // pointer moved past that word, and refills it only after this read has moved ours.
  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      segment_info <= 16'd0;
    end
    else if (issue & (read_pointer[2:0] == 3'd0)) begin
      segment_info <= sideband[read_pointer[5:3]];
    end
  end

  assign {info_flow, info_ais, info_sof, info_sof_word, info_sof_lane, info_mfs} = segment_info;

  // Word leaving the macros
  assign frame_word = info_sof & (info_sof_word == pending_index);
  assign arriving.data = fifo_read_data;
  assign arriving.flow = info_flow;
  assign arriving.sos = (pending_index == 3'd0);
  assign arriving.ais = info_ais;
  assign arriving.sof = frame_word;
  assign arriving.sof_lane = frame_word ? info_sof_lane : 4'd0;
  assign arriving.mfs = frame_word & info_mfs;

  // Output register and skid buffer
  assign take = out_valid & odu_ready;
  assign head_free = ~out_valid | take;

  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
    end
    else if (head_free) begin
      if (skid_count != 2'd0) begin
        out_valid <= 1'b1;
        skid_count <= skid_count - 2'd1 + {1'b0, read_pending};
      end
      else begin
        out_valid <= read_pending;
      end
    end
    else if (read_pending) begin
      skid_count <= skid_count + 2'd1;
    end
  end

  // Words move forward in order. The data bits need no reset, the markers do.
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_count != 2'd0) begin
        out_word.data <= skid_first.data;
      end
      else if (read_pending) begin
        out_word.data <= arriving.data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      out_word.flow <= 6'd0;
      out_word.sos <= 1'b0;
      out_word.ais <= 1'b0;
      out_word.sof <= 1'b0;
      out_word.sof_lane <= 4'd0;
      out_word.mfs <= 1'b0;
    end
    else if (head_free) begin
      if (skid_count != 2'd0) begin
        out_word.flow <= skid_first.flow;
        out_word.sos <= skid_first.sos;
        out_word.ais <= skid_first.ais;
        out_word.sof <= skid_first.sof;
        out_word.sof_lane <= skid_first.sof_lane;
        out_word.mfs <= skid_first.mfs;
      end
      else if (read_pending) begin
        out_word.flow <= arriving.flow;
        out_word.sos <= arriving.sos;
        out_word.ais <= arriving.ais;
        out_word.sof <= arriving.sof;
        out_word.sof_lane <= arriving.sof_lane;
        out_word.mfs <= arriving.mfs;
      end
    end
  end

  // Skid entries: the first is the older
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_count == 2'd2) begin
        skid_first <= skid_second;
        if (read_pending) begin
          skid_second <= arriving;
        end
      end
      else if ((skid_count == 2'd1) & read_pending) begin
        skid_first <= arriving;
      end
    end
    else if (read_pending) begin
      if (skid_count == 2'd0) begin
        skid_first <= arriving;
      end
      else begin
        skid_second <= arriving;
      end
    end
  end

  // East pins. Valid is cut in the first cycle of a reset too.
  assign odu_valid = out_valid & ~fifo_reset;
  assign odu_data = out_word.data;
  assign odu_flow = out_word.flow;
  assign odu_sos = out_word.sos;
  assign odu_ais = out_word.ais;
  assign odu_sof = out_word.sof;
  assign odu_sof_lane = out_word.sof_lane;
  assign odu_mfs = out_word.mfs;

endmodule
