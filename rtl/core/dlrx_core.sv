// Downlink U-plane receiver core

module dlrx_core
  import dlrx_pkg::*;
#(
  parameter int BLOCKS         = 128,
  parameter int TRACE_CAPACITY = 8388608,
  parameter int INIT_CYCLES    = 20000
) (
  input  logic [3:0]       rx_clk,
  input  logic [3:0]       rx_arst_n,
  input  logic [3:0][7:0]  gmii_rxd,
  input  logic [3:0]       gmii_rx_dv,
  input  logic [3:0]       gmii_rx_er,

  input  logic             core_clk,
  input  logic             core_arst_n,
  input  logic             core_rst_n,

  input  logic             lvds_sclk,
  input  logic             lvds_arst_n,
  input  logic             lvds_rst_n,
  input  logic             lvds_por_arst_n,
  input  logic             lvds_por_n,
  input  logic             strobe_in,

  input  logic             usb_clk,
  input  logic             usb_por_n,
  input  logic             usb_rst_n,
  input  logic             core_por_n,
  input  logic [7:0]       usb_data_in,
  output logic [7:0]       usb_data_out,
  output logic [7:0]       usb_data_tristate,
  input  logic             usb_rxf_n,
  input  logic             usb_txe_n,
  output logic             usb_rd_n,
  output logic             usb_wr_n,
  output logic             usb_oe_n,
  output logic             domain_reset_write,
  output logic [8:0]       domain_reset_bits,

  output logic [11:0][3:0] lane_data,
  output logic [3:0]       lane_frame,
  output logic [13:0][6:0] trim_code,
  input  logic [13:0][6:0] trim_reached,
  output logic [3:0]       status_port_up,
  output logic             status_store_ready,

  input  logic             tx_clk,
  input  logic             tx_rst_n,
  output logic [3:0][3:0]  tx_data_rise,
  output logic [3:0][3:0]  tx_data_fall,
  output logic [3:0]       tx_enable,

  output logic             mdc,
  output logic             mdio_out,
  output logic             mdio_oe,
  input  logic             mdio_in,
  output logic             phy_reset_n,

  input  logic             sdram_clk,
  input  logic             sdram_rst_n,
  output logic             sdram_cke,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic [1:0]       sdram_ba,
  output logic [11:0]      sdram_a,
  output logic [3:0]       sdram_dqm,
  output logic [31:0]      sdram_dq_out,
  output logic             sdram_dq_oe,
  input  logic [31:0]      sdram_dq_in_rise,
  input  logic [31:0]      sdram_dq_in_fall
);

  // configuration
  logic [3:0]               cfg_enable;
  logic [47:0]              cfg_unit_address;
  logic [10:0]              cfg_t_guard;
  logic                     cfg_symbol_next_write;
  logic [8:0]               cfg_symbol_next;
  logic [3:0][3:0][31:0]    cfg_gain;
  logic [27:0][31:0]        cfg_phase;
  logic                     cfg_write_valid;
  logic [11:0]              cfg_write_address;
  logic [31:0]              cfg_write_data;
  logic [8:0]               status_symbol_next;

  // symbol context
  logic                     strobe_taken;
  logic [7:0]               taken_count;
  logic                     ctx_started;
  logic [8:0]               ctx_symbol;
  logic [1:0]               ctx_buffer;
  logic                     ctx_cutoff;

  // per port streams
  logic [3:0]               frm_valid, frm_ready, frm_first, frm_last;
  logic [3:0][31:0]         frm_data;
  logic [3:0][10:0]         frm_length;
  logic [3:0]               accept_near, accept_far;
  logic [3:0][1:0]          xp_valid;
  logic [3:0]               xp_ready;
  re_code_t [3:0][1:0]      xp_code;
  logic [3:0][31:0]         xp_gain;
  logic [3:0][1:0]          re_valid;
  re_write_t [3:0][1:0]     re_write;
  logic [3:0][15:0]         q_ready;

  // trace, PHY management
  logic                     cfg_trace_enable;
  logic [1:0]               cfg_trace_port;
  logic                     cfg_phy_reset;
  logic                     mdio_command_write;
  logic                     mdio_command_accepted;
  logic [31:0]              mdio_command_data;
  logic                     status_trace_running, status_trace_full, status_trace_ready;
  logic [23:0]              status_trace_words;
  logic                     status_mdio_busy, status_mdio_valid;
  logic [15:0]              status_mdio_data;
  logic                     ev_trace_record, ev_trace_dropped;

  // readout
  logic                     ro_read;
  logic [10:0]              ro_index;
  logic                     ro_valid;
  logic [3:0][31:0]         ro_data;

  // events
  logic [3:0]               ev_frame_good, ev_frame_dropped, ev_frame_overflow, ev_link_loss;
  logic [3:0]               ev_section, ev_sequence_gap;
  logic [3:0][1:0]          ev_overlap;
  logic [3:0][2:0]          ev_outcome;
  logic [3:0][3:0]          ev_reason;
  logic [3:0][1:0]          ev_re_written;
  logic                     ev_overrun;
  logic                     ev_strobe_honoured, ev_strobe_ignored, ev_strobe_during_clear;
  logic                     ev_framer_miss, ev_symbol_sent, ev_fifo_overflow;
  logic                     ev_strobe_not_normal;
  logic                     cfg_lane_valid;
  logic [1:0]               cfg_output_mode;
  logic [13:0][6:0]         cfg_trim;
  logic                     lane_status_loaded, lane_status_idle, lane_status_moved;
  logic [1:0]               lane_status_mode;
  logic [13:0][6:0]         lane_status_codes, lane_status_reached;

  // Core reset tree. Each unit takes the core reset through its own two
  // local stages beside it, so that no single net carries the release to
  // every flop of the domain.
  logic [3:0] port_rst_n;
  logic [3:0] parser_rst_n;
  logic [3:0] gain_rst_n;
  logic [3:0] decompressor_rst_n;
  logic       merge_rst_n;
  logic       phase_rst_n;
  logic       output_rst_n;
  logic       status_rst_n;
  logic       mdio_rst_n;
  logic       capture_rst_n;
  logic       store_rst_n;
  logic       host_rst_n;
  logic       register_rst_n;

  for (genvar p = 0; p < 4; p++) begin : g_port_reset
    dlrx_reset_local u_port (
      .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(port_rst_n[p])
    );

    dlrx_reset_local u_parser (
      .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(parser_rst_n[p])
    );

    dlrx_reset_local u_gain (
      .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(gain_rst_n[p])
    );

    dlrx_reset_local u_decompressor (
      .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(decompressor_rst_n[p])
    );
  end

  dlrx_reset_local u_merge_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(merge_rst_n)
  );

  dlrx_reset_local u_phase_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(phase_rst_n)
  );

  dlrx_reset_local u_output_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(output_rst_n)
  );

  dlrx_reset_local u_status_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(status_rst_n)
  );

  dlrx_reset_local u_mdio_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(mdio_rst_n)
  );

  dlrx_reset_local u_capture_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(capture_rst_n)
  );

  dlrx_reset_local u_store_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(store_rst_n)
  );

  dlrx_reset_local u_host_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(host_rst_n)
  );

  dlrx_reset_local u_register_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(register_rst_n)
  );

  // receive ports
  for (genvar p = 0; p < 4; p++) begin : g_port
    rx_port #(.PORT(p)) u_rx_port (
      .rx_clk           (rx_clk[p]),
      .rx_arst_n        (rx_arst_n[p]),
      .gmii_rxd         (gmii_rxd[p]),
      .gmii_rx_dv       (gmii_rx_dv[p]),
      .gmii_rx_er       (gmii_rx_er[p]),
      .core_clk         (core_clk),
      .core_rst_n       (port_rst_n[p]),
      .cfg_enable       (cfg_enable[p]),
      .cfg_unit_address (cfg_unit_address),
      .strobe_taken     (strobe_taken),
      .frm_valid        (frm_valid[p]),
      .frm_ready        (frm_ready[p]),
      .frm_data         (frm_data[p]),
      .frm_first        (frm_first[p]),
      .frm_last         (frm_last[p]),
      .frm_length       (frm_length[p]),
      .accept_near      (accept_near[p]),
      .accept_far       (accept_far[p]),
      .port_up          (status_port_up[p]),
      .ev_frame_good    (ev_frame_good[p]),
      .ev_frame_dropped (ev_frame_dropped[p]),
      .ev_frame_overflow(ev_frame_overflow[p]),
      .ev_link_loss     (ev_link_loss[p])
    );

    section_parser #(.PORT(p), .BLOCKS(BLOCKS)) u_parser (
      .clk             (core_clk),
      .rst_n           (parser_rst_n[p]),
      .frm_valid       (frm_valid[p]),
      .frm_ready       (frm_ready[p]),
      .frm_data        (frm_data[p]),
      .frm_first       (frm_first[p]),
      .frm_last        (frm_last[p]),
      .frm_length      (frm_length[p]),
      .ctx_started     (ctx_started),
      .ctx_symbol      (ctx_symbol),
      .ctx_buffer      (ctx_buffer),
      .ctx_cutoff      (ctx_cutoff),
      .accept_near     (accept_near[p]),
      .accept_far      (accept_far[p]),
      .cfg_gain        (cfg_gain[p]),
      .xp_valid        (xp_valid[p]),
      .xp_ready        (xp_ready[p]),
      .xp_code         (xp_code[p]),
      .xp_gain         (xp_gain[p]),
      .ev_section      (ev_section[p]),
      .ev_outcome      (ev_outcome[p]),
      .ev_reason       (ev_reason[p]),
      .ev_sequence_gap (ev_sequence_gap[p]),
      .re_written      (ev_re_written[p])
    );

    config_table #(.ENTRIES(4), .BASE(12'(12'h040 + 16 * p))) u_gain_table (
      .clk           (core_clk),
      .rst_n         (gain_rst_n[p]),
      .write_valid   (cfg_write_valid),
      .write_address (cfg_write_address),
      .write_data    (cfg_write_data),
      .entries       (cfg_gain[p])
    );

    decompressor #(.PORT(p)) u_decompressor (
      .clk           (core_clk),
      .rst_n         (decompressor_rst_n[p]),
      .xp_valid      (xp_valid[p]),
      .xp_ready      (xp_ready[p]),
      .xp_code       (xp_code[p]),
      .xp_gain       (xp_gain[p]),
      .re_valid      (re_valid[p]),
      .re_write      (re_write[p]),
      .q_ready       (q_ready[p]),
      .ev_re_written (ev_re_written[p])
    );
  end

  // merge and store
  merge_store #(.BLOCKS(BLOCKS)) u_merge_store (
    .clk         (core_clk),
    .rst_n       (merge_rst_n),
    .re_valid    (re_valid),
    .re_write    (re_write),
    .q_ready     (q_ready),
    .ro_buffer   (ctx_buffer),
    .ro_read     (ro_read),
    .ro_index    (ro_index),
    .ro_valid    (ro_valid),
    .ro_data     (ro_data),
    .store_ready (status_store_ready),
    .ev_overlap  (ev_overlap),
    .ev_overrun  (ev_overrun)
  );

  // phase table beside the readout
  config_table #(.ENTRIES(28), .BASE(12'h100)) u_phase_table (
    .clk           (core_clk),
    .rst_n         (phase_rst_n),
    .write_valid   (cfg_write_valid),
    .write_address (cfg_write_address),
    .write_data    (cfg_write_data),
    .entries       (cfg_phase)
  );

  // symbol timing, readout and framing
  output_path #(.BLOCKS(BLOCKS)) u_output_path (
    .core_clk               (core_clk),
    .core_rst_n             (output_rst_n),
    .lvds_sclk              (lvds_sclk),
    .lvds_arst_n            (lvds_arst_n),
    .lvds_rst_n             (lvds_rst_n),
    .lvds_por_arst_n        (lvds_por_arst_n),
    .lvds_por_n             (lvds_por_n),
    .strobe_in              (strobe_in),
    .strobe_taken           (strobe_taken),
    .taken_count            (taken_count),
    .ctx_started            (ctx_started),
    .ctx_symbol             (ctx_symbol),
    .ctx_buffer             (ctx_buffer),
    .ctx_cutoff             (ctx_cutoff),
    .ro_read                (ro_read),
    .ro_index               (ro_index),
    .ro_valid               (ro_valid),
    .ro_data                (ro_data),
    .store_ready            (status_store_ready),
    .cfg_t_guard            (cfg_t_guard),
    .cfg_symbol_next_write  (cfg_symbol_next_write),
    .cfg_symbol_next        (cfg_symbol_next),
    .status_symbol_next     (status_symbol_next),
    .cfg_phase              (cfg_phase),
    .lane_data              (lane_data),
    .lane_frame             (lane_frame),
    .cfg_lane_valid         (cfg_lane_valid),
    .cfg_output_mode        (cfg_output_mode),
    .cfg_trim               (cfg_trim),
    .lane_status_loaded     (lane_status_loaded),
    .lane_status_mode       (lane_status_mode),
    .lane_status_idle       (lane_status_idle),
    .lane_status_moved      (lane_status_moved),
    .lane_status_codes      (lane_status_codes),
    .lane_status_reached    (lane_status_reached),
    .trim_code              (trim_code),
    .trim_reached           (trim_reached),
    .ev_strobe_honoured     (ev_strobe_honoured),
    .ev_strobe_ignored      (ev_strobe_ignored),
    .ev_strobe_during_clear (ev_strobe_during_clear),
    .ev_framer_miss         (ev_framer_miss),
    .ev_symbol_sent         (ev_symbol_sent),
    .ev_fifo_overflow       (ev_fifo_overflow),
    .ev_strobe_not_normal   (ev_strobe_not_normal)
  );

  // status frames to the DUs
  status_transmit u_status_transmit (
    .core_clk         (core_clk),
    .core_rst_n       (status_rst_n),
    .strobe_taken     (strobe_taken),
    .taken_count      (taken_count),
    .ctx_symbol       (ctx_symbol),
    .ev_section       (ev_section),
    .ev_outcome       (ev_outcome),
    .cfg_unit_address (cfg_unit_address),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .tx_data_rise     (tx_data_rise),
    .tx_data_fall     (tx_data_fall),
    .tx_enable        (tx_enable)
  );

  // PHY management
  mdio_master u_mdio_master (
    .clk              (core_clk),
    .rst_n            (mdio_rst_n),
    .command_write    (mdio_command_write),
    .command_data     (mdio_command_data),
    .command_accepted (mdio_command_accepted),
    .busy             (status_mdio_busy),
    .read_valid       (status_mdio_valid),
    .read_data        (status_mdio_data),
    .phy_hold         (cfg_phy_reset),
    .phy_reset_n      (phy_reset_n),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in)
  );

  // trace capture in core_clk
  logic [3:0]               frm_push;
  logic [1:0]               trace_fifo_write;
  logic [1:0][31:0]         trace_fifo_data;
  logic [12:0]              trace_fifo_level;
  logic                     capture_request, capture_full;
  logic [23:0]              capture_total;
  logic                     store_running, store_full, store_ready;
  logic [23:0]              store_words;

  assign frm_push = frm_valid & frm_ready;

  trace_capture #(.TRACE_CAPACITY(TRACE_CAPACITY)) u_trace_capture (
    .clk              (core_clk),
    .rst_n            (capture_rst_n),
    .frm_push         (frm_push),
    .frm_data         (frm_data),
    .frm_first        (frm_first),
    .frm_length       (frm_length),
    .ev_section       (ev_section),
    .ev_outcome       (ev_outcome),
    .ev_reason        (ev_reason),
    .strobe_taken     (strobe_taken),
    .taken_count      (taken_count),
    .ctx_started      (ctx_started),
    .ctx_symbol       (ctx_symbol),
    .cfg_trace_enable (cfg_trace_enable),
    .cfg_trace_port   (cfg_trace_port),
    .fifo_write       (trace_fifo_write),
    .fifo_data        (trace_fifo_data),
    .fifo_level       (trace_fifo_level),
    .capture_request  (capture_request),
    .capture_full     (capture_full),
    .capture_total    (capture_total),
    .store_running    (store_running),
    .store_full       (store_full),
    .store_ready      (store_ready),
    .store_words      (store_words),
    .ev_trace_record  (ev_trace_record),
    .ev_trace_dropped (ev_trace_dropped),
    .status_running   (status_trace_running),
    .status_full      (status_trace_full),
    .status_ready     (status_trace_ready),
    .status_words     (status_trace_words)
  );

  // capture FIFO and SDRAM writes in sdram_clk
  logic                     mem_ready;
  logic                     wr_request, wr_accept, wr_pull;
  logic [19:0]              wr_burst;
  logic [3:0]               wr_count;
  logic [31:0]              wr_data;
  logic                     rd_request, rd_accept, rd_valid;
  logic [19:0]              rd_burst;
  logic [7:0]               rd_mask;
  logic [31:0]              rd_data;

  trace_store u_trace_store (
    .core_clk        (core_clk),
    .core_rst_n      (store_rst_n),
    .core_por_n      (core_por_n),
    .fifo_write      (trace_fifo_write),
    .fifo_data       (trace_fifo_data),
    .fifo_level      (trace_fifo_level),
    .capture_request (capture_request),
    .capture_full    (capture_full),
    .capture_total   (capture_total),
    .store_running   (store_running),
    .store_full      (store_full),
    .store_ready     (store_ready),
    .store_words     (store_words),
    .sdram_clk       (sdram_clk),
    .sdram_rst_n     (sdram_rst_n),
    .mem_ready       (mem_ready),
    .wr_request      (wr_request),
    .wr_burst        (wr_burst),
    .wr_count        (wr_count),
    .wr_accept       (wr_accept),
    .wr_pull         (wr_pull),
    .wr_data         (wr_data)
  );

  // SDRAM controller
  sdram_controller #(.INIT_CYCLES(INIT_CYCLES)) u_sdram_controller (
    .sdram_clk        (sdram_clk),
    .sdram_rst_n      (sdram_rst_n),
    .mem_ready        (mem_ready),
    .wr_request       (wr_request),
    .wr_burst         (wr_burst),
    .wr_count         (wr_count),
    .wr_accept        (wr_accept),
    .wr_pull          (wr_pull),
    .wr_data          (wr_data),
    .rd_request       (rd_request),
    .rd_burst         (rd_burst),
    .rd_mask          (rd_mask),
    .rd_accept        (rd_accept),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .sdram_cke        (sdram_cke),
    .sdram_ras_n      (sdram_ras_n),
    .sdram_cas_n      (sdram_cas_n),
    .sdram_we_n       (sdram_we_n),
    .sdram_ba         (sdram_ba),
    .sdram_a          (sdram_a),
    .sdram_dqm        (sdram_dqm),
    .sdram_dq_out     (sdram_dq_out),
    .sdram_dq_oe      (sdram_dq_oe),
    .sdram_dq_in_rise (sdram_dq_in_rise),
    .sdram_dq_in_fall (sdram_dq_in_fall)
  );

  // trace reads from the host
  logic                     trace_request, trace_busy;
  logic [23:0]              trace_first, trace_count;
  logic                     stream_pop, stream_valid;
  logic [31:0]              stream_data;

  trace_reader u_trace_reader (
    .sdram_clk      (sdram_clk),
    .sdram_rst_n    (sdram_rst_n),
    .mem_ready      (mem_ready),
    .stream_request (trace_request),
    .stream_first   (trace_first),
    .stream_count   (trace_count),
    .stream_busy    (trace_busy),
    .rd_request     (rd_request),
    .rd_burst       (rd_burst),
    .rd_mask        (rd_mask),
    .rd_accept      (rd_accept),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .usb_clk        (usb_clk),
    .usb_rst_n      (usb_rst_n),
    .stream_pop     (stream_pop),
    .stream_data    (stream_data),
    .stream_valid   (stream_valid)
  );

  // host bridge and register bus
  logic                     reg_valid, reg_write, reg_ready;
  logic [11:0]              reg_address;
  logic [31:0]              reg_write_data, reg_read_data;
  logic                     usb_order_fault;
  logic                     status_usb_order_fault;

  host_bridge u_host_bridge (
    .usb_clk        (usb_clk),
    .usb_por_n      (usb_por_n),
    .usb_rst_n      (usb_rst_n),
    .usb_data_in    (usb_data_in),
    .usb_data_out   (usb_data_out),
    .usb_data_tristate (usb_data_tristate),
    .usb_rxf_n      (usb_rxf_n),
    .usb_txe_n      (usb_txe_n),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .order_fault    (usb_order_fault),
    .core_clk       (core_clk),
    .core_por_n     (core_por_n),
    .core_rst_n     (host_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_ready      (reg_ready),
    .reg_read_data  (reg_read_data),
    .trace_ready    (mem_ready),
    .trace_request  (trace_request),
    .trace_first    (trace_first),
    .trace_count    (trace_count),
    .trace_busy     (trace_busy),
    .stream_data    (stream_data),
    .stream_valid   (stream_valid),
    .stream_pop     (stream_pop)
  );

  dlrx_sync u_order_fault_sync (
    .clk(core_clk), .rst_n(register_rst_n), .d(usb_order_fault), .q(status_usb_order_fault)
  );

  // The register block keeps its own copy of the accepted command.
  logic unused;
  assign unused = mdio_command_accepted;

  // registers and counters
  reg_block #(.BLOCKS(BLOCKS)) u_reg_block (
    .clk                    (core_clk),
    .rst_n                  (register_rst_n),
    .reg_valid              (reg_valid),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .reg_ready              (reg_ready),
    .reg_read_data          (reg_read_data),
    .domain_reset_write     (domain_reset_write),
    .domain_reset_bits      (domain_reset_bits),
    .cfg_enable             (cfg_enable),
    .cfg_unit_address       (cfg_unit_address),
    .cfg_t_guard            (cfg_t_guard),
    .cfg_symbol_next_write  (cfg_symbol_next_write),
    .cfg_symbol_next        (cfg_symbol_next),
    .cfg_write_valid        (cfg_write_valid),
    .cfg_write_address      (cfg_write_address),
    .cfg_write_data         (cfg_write_data),
    .cfg_trace_enable       (cfg_trace_enable),
    .cfg_trace_port         (cfg_trace_port),
    .cfg_phy_reset          (cfg_phy_reset),
    .mdio_command_write     (mdio_command_write),
    .mdio_command_data      (mdio_command_data),
    .cfg_lane_valid         (cfg_lane_valid),
    .cfg_output_mode        (cfg_output_mode),
    .cfg_trim               (cfg_trim),
    .lane_status_loaded     (lane_status_loaded),
    .lane_status_mode       (lane_status_mode),
    .lane_status_idle       (lane_status_idle),
    .lane_status_moved      (lane_status_moved),
    .lane_status_codes      (lane_status_codes),
    .lane_status_reached    (lane_status_reached),
    .status_port_up         (status_port_up),
    .status_store_ready     (status_store_ready),
    .status_usb_order_fault (status_usb_order_fault),
    .status_symbol_next     (status_symbol_next),
    .status_trace_running   (status_trace_running),
    .status_trace_full      (status_trace_full),
    .status_trace_ready     (status_trace_ready),
    .status_trace_words     (status_trace_words),
    .status_mdio_busy       (status_mdio_busy),
    .status_mdio_valid      (status_mdio_valid),
    .status_mdio_data       (status_mdio_data),
    .ev_frame_good          (ev_frame_good),
    .ev_frame_dropped       (ev_frame_dropped),
    .ev_frame_overflow      (ev_frame_overflow),
    .ev_sequence_gap        (ev_sequence_gap),
    .ev_section             (ev_section),
    .ev_outcome             (ev_outcome),
    .ev_reason              (ev_reason),
    .ev_overlap             (ev_overlap),
    .ev_link_loss           (ev_link_loss),
    .ev_re_written          (ev_re_written),
    .ev_strobe_honoured     (ev_strobe_honoured),
    .ev_strobe_ignored      (ev_strobe_ignored),
    .ev_strobe_during_clear (ev_strobe_during_clear),
    .ev_framer_miss         (ev_framer_miss),
    .ev_overrun             (ev_overrun),
    .ev_symbol_sent         (ev_symbol_sent),
    .ev_fifo_overflow       (ev_fifo_overflow),
    .ev_strobe_not_normal   (ev_strobe_not_normal),
    .ev_trace_record        (ev_trace_record),
    .ev_trace_dropped       (ev_trace_dropped)
  );

endmodule
