// Host register port

module host_register_port (
  input  logic        core_clk,
  input  logic        core_por_n,
  input  logic        core_rst_n,

  // request from usb_clk, held while its toggle differs from the acknowledge
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,

  // response to usb_clk, held while the acknowledge toggle is settled
  output logic        core_up,
  output logic        acknowledge_toggle,
  output logic        response_served,
  output logic [31:0] response_data,

  // register bus
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_ready,
  input  logic [31:0] reg_read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ACCESS,
    PORT_SETTLE
  } port_state_t;

  localparam int SETTLE_CYCLES = 4;

  port_state_t state;
  logic        request_seen;
  logic        core_running;
  logic        ready_seen;
  logic [1:0]  settle_count;
  logic        settled;
  logic        start;

  // Mark the core out of reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_up <= 1'b0;
    else             core_up <= 1'b1;
  end

  // Synchronize the request flag and the core reset state
  dlrx_sync u_request_sync (
    .clk(core_clk), .rst_n(core_por_n), .d(request_toggle), .q(request_seen)
  );

  // The handshake runs on the board reset only, so it sees the core reset
  // through two flops and never acts on a flop that a core reset is clearing.
  dlrx_sync u_running_sync (
    .clk(core_clk), .rst_n(core_por_n), .d(core_up), .q(core_running)
  );

  assign start = state == PORT_IDLE && core_running && request_seen != acknowledge_toggle;

  // Serve one request at a time
  always_ff @(posedge core_clk or negedge core_por_n) begin
    if (!core_por_n) begin
      state              <= PORT_IDLE;
      ready_seen         <= 1'b0;
      settle_count       <= '0;
      settled            <= 1'b0;
      acknowledge_toggle <= 1'b0;
      response_served    <= 1'b0;
      response_data      <= '0;
      reg_write          <= 1'b0;
      reg_address        <= '0;
      reg_write_data     <= '0;
    end else begin
      ready_seen <= reg_ready && state == PORT_ACCESS;

      // Drop the open request while the core is in reset, so that no access
      // starts after the release on behalf of a command that has been answered.
      if (!core_running) begin
        state        <= PORT_IDLE;
        settle_count <= '0;
        if (request_seen != acknowledge_toggle) begin
          acknowledge_toggle <= request_seen;
          response_served    <= 1'b0;
        end
      end else begin
        case (state)
          PORT_IDLE: begin
            if (start) begin
              state          <= PORT_ACCESS;
              reg_write      <= request_write;
              reg_address    <= request_address;
              reg_write_data <= request_data;
            end
          end

          PORT_ACCESS: begin
            if (reg_ready) response_data <= reg_read_data;
            if (ready_seen) begin
              state   <= PORT_SETTLE;
              settled <= 1'b0;
            end
          end

          // Answer only once the core reset state has caught up with the
          // cycle that captured the read data. A reset that cleared the data
          // while it was captured turns the answer into status 1. The answer
          // comes five cycles after the capture, so it covers reset routes to
          // the register bus and to core_up up to two cycles (40 ns) apart,
          // with a cycle lost to metastability in u_running_sync.
          PORT_SETTLE: begin
            settle_count <= settle_count + 1'b1;
            if (settle_count == 2'(SETTLE_CYCLES - 2)) settled <= 1'b1;
            if (settled) begin
              state              <= PORT_IDLE;
              settle_count       <= '0;
              acknowledge_toggle <= ~acknowledge_toggle;
              response_served    <= 1'b1;
            end
          end

          default: state <= PORT_IDLE;
        endcase
      end
    end
  end

  // Pulse the bus, never while the core is in reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) reg_valid <= 1'b0;
    else             reg_valid <= start;
  end

endmodule
