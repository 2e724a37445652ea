// Playout scheduler
// Every cycle we register which flows can have their base played or declared lost and belong
// to the highest urgency class that has such a flow. The next cycle picks one of them, rotating
// from the flow after the last one committed, and the commit cycle checks the picked flow's
// base bits once more, since the pick is two cycles old by then.
module playout_scheduler
  import minehead_pkg::*;
#(
  parameter int FLOWS = 64
) (
  input  logic                  clk,
  input  logic                  reset,

  // Sequence unit and register file
  input  logic [FLOWS-1:0]      flow_started,
  input  logic [FLOWS-1:0][3:0] flow_base_slot,
  input  logic [FLOWS-1:0]      flow_base_accepted,
  input  logic [FLOWS-1:0]      flow_base_ready,
  input  logic [FLOWS-1:0][4:0] flow_span,
  input  logic [FLOWS-1:0]      flow_catchup,
  input  logic [FLOWS-1:0]      flow_in_loop,
  input  logic [FLOWS-1:0][3:0] flow_depth,
  input  logic                  pool_low,

  // Pick
  input  logic                  commit,
  output logic                  pick_valid,
  output logic                  pick_holds,
  output logic [5:0]            pick_flow,
  output logic                  pick_lost,
  output logic [3:0]            pick_slot
);

  logic [FLOWS-1:0] play_now;
  logic [FLOWS-1:0] lose_now;
  logic [FLOWS-1:0] candidate_now;
  logic [FLOWS-1:0][1:0] class_now;
  logic [3:1][FLOWS-1:0] class_member;
  logic [3:1] class_busy;
  logic [1:0] class_top;
  logic [FLOWS-1:0] request_now;

  logic [FLOWS-1:0] request;
  logic [FLOWS-1:0] above_last;
  logic [FLOWS-1:0] request_above;
  logic any_above;
  logic [FLOWS-1:0] past_above;
  logic [FLOWS-1:0] past_any;
  logic [FLOWS-1:0] winner;
  logic [FLOWS-1:0] winner_past;
  logic [5:0] winner_index;

  logic [FLOWS-1:0] pick_one_hot;
  logic [FLOWS-1:0] pick_past;
  logic [FLOWS-1:0] base_holds;

  // Every bit at or above a set bit, in log steps
  function automatic logic [FLOWS-1:0] fill_up(input logic [FLOWS-1:0] vector);
    logic [FLOWS-1:0] filled;
    filled = vector;
    for (int shift = 1; shift < FLOWS; shift = shift * 2) begin
      filled = filled | (filled << shift);
    end
    return filled;
  endfunction

  // Index of a one-hot vector
  function automatic logic [5:0] one_hot_index(input logic [FLOWS-1:0] vector);
    logic [5:0] index;
    index = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      index = index | ({6{vector[flow]}} & 6'(flow));
    end
    return index;
  endfunction

  // Base rules and urgency per flow, all from one difference of span and depth
  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      logic signed [5:0] excess;
      logic low_pool;
      logic release_base;
      logic declare_base;
      excess = $signed({1'b0, flow_span[flow]}) - $signed({2'b00, flow_depth[flow]});
      low_pool = pool_low & (flow_span[flow] != 5'd0);
      release_base = ~excess[5] | flow_catchup[flow] | low_pool;
      declare_base = (~excess[5] & (excess != 6'sd0)) | flow_catchup[flow] | low_pool;
      play_now[flow] = flow_started[flow] & flow_base_accepted[flow] & flow_base_ready[flow] & release_base;
      lose_now[flow] = flow_started[flow] & ~flow_base_accepted[flow] & declare_base;
      candidate_now[flow] = (play_now[flow] | lose_now[flow]) & ~flow_in_loop[flow];
      if (flow_span[flow][4] | (flow_span[flow][3:0] == 4'd15) | flow_catchup[flow]) begin
        class_now[flow] = 2'd3;
      end
      else if (~excess[5] & (excess[4:1] != 4'd0)) begin
        class_now[flow] = 2'd2;
      end
      else if (excess == 6'sd1) begin
        class_now[flow] = 2'd1;
      end
      else begin
        class_now[flow] = 2'd0;
      end
    end
  end

  // Highest class with a candidate
  always_comb begin
    for (int level = 1; level < 4; level++) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        class_member[level][flow] = candidate_now[flow] & (class_now[flow] == 2'(level));
      end
      class_busy[level] = |class_member[level];
    end
    if (class_busy[3]) begin
      class_top = 2'd3;
    end
    else if (class_busy[2]) begin
      class_top = 2'd2;
    end
    else if (class_busy[1]) begin
      class_top = 2'd1;
    end
    else begin
      class_top = 2'd0;
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      request_now[flow] = candidate_now[flow] & (class_now[flow] == class_top);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= '0;
    end
    else begin
      request <= request_now;
    end
  end

  // Rotation. The bits past a vector's lowest request are also the pointer for the next round.
  assign request_above = request & above_last;
  assign any_above = |request_above;
  assign past_above = fill_up(request_above << 1);
  assign past_any = fill_up(request << 1);
  assign winner = any_above ? (request_above & ~past_above) : (request & ~past_any);
  assign winner_past = any_above ? past_above : past_any;
  assign winner_index = one_hot_index(winner);

  // Pick register
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_one_hot <= '0;
      pick_flow <= '0;
    end
    else begin
      pick_valid <= |request;
      pick_one_hot <= winner;
      pick_flow <= winner_index;
    end
  end

  always_ff @(posedge clk) begin
    pick_past <= winner_past;
  end

  // Check in the commit cycle. Only the base bits are checked again, which keeps this path
  // short. The release and loss rules come from the pick, and only a rollback can turn them
  // false, so the sequence unit holds the flow in the loop around every rollback.
  always_comb begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      base_holds[flow] = flow_started[flow] & ~flow_in_loop[flow] & (~flow_base_accepted[flow] | flow_base_ready[flow]);
    end
  end

  always_comb begin
    pick_holds = 1'b0;
    pick_lost = 1'b0;
    pick_slot = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      pick_holds = pick_holds | (pick_one_hot[flow] & base_holds[flow]);
      pick_lost = pick_lost | (pick_one_hot[flow] & ~flow_base_accepted[flow]);
      pick_slot = pick_slot | ({4{pick_one_hot[flow]}} & flow_base_slot[flow]);
    end
    pick_holds = pick_holds & pick_valid;
  end

  // Pointer after a commit
  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end
    else if (commit) begin
      above_last <= pick_past;
    end
  end

endmodule
