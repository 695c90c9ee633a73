// Trace read request sweep across a loss of usb_clkout on the skewed netlist

`timescale 1ns/1ps

module tb_request_skew;

  localparam real USB_HIGH      = 8.333;
  localparam real USB_LOW       = 8.334;
  localparam real USB_PERIOD    = USB_HIGH + USB_LOW;
  localparam int  CHECK_WORDS   = 16;
  localparam int  STREAM_CYCLES = 2000;
  localparam int  RUN_TIMEOUT   = 2_000_000;

  // The clock stays stopped this long after the last edge, and the monitor
  // sees it run again at the fourth edge after it restarts.
  localparam real STOP_TIME     = 400.0;
  localparam int  RUN_EDGES     = 4;

  // usb_clkout runs while usb_running is set and stops low after an edge
  logic usb_clk = 1'b0;
  bit   usb_running = 1'b1;
  real  last_edge;

  initial forever begin
    if (!usb_running) wait (usb_running);
    #USB_LOW usb_clk = 1'b1;
    last_edge = $realtime;
    #USB_HIGH usb_clk = 1'b0;
  end

`include "trace_read_bench.svh"

  // Stop usb_clkout after the edge at which the read request rises, so that
  // the request is crossing into the read engine as the clock goes.
  bit stop_armed = 1'b0;

  always @(posedge usb_clk) begin
    #0.5;
    if (stop_armed && trace_request) begin
      usb_running = 1'b0;
      stop_armed = 1'b0;
    end
  end

  // A read of CHECK_WORDS words, which must come back whole with status 0.
  task automatic check_read(input logic [7:0] tag, input logic [23:0] first, input string when);
    int length;
    received.delete();
    send_trace_read(tag, first, 24'(CHECK_WORDS));
    length = 8 + 4 * CHECK_WORDS + 4;
    wait_bytes(length, {"read ", when});
    if (received.size() < length) return;
    if (received_word(0) !== {8'hB3, tag, 16'h0000} || received_word(4) !== CHECK_WORDS)
      report_error($sformatf("read %s: header %08h %08h, expected b3%02h0000 %08h", when, received_word(0),
                             received_word(4), tag, CHECK_WORDS));
    for (int i = 0; i < CHECK_WORDS; i++)
      if (received_word(8 + 4 * i) !== stream_word(first + 24'(i)))
        report_error($sformatf("read %s: word %0d is %08h, expected %08h", when, i, received_word(8 + 4 * i),
                               stream_word(first + 24'(i))));
    if (received_word(length - 4) !== {8'hBF, tag, 16'h0000})
      report_error($sformatf("read %s: trailer %08h, expected bf%02h0000", when, received_word(length - 4), tag));
  endtask

  // One sweep point: a trace read whose request rises at the last edge of
  // usb_clkout, the usb reset asserted offset ps after that edge, and a read
  // after the release. The range changes from point to point, with many
  // bits set in the first word and in the count.
  logic [7:0]  tag = 8'h00;
  logic [23:0] first = 24'h5A_5A5A;
  logic [23:0] count = 24'd731;
  int          read_points = 0;
  int          reads_lost = 0;

  task automatic sweep_point(input int offset);
    real assert_time;
    int  reads_before;
    reads_before = bursts_read;
    tag++;
    first = 24'((int'(first) * 29 + 12_345) % 7_000_000) | 24'h01_E1E7;
    count = 24'(600 + (int'(count) * 13 + 7) % 400) | 24'h0000_87;
    received.delete();
    stop_armed = 1'b1;
    send_trace_read(tag, first, count);
    fork
      wait (!usb_running);
      repeat (STREAM_CYCLES) @(posedge usb_clk);
    join_any
    disable fork;
    if (usb_running) begin
      report_error("trace read request never raised");
      usb_running = 1'b0;
      stop_armed = 1'b0;
    end

    // the loss, and a restart at a phase that moves from point to point
    assert_time = last_edge + offset / 1000.0;
    #(assert_time - $realtime) usb_clock_lost = 1'b1;
    #(last_edge + STOP_TIME + (points % 7) * 1.3 - $realtime) usb_running = 1'b1;
    repeat (RUN_EDGES) @(posedge usb_clk);
    usb_clock_lost = 1'b0;
    repeat (4) @(posedge usb_clk);
    reads_lost += bursts_read - reads_before;
    if (bursts_read > reads_before) read_points++;

    // no byte of the lost response may follow the release
    if (received.size() != 0) report_error($sformatf("%0d bytes of the response that the loss cut", received.size()));
    tag++;
    check_read(tag, first ^ 24'h00_0F00, "after the release");
  endtask

  initial begin
    read_settings(128000, 184000, 250);

    // board reset
    repeat (10) @(posedge sdram_clk);
    board_rst_n = 1'b1;
    repeat (40) @(posedge usb_clk);
    tag++;
    check_read(tag, 24'h00_0100, "after the board reset");

    sweep(USB_PERIOD, "the loss of usb_clkout", "after the edge of a read request");
    finish_run($sformatf("the engine read %0d bursts of the request that the loss cut at %0d points", reads_lost,
                         read_points), read_points > 0, "the read engine never took a request that the loss cut");
  end

endmodule
