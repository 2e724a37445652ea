// Egress FIFO write side (clk_pkt).
// Words from the playout go straight into the two FIFO macros, and the first word of each
// segment also fills the sideband entry picked by the word pointer's bits 5:3. A segment
// tracker, cleared only by the packet-side reset, follows the playout's segments through a
// FIFO reset, so a cut segment is dropped up to the next first word and counted once.
module egress_write (
  input  logic             clk,
  input  logic             reset_pkt,
  input  logic             reset_odu_pkt,

  // Playout
  output logic             segment_room,
  input  logic             write_valid,
  input  logic             write_first,
  input  logic [127:0]     write_data,
  input  logic [5:0]       write_flow,
  input  logic             write_ais,
  input  logic             write_sof,
  input  logic [2:0]       write_sof_word,
  input  logic [3:0]       write_sof_lane,
  input  logic             write_mfs,
  output logic             segment_dropped,

  // FIFO macros
  output logic             fifo_write_enable,
  output logic [5:0]       fifo_write_address,
  output logic [127:0]     fifo_write_data,

  // Read side
  output logic [6:0]       write_gray,
  input  logic [6:0]       read_gray,
  output logic [7:0][15:0] sideband
);

  logic fifo_reset;
  logic segment_open;
  logic segment_cut;
  logic [2:0] word_index;
  logic word_start;
  logic word_keep;
  logic cut_now;
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] read_gray_sync;
  logic [6:0] read_pointer_sync;
  logic [6:0] reserved_pointer;
  logic [6:0] used_words;
  logic room_register;

  // Either reset clears the FIFO
  assign fifo_reset = reset_pkt | reset_odu_pkt;

  // Word acceptance
  assign word_start = write_valid & write_first;
  assign word_keep = write_valid & ~fifo_reset & (write_first | (segment_open & ~segment_cut));
  assign cut_now = fifo_reset & (word_start | (segment_open & ~segment_cut));

  // Segment tracker
  always_ff @(posedge clk) begin
    if (reset_pkt) begin
      segment_open <= 1'b0;
      segment_cut <= 1'b0;
      word_index <= 3'd0;
      segment_dropped <= 1'b0;
    end
    else begin
      segment_dropped <= cut_now;
      if (word_start) begin
        segment_open <= 1'b1;
        segment_cut <= fifo_reset;
        word_index <= 3'd1;
      end
      else if (write_valid & segment_open) begin
        word_index <= word_index + 3'd1;
        if (word_index == 3'd7) begin
          segment_open <= 1'b0;
        end
        if (fifo_reset) begin
          segment_cut <= 1'b1;
        end
      end
      else if (fifo_reset & segment_open) begin
        segment_cut <= 1'b1;
      end
    end
  end

  // Write pointer, binary and Gray
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end
    else if (word_keep) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Macro write port
  assign fifo_write_enable = word_keep;
  assign fifo_write_address = write_pointer[5:0];
  assign fifo_write_data = write_data;

  // Sideband entry per segment
  always_ff @(posedge clk) begin
    if (word_keep & write_first) begin
      sideband[write_pointer[5:3]] <= {write_flow, write_ais, write_sof, write_sof_word, write_sof_lane, write_mfs};
    end
  end

  // Read pointer from clk_odu
  for (genvar i = 0; i < 7; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk      (clk),
      .data_in  (read_gray[i]),
      .data_out (read_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 7; i++) begin : g_read_binary
    assign read_pointer_sync[i] = ^read_gray_sync[6:i];
  end

  // Room for the open segment and two more. The playout can pick a segment a few cycles
  // before its first word arrives, so one picked segment may be unseen here.
  assign reserved_pointer = {write_pointer[6:3] + {3'd0, |write_pointer[2:0]}, 3'd0};
  assign used_words = reserved_pointer - read_pointer_sync;

  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      room_register <= 1'b0;
    end
    else begin
      room_register <= (used_words <= 7'd48);
    end
  end

  // Low from the first cycle of a reset
  assign segment_room = room_register & ~fifo_reset;

endmodule
