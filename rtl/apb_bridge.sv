// APB3 slave in pclk, passing each access to the register file in clk_pkt.
// The access is held in registers and handed over by a four-phase request and acknowledge,
// and apb_pready stays low until the acknowledge has come back. While the packet side is in
// reset every access ends at once with apb_pslverr, and so does one already waiting there.
module apb_bridge (
  input  logic        pclk,
  input  logic        reset_apb,
  input  logic        reset_pkt_apb,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Register file
  output logic        bus_request,
  output logic [11:0] bus_address,
  output logic        bus_write,
  output logic [31:0] bus_write_data,
  input  logic        bus_acknowledge,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } bridge_state_t;

  bridge_state_t state;
  logic acknowledge_sync;
  logic access_open;

  sync_bit u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (bus_acknowledge),
    .data_out (acknowledge_sync)
  );

  // An access that is not ending in this cycle. The setup phase counts, so the
  // request can start before penable.
  assign access_open = apb_psel & ~apb_pready;

  always_ff @(posedge pclk) begin
    if (reset_apb) begin
      state <= RELEASE;
      bus_request <= 1'b0;
      bus_address <= 12'd0;
      bus_write <= 1'b0;
      bus_write_data <= 32'd0;
      apb_prdata <= 32'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
    else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      // Packet side in reset: refuse without a handshake
      if (reset_pkt_apb) begin
        bus_request <= 1'b0;
        state <= RELEASE;
        if (access_open) begin
          apb_prdata <= 32'd0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end
      else begin
        case (state)
          IDLE: begin
            if (access_open) begin
              bus_address <= apb_paddr;
              bus_write <= apb_pwrite;
              bus_write_data <= apb_pwdata;
              bus_request <= 1'b1;
              state <= REQUEST;
            end
          end

          REQUEST: begin
            if (acknowledge_sync) begin
              bus_request <= 1'b0;
              apb_prdata <= bus_read_data;
              apb_pready <= 1'b1;
              apb_pslverr <= bus_error;
              state <= RELEASE;
            end
          end

          // Wait for the acknowledge to fall before the next request
          default: begin
            if (~acknowledge_sync) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

endmodule
