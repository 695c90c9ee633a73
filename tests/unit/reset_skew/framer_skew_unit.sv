// Output FIFO and framer for the framer reset sweep

module framer_skew_unit #(
  parameter int BLOCKS      = 1,
  parameter int PIN_LATENCY = 635,
  parameter bit PEER_CLEAR  = 1'b1
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             write_enable,
  input  logic [143:0]     write_data,
  output logic             write_full,

  input  logic             lvds_sclk,
  input  logic             lvds_rst_n,
  input  logic             strobe_honoured,
  input  logic [7:0]       strobe_count,
  output logic [11:0][3:0] lane_data,
  output logic [3:0]       lane_frame,
  output logic             ev_miss,
  output logic             ev_sent
);

  logic         write_rst_n;
  logic         write_peer_rst_n;
  logic         read_rst_n;
  logic         read_peer_rst_n;
  logic         read_cleared;
  logic         fifo_cleared;
  logic         fifo_read;
  logic         fifo_valid;
  logic [143:0] fifo_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic         write_cleared;
  logic [9:0]   write_level;
  logic [1:0]   applied_mode;
  logic         moves_open;
  logic         not_normal;
  /* verilator lint_on UNUSEDSIGNAL */

  // reset wiring
  // With PEER_CLEAR each side of the FIFO and the framer's landing registers
  // take only the reset of their own domain, and the other domain's reset
  // clears them on their own edges. Without it the unit has the wiring of
  // release 1.5, in which either reset clears both sides and the landing
  // registers at once.
  if (PEER_CLEAR) begin : g_peer_clear
    assign write_rst_n      = core_rst_n;
    assign write_peer_rst_n = lvds_rst_n;
    assign read_rst_n       = lvds_rst_n;
    assign read_peer_rst_n  = core_rst_n;
    assign fifo_cleared     = read_cleared;
  end else begin : g_combined
    logic combined_rst_n;

    assign combined_rst_n = core_rst_n && lvds_rst_n;

    dlrx_reset_sync u_write_reset (.clk(core_clk), .arst_n(combined_rst_n), .rst_n(write_rst_n));
    dlrx_reset_sync u_read_reset (.clk(lvds_sclk), .arst_n(combined_rst_n), .rst_n(read_rst_n));

    assign write_peer_rst_n = 1'b1;
    assign read_peer_rst_n  = 1'b1;
    assign fifo_cleared     = 1'b0;
  end

  // output FIFO as the output path has it
  dlrx_async_fifo #(.DEPTH(512), .WIDTH(144), .OUTPUT_REGISTER(1'b1)) u_output_fifo (
    .write_clk        (core_clk),
    .write_rst_n      (write_rst_n),
    .write_peer_rst_n (write_peer_rst_n),
    .write_cleared    (write_cleared),
    .write_enable     (write_enable),
    .write_data       (write_data),
    .write_full       (write_full),
    .write_level      (write_level),
    .read_clk         (lvds_sclk),
    .read_rst_n       (read_rst_n),
    .read_peer_rst_n  (read_peer_rst_n),
    .read_cleared     (read_cleared),
    .read_enable      (fifo_read),
    .read_data        (fifo_data),
    .read_valid       (fifo_valid)
  );

  // framer in normal mode with no trim
  // A pin latency of 635 cycles cuts the framer's countdown from 754 to 120
  // sclk cycles, with the same parity, to shorten each point of the sweep.
  framer_lvds #(.BLOCKS(BLOCKS), .PIN_LATENCY(PIN_LATENCY)) u_framer (
    .clk                (lvds_sclk),
    .rst_n              (lvds_rst_n),
    .strobe_honoured    (strobe_honoured),
    .strobe_count       (strobe_count),
    .fifo_rst_n         (read_rst_n),
    .fifo_cleared       (fifo_cleared),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_read          (fifo_read),
    .mode_request       (2'd0),
    .mode_request_next  (2'd0),
    .pairs_settled_next (1'b1),
    .trims_pending_next (1'b0),
    .codes_landing      (1'b0),
    .applied_mode       (applied_mode),
    .moves_open         (moves_open),
    .lane_data          (lane_data),
    .lane_frame         (lane_frame),
    .ev_miss            (ev_miss),
    .ev_sent            (ev_sent),
    .ev_not_normal      (not_normal)
  );

endmodule
