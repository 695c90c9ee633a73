// Receive reset sweep on the skewed netlist

`timescale 1ns/1ps

module tb_reset_skew;

  import dlrx_pkg::*;

  // Icarus takes the width of a package constant only through a local copy.
  localparam logic [47:0] UNIT_ADDRESS   = UNIT_ADDRESS_RST;
  localparam logic [15:0] FRAME_TYPE     = ETHERTYPE;
  localparam logic [47:0] SOURCE_ADDRESS = 48'h02_00_00_00_00_01;
  localparam logic [7:0]  IDLE_UP        = 8'hDD;
  localparam int          LINE_GAP       = 12;
  localparam int          RESET_CYCLES   = 64;
  localparam real         RX_PERIOD      = 8.0;
  localparam int          RUN_TIMEOUT    = 100_000_000;

  // A frame whose RX_DV falls this long before the reset must be read. The
  // RTL commits 3.5 rx_clk cycles after the fall, and the margin allows one
  // more, so that a design that commits a cycle later is not failed for it.
  localparam real         COMMIT_MARGIN  = 5 * RX_PERIOD;

  // A frame whose first preamble byte comes this long after the release must
  // be read. The synchronizer releases the MAC within three edges.
  localparam real         RELEASE_MARGIN = 4 * RX_PERIOD;

  // clocks, asynchronous to each other
  logic rx_clk = 1'b0;

  always begin
    #(RX_PERIOD / 2.0) rx_clk = 1'b1;
    #(RX_PERIOD / 2.0) rx_clk = 1'b0;
  end

`include "core_clock.svh"

  // device under test
  logic        rx_arst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [7:0]  gmii_rxd = IDLE_UP;
  logic        gmii_rx_dv = 1'b0;
  logic        gmii_rx_er = 1'b0;
  logic        cfg_enable = 1'b1;
  logic [47:0] cfg_unit_address = UNIT_ADDRESS;
  logic        strobe_taken = 1'b0;
  logic        frm_ready = 1'b1;
  logic        frm_valid, frm_first, frm_last;
  logic [31:0] frm_data;
  logic [10:0] frm_length;
  logic        accept_near, accept_far, port_up;
  logic        ev_frame_good, ev_frame_dropped, ev_frame_overflow, ev_link_loss;

  rx_port dut (.*);

