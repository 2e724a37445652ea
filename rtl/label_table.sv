// Label lookup: the header's label against every flow, lowest enabled match wins
module label_table #(
  parameter int FLOWS = 64
) (
  input  logic [19:0]            label,
  input  logic [FLOWS-1:0][19:0] flow_label,
  input  logic [FLOWS-1:0]       flow_enable,
  output logic [FLOWS-1:0]       hit,
  output logic                   enabled_match,
  output logic                   disabled_match
);

  logic [FLOWS-1:0] match;
  logic [FLOWS-1:0] enabled;
  logic [FLOWS-1:0] below;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      match[f] = flow_label[f] == label;
    end
  end

  assign enabled = match & flow_enable;

  // Prefix OR in log depth: below[f] is set when a lower flow matches
  always_comb begin
    logic [FLOWS-1:0] prefix;
    prefix = enabled;
    for (int step = 1; step < FLOWS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    below = prefix << 1;
  end

  assign hit = enabled & ~below;
  assign enabled_match = |enabled;
  assign disabled_match = |(match & ~flow_enable);

endmodule
