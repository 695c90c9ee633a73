// Symbol timer, grid readout, phase compensation and LVDS framer

module output_path
  import dlrx_pkg::*;
#(
  parameter int BLOCKS      = 128,
  parameter int PIN_LATENCY = 1      // sclk cycles from lane_data to the pins
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             lvds_sclk,
  input  logic             lvds_arst_n,      // raw lvds reset request, asynchronous
  input  logic             lvds_rst_n,
  input  logic             lvds_por_arst_n,  // raw board reset, asynchronous
  input  logic             lvds_por_n,       // power-on reset in lvds_sclk, for the strobe toggle and count
  input  logic             strobe_in,        // asynchronous pin

  output logic             strobe_taken,     // core pulse
  output logic [7:0]       taken_count,      // strobe sequence count, with strobe_taken
  output logic             ctx_started,
  output logic [8:0]       ctx_symbol,
  output logic [1:0]       ctx_buffer,
  output logic             ctx_cutoff,

  output logic             ro_read,
  output logic [10:0]      ro_index,
  input  logic             ro_valid,
  input  logic [3:0][31:0] ro_data,
  input  logic             store_ready,

  input  logic [10:0]      cfg_t_guard,
  input  logic             cfg_symbol_next_write,
  input  logic [8:0]       cfg_symbol_next,
  output logic [8:0]       status_symbol_next,
  input  logic [27:0][31:0] cfg_phase,

  output logic [11:0][3:0] lane_data,        // lvds_sclk; bit 3 leaves first
  output logic [3:0]       lane_frame,

  input  logic             cfg_lane_valid,
  input  logic [1:0]       cfg_output_mode,
  input  logic [13:0][6:0] cfg_trim,
  output logic             lane_status_loaded,
  output logic [1:0]       lane_status_mode,
  output logic             lane_status_idle,
  output logic             lane_status_moved,
  output logic [13:0][6:0] lane_status_codes,
  output logic [13:0][6:0] lane_status_reached,
  output logic [13:0][6:0] trim_code,        // lvds_sclk, to the delay cells
  input  logic [13:0][6:0] trim_reached,

  output logic             ev_strobe_honoured,     // core-clock pulses
  output logic             ev_strobe_ignored,
  output logic             ev_strobe_during_clear,
  output logic             ev_framer_miss,
  output logic             ev_symbol_sent,
  output logic             ev_fifo_overflow,
  output logic             ev_strobe_not_normal
);

  logic         strobe_honoured;
  logic         strobe_ignored;
  logic         strobe_toggle;
  logic [7:0]   strobe_count;
  logic [7:0]   honoured_count;
  logic [7:0]   taken_sequence;
  logic         drop_too_soon;
  logic         too_soon_event;
  logic         ignored_event;

  logic         decision_rst_n;
  logic         decision_por_n;
  logic         framer_rst_n;
  logic         fifo_read_rst_n;
  logic         fifo_read_cleared;
  logic         fifo_write;
  logic [143:0] fifo_write_data;
  logic         fifo_full;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]   fifo_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         fifo_read;
  logic         fifo_valid;
  logic [143:0] fifo_read_data;
  logic         framer_miss;
  logic         symbol_sent;
  logic         not_normal;
  logic [1:0]   mode_request;
  logic [1:0]   applied_mode;
  logic         moves_open;
  logic [1:0]   mode_request_next;
  logic         pairs_settled_next;
  logic         trims_pending_next;
  logic         codes_landing;
  logic         trim_por_n;

  // Release each lvds reset from flops beside its logic. The synchronizers may
  // be placed far from the LVDS pins, and a release routed across the device
  // into many reset inputs does not fit in one sclk cycle.
  dlrx_reset_local u_decision_reset (
    .clk(lvds_sclk), .arst_n(lvds_arst_n), .rst_sync_n(lvds_rst_n), .rst_n(decision_rst_n)
  );

  dlrx_reset_local u_decision_por (
    .clk(lvds_sclk), .arst_n(lvds_por_arst_n), .rst_sync_n(lvds_por_n), .rst_n(decision_por_n)
  );

  dlrx_reset_local u_framer_reset (
    .clk(lvds_sclk), .arst_n(lvds_arst_n), .rst_sync_n(lvds_rst_n), .rst_n(framer_rst_n)
  );

  // strobe decision in lvds_sclk
  strobe_decision u_strobe_decision (
    .clk       (lvds_sclk),
    .rst_n     (decision_rst_n),
    .por_n     (decision_por_n),
    .strobe_in (strobe_in),
    .honoured  (strobe_honoured),
    .ignored   (strobe_ignored),
    .toggle    (strobe_toggle),
    .count     (strobe_count),
    .next_count(honoured_count)
  );

  // symbol context in core_clk
  // The sequence count is sampled without a synchronizer. It settles at the
  // same edge as the toggle, and the toggle needs two more core cycles to be seen.
  symbol_sequencer u_symbol_sequencer (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .strobe_toggle         (strobe_toggle),
    .strobe_sequence       (strobe_count),
    .store_ready           (store_ready),
    .cfg_t_guard           (cfg_t_guard),
    .cfg_symbol_next_write (cfg_symbol_next_write),
    .cfg_symbol_next       (cfg_symbol_next),
    .status_symbol_next    (status_symbol_next),
    .strobe_taken          (strobe_taken),
    .taken_sequence        (taken_sequence),
    .ctx_started           (ctx_started),
    .ctx_symbol            (ctx_symbol),
    .ctx_buffer            (ctx_buffer),
    .ctx_cutoff            (ctx_cutoff),
    .ev_honoured           (ev_strobe_honoured),
    .ev_during_clear       (ev_strobe_during_clear),
    .drop_too_soon         (drop_too_soon)
  );

  // readout and phase compensation
  readout_engine #(.BLOCKS(BLOCKS)) u_readout_engine (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .strobe_taken   (strobe_taken),
    .ctx_symbol     (ctx_symbol),
    .taken_sequence (taken_sequence[5:0]),
    .cfg_phase      (cfg_phase),
    .ro_read        (ro_read),
    .ro_index       (ro_index),
    .ro_valid       (ro_valid),
    .ro_data        (ro_data),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_write_data),
    .fifo_full      (fifo_full),
    .ev_overflow    (ev_fifo_overflow)
  );

  // output FIFO
  // Each side takes its own domain's reset at once and the other's through two
  // flops of its own clock, so a reset of either domain clears both sides and
  // neither side samples the other while a reset is clearing it.
  dlrx_reset_local u_fifo_read_local (
    .clk(lvds_sclk), .arst_n(lvds_arst_n), .rst_sync_n(lvds_rst_n), .rst_n(fifo_read_rst_n)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic fifo_write_cleared;
  /* verilator lint_on UNUSEDSIGNAL */

  dlrx_async_fifo #(.DEPTH(512), .WIDTH(144), .OUTPUT_REGISTER(1'b1)) u_output_fifo (
    .write_clk        (core_clk),
    .write_rst_n      (core_rst_n),
    .write_peer_rst_n (fifo_read_rst_n),
    .write_cleared    (fifo_write_cleared),
    .write_enable     (fifo_write),
    .write_data       (fifo_write_data),
    .write_full       (fifo_full),
    .write_level      (fifo_level),
    .read_clk         (lvds_sclk),
    .read_rst_n       (fifo_read_rst_n),
    .read_peer_rst_n  (core_rst_n),
    .read_cleared     (fifo_read_cleared),
    .read_enable      (fifo_read),
    .read_data        (fifo_read_data),
    .read_valid       (fifo_valid)
  );

  // framer in lvds_sclk
  // The header leaves the pins LATENCY_SCLK cycles after the first synchronizer
  // flop sees the strobe high, on the assumption that the output cells send a
  // lane_data nibble PIN_LATENCY cycles after it is presented.
  framer_lvds #(.BLOCKS(BLOCKS), .PIN_LATENCY(PIN_LATENCY)) u_framer (
    .clk                (lvds_sclk),
    .rst_n              (framer_rst_n),
    .strobe_honoured    (strobe_honoured),
    .strobe_count       (honoured_count),
    .fifo_rst_n         (fifo_read_rst_n),
    .fifo_cleared       (fifo_read_cleared),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_read_data),
    .fifo_read          (fifo_read),
    .mode_request       (mode_request),
    .mode_request_next  (mode_request_next),
    .pairs_settled_next (pairs_settled_next),
    .trims_pending_next (trims_pending_next),
    .codes_landing      (codes_landing),
    .applied_mode       (applied_mode),
    .moves_open         (moves_open),
    .lane_data          (lane_data),
    .lane_frame         (lane_frame),
    .ev_miss            (framer_miss),
    .ev_sent            (symbol_sent),
    .ev_not_normal      (not_normal)
  );

  // output mode and lane trim, kept from the board reset alone
  dlrx_reset_local u_trim_por (
    .clk(lvds_sclk), .arst_n(lvds_por_arst_n), .rst_sync_n(lvds_por_n), .rst_n(trim_por_n)
  );

  lane_trim #(.PAIRS(14)) u_lane_trim (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .cfg_valid           (cfg_lane_valid),
    .cfg_mode            (cfg_output_mode),
    .cfg_codes           (cfg_trim),
    .status_loaded       (lane_status_loaded),
    .status_applied_mode (lane_status_mode),
    .status_idle         (lane_status_idle),
    .status_moved        (lane_status_moved),
    .status_cell_codes   (lane_status_codes),
    .status_reached      (lane_status_reached),
    .lvds_sclk           (lvds_sclk),
    .lvds_por_n          (trim_por_n),
    .applied_mode        (applied_mode),
    .moves_open          (moves_open),
    .mode_request        (mode_request),
    .mode_request_next   (mode_request_next),
    .pairs_settled_next  (pairs_settled_next),
    .trims_pending_next  (trims_pending_next),
    .codes_landing       (codes_landing),
    .cell_code           (trim_code),
    .cell_reached        (trim_reached)
  );

  assign taken_count = taken_sequence;

  // lvds events into core_clk
  strobe_event_sync u_ignored_sync (
    .src_clk   (lvds_sclk),
    .src_por_n (decision_por_n),
    .src_event (strobe_ignored),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_hold  (drop_too_soon),
    .dst_event (ignored_event)
  );

  strobe_event_sync u_miss_sync (
    .src_clk   (lvds_sclk),
    .src_por_n (decision_por_n),
    .src_event (framer_miss),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_hold  (1'b0),
    .dst_event (ev_framer_miss)
  );

  strobe_event_sync u_not_normal_sync (
    .src_clk   (lvds_sclk),
    .src_por_n (decision_por_n),
    .src_event (not_normal),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_hold  (1'b0),
    .dst_event (ev_strobe_not_normal)
  );

  strobe_event_sync u_sent_sync (
    .src_clk   (lvds_sclk),
    .src_por_n (decision_por_n),
    .src_event (symbol_sent),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_hold  (1'b0),
    .dst_event (ev_symbol_sent)
  );

  // merge strobes dropped by the core as too soon
  // The crossing holds its own event for a cycle when both fall together.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) too_soon_event <= 1'b0;
    else             too_soon_event <= drop_too_soon;
  end

  assign ev_strobe_ignored = ignored_event || too_soon_event;

endmodule
