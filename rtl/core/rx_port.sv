// RGMII receive port

module rx_port
  import dlrx_pkg::*;
#(
  // Names the instance only. No logic depends on it.
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  // receive side, GMII-like byte stream from the DDR input cells
  input  logic        rx_clk,
  input  logic        rx_arst_n,          // reset of this receive domain alone, not synchronized
  input  logic [7:0]  gmii_rxd,
  input  logic        gmii_rx_dv,
  input  logic        gmii_rx_er,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,         // synchronized core reset; also clears the receive side of the bridge
  input  logic        cfg_enable,         // CONTROL bit PORT
  input  logic [47:0] cfg_unit_address,
  input  logic        strobe_taken,       // pulse: the core took an honoured strobe (symbol boundary)

  output logic        frm_valid,          // payload words of committed frames, transport header first
  input  logic        frm_ready,
  output logic [31:0] frm_data,           // byte 0 of the word in bits 31:24
  output logic        frm_first,
  output logic        frm_last,
  output logic [10:0] frm_length,         // payload bytes (46..1500), valid on every word of the frame

  output logic        accept_near,        // port state allows distance-1 sections
  output logic        accept_far,         // port state allows distance-2 sections
  output logic        port_up,

  output logic        ev_frame_good,      // core-clock pulses, one per event
  output logic        ev_frame_dropped,
  output logic        ev_frame_overflow,
  output logic        ev_link_loss
);

  // Receive resets
  // Only a core reset clears the receive side asynchronously. The port's own
  // reset and the link-loss hold clear the MAC on rx_clk edges, after two
  // flip-flops, because the bridge samples the MAC on the same clock and
  // outlives both. A clear that landed between two edges would let the bridge
  // commit a frame with a partly cleared length.
  logic rx_bridge_rst_n, link_hold, mac_clear;
  logic reset_at_rx, hold_at_rx;

  dlrx_reset_sync u_bridge_reset (
    .clk(rx_clk), .arst_n(core_rst_n), .rst_n(rx_bridge_rst_n)
  );

  dlrx_sync u_port_reset_sync (
    .clk(rx_clk), .rst_n(rx_bridge_rst_n), .d(!rx_arst_n), .q(reset_at_rx)
  );

  dlrx_sync u_link_hold_sync (
    .clk(rx_clk), .rst_n(rx_bridge_rst_n), .d(link_hold), .q(hold_at_rx)
  );

  assign mac_clear = reset_at_rx || hold_at_rx;

  // configuration into rx_clk
  logic        rx_enable;
  logic [47:0] rx_unit_address;

  rx_config u_config (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_unit_address(cfg_unit_address),
    .rx_clk(rx_clk),
    .rx_bridge_rst_n(rx_bridge_rst_n),
    .rx_enable(rx_enable),
    .rx_unit_address(rx_unit_address)
  );

  // MAC
  logic        frame_start, word_valid, frame_done, frame_ok;
  logic [31:0] word_data;
  logic [10:0] payload_length;

  rx_mac u_mac (
    .clk(rx_clk),
    .rst_n(rx_bridge_rst_n),
    .clear(mac_clear),
    .rxd(gmii_rxd),
    .rx_dv(gmii_rx_dv),
    .rx_er(gmii_rx_er),
    .cfg_enable(rx_enable),
    .cfg_unit_address(rx_unit_address),
    .frame_start(frame_start),
    .word_valid(word_valid),
    .word_data(word_data),
    .frame_done(frame_done),
    .frame_ok(frame_ok),
    .payload_length(payload_length)
  );

  // speed bridge
  logic frame_good, frame_dropped, frame_overflow;

  rx_bridge u_bridge (
    .rx_clk(rx_clk),
    .rx_bridge_rst_n(rx_bridge_rst_n),
    .frame_start(frame_start),
    .word_valid(word_valid),
    .word_data(word_data),
    .frame_done(frame_done),
    .frame_ok(frame_ok),
    .payload_length(payload_length),
    .frame_good(frame_good),
    .frame_dropped(frame_dropped),
    .frame_overflow(frame_overflow),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .frm_first(frm_first),
    .frm_last(frm_last),
    .frm_length(frm_length)
  );

  // link monitor and port state
  rx_link u_link (
    .rx_clk(rx_clk),
    .rx_bridge_rst_n(rx_bridge_rst_n),
    .rx_dv(gmii_rx_dv),
    .rx_er(gmii_rx_er),
    .rx_link_bit(gmii_rxd[0]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .strobe_taken(strobe_taken),
    .link_hold(link_hold),
    .accept_near(accept_near),
    .accept_far(accept_far),
    .port_up(port_up),
    .ev_link_loss(ev_link_loss)
  );

  // frame events into core_clk
  rx_event_sync u_good_event (
    .src_clk(rx_clk), .src_rst_n(rx_bridge_rst_n), .src_pulse(frame_good),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_pulse(ev_frame_good)
  );

  rx_event_sync u_dropped_event (
    .src_clk(rx_clk), .src_rst_n(rx_bridge_rst_n), .src_pulse(frame_dropped),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_pulse(ev_frame_dropped)
  );

  rx_event_sync u_overflow_event (
    .src_clk(rx_clk), .src_rst_n(rx_bridge_rst_n), .src_pulse(frame_overflow),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_pulse(ev_frame_overflow)
  );

endmodule
