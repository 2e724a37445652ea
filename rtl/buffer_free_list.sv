// Free-segment pool
// A 256-bit map marks the free segments. A find-first over the map fills two prefetched pointers,
// so the sequence decision always finds the next segment in a register. Three release ports set bits
// back, and the free count includes the prefetched pointers.
module buffer_free_list
  import minehead_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // Allocation
  input  logic       take,
  output logic       available,
  output logic [7:0] pointer,

  // Releases
  input  logic       playout_release,
  input  logic [7:0] playout_segment,
  input  logic       flush_release,
  input  logic [7:0] flush_segment,
  input  logic       packet_release,
  input  logic [7:0] packet_segment,

  output logic [8:0] pool_free,
  output logic       pool_low
);

  logic [SEGMENT_COUNT-1:0] free_map;
  logic [7:0]               second_pointer;
  logic                     second_available;

  // Find-first as a tree of valid and index pairs
  logic       found_valid;
  logic [7:0] found_index;

  always_comb begin
    logic [255:0]     level_valid_0;
    logic [127:0]     level_valid_1;
    logic [63:0]      level_valid_2;
    logic [31:0]      level_valid_3;
    logic [15:0]      level_valid_4;
    logic [7:0]       level_valid_5;
    logic [3:0]       level_valid_6;
    logic [1:0]       level_valid_7;
    logic [127:0][0:0] level_index_1;
    logic [63:0][1:0] level_index_2;
    logic [31:0][2:0] level_index_3;
    logic [15:0][3:0] level_index_4;
    logic [7:0][4:0]  level_index_5;
    logic [3:0][5:0]  level_index_6;
    logic [1:0][6:0]  level_index_7;

    level_valid_0 = free_map;
    for (int i = 0; i < 128; i++) begin
      level_valid_1[i] = level_valid_0[2*i] | level_valid_0[2*i+1];
      level_index_1[i] = !level_valid_0[2*i];
    end
    for (int i = 0; i < 64; i++) begin
      level_valid_2[i] = level_valid_1[2*i] | level_valid_1[2*i+1];
      level_index_2[i] = level_valid_1[2*i] ? {1'b0, level_index_1[2*i]} : {1'b1, level_index_1[2*i+1]};
    end
    for (int i = 0; i < 32; i++) begin
      level_valid_3[i] = level_valid_2[2*i] | level_valid_2[2*i+1];
      level_index_3[i] = level_valid_2[2*i] ? {1'b0, level_index_2[2*i]} : {1'b1, level_index_2[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      level_valid_4[i] = level_valid_3[2*i] | level_valid_3[2*i+1];
      level_index_4[i] = level_valid_3[2*i] ? {1'b0, level_index_3[2*i]} : {1'b1, level_index_3[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level_valid_5[i] = level_valid_4[2*i] | level_valid_4[2*i+1];
      level_index_5[i] = level_valid_4[2*i] ? {1'b0, level_index_4[2*i]} : {1'b1, level_index_4[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level_valid_6[i] = level_valid_5[2*i] | level_valid_5[2*i+1];
      level_index_6[i] = level_valid_5[2*i] ? {1'b0, level_index_5[2*i]} : {1'b1, level_index_5[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level_valid_7[i] = level_valid_6[2*i] | level_valid_6[2*i+1];
      level_index_7[i] = level_valid_6[2*i] ? {1'b0, level_index_6[2*i]} : {1'b1, level_index_6[2*i+1]};
    end
    found_valid = level_valid_7[0] | level_valid_7[1];
    found_index = level_valid_7[0] ? {1'b0, level_index_7[0]} : {1'b1, level_index_7[1]};
  end

  // Pointer shift and refill
  logic       first_next_valid;
  logic [7:0] first_next;
  logic       second_next_valid;
  logic [7:0] second_next;
  logic       fill;

  always_comb begin
    first_next_valid = available;
    first_next = pointer;
    second_next_valid = second_available;
    second_next = second_pointer;
    if (take) begin
      first_next_valid = second_available;
      first_next = second_pointer;
      second_next_valid = 1'b0;
    end

    fill = 1'b0;
    if (found_valid) begin
      if (!first_next_valid) begin
        first_next_valid = 1'b1;
        first_next = found_index;
        fill = 1'b1;
      end else if (!second_next_valid) begin
        second_next_valid = 1'b1;
        second_next = found_index;
        fill = 1'b1;
      end
    end
  end

  // Map update
  logic [SEGMENT_COUNT-1:0] map_next;

  always_comb begin
    map_next = free_map;
    if (fill) begin
      map_next[found_index] = 1'b0;
    end
    if (playout_release) begin
      map_next[playout_segment] = 1'b1;
    end
    if (flush_release) begin
      map_next[flush_segment] = 1'b1;
    end
    if (packet_release) begin
      map_next[packet_segment] = 1'b1;
    end
  end

  // Free count
  logic [8:0] free_next;

  always_comb begin
    free_next = pool_free - 9'(take) + 9'(playout_release) + 9'(flush_release) + 9'(packet_release);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      available <= 1'b0;
      second_available <= 1'b0;
      pool_free <= 9'(SEGMENT_COUNT);
      pool_low <= 1'b0;
    end else begin
      free_map <= map_next;
      available <= first_next_valid;
      second_available <= second_next_valid;
      pool_free <= free_next;
      pool_low <= free_next < 9'(POOL_RESERVE);
    end
    pointer <= first_next;
    second_pointer <= second_next;
  end

  // Every release returns an allocated segment
  playout_release_allocated: assert property (@(posedge clk) disable iff (reset)
    playout_release |-> !free_map[playout_segment]);

  flush_release_allocated: assert property (@(posedge clk) disable iff (reset)
    flush_release |-> !free_map[flush_segment]);

  packet_release_allocated: assert property (@(posedge clk) disable iff (reset)
    packet_release |-> !free_map[packet_segment]);

  release_distinct: assert property (@(posedge clk) disable iff (reset)
    !(playout_release && flush_release && playout_segment == flush_segment)
    && !(playout_release && packet_release && playout_segment == packet_segment)
    && !(flush_release && packet_release && flush_segment == packet_segment));

  count_matches_map: assert property (@(posedge clk) disable iff (reset)
    pool_free == 9'($countones(free_map)) + 9'(available) + 9'(second_available));

endmodule
