// Egress FIFO between the playout (clk_pkt) and the east pins (clk_odu).
// Each 128-bit word is split over two 64x64 two-clock macros, and the word pointers cross as
// Gray codes. The FIFO is reset as a unit: each side takes its own reset or the other side's,
// so neither side moves data until both are out of reset.
module egress_unit
  import minehead_pkg::*;
#(
  parameter int FLOWS = 64
) (
  input  logic         clk_pkt,
  input  logic         reset_pkt,
  input  logic         reset_odu_pkt,
  input  logic         clk_odu,
  input  logic         reset_odu,
  input  logic         reset_pkt_odu,
  input  logic         scan_en,

  // Playout
  output logic         segment_room,
  input  logic         write_valid,
  input  logic         write_first,
  input  logic [127:0] write_data,
  input  logic [5:0]   write_flow,
  input  logic         write_ais,
  input  logic         write_sof,
  input  logic [2:0]   write_sof_word,
  input  logic [3:0]   write_sof_lane,
  input  logic         write_mfs,
  output logic         segment_dropped,

  // East pins
  output logic [127:0] odu_data,
  output logic         odu_valid,
  output logic [5:0]   odu_flow,
  output logic         odu_sos,
  output logic         odu_ais,
  output logic         odu_sof,
  output logic [3:0]   odu_sof_lane,
  output logic         odu_mfs,
  input  logic         odu_ready
);

  logic fifo_write_enable;
  logic [5:0] fifo_write_address;
  logic [127:0] fifo_write_data;
  logic fifo_read_enable;
  logic [5:0] fifo_read_address;
  logic [127:0] fifo_read_data;
  logic [6:0] write_gray;
  logic [6:0] read_gray;
  logic [7:0][15:0] sideband;

  egress_write u_write (
    .clk                (clk_pkt),
    .reset_pkt          (reset_pkt),
    .reset_odu_pkt      (reset_odu_pkt),
    .segment_room       (segment_room),
    .write_valid        (write_valid),
    .write_first        (write_first),
    .write_data         (write_data),
    .write_flow         (write_flow),
    .write_ais          (write_ais),
    .write_sof          (write_sof),
    .write_sof_word     (write_sof_word),
    .write_sof_lane     (write_sof_lane),
    .write_mfs          (write_mfs),
    .segment_dropped    (segment_dropped),
    .fifo_write_enable  (fifo_write_enable),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .write_gray         (write_gray),
    .read_gray          (read_gray),
    .sideband           (sideband)
  );

  // Bits 127:64
  sram_fifo u_fifo_high (
    .write_clk     (clk_pkt),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[127:64]),
    .read_clk      (clk_odu),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[127:64])
  );

  // Bits 63:0
  sram_fifo u_fifo_low (
    .write_clk     (clk_pkt),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[63:0]),
    .read_clk      (clk_odu),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[63:0])
  );

  egress_read u_read (
    .clk               (clk_odu),
    .reset_odu         (reset_odu),
    .reset_pkt_odu     (reset_pkt_odu),
    .fifo_read_enable  (fifo_read_enable),
    .fifo_read_address (fifo_read_address),
    .fifo_read_data    (fifo_read_data),
    .write_gray        (write_gray),
    .read_gray         (read_gray),
    .sideband          (sideband),
    .odu_data          (odu_data),
    .odu_valid         (odu_valid),
    .odu_flow          (odu_flow),
    .odu_sos           (odu_sos),
    .odu_ais           (odu_ais),
    .odu_sof           (odu_sof),
    .odu_sof_lane      (odu_sof_lane),
    .odu_mfs           (odu_mfs),
    .odu_ready         (odu_ready)
  );

endmodule
