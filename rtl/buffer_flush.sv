// Flush engine
// Frees the ready segments of one flow, given as a slot mask when a flow is disabled or
// resynchronized. Each slot's descriptor is read from its window bank and its segment released.
// The slot of the packet being written into the same flow goes first, because after a resync that
// packet's descriptor will overwrite the old one.
module buffer_flush (
  input  logic        clk,
  input  logic        reset,

  // Start
  input  logic        start,
  input  logic [5:0]  start_flow,
  input  logic [15:0] start_mask,
  input  logic        start_disable,
  output logic        busy,
  output logic        done,
  output logic [5:0]  done_flow,
  output logic        done_disable,

  // Packet being written
  input  logic        hint_valid,
  input  logic [5:0]  hint_flow,
  input  logic [3:0]  hint_slot,

  // Window bank read
  input  logic [3:0]  bank_writing,
  input  logic        playout_reading,
  output logic        read_valid,
  output logic [1:0]  read_bank,
  output logic [7:0]  read_address,
  input  logic [7:0]  return_segment,

  // Release
  output logic        release_valid,
  output logic [7:0]  release_segment
);

  logic [5:0]  flow;
  logic [15:0] mask;
  logic        from_disable;
  logic        issued_first;
  logic        issued_second;

  // Slot choice
  logic [15:0] lower;
  logic [3:0]  lowest_slot;
  logic        hint_match;
  logic [3:0]  slot;

  always_comb begin
    logic [15:0] prefix;
    prefix = mask;
    for (int step = 1; step < 16; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    lower = mask & ~(prefix << 1);
  end

  always_comb begin
    lowest_slot = 4'd0;
    for (int s = 0; s < 16; s++) begin
      lowest_slot = lowest_slot | ({4{lower[s]}} & 4'(s));
    end
  end

  assign hint_match = hint_valid && hint_flow == flow && mask[hint_slot];
  assign slot = hint_match ? hint_slot : lowest_slot;

  assign read_valid = busy && mask != 16'd0 && !bank_writing[slot[1:0]] && !playout_reading;
  assign read_bank = slot[1:0];
  assign read_address = {flow, slot[3:2]};

  // Descriptor returns two cycles after the read
  assign release_valid = issued_second;
  assign release_segment = return_segment;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      issued_first <= 1'b0;
      issued_second <= 1'b0;
      mask <= '0;
    end else begin
      issued_first <= read_valid;
      issued_second <= issued_first;
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        mask <= start_mask;
      end else if (busy) begin
        if (read_valid) begin
          mask[slot] <= 1'b0;
        end
        if (mask == 16'd0 && !issued_first && !issued_second) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
    if (start) begin
      flow <= start_flow;
      from_disable <= start_disable;
    end
  end

  assign done_flow = flow;
  assign done_disable = from_disable;

endmodule
