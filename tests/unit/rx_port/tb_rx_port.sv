// Unit testbench of the receive port

`timescale 1ns/1ps

module tb_rx_port;

  localparam logic [47:0] UNIT_ADDRESS   = 48'h02_44_4C_52_58_00;
  localparam logic [47:0] OTHER_ADDRESS  = 48'h02_44_4C_52_58_07;
  localparam logic [47:0] SOURCE_ADDRESS = 48'h02_00_00_00_00_01;
  localparam logic [15:0] ETHERTYPE      = 16'h88B5;
  localparam logic [7:0]  IDLE_UP        = 8'hDD;
  localparam logic [7:0]  IDLE_DOWN      = 8'hDC;
  localparam int          LINE_GAP       = 12;

  // clocks, drifting against each other
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_clock_run = 1'b1;
  real  rx_ppm = 0.0;
  real  core_ppm = 0.0;
  real  rx_ppm_step = 10.0;
  real  core_ppm_step = -7.0;

  always begin
    if (rx_clock_run) begin
      rx_clk = 1'b1;
      #(4.0 * (1.0 + rx_ppm * 1.0e-6));
      rx_clk = 1'b0;
      #(4.0 * (1.0 + rx_ppm * 1.0e-6));
    end else begin
      rx_clk = 1'b0;
      #1.0;
    end
  end

  always begin
    core_clk = 1'b1;
    #(10.0 * (1.0 + core_ppm * 1.0e-6));
    core_clk = 1'b0;
    #(10.0 * (1.0 + core_ppm * 1.0e-6));
  end

  // Sweep each clock between -1,000 and +1,000 ppm, so that every phase between them occurs.
  always begin
    #1000.0;
    rx_ppm = rx_ppm + rx_ppm_step;
    if (rx_ppm >= 1000.0 || rx_ppm <= -1000.0) rx_ppm_step = -rx_ppm_step;
    core_ppm = core_ppm + core_ppm_step;
    if (core_ppm >= 1000.0 || core_ppm <= -1000.0) core_ppm_step = -core_ppm_step;
  end

  // device under test
  logic        rx_arst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [7:0]  gmii_rxd = IDLE_UP;
  logic        gmii_rx_dv = 1'b0;
  logic        gmii_rx_er = 1'b0;
  logic        cfg_enable = 1'b1;
  logic [47:0] cfg_unit_address = UNIT_ADDRESS;
  logic        strobe_taken = 1'b0;
  logic        frm_valid, frm_ready, frm_first, frm_last;
  logic [31:0] frm_data;
  logic [10:0] frm_length;
  logic        accept_near, accept_far, port_up;
  logic        ev_frame_good, ev_frame_dropped, ev_frame_overflow, ev_link_loss;

  rx_port #(.PORT(0)) dut (
    .rx_clk(rx_clk),
    .rx_arst_n(rx_arst_n),
    .gmii_rxd(gmii_rxd),
    .gmii_rx_dv(gmii_rx_dv),
    .gmii_rx_er(gmii_rx_er),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_unit_address(cfg_unit_address),
    .strobe_taken(strobe_taken),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .frm_first(frm_first),
    .frm_last(frm_last),
    .frm_length(frm_length),
    .accept_near(accept_near),
    .accept_far(accept_far),
    .port_up(port_up),
    .ev_frame_good(ev_frame_good),
    .ev_frame_dropped(ev_frame_dropped),
    .ev_frame_overflow(ev_frame_overflow),
    .ev_link_loss(ev_link_loss)
  );

  // errors
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("%t: FAIL %s", $time, message);
  endtask

  // Pseudo-random numbers, the same in every simulator. The reader has its
  // own stream, so frame contents do not depend on how many edges have passed.
  logic [31:0] random_state = 32'h1234_5678;
  logic [31:0] ready_state = 32'h0BAD_CAFE;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // IEEE 802.3 CRC-32, reflected
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) value = (value >> 1) ^ (value[0] ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  // frame under construction, from the first preamble byte through the FCS
  logic [7:0] frame_bytes[$];
  logic [7:0] payload_bytes[$];

  // A frame cut by a reset release must not show an SFD in its remainder,
  // so such frames carry a constant payload.
  logic       fill_payload = 1'b0;
  int         preamble_bytes = 8;

  task automatic build_frame(input int payload_length, input logic [47:0] destination,
                             input logic [15:0] ethertype);
    logic [31:0] crc;
    logic [7:0]  value;
    frame_bytes.delete();
    payload_bytes.delete();
    repeat (preamble_bytes - 1) frame_bytes.push_back(8'h55);
    frame_bytes.push_back(8'hD5);
    for (int i = 5; i >= 0; i--) frame_bytes.push_back(destination[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame_bytes.push_back(SOURCE_ADDRESS[8*i +: 8]);
    frame_bytes.push_back(ethertype[15:8]);
    frame_bytes.push_back(ethertype[7:0]);
    for (int i = 0; i < payload_length; i++) begin
      value = fill_payload ? 8'hA0 : 8'(next_random());
      frame_bytes.push_back(value);
      payload_bytes.push_back(value);
    end
    crc = 32'hFFFF_FFFF;
    for (int i = preamble_bytes; i < frame_bytes.size(); i++) crc = crc_step(crc, frame_bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame_bytes.push_back(crc[8*i +: 8]);
  endtask

  // expected payloads in delivery order
  logic [7:0] expected_bytes[$];
  int         expected_lengths[$];

  task automatic expect_frame();
    foreach (payload_bytes[i]) expected_bytes.push_back(payload_bytes[i]);
    expected_lengths.push_back(payload_bytes.size());
  endtask

  task automatic forget_expected();
    expected_bytes.delete();
    expected_lengths.delete();
  endtask

  // Drive the frame built last, on falling edges so that every input is
  // settled at the rising edge. RX_ER is asserted on byte error_at, and the
  // drive stops before byte stop_at with RX_DV still high.
  logic [7:0] idle_byte = IDLE_UP;

  task automatic send(input int error_at, input int stop_at, input int gap);
    for (int i = 0; i < frame_bytes.size(); i++) begin
      if (i == stop_at) return;
      @(negedge rx_clk);
      gmii_rx_dv = 1'b1;
      gmii_rx_er = i == error_at;
      gmii_rxd   = frame_bytes[i];
    end
    @(negedge rx_clk);
    gmii_rx_dv = 1'b0;
    gmii_rx_er = 1'b0;
    gmii_rxd   = idle_byte;
    repeat (gap - 1) @(negedge rx_clk);
  endtask

  task automatic send_good(input int payload_length, input int gap);
    build_frame(payload_length, UNIT_ADDRESS, ETHERTYPE);
    expect_frame();
    send(-1, -1, gap);
  endtask

  // core-side reader
  typedef enum int { READY_ALWAYS, READY_NEVER, READY_RANDOM } ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_percent = 100;

  always @(posedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS: frm_ready <= 1'b1;
      READY_NEVER:  frm_ready <= 1'b0;
      default: begin
        ready_state = xorshift(ready_state);
        frm_ready <= int'(ready_state % 100) < ready_percent;
      end
    endcase
  end

  // check every word that leaves the port
  int          monitor_word = 0;
  int          monitor_length = 0;
  int          delivered = 0;
  logic [7:0]  expected_byte;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      monitor_word = 0;
    end else if (frm_valid && frm_ready) begin
      if (monitor_word == 0) begin
        if (!frm_first) fail("first word of a frame without frm_first");
        if (expected_lengths.size() == 0) begin
          fail($sformatf("unexpected frame of %0d bytes", frm_length));
          monitor_length = int'(frm_length);
        end else begin
          monitor_length = expected_lengths.pop_front();
        end
      end else if (frm_first) begin
        fail("frm_first inside a frame");
      end
      if (int'(frm_length) != monitor_length)
        fail($sformatf("frm_length %0d, expected %0d", frm_length, monitor_length));
      for (int b = 0; b < 4; b++) begin
        if (4 * monitor_word + b < monitor_length) begin
          expected_byte = expected_bytes.size() > 0 ? expected_bytes.pop_front() : 8'h00;
          if (frm_data[31 - 8*b -: 8] !== expected_byte)
            fail($sformatf("frame %0d word %0d byte %0d is %02h, expected %02h", delivered,
                           monitor_word, b, frm_data[31 - 8*b -: 8], expected_byte));
        end else if (frm_data[31 - 8*b -: 8] !== 8'h00) begin
          fail("padding byte of the last word is not zero");
        end
      end
      if (frm_last != (4 * (monitor_word + 1) >= monitor_length))
        fail($sformatf("frm_last wrong on word %0d of %0d bytes", monitor_word, monitor_length));
      if (4 * (monitor_word + 1) >= monitor_length) begin
        monitor_word = 0;
        delivered++;
      end else begin
        monitor_word++;
      end
    end
  end

  // A stalled word must stay as it is.
  logic        stalled = 1'b0;
  logic [44:0] stalled_word;

  always @(posedge core_clk) begin
    if (core_rst_n && stalled && (!frm_valid || {frm_data, frm_first, frm_last, frm_length} != stalled_word))
      fail("word changed while frm_ready was low");
    stalled      <= core_rst_n && frm_valid && !frm_ready;
    stalled_word <= {frm_data, frm_first, frm_last, frm_length};
  end

  // No unknown control output once the core reset has ended. The reduction
  // XOR stands in for $isunknown, which Icarus gets wrong on concatenations.
  logic [9:0] controls;

  assign controls = {frm_valid, frm_first, frm_last, accept_near, accept_far, port_up,
                     ev_frame_good, ev_frame_dropped, ev_frame_overflow, ev_link_loss};

  always @(posedge core_clk) begin
    if (core_rst_n && (^controls) === 1'bx) fail($sformatf("unknown control output %b", controls));
    if (core_rst_n && frm_valid && (^{frm_data, frm_length}) === 1'bx) fail("unknown word on a valid transfer");
  end

  // count events
  int seen_good = 0, seen_dropped = 0, seen_overflow = 0, seen_loss = 0;
  int want_good = 0, want_dropped = 0, want_overflow = 0, want_loss = 0;

  always @(posedge core_clk) begin
    if (ev_frame_good) seen_good++;
    if (ev_frame_dropped) seen_dropped++;
    if (ev_frame_overflow) seen_overflow++;
    if (ev_link_loss) seen_loss++;
  end

  task automatic check_events(input string phase);
    repeat (40) @(posedge core_clk);
    if (seen_good != want_good || seen_dropped != want_dropped || seen_overflow != want_overflow ||
        seen_loss != want_loss)
      fail($sformatf("%s: events good %0d dropped %0d overflow %0d loss %0d, expected %0d %0d %0d %0d",
                     phase, seen_good, seen_dropped, seen_overflow, seen_loss,
                     want_good, want_dropped, want_overflow, want_loss));
  endtask

  task automatic drain(input string phase);
    int waited;
    waited = 0;
    // Look between edges, after the monitor has taken the word of the edge.
    while ((expected_lengths.size() != 0 || monitor_word != 0) && waited < 200000) begin
      @(negedge core_clk);
      waited++;
    end
    if (expected_lengths.size() != 0)
      fail($sformatf("%s: %0d frames never delivered", phase, expected_lengths.size()));
    repeat (200) @(posedge core_clk);
    if (expected_bytes.size() != 0)
      fail($sformatf("%s: %0d expected bytes left over", phase, expected_bytes.size()));
  endtask

  task automatic check_accept(input logic near, input logic far, input logic up, input string label);
    @(posedge core_clk);
    if (accept_near !== near || accept_far !== far || port_up !== up)
      fail($sformatf("%s: accept_near %b accept_far %b port_up %b, expected %b %b %b", label,
                     accept_near, accept_far, port_up, near, far, up));
  endtask

  task automatic strobe();
    @(negedge core_clk);
    strobe_taken = 1'b1;
    @(negedge core_clk);
    strobe_taken = 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  task automatic phase(input string name);
    $display("%t: %s (delivered %0d, errors %0d)", $time, name, delivered, errors);
  endtask

  int delivered_before;
  int last_byte;
  int count;

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // check the reference CRC on its standard check string
    begin
      logic [31:0] crc;
      string       check;
      check = "123456789";
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < check.len(); i++) crc = crc_step(crc, check[i]);
      if (~crc != 32'hCBF4_3926) fail("testbench CRC-32 is not the IEEE one");
    end

    // power-on reset
    phase("reset");
    repeat (10) @(posedge core_clk);
    rx_arst_n  = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    check_accept(1'b0, 1'b0, 1'b1, "after reset, no strobe yet");

    // good frames of every length class
    phase("good frames");
    send_good(46, LINE_GAP);
    send_good(47, LINE_GAP);
    send_good(48, LINE_GAP);
    send_good(49, LINE_GAP);
    send_good(1500, LINE_GAP);
    send_good(1499, LINE_GAP);
    for (int i = 0; i < 20; i++) send_good(random_range(46, 1500), LINE_GAP);
    want_good += 26;
    drain("good frames");
    check_events("good frames");

    // frames the MAC must drop
    phase("dropped frames");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    // bad FCS
    build_frame(100, UNIT_ADDRESS, ETHERTYPE);
    last_byte = frame_bytes.size() - 1;
    frame_bytes[last_byte] ^= 8'h01;
    send(-1, -1, LINE_GAP);

    // corrupted payload
    build_frame(100, UNIT_ADDRESS, ETHERTYPE);
    frame_bytes[30] ^= 8'h80;
    send(-1, -1, LINE_GAP);

    // RX_ER in the payload and in the preamble
    build_frame(100, UNIT_ADDRESS, ETHERTYPE);
    send(40, -1, LINE_GAP);
    build_frame(100, UNIT_ADDRESS, ETHERTYPE);
    send(3, -1, LINE_GAP);

    // wrong address and Ethertype
    build_frame(100, OTHER_ADDRESS, ETHERTYPE);
    send(-1, -1, LINE_GAP);
    build_frame(100, UNIT_ADDRESS, 16'h0800);
    send(-1, -1, LINE_GAP);
    build_frame(100, UNIT_ADDRESS, 16'h89B5);
    send(-1, -1, LINE_GAP);
    build_frame(100, UNIT_ADDRESS, 16'h88B4);
    send(-1, -1, LINE_GAP);

    // runt and oversize, 63, 1,519 and 3,018 bytes
    build_frame(45, UNIT_ADDRESS, ETHERTYPE);
    send(-1, -1, LINE_GAP);
    build_frame(1501, UNIT_ADDRESS, ETHERTYPE);
    send(-1, -1, LINE_GAP);
    build_frame(3000, UNIT_ADDRESS, ETHERTYPE);
    send(-1, -1, LINE_GAP);
    want_dropped += 11;
    send_good(46, LINE_GAP);
    send_good(1500, LINE_GAP);
    want_good += 2;

    // Fragments one cycle apart give events closer together than three core cycles.
    for (int i = 0; i < 20; i++) begin
      frame_bytes.delete();
      frame_bytes.push_back(8'h55);
      frame_bytes.push_back(8'hD5);
      repeat (3) frame_bytes.push_back(8'(next_random()));
      send(-1, -1, 1);
    end
    want_dropped += 20;
    repeat (LINE_GAP) @(negedge rx_clk);

    // A frame with a short preamble right after a gap of one cycle starts in
    // the cycle that commits the frame before it.
    preamble_bytes = 2;
    send_good(46, 1);
    send_good(46, 1);
    send_good(100, LINE_GAP);
    preamble_bytes = 8;
    want_good += 3;

    // A burst without SFD is no frame, and no event is counted for it.
    build_frame(100, UNIT_ADDRESS, ETHERTYPE);
    frame_bytes[7] = 8'h55;
    send(-1, -1, LINE_GAP);
    build_frame(100, UNIT_ADDRESS, ETHERTYPE);
    frame_bytes[2] = 8'h00;
    send(-1, -1, LINE_GAP);
    drain("dropped frames");
    check_events("dropped frames");

    // configuration changes cross into the receive clock
    phase("configuration");
    cfg_enable = 1'b0;
    repeat (10) @(posedge core_clk);
    build_frame(200, UNIT_ADDRESS, ETHERTYPE);
    send(-1, -1, LINE_GAP);
    want_dropped++;
    cfg_enable = 1'b1;
    cfg_unit_address = OTHER_ADDRESS;
    repeat (10) @(posedge core_clk);
    build_frame(200, UNIT_ADDRESS, ETHERTYPE);
    send(-1, -1, LINE_GAP);
    want_dropped++;
    build_frame(200, OTHER_ADDRESS, ETHERTYPE);
    expect_frame();
    send(-1, -1, LINE_GAP);
    want_good++;
    cfg_unit_address = UNIT_ADDRESS;
    repeat (10) @(posedge core_clk);
    send_good(64, LINE_GAP);
    want_good++;
    drain("configuration");
    check_events("configuration");

    // Fill the bridge while the core reads nothing. The reader has taken four
    // words into its stage, so 4,099 words fit before the first overflow.
    phase("overflow");
    ready_mode = READY_NEVER;
    repeat (10) @(posedge core_clk);
    for (int i = 0; i < 10; i++) send_good(1500, LINE_GAP);
    build_frame(1500, UNIT_ADDRESS, ETHERTYPE);
    send(-1, -1, LINE_GAP);
    send_good(46, LINE_GAP);
    build_frame(1500, UNIT_ADDRESS, ETHERTYPE);
    send(-1, -1, LINE_GAP);
    send_good(300, LINE_GAP);
    send_good(1000, LINE_GAP);
    send_good(46, LINE_GAP);
    build_frame(46, UNIT_ADDRESS, ETHERTYPE);
    send(-1, -1, LINE_GAP);
    want_good += 14;
    want_overflow += 3;
    check_events("overflow while stalled");
    ready_mode = READY_ALWAYS;
    drain("overflow");
    send_good(1500, LINE_GAP);
    want_good++;
    drain("after overflow");
    check_events("overflow");

    // back-to-back frames at line rate, with the reader always ready and then
    // ready three cycles in four
    phase("line rate");
    delivered_before = delivered;
    for (int i = 0; i < 60; i++) send_good(46, LINE_GAP);
    for (int i = 0; i < 60; i++) send_good(random_range(46, 1500), LINE_GAP);
    want_good += 120;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    for (int i = 0; i < 60; i++) send_good(random_range(46, 200), LINE_GAP);
    for (int i = 0; i < 30; i++) send_good(random_range(46, 1500), LINE_GAP);
    want_good += 90;
    drain("line rate");
    check_events("line rate");
    if (delivered - delivered_before != 210) fail("line rate: not every frame was delivered");

    // core reset alone in mid-frame, then a frame in the first cycle after release
    phase("core reset");
    for (int i = 0; i < 5; i++) send_good(random_range(46, 1500), LINE_GAP);
    want_good += 5;
    build_frame(1200, UNIT_ADDRESS, ETHERTYPE);
    fork
      send(-1, -1, LINE_GAP);
      begin
        repeat (300) @(posedge rx_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        forget_expected();
      end
    join
    check_events("core reset asserted");
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    send_good(300, LINE_GAP);
    send_good(46, LINE_GAP);
    want_good += 2;
    drain("core reset");
    check_events("core reset");
    check_accept(1'b0, 1'b0, 1'b1, "after core reset, no strobe yet");

    // core reset released inside a frame: the rest of that frame is ignored
    fill_payload = 1'b1;
    build_frame(800, UNIT_ADDRESS, ETHERTYPE);
    fill_payload = 1'b0;
    fork
      send(-1, -1, LINE_GAP);
      begin
        repeat (100) @(posedge rx_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (10) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    send_good(100, LINE_GAP);
    want_good++;
    drain("core reset inside a frame");
    check_events("core reset inside a frame");

    // receive reset alone in mid-frame with two committed frames unread
    phase("receive reset");
    ready_mode = READY_NEVER;
    send_good(500, LINE_GAP);
    send_good(77, LINE_GAP);
    want_good += 2;
    build_frame(900, UNIT_ADDRESS, ETHERTYPE);
    fork
      send(-1, -1, LINE_GAP);
      begin
        repeat (200) @(posedge rx_clk);
        #3.1;
        rx_arst_n = 1'b0;
      end
    join
    check_accept(1'b0, 1'b0, 1'b1, "receive reset, no strobe since core reset");
    strobe();
    check_accept(1'b1, 1'b1, 1'b1, "receive reset, first strobe opens both windows");
    repeat (30) @(posedge rx_clk);
    #2.3;
    rx_arst_n = 1'b1;
    send_good(200, LINE_GAP);
    send_good(46, LINE_GAP);
    want_good += 2;
    check_events("receive reset");
    ready_mode = READY_ALWAYS;
    drain("receive reset");
    strobe();
    check_accept(1'b1, 1'b1, 1'b1, "receive reset is not a loss, two strobes");
    repeat (1900) @(posedge core_clk);
    check_accept(1'b1, 1'b1, 1'b1, "receive reset is not a loss, later");
    strobe();
    check_accept(1'b1, 1'b1, 1'b1, "receive reset is not a loss, three strobes");
    strobe();
    check_accept(1'b1, 1'b1, 1'b1, "receive reset, up");

    // receive reset released inside a frame
    fill_payload = 1'b1;
    build_frame(600, UNIT_ADDRESS, ETHERTYPE);
    fill_payload = 1'b0;
    fork
      send(-1, -1, LINE_GAP);
      begin
        repeat (50) @(posedge rx_clk);
        #1.7;
        rx_arst_n = 1'b0;
        repeat (100) @(posedge rx_clk);
        #4.9;
        rx_arst_n = 1'b1;
      end
    join
    send_good(46, LINE_GAP);
    want_good++;
    drain("receive reset inside a frame");
    check_events("receive reset inside a frame");

    // a clock loss while the port is still lost after its own reset
    rx_clock_run = 1'b0;
    repeat (100) @(posedge core_clk);
    want_loss++;
    check_events("clock loss while lost");
    if (dut.link_hold !== 1'b1) fail("receive side not held after a clock loss while lost");
    rx_clock_run = 1'b1;
    repeat (1900) @(posedge core_clk);
    if (dut.link_hold !== 1'b0) fail("receive side not released after the clock returned");
    strobe();
    strobe();
    check_accept(1'b1, 1'b1, 1'b1, "receive reset inside a frame, up");

    // The clock stops with two committed frames unread and a third half
    // received. The reader gets exactly the two, the port is lost, and it
    // rejoins only after a symbol of clock and link status.
    phase("link loss");
    ready_mode = READY_NEVER;
    send_good(1000, LINE_GAP);
    send_good(46, LINE_GAP);
    want_good += 2;
    build_frame(1200, UNIT_ADDRESS, ETHERTYPE);
    send(-1, 600, LINE_GAP);
    rx_clock_run = 1'b0;
    repeat (100) @(posedge core_clk);
    want_loss++;
    check_events("link loss");
    check_accept(1'b1, 1'b1, 1'b0, "lost, no strobe");
    delivered_before = delivered;
    ready_mode = READY_ALWAYS;
    drain("link loss");
    repeat (500) @(posedge core_clk);
    if (delivered - delivered_before != 2)
      fail($sformatf("link loss: %0d frames read, expected the two committed ones", delivered - delivered_before));
    strobe();
    check_accept(1'b1, 1'b0, 1'b0, "lost, one strobe");
    strobe();
    check_accept(1'b0, 1'b0, 1'b0, "lost, two strobes");
    strobe();
    check_accept(1'b0, 1'b0, 1'b0, "lost, three strobes");

    // The clock returns with the link down, so the receive side stays held and
    // a frame sent now is not seen.
    gmii_rx_dv = 1'b0;
    gmii_rxd   = IDLE_DOWN;
    idle_byte  = IDLE_DOWN;
    rx_clock_run = 1'b1;
    repeat (100) @(posedge rx_clk);
    build_frame(300, UNIT_ADDRESS, ETHERTYPE);
    send(-1, -1, LINE_GAP);
    repeat (2500) @(posedge core_clk);
    if (dut.link_hold !== 1'b1) fail("receive side released while the link is down");
    check_accept(1'b0, 1'b0, 1'b0, "clock back, link down");
    check_events("clock back, link down");

    // link status up: released after 1,786 cycles, joined at the next strobe
    idle_byte = IDLE_UP;
    @(negedge rx_clk);
    gmii_rxd = IDLE_UP;
    repeat (1700) @(posedge core_clk);
    if (dut.link_hold !== 1'b1) fail("receive side released before a whole symbol of link status");
    repeat (200) @(posedge core_clk);
    if (dut.link_hold !== 1'b0) fail("receive side not released after a whole symbol of link status");
    check_accept(1'b0, 1'b0, 1'b0, "released, not joined");
    send_good(1500, LINE_GAP);
    send_good(60, LINE_GAP);
    want_good += 2;
    drain("rejoin");
    check_events("rejoin");
    strobe();
    check_accept(1'b0, 1'b1, 1'b1, "joined");
    strobe();
    check_accept(1'b1, 1'b1, 1'b1, "up again");
    for (int i = 0; i < 10; i++) send_good(random_range(46, 1500), LINE_GAP);
    want_good += 10;
    drain("after rejoin");
    check_events("after rejoin");

    // The link goes down with RXC running. A dip shorter than the loss time
    // changes nothing.
    phase("link down with the clock running");
    @(negedge rx_clk);
    gmii_rxd  = IDLE_DOWN;
    idle_byte = IDLE_DOWN;
    repeat (56) @(posedge core_clk);
    @(negedge rx_clk);
    gmii_rxd  = IDLE_UP;
    idle_byte = IDLE_UP;
    repeat (200) @(posedge core_clk);
    check_accept(1'b1, 1'b1, 1'b1, "short dip of the link status");
    if (dut.link_hold !== 1'b0) fail("receive side held after a short dip of the link status");
    check_events("short dip of the link status");
    send_good(300, LINE_GAP);
    want_good++;
    drain("short dip of the link status");

    // A longer one is a loss, 64 core cycles after the status reaches the core.
    @(negedge rx_clk);
    gmii_rxd  = IDLE_DOWN;
    idle_byte = IDLE_DOWN;
    count = 0;
    while (port_up === 1'b1 && count < 200) begin
      @(posedge core_clk);
      count++;
    end
    $display("%t: port lost %0d core cycles after the link went down", $time, count);
    if (count < 65 || count > 70) fail($sformatf("link down seen as a loss after %0d core cycles", count));
    want_loss++;
    check_events("link down");
    if (dut.link_hold !== 1'b1) fail("receive side not held after the link went down");
    check_accept(1'b1, 1'b1, 1'b0, "link down, no strobe");

    // A frame while the link is reported down is not received.
    build_frame(200, UNIT_ADDRESS, ETHERTYPE);
    send(-1, -1, LINE_GAP);
    strobe();
    check_accept(1'b1, 1'b0, 1'b0, "link down, one strobe");
    strobe();
    check_accept(1'b0, 1'b0, 1'b0, "link down, two strobes");
    repeat (2500) @(posedge core_clk);
    check_events("link down, held");
    if (dut.link_hold !== 1'b1) fail("receive side released while the link is down");

    // A dip while the link qualifies starts the symbol of good status again.
    @(negedge rx_clk);
    gmii_rxd  = IDLE_UP;
    idle_byte = IDLE_UP;
    repeat (1200) @(posedge core_clk);
    @(negedge rx_clk);
    gmii_rxd  = IDLE_DOWN;
    idle_byte = IDLE_DOWN;
    repeat (20) @(posedge core_clk);
    @(negedge rx_clk);
    gmii_rxd  = IDLE_UP;
    idle_byte = IDLE_UP;
    repeat (1700) @(posedge core_clk);
    if (dut.link_hold !== 1'b1) fail("receive side released before a whole symbol of link status after a dip");
    strobe();
    check_accept(1'b0, 1'b0, 1'b0, "link qualifying, strobe");
    repeat (200) @(posedge core_clk);
    if (dut.link_hold !== 1'b0) fail("receive side not released after a whole symbol of link status");
    check_events("link qualified");
    send_good(800, LINE_GAP);
    want_good++;
    drain("link qualified");
    strobe();
    check_accept(1'b0, 1'b1, 1'b1, "link up, joined");
    strobe();
    check_accept(1'b1, 1'b1, 1'b1, "link up, up again");
    check_events("link up again");

    // A port without a clock at core reset goes lost without a link-loss event.
    phase("no clock at core reset");
    rx_clock_run = 1'b0;
    repeat (100) @(posedge core_clk);
    want_loss++;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);
    check_events("no clock at core reset");
    check_accept(1'b0, 1'b0, 1'b0, "no clock at core reset");
    rx_clock_run = 1'b1;
    repeat (1900) @(posedge core_clk);
    strobe();
    check_accept(1'b0, 1'b1, 1'b1, "first clock, joined");
    send_good(500, LINE_GAP);
    want_good++;
    drain("first clock");
    check_events("first clock");

    count = delivered;
    $display("%t: done, %0d frames delivered, %0d errors", $time, count, errors);
    if (errors != 0) $fatal(1, "rx_port unit test: FAIL (%0d errors)", errors);
    $display("rx_port unit test: PASS");
    $finish;
  end

  // watchdog
  initial begin
    #20_000_000;
    $fatal(1, "rx_port unit test: FAIL (timeout)");
  end

endmodule
