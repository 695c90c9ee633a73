// Link monitor and port state

module rx_link (
  // receive side
  input  logic rx_clk,
  input  logic rx_bridge_rst_n,
  input  logic rx_dv,
  input  logic rx_er,
  input  logic rx_link_bit,

  // core side
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic strobe_taken,
  output logic link_hold,
  output logic accept_near,
  output logic accept_far,
  output logic port_up,
  output logic ev_link_loss
);

  localparam int LOSS_CYCLES   = 64;
  localparam int RUN_CYCLES    = 8;
  localparam int REJOIN_CYCLES = 1786;

  typedef enum logic {
    UP, LOST
  } state_t;

  // Both flops stay out of the link-loss reset, so the monitor keeps watching
  // a held port. The status resets to up, because a frame in progress when a
  // core reset ends would otherwise hide the real status for longer than the
  // loss time.
  logic [2:0] divider;
  logic       clock_toggle;
  logic       link_status;

  always_ff @(posedge rx_clk or negedge rx_bridge_rst_n) begin
    if (!rx_bridge_rst_n) begin
      divider      <= '0;
      clock_toggle <= 1'b0;
      link_status  <= 1'b1;
    end else begin
      divider <= divider + 1'b1;
      if (divider == 3'd7) clock_toggle <= ~clock_toggle;
      if (!rx_dv && !rx_er) link_status <= rx_link_bit;
    end
  end

  // bring the monitors into core_clk
  logic toggle_at_core, status_at_core;

  dlrx_sync u_toggle_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(clock_toggle), .q(toggle_at_core)
  );

  dlrx_sync #(.RESET_VALUE(1'b1)) u_status_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(link_status), .q(status_at_core)
  );

  // watch the clock toggle
  logic       toggle_last, clock_seen;
  logic [6:0] idle_count;
  logic       clock_lost, clock_running;

  assign clock_lost    = idle_count == 7'(LOSS_CYCLES);
  assign clock_running = idle_count < 7'(RUN_CYCLES);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_last <= 1'b0;
      idle_count  <= '0;
      clock_seen  <= 1'b0;
    end else begin
      toggle_last <= toggle_at_core;
      if (toggle_at_core != toggle_last) begin
        idle_count <= '0;
        clock_seen <= 1'b1;
      end else if (!clock_lost) begin
        idle_count <= idle_count + 1'b1;
      end
    end
  end

  // watch the in-band link status
  logic [6:0] down_count;
  logic       link_down;
  logic       loss;

  assign link_down = down_count == 7'(LOSS_CYCLES);
  assign loss      = clock_lost || link_down;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) down_count <= '0;
    else if (status_at_core) down_count <= '0;
    else if (!link_down) down_count <= down_count + 1'b1;
  end

  // Port state. After a core reset the port starts up. A stopped clock and a
  // link reported down are the same loss. A port whose clock never toggles
  // goes lost 64 cycles later without counting a link loss, because it was
  // never seen running. A receive-side reset alone is not a loss and leaves
  // the state alone.
  state_t      state;
  logic [10:0] qualify;
  logic        qualified;
  logic        started;
  logic        joining;

  assign qualified = qualify == 11'(REJOIN_CYCLES);
  assign joining      = state == LOST && qualified && !link_hold && strobe_taken;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= UP;
      qualify      <= '0;
      link_hold    <= 1'b0;
      ev_link_loss <= 1'b0;
    end else begin
      ev_link_loss <= 1'b0;

      // count a whole symbol of good clock and link status
      if (state != LOST || !clock_running || !status_at_core) qualify <= '0;
      else if (!qualified) qualify <= qualify + 1'b1;

      if (state == LOST) begin
        if (loss && !link_hold) begin
          link_hold    <= 1'b1;
          ev_link_loss <= clock_seen;
        end else if (qualified) begin
          link_hold <= 1'b0;
          if (joining) state <= UP;
        end
      end else if (loss) begin
        state        <= LOST;
        link_hold    <= 1'b1;
        ev_link_loss <= clock_seen;
      end
    end
  end

  // Acceptance flags move only at taken strobes, so a section is accepted
  // only for a symbol whose window opened while the port was up. The first
  // strobe after a core reset opens both windows.
  //
  // The symbol context moves at the edge that raises strobe_taken and the
  // flags a cycle later, so in the cycle of strobe_taken the outputs give the
  // flags' next values. A header check in that cycle would otherwise pair the
  // new symbol with the previous window's flags.
  logic near_open, far_open;
  logic near_next, far_next;

  always_comb begin
    if (joining) begin
      near_next = 1'b0;
      far_next  = 1'b1;
    end else if (!started) begin
      near_next = state == UP;
      far_next  = state == UP;
    end else begin
      near_next = far_open;
      far_next  = state == UP;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started   <= 1'b0;
      near_open <= 1'b0;
      far_open  <= 1'b0;
    end else if (strobe_taken) begin
      started   <= 1'b1;
      near_open <= near_next;
      far_open  <= far_next;
    end
  end

  assign accept_near = strobe_taken ? near_next : near_open;
  assign accept_far  = strobe_taken ? far_next : far_open;

  assign port_up = state != LOST;

endmodule
