// Symbol sequencer

module symbol_sequencer
  import dlrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        strobe_toggle,
  input  logic [7:0]  strobe_sequence,
  input  logic        store_ready,

  input  logic [10:0] cfg_t_guard,
  input  logic        cfg_symbol_next_write,
  input  logic [8:0]  cfg_symbol_next,
  output logic [8:0]  status_symbol_next,

  output logic        strobe_taken,
  output logic [7:0]  taken_sequence,
  output logic        ctx_started,
  output logic [8:0]  ctx_symbol,
  output logic [1:0]  ctx_buffer,
  output logic        ctx_cutoff,

  output logic        ev_honoured,
  output logic        ev_during_clear,
  output logic        drop_too_soon
);

  localparam int SW = 11;
  localparam logic [SW-1:0] SINCE_MAX = '1;

  logic          toggle_sync;
  logic          toggle_seen;
  logic          change;
  logic          too_soon;
  logic          take;
  logic [SW-1:0] since;
  logic [SW-1:0] since_next;
  logic [SW-1:0] cutoff_limit;
  logic [8:0]    symbol_next;

  // follow the toggle through reset
  // The synchronizer and the last seen value have no reset, so the value at
  // release is the reference and a core reset alone never makes a strobe.
  dlrx_sync u_toggle_sync (
    .clk(clk), .rst_n(1'b1), .d(strobe_toggle), .q(toggle_sync)
  );

  always_ff @(posedge clk) toggle_seen <= toggle_sync;

  // detect a new honoured strobe
  assign change = toggle_sync != toggle_seen;

  // decide whether to take it
  // A strobe that reaches the core sooner than the minimum interval after the
  // last one taken can only follow an lvds reset. It is dropped, because the
  // cutoff and the readout of the previous symbol rely on that interval.
  assign too_soon = 32'(since) + 1 < MIN_INTERVAL_CORE;
  assign take          = change && store_ready && !too_soon;
  assign drop_too_soon = change && store_ready && too_soon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_taken    <= 1'b0;
      taken_sequence  <= '0;
      ev_honoured     <= 1'b0;
      ev_during_clear <= 1'b0;
    end else begin
      strobe_taken    <= take;
      ev_honoured     <= change;
      ev_during_clear <= change && !store_ready;
      if (take) taken_sequence <= strobe_sequence;
    end
  end

  // symbol context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_started <= 1'b0;
      ctx_symbol  <= '0;
      ctx_buffer  <= '0;
      symbol_next <= '0;
    end else begin
      if (take) begin
        ctx_started <= 1'b1;
        ctx_symbol  <= symbol_next;
        ctx_buffer  <= ctx_buffer == 2'd2 ? 2'd0 : ctx_buffer + 1'b1;
      end
      // a write counts only before the first taken strobe after a reset
      if (cfg_symbol_next_write && !ctx_started && !take) symbol_next <= cfg_symbol_next;
      else if (take) symbol_next <= symbol_next >= 9'(SYMBOL_RANGE - 1) ? '0 : symbol_next + 1'b1;
    end
  end

  assign status_symbol_next = symbol_next;

  // cycles since the strobe and the cutoff
  assign since_next = take ? '0 : since == SINCE_MAX ? since : since + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since        <= SINCE_MAX;
      cutoff_limit <= SW'(MIN_INTERVAL_CORE - T_GUARD_RST);
      ctx_cutoff   <= 1'b1;
    end else begin
      since        <= since_next;
      cutoff_limit <= cfg_t_guard >= 11'(MIN_INTERVAL_CORE) ? '0 : SW'(MIN_INTERVAL_CORE) - cfg_t_guard;
      ctx_cutoff   <= since_next >= cutoff_limit;
    end
  end

endmodule
