// Trace capture and store for the reset skew test

module trace_capture_unit (
  input  logic             board_arst_n,
  input  logic             core_clk,
  input  logic             core_arst_n,
  input  logic             sdram_clk,
  input  logic             sdram_arst_n,

  // decisions and strobes as the parsers and the symbol sequencer give them
  input  logic [3:0]       ev_section,
  input  logic [3:0][2:0]  ev_outcome,
  input  logic             strobe_taken,
  input  logic [7:0]       taken_count,
  input  logic [8:0]       ctx_symbol,
  input  logic             cfg_trace_enable,

  // SDRAM controller write port
  input  logic             mem_ready,
  output logic             wr_request,
  output logic [19:0]      wr_burst,
  output logic [3:0]       wr_count,
  input  logic             wr_accept,
  input  logic             wr_pull,
  output logic [31:0]      wr_data,

  // capture control, events and status as the core sees them
  output logic             capture_request,
  output logic             ev_trace_record,
  output logic             ev_trace_dropped,
  output logic             store_running,
  output logic             store_full,
  output logic             store_ready,
  output logic [23:0]      store_words,
  output logic             status_running,
  output logic             status_full,
  output logic             status_ready,
  output logic [23:0]      status_words
);

  // resets as the top level and the core make them
  logic core_rst_n;
  logic core_por_n;
  logic capture_rst_n;
  logic store_rst_n;
  logic sdram_rst_n;

  dlrx_reset_sync u_core_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n)
  );

  dlrx_reset_sync u_core_por (
    .clk(core_clk), .arst_n(board_arst_n), .rst_n(core_por_n)
  );

  dlrx_reset_local u_capture_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(capture_rst_n)
  );

  dlrx_reset_local u_store_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_sync_n(core_rst_n), .rst_n(store_rst_n)
  );

  dlrx_reset_sync u_sdram_reset (
    .clk(sdram_clk), .arst_n(sdram_arst_n), .rst_n(sdram_rst_n)
  );

  logic [1:0]       fifo_write;
  logic [1:0][31:0] fifo_data;
  logic [12:0]      fifo_level;
  logic             capture_full;
  logic [23:0]      capture_total;

  // No frame reaches the capture, so every record is a symbol record.
  trace_capture u_trace_capture (
    .clk              (core_clk),
    .rst_n            (capture_rst_n),
    .frm_push         (4'd0),
    .frm_data         ('0),
    .frm_first        (4'd0),
    .frm_length       ('0),
    .ev_section       (ev_section),
    .ev_outcome       (ev_outcome),
    .ev_reason        ('0),
    .strobe_taken     (strobe_taken),
    .taken_count      (taken_count),
    .ctx_started      (1'b1),
    .ctx_symbol       (ctx_symbol),
    .cfg_trace_enable (cfg_trace_enable),
    .cfg_trace_port   (2'd0),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_data),
    .fifo_level       (fifo_level),
    .capture_request  (capture_request),
    .capture_full     (capture_full),
    .capture_total    (capture_total),
    .store_running    (store_running),
    .store_full       (store_full),
    .store_ready      (store_ready),
    .store_words      (store_words),
    .ev_trace_record  (ev_trace_record),
    .ev_trace_dropped (ev_trace_dropped),
    .status_running   (status_running),
    .status_full      (status_full),
    .status_ready     (status_ready),
    .status_words     (status_words)
  );

  trace_store u_trace_store (
    .core_clk        (core_clk),
    .core_rst_n      (store_rst_n),
    .core_por_n      (core_por_n),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_data),
    .fifo_level      (fifo_level),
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

endmodule
