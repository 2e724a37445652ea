// One ODU word of a replacement segment: all ones with the frame markers in place
module playout_ais_word (
  input  logic              marker_valid,
  input  logic signed [8:0] marker_lane,
  input  logic [7:0]        marker_mfas,
  output logic [127:0]      data
);

  // marker_lane is the lane of the first FAS byte relative to this word (may lie outside it)
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic signed [9:0] index;
      logic [7:0] value;
      index = 10'(lane) - 10'(marker_lane);
      value = 8'hff;
      if (marker_valid) begin
        if ((index >= 0) && (index <= 2)) begin
          value = 8'hf6;
        end
        else if ((index >= 3) && (index <= 5)) begin
          value = 8'h28;
        end
        else if (index == 6) begin
          value = marker_mfas;
        end
      end
      data[127 - 8 * lane -: 8] = value;
    end
  end

endmodule
