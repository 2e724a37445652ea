// Configuration, status and counters in clk_pkt, reached from the APB bridge.
// An access is taken when the synchronized request rises and the context walk has ended. It is
// decoded in one cycle, settled in the next, and acknowledged once done, which for the
// per-flow counters and for an enable includes a trip through the playout's context port.
module register_file
  import minehead_pkg::*;
#(
  parameter int FLOWS = 64
) (
  input  logic                   clk,
  input  logic                   reset,

  // Configuration
  output logic [FLOWS-1:0][19:0] flow_label,
  output logic [FLOWS-1:0]       flow_enable,
  output logic [FLOWS-1:0][3:0]  flow_depth,
  output logic [15:0]            catchup_bound,

  // Status and events
  input  logic [EVENT_COUNT-1:0] event_pulse,
  input  logic [FLOWS-1:0]       flow_flushing,
  input  logic [8:0]             pool_free,
  input  logic [FLOWS-1:0][15:0] flow_base,
  input  logic [FLOWS-1:0][4:0]  flow_span,
  input  logic [FLOWS-1:0]       flow_started,
  input  logic [FLOWS-1:0]       flow_catchup,

  // Playout context
  output logic                   context_read_valid,
  output logic [5:0]             context_read_flow,
  input  logic                   context_read_done,
  input  logic [31:0]            context_lost,
  input  logic [31:0]            context_ais,
  input  logic [31:0]            context_played,
  output logic                   context_clear_valid,
  output logic [5:0]             context_clear_flow,
  input  logic                   context_clear_done,
  input  logic                   context_ready,

  // APB bridge
  input  logic                   bus_request,
  input  logic [11:0]            bus_address,
  input  logic                   bus_write,
  input  logic [31:0]            bus_write_data,
  output logic                   bus_acknowledge,
  output logic [31:0]            bus_read_data,
  output logic                   bus_error
);

  localparam logic [31:0] IDENTITY = 32'h4D48_0001;
  localparam logic [15:0] BOUND_RESET = 16'd1024;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    CONTEXT_READ,
    CONTEXT_CLEAR,
    ACKNOWLEDGE
  } access_state_t;

  typedef enum logic [3:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_BOUND,
    TARGET_STATUS,
    TARGET_COUNTER,
    TARGET_CONFIG,
    TARGET_FLOW_STATUS,
    TARGET_LOST,
    TARGET_AIS,
    TARGET_PLAYED
  } target_t;

  access_state_t state;
  logic request_sync;
  logic request_lost;
  logic [11:0] access_address;
  logic access_write;
  logic [31:0] access_data;
  target_t target;
  target_t target_next;
  logic [5:0] access_flow;
  logic flow_in_range;
  logic [3:0] counter_index;
  logic [EVENT_COUNT-1:0][31:0] global_count;
  logic [7:0] depth_sum;
  logic [8:0] depth_sum_after;
  logic [31:0] selected_counter;
  logic [31:0] selected_config;
  logic [31:0] selected_status;
  logic selected_enable;
  logic selected_flushing;
  logic [3:0] selected_depth;
  logic [31:0] counter_mux;
  logic [31:0] config_mux;
  logic [31:0] status_mux;
  logic enable_mux;
  logic flushing_mux;
  logic [3:0] depth_mux;
  logic [3:0] write_depth;
  logic [31:0] response_data;
  logic response_error;
  logic start_read;
  logic start_clear;
  logic enable_refused;
  logic disable_write;
  logic enable_write;

  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (bus_request),
    .data_out (request_sync)
  );

  // Address decode
  always_comb begin
    target_next = TARGET_NONE;
    if (access_address[1:0] == 2'd0) begin
      case (access_address[11:8])
        4'h0: begin
          if (access_address[7:2] == 6'd0) begin
            target_next = TARGET_ID;
          end
          else if (access_address[7:2] == 6'd1) begin
            target_next = TARGET_BOUND;
          end
          else if (access_address[7:2] == 6'd2) begin
            target_next = TARGET_STATUS;
          end
          else if (access_address[7:6] == 2'd1) begin
            target_next = TARGET_COUNTER;
          end
        end
        4'h4: target_next = TARGET_CONFIG;
        4'h6: target_next = TARGET_FLOW_STATUS;
        4'h8: target_next = TARGET_LOST;
        4'h9: target_next = TARGET_AIS;
        4'hA: target_next = TARGET_PLAYED;
        default: target_next = TARGET_NONE;
      endcase
    end
  end

  assign access_flow = access_address[7:2];
  assign counter_index = access_address[5:2];
  assign write_depth = access_data[27:24];

  // Flow and counter selection
  always_comb begin
    config_mux = 32'd0;
    status_mux = 32'd0;
    enable_mux = 1'b0;
    flushing_mux = 1'b0;
    depth_mux = 4'd0;
    for (int f = 0; f < FLOWS; f++) begin
      if (access_flow == 6'(f)) begin
        config_mux = {flow_enable[f], 3'd0, flow_depth[f], 4'd0, flow_label[f]};
        status_mux = {5'd0, flow_flushing[f], flow_catchup[f], flow_started[f], 3'd0, flow_span[f], flow_base[f]};
        enable_mux = flow_enable[f];
        flushing_mux = flow_flushing[f];
        depth_mux = flow_depth[f];
      end
    end
  end

  assign counter_mux = global_count[counter_index];

  // Outcome of an access
  always_comb begin
    response_data = 32'd0;
    response_error = 1'b0;
    start_read = 1'b0;
    start_clear = 1'b0;
    case (target)
      TARGET_ID: begin
        response_error = access_write;
        response_data = access_write ? 32'd0 : IDENTITY;
      end
      TARGET_BOUND: begin
        response_data = access_write ? 32'd0 : {16'd0, catchup_bound};
      end
      TARGET_STATUS: begin
        response_error = access_write;
        response_data = access_write ? 32'd0 : {8'd0, depth_sum, 7'd0, pool_free};
      end
      TARGET_COUNTER: begin
        response_error = access_write;
        response_data = access_write ? 32'd0 : selected_counter;
      end
      TARGET_CONFIG: begin
        if (~flow_in_range) begin
          response_error = 1'b1;
        end
        else if (~access_write) begin
          response_data = selected_config;
        end
        else if (access_data[31]) begin
          response_error = enable_refused;
          start_clear = ~enable_refused;
        end
      end
      TARGET_FLOW_STATUS: begin
        response_error = access_write | ~flow_in_range;
        response_data = response_error ? 32'd0 : selected_status;
      end
      TARGET_LOST, TARGET_AIS, TARGET_PLAYED: begin
        response_error = access_write | ~flow_in_range;
        start_read = ~response_error;
      end
      default: begin
        response_error = 1'b1;
      end
    endcase
  end

  // An enable is refused on an enabled flow, depth 0, a depth sum over the limit, or a flush
  assign enable_refused = selected_enable | (write_depth == 4'd0) | (depth_sum_after > 9'(DEPTH_SUM_LIMIT)) | selected_flushing;

  // Access sequence. The response has no reset: a reset that lands while the acknowledge
  // is on its way to pclk must not change the data the bridge is about to take.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      bus_acknowledge <= 1'b0;
      context_read_valid <= 1'b0;
      context_clear_valid <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (request_sync & context_ready) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          bus_read_data <= response_data;
          bus_error <= response_error;
          if (start_read) begin
            context_read_valid <= 1'b1;
            state <= CONTEXT_READ;
          end
          else if (start_clear) begin
            context_clear_valid <= 1'b1;
            state <= CONTEXT_CLEAR;
          end
          else begin
            state <= ACKNOWLEDGE;
          end
        end

        CONTEXT_READ: begin
          if (context_read_done) begin
            context_read_valid <= 1'b0;
            state <= ACKNOWLEDGE;
            case (target)
              TARGET_LOST: bus_read_data <= context_lost;
              TARGET_AIS: bus_read_data <= context_ais;
              default: bus_read_data <= context_played;
            endcase
          end
        end

        CONTEXT_CLEAR: begin
          if (context_clear_done) begin
            context_clear_valid <= 1'b0;
            state <= ACKNOWLEDGE;
          end
        end

        // A request that fell meanwhile was cut by an APB reset: no acknowledge then,
        // or a later request would take this response.
        default: begin
          if (~bus_acknowledge) begin
            if (request_lost | ~request_sync) begin
              state <= IDLE;
            end
            else begin
              bus_acknowledge <= 1'b1;
            end
          end
          else if (~request_sync) begin
            bus_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Access fields, taken once the request is seen; the bridge holds them until the acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      access_address <= 12'd0;
      access_write <= 1'b0;
      access_data <= 32'd0;
      target <= TARGET_NONE;
      flow_in_range <= 1'b0;
      request_lost <= 1'b0;
    end
    else begin
      if (state == IDLE) begin
        request_lost <= 1'b0;
      end
      else if (~request_sync) begin
        request_lost <= 1'b1;
      end
      if ((state == IDLE) & request_sync) begin
        access_address <= bus_address;
        access_write <= bus_write;
        access_data <= bus_write_data;
      end
      if (state == DECODE) begin
        target <= target_next;
        flow_in_range <= (32'(access_flow) < FLOWS);
      end
    end
  end

  // Selected values, one cycle ahead of use
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      selected_counter <= counter_mux;
      selected_config <= config_mux;
      selected_status <= status_mux;
      selected_enable <= enable_mux;
      selected_flushing <= flushing_mux;
      selected_depth <= depth_mux;
      depth_sum_after <= {1'b0, depth_sum} + {5'd0, access_data[27:24]};
    end
  end

  assign context_read_flow = access_flow;
  assign context_clear_flow = access_flow;

  // Flow configuration and the sum of enabled depths. The enable lands after the context clear.
  assign disable_write = (state == EXECUTE) & (target == TARGET_CONFIG) & flow_in_range & access_write & ~access_data[31] & selected_enable;
  assign enable_write = (state == CONTEXT_CLEAR) & context_clear_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      flow_enable <= '0;
      flow_label <= '0;
      flow_depth <= '0;
      depth_sum <= 8'd0;
      catchup_bound <= BOUND_RESET;
    end
    else begin
      if ((state == EXECUTE) & (target == TARGET_BOUND) & access_write) begin
        catchup_bound <= access_data[15:0];
      end
      for (int f = 0; f < FLOWS; f++) begin
        if (access_flow == 6'(f)) begin
          if (disable_write) begin
            flow_enable[f] <= 1'b0;
          end
          if (enable_write) begin
            flow_enable[f] <= 1'b1;
            flow_label[f] <= access_data[19:0];
            flow_depth[f] <= write_depth;
          end
        end
      end
      if (disable_write) begin
        depth_sum <= depth_sum - {4'd0, selected_depth};
      end
      if (enable_write) begin
        depth_sum <= depth_sum_after[7:0];
      end
    end
  end

  // Global counters, saturating
  always_ff @(posedge clk) begin
    if (reset) begin
      global_count <= '0;
    end
    else begin
      for (int n = 0; n < EVENT_COUNT; n++) begin
        if (event_pulse[n] & ~&global_count[n]) begin
          global_count[n] <= global_count[n] + 32'd1;
        end
      end
    end
  end

endmodule
