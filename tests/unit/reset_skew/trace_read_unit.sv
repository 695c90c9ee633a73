// Trace read path for the reset skew test

module trace_read_unit (
  input  logic        board_rst_n,
  input  logic        core_clk,
  input  logic        sdram_clk,
  input  logic        sdram_arst_n,

  // USB FIFO bridge pins and the clock monitor's flag
  input  logic        usb_clk,
  input  logic        usb_clock_lost,
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic [7:0]  usb_data_tristate,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  // SDRAM controller read port
  input  logic        mem_ready,
  output logic        rd_request,
  output logic [19:0] rd_burst,
  output logic [7:0]  rd_mask,
  input  logic        rd_accept,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  // request as the read engine receives it
  output logic        trace_request,
  output logic [23:0] trace_first,
  output logic [23:0] trace_count,
  output logic        trace_busy
);

  // resets as the top level makes them
  logic core_rst_n;
  logic sdram_rst_n;
  logic usb_rst_n;
  logic usb_por_n;

  dlrx_reset_sync u_core_reset (
    .clk(core_clk), .arst_n(board_rst_n), .rst_n(core_rst_n)
  );

  dlrx_reset_sync u_sdram_reset (
    .clk(sdram_clk), .arst_n(board_rst_n && sdram_arst_n), .rst_n(sdram_rst_n)
  );

  dlrx_reset_sync u_usb_reset (
    .clk(usb_clk), .arst_n(board_rst_n && !usb_clock_lost), .rst_n(usb_rst_n)
  );

  dlrx_reset_sync u_usb_por (
    .clk(usb_clk), .arst_n(board_rst_n), .rst_n(usb_por_n)
  );

  logic [31:0] stream_data;
  logic        stream_valid;
  logic        stream_pop;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        order_fault;
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  host_bridge u_host_bridge (
    .usb_clk           (usb_clk),
    .usb_por_n         (usb_por_n),
    .usb_rst_n         (usb_rst_n),
    .usb_data_in       (usb_data_in),
    .usb_data_out      (usb_data_out),
    .usb_data_tristate (usb_data_tristate),
    .usb_rxf_n         (usb_rxf_n),
    .usb_txe_n         (usb_txe_n),
    .usb_rd_n          (usb_rd_n),
    .usb_wr_n          (usb_wr_n),
    .usb_oe_n          (usb_oe_n),
    .order_fault       (order_fault),
    .core_clk          (core_clk),
    .core_por_n        (core_rst_n),
    .core_rst_n        (core_rst_n),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_ready         (reg_valid),
    .reg_read_data     (32'd0),
    .trace_ready       (mem_ready),
    .trace_request     (trace_request),
    .trace_first       (trace_first),
    .trace_count       (trace_count),
    .trace_busy        (trace_busy),
    .stream_data       (stream_data),
    .stream_valid      (stream_valid),
    .stream_pop        (stream_pop)
  );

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

endmodule