`include "sweep.svh"

  // Every frame has its own number, and its length and every payload
  // word name it, so a cut or shifted frame matches no frame sent.
  function automatic int frame_length(input int number);
    return 46 + (number * 37) % 64;
  endfunction

  function automatic logic [7:0] payload_byte(input int number, input int position);
    case (position % 4)
      0:       return 8'(number >> 8);
      1:       return 8'(number);
      2:       return 8'(position / 4);
      default: return 8'(number + position) ^ 8'h5A;
    endcase
  endfunction

`include "ethernet_crc.svh"

  // frames sent and not yet read, with their times on the line
  int  sent_number[$];
  real sent_start[$];
  real sent_end[$];
  int  next_number = 0;

  // reset of the sweep point, none until it is planned
  real  assert_time;
  real  release_time;
  event reset_planned;

  function automatic bit may_drop(input int index);
    return sent_end[index] + COMMIT_MARGIN > assert_time &&
           sent_start[index] < release_time + RELEASE_MARGIN;
  endfunction

  always @(reset_planned) begin
    #(assert_time - $realtime) rx_arst_n = 1'b0;
    #(release_time - $realtime) rx_arst_n = 1'b1;
  end

  // Send one frame at line rate. With plan set, the reset falls offset ps
  // from the falling edge of RX_DV at the frame's end.
  logic [7:0] frame_bytes[$];

  task automatic send_frame(input bit plan, input int offset);
    int          number;
    int          length;
    logic [31:0] crc;
    real         start;

    number = next_number++;
    length = frame_length(number);
    frame_bytes.delete();
    repeat (7) frame_bytes.push_back(8'h55);
    frame_bytes.push_back(8'hD5);
    for (int i = 5; i >= 0; i--) frame_bytes.push_back(UNIT_ADDRESS[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame_bytes.push_back(SOURCE_ADDRESS[8*i +: 8]);
    frame_bytes.push_back(FRAME_TYPE[15:8]);
    frame_bytes.push_back(FRAME_TYPE[7:0]);
    for (int i = 0; i < length; i++) frame_bytes.push_back(payload_byte(number, i));
    crc = 32'hFFFF_FFFF;
    for (int i = 8; i < frame_bytes.size(); i++) crc = crc_step(crc, frame_bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame_bytes.push_back(crc[8*i +: 8]);

    // record the frame before its first byte, so that no read can overtake it
    @(negedge rx_clk);
    start = $realtime;
    sent_number.push_back(number);
    sent_start.push_back(start);
    sent_end.push_back(start + frame_bytes.size() * RX_PERIOD);
    if (plan) begin
      assert_time = start + frame_bytes.size() * RX_PERIOD + offset / 1000.0;
      release_time = assert_time + RESET_CYCLES * CORE_PERIOD;
      -> reset_planned;
    end

    // drive on falling edges
    foreach (frame_bytes[i]) begin
      if (i > 0) @(negedge rx_clk);
      gmii_rx_dv = 1'b1;
      gmii_rxd   = frame_bytes[i];
    end
    @(negedge rx_clk);
    gmii_rx_dv = 1'b0;
    gmii_rxd   = IDLE_UP;
    repeat (LINE_GAP - 1) @(negedge rx_clk);
  endtask

  // collect each frame that the core side reads
  logic [7:0] read_bytes[$];
  int         read_length;
  bit         in_frame = 1'b0;
  int         read_frames = 0;
  int         read_target = 0;
  int         target_number = -1;

  function automatic string describe_read();
    return $sformatf("a frame of %0d bytes (%0d words) whose first word %02h%02h%02h%02h names frame %0d word %0d",
                     read_length, read_bytes.size() / 4, read_bytes[0], read_bytes[1], read_bytes[2],
                     read_bytes[3], {read_bytes[0], read_bytes[1]}, read_bytes[2]);
  endfunction

  function automatic bit read_matches(input int number);
    if (read_length != frame_length(number)) return 1'b0;
    for (int i = 0; i < read_bytes.size(); i++)
      if (read_bytes[i] !== (i < read_length ? payload_byte(number, i) : 8'h00)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string first_difference(input int number);
    for (int i = 0; i < read_bytes.size() && i < frame_length(number); i++)
      if (read_bytes[i] !== payload_byte(number, i))
        return $sformatf(", byte %0d is %02h, expected %02h", i, read_bytes[i], payload_byte(number, i));
    return "";
  endfunction

  // A frame read must be the first frame still waiting or come after frames
  // that the reset may have dropped.
  task automatic check_read();
    int found;
    int last;
    found = -1;
    last = -1;
    for (int j = 0; j < sent_number.size(); j++) begin
      last = j;
      if (read_matches(sent_number[j])) begin
        found = j;
        break;
      end
      if (!may_drop(j)) break;
    end
    if (found < 0) begin
      if (last < 0) report_error($sformatf("read %s, with no frame waiting", describe_read()));
      else report_error($sformatf("read %s, expected frame %0d of %0d bytes%s", describe_read(), sent_number[last],
                                  frame_length(sent_number[last]), first_difference(sent_number[last])));
      return;
    end
    if (sent_number[found] == target_number) read_target++;
    repeat (found + 1) begin
      void'(sent_number.pop_front());
      void'(sent_start.pop_front());
      void'(sent_end.pop_front());
    end
    read_frames++;
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_frame = 1'b0;
    end else if (frm_valid) begin
      if (frm_first) begin
        if (in_frame)
          report_error($sformatf("frm_first after %0d words of a frame without frm_last", read_bytes.size() / 4));
        in_frame = 1'b1;
        read_bytes.delete();
        read_length = int'(frm_length);
      end else if (!in_frame) begin
        report_error("word outside a frame");
      end
      if (in_frame) begin
        if (int'(frm_length) != read_length)
          report_error($sformatf("frm_length changed from %0d to %0d inside a frame", read_length, frm_length));
        for (int b = 3; b >= 0; b--) read_bytes.push_back(frm_data[8*b +: 8]);
        if (frm_last != (read_bytes.size() >= read_length))
          report_error($sformatf("frm_last %b on word %0d of a frame of %0d bytes", frm_last,
                          read_bytes.size() / 4, read_length));
        if (frm_last) begin
          in_frame = 1'b0;
          check_read();
        end
      end
    end
  end

  // Wait until every frame that must be read has been read.
  task automatic drain();
    bit waiting;
    int cycles;
    cycles = 0;
    do begin
      @(negedge core_clk);
      waiting = in_frame;
      foreach (sent_number[j]) if (!may_drop(j)) waiting = 1'b1;
      cycles++;
    end while (waiting && cycles < 600);
    if (waiting && sent_number.size() == 0) report_error("last frame read never ended");
    else if (waiting) report_error($sformatf("%0d frames never read, the first frame %0d", sent_number.size(),
                                             sent_number[0]));
  endtask

  // Start again from a core reset, which clears both sides of the bridge.
  task automatic core_reset();
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (40) @(posedge core_clk);
    sent_number.delete();
    sent_start.delete();
    sent_end.delete();
  endtask

  // one sweep point: a frame ahead, the target frame with its reset, and
  // frames at line rate until two have begun after the release
  task automatic sweep_point(input int offset);
    int after;
    assert_time = 1.0e12;
    release_time = 1.0e12;
    send_frame(1'b0, 0);
    target_number = next_number;
    send_frame(1'b1, offset);
    after = 0;
    while (after < 2) begin
      if ($realtime >= release_time + RELEASE_MARGIN) after++;
      send_frame(1'b0, 0);
    end
    drain();

    // start the next point from a core reset after a failure
    if (point_errors != 0) core_reset();
  endtask

  initial begin
    read_settings(-24000, 48000, 500);

    // power-on reset
    repeat (10) @(posedge core_clk);
    rx_arst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (40) @(posedge core_clk);

    sweep(RX_PERIOD, "the receive reset", "around the end of a frame");
    finish_run($sformatf("%0d frames read, the target frame read at %0d points", read_frames, read_target),
               read_frames >= 3 * points, "too few frames read");
  end

endmodule
