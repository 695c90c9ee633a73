// Trace stream sdram reset sweep on the skewed netlist

`timescale 1ns/1ps

module tb_stream_skew;

  localparam real USB_HIGH      = 8.333;
  localparam real USB_LOW       = 8.334;
  localparam real USB_PERIOD    = USB_HIGH + USB_LOW;
  localparam int  STREAM_WORDS  = 96;
  localparam int  RESET_CYCLES  = 64;
  localparam int  STREAM_CYCLES = 4000;
  localparam int  RUN_TIMEOUT   = 5_000_000;

  // The reset is placed after 24 to 26 words have reached the host, while
  // the stream FIFO still holds most of the rest. The three counts give the
  // read side of the FIFO each of its head positions.
  localparam int  CUT_AFTER     = 24;

  // usb_clk, asynchronous to sdram_clk
  logic usb_clk = 1'b0;

  always begin
    #USB_LOW usb_clk = 1'b1;
    #USB_HIGH usb_clk = 1'b0;
  end

`include "trace_read_bench.svh"

  function automatic string describe_word(input logic [31:0] word, input logic [23:0] address);
    if (word == stream_word(word[23:0]))
      return $sformatf("the SDRAM word at %06h, expected the one at %06h", word[23:0], address);
    return $sformatf("%08h, which is no SDRAM word, expected %08h", word, stream_word(address));
  endfunction

  // Assert the sdram reset at the given time and hold it for a DOMAIN_RESET pulse.
  real  assert_time;
  bit   released;
  event reset_planned;

  always @(reset_planned) begin
    #(assert_time - $realtime);
    sdram_arst_n = 1'b0;
    #(RESET_CYCLES * 2 * CORE_HALF);
    sdram_arst_n = 1'b1;
    released = 1'b1;
  end

  // One sweep point: a trace read of STREAM_WORDS words, with the sdram reset
  // offset ps after the edge at which the last byte of a word moved.
  // Every word before the cut must be the word of its address, and every
  // word after it zero, with stream status 1.
  logic [7:0]  tag = 8'h00;
  logic [23:0] first = 24'd5;
  int          cut_least = STREAM_WORDS;
  int          cut_most = 0;
  int          cut_streams = 0;

  task automatic sweep_point(input int offset);
    int cut;
    int length;
    int words_sent;
    words_sent = CUT_AFTER + points % 3;
    tag++;
    first = 24'((int'(first) * 37 + 1001) % 4_000_000);
    received.delete();
    send_trace_read(tag, first, 24'(STREAM_WORDS));
    wait_bytes(8 + 4 * words_sent, "stream before the reset");
    assert_time = $realtime + offset / 1000.0;
    released = 1'b0;
    -> reset_planned;
    length = 8 + 4 * STREAM_WORDS + 4;
    wait_bytes(length, "stream after the reset");
    wait (released);

    if (received.size() >= 8) begin
      if (received_word(0) !== {8'hB3, tag, 16'h0000} || received_word(4) !== STREAM_WORDS)
        report_error($sformatf("header %08h %08h, expected b3%02h0000 %08h", received_word(0), received_word(4),
                               tag, STREAM_WORDS));
    end
    if (received.size() >= length) begin
      cut = STREAM_WORDS;
      for (int i = 0; i < STREAM_WORDS; i++) begin
        logic [31:0] word;
        word = received_word(8 + 4 * i);
        if (cut == STREAM_WORDS && word !== stream_word(first + 24'(i))) begin
          cut = i;
          if (word !== '0) report_error($sformatf("word %0d is %s", i, describe_word(word, first + 24'(i))));
        end else if (cut < STREAM_WORDS && word !== '0) begin
          report_error($sformatf("word %0d is %08h after the stream was cut at word %0d", i, word, cut));
        end
      end
      if (cut < words_sent || cut == STREAM_WORDS)
        report_error($sformatf("stream cut at word %0d, expected between %0d and %0d", cut, words_sent,
                               STREAM_WORDS - 1));
      if (received_word(length - 4) !== {8'hBF, tag, 8'h01, 8'h00})
        report_error($sformatf("trailer %08h, expected bf%02h0100", received_word(length - 4), tag));
      if (cut >= words_sent && cut < STREAM_WORDS) cut_streams++;
      if (cut < cut_least) cut_least = cut;
      if (cut > cut_most) cut_most = cut;
    end

    // wait for the SDRAM and for the bridge to see it
    wait (mem_ready);
    repeat (8) @(posedge usb_clk);
    if (received.size() > length) report_error($sformatf("%0d bytes after the trailer", received.size() - length));
  endtask

  initial begin
    read_settings(0, 70000, 250);

    // board reset
    repeat (10) @(posedge sdram_clk);
    board_rst_n = 1'b1;
    wait (mem_ready);
    repeat (8) @(posedge usb_clk);

    sweep(USB_PERIOD, "the sdram reset",
          $sformatf("after word %0d, %0d or %0d of a stream", CUT_AFTER, CUT_AFTER + 1, CUT_AFTER + 2));
    finish_run($sformatf("streams cut at words %0d to %0d", cut_least, cut_most), cut_streams == points,
               "not every stream was cut by its reset");
  end

endmodule
