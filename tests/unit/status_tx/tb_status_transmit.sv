// Unit testbench of the status transmitter

`timescale 1ns/1ps

module tb_status_transmit;

  localparam int WIRE_BYTES = 72;
  localparam int IDLE_BYTES = 12;

  // clocks, drifting against each other
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  real  core_ppm = 0.0;
  real  tx_ppm = 0.0;
  real  core_ppm_step = -7.0;
  real  tx_ppm_step = 11.0;

  always begin
    core_clk = 1'b1;
    #(10.0 * (1.0 + core_ppm * 1.0e-6));
    core_clk = 1'b0;
    #(10.0 * (1.0 + core_ppm * 1.0e-6));
  end

  always begin
    #1.3;
    forever begin
      tx_clk = 1'b1;
      #(4.0 * (1.0 + tx_ppm * 1.0e-6));
      tx_clk = 1'b0;
      #(4.0 * (1.0 + tx_ppm * 1.0e-6));
    end
  end

  // Sweep each clock between -1,000 and +1,000 ppm, so that every phase between them occurs.
  always begin
    #1000.0;
    core_ppm = core_ppm + core_ppm_step;
    if (core_ppm >= 1000.0 || core_ppm <= -1000.0) core_ppm_step = -core_ppm_step;
    tx_ppm = tx_ppm + tx_ppm_step;
    if (tx_ppm >= 1000.0 || tx_ppm <= -1000.0) tx_ppm_step = -tx_ppm_step;
  end

  // device under test
  logic            core_rst_n = 1'b0;
  logic            tx_rst_n = 1'b0;
  logic            strobe_taken = 1'b0;
  logic [7:0]      taken_count = '0;
  logic [8:0]      ctx_symbol = '0;
  logic [3:0]      ev_section = '0;
  logic [3:0][2:0] ev_outcome = '0;
  logic [47:0]     cfg_unit_address = 48'h02_44_4C_52_58_00;
  logic [3:0][3:0] tx_data_rise;
  logic [3:0][3:0] tx_data_fall;
  logic [3:0]      tx_enable;

  status_transmit dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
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

  // errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("%t: FAIL %s", $time, message);
  endfunction

  // pseudo-random numbers
  logic [31:0] random_state = 32'h2468_ACE1;

  function automatic int unsigned next_random();
    logic [31:0] value;
    value = random_state ^ (random_state << 13);
    value = value ^ (value >> 17);
    random_state = value ^ (value << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // IEEE 802.3 CRC-32, bit by bit in wire order, not reflected
  function automatic logic [31:0] crc_bitwise(input logic [7:0] image[WIRE_BYTES], input int first, input int count);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      for (int b = 0; b < 8; b++) begin
        feedback = crc[31] ^ image[i][b];
        crc = {crc[30:0], 1'b0};
        if (feedback) crc = crc ^ 32'h04C1_1DB7;
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] reverse_byte(input logic [7:0] value);
    logic [7:0] result;
    for (int b = 0; b < 8; b++) result[b] = value[7 - b];
    return result;
  endfunction

  // expected frames per port in send order, WIRE_BYTES bytes each
  logic [7:0] expected_bytes[4][$];
  bit         expected_optional[4][$];
  bit         expected_cut_ok[4][$];
  int         frames_whole[4];
  int         frames_cut[4];

  // expected wire image of one status frame
  function automatic void expect_frame(input int port, input logic [47:0] address, input logic [7:0] sequence_value,
                                       input logic [8:0] symbol, input logic [7:0] count, input int counts[5],
                                       input bit optional);
    logic [7:0]  image[WIRE_BYTES];
    logic [31:0] fcs;
    int          at;
    for (int i = 0; i < WIRE_BYTES; i++) image[i] = 8'h00;
    at = 0;
    repeat (7) begin image[at] = 8'h55; at++; end
    image[at] = 8'hD5; at++;
    repeat (6) begin image[at] = 8'hFF; at++; end
    for (int i = 5; i >= 0; i--) begin image[at] = address[8*i +: 8]; at++; end
    image[at] = 8'h88; at++;
    image[at] = 8'hB5; at++;
    image[at] = 8'h21; at++;
    image[at] = sequence_value; at++;
    image[at] = 8'h00; at++;
    image[at] = 8'(port); at++;
    image[at] = {7'h00, symbol[8]}; at++;
    image[at] = symbol[7:0]; at++;
    image[at] = count; at++;
    image[at] = 8'h00; at++;
    for (int k = 0; k < 5; k++) begin
      image[at] = 8'(counts[k] >> 8); at++;
      image[at] = 8'(counts[k]); at++;
    end
    fcs = ~crc_bitwise(image, 8, 60);
    for (int k = 0; k < 4; k++) image[68 + k] = reverse_byte(fcs[31 - 8*k -: 8]);
    for (int i = 0; i < WIRE_BYTES; i++) expected_bytes[port].push_back(image[i]);
    expected_optional[port].push_back(optional);
    expected_cut_ok[port].push_back(1'b0);
  endfunction

  // model of the core side
  int          model_count[4][5];
  logic [7:0]  model_sequence = '0;
  int          strobes_sent = 0;
  int          strobes_lost = 0;

  function automatic void model_reset();
    for (int p = 0; p < 4; p++) for (int k = 0; k < 5; k++) model_count[p][k] = 0;
    model_sequence = '0;
  endfunction

  // stimulus controls
  int  event_percent = 30;
  int  saturate_mode = 0;
  bit  event_on_strobe = 1'b0;

  // One core cycle, driven on the falling edge. The model sees what the rising
  // edge that follows will take.
  function automatic void drive_cycle(input bit strobe, input bit optional, input bit lost);
    logic [3:0]      section;
    logic [3:0][2:0] outcome;
    int              counts[5];
    section = '0;
    outcome = '0;
    if (core_rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (saturate_mode != 0) begin
          section[p] = p != 3 || random_range(0, 1) == 1;
          outcome[p] = p == 0 ? 3'd1 : p == 1 ? 3'd4 : p == 2 ? 3'd0 : 3'(random_range(0, 4));
        end else begin
          section[p] = random_range(0, 99) < event_percent || (strobe && event_on_strobe);
          outcome[p] = 3'(random_range(0, 4));
        end
      end
    end
    ev_section   = section;
    ev_outcome   = outcome;
    strobe_taken = strobe;
    if (strobe) begin
      ctx_symbol  = 9'(random_range(0, 279));
      taken_count = 8'(next_random());
      if (random_range(0, 3) == 0) cfg_unit_address = {16'h0244, next_random()};
    end

    if (!core_rst_n) return;
    if (strobe) begin
      strobes_sent++;
      if (lost) strobes_lost++;
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 5; k++) counts[k] = model_count[p][k];
        if (!lost) expect_frame(p, cfg_unit_address, model_sequence, ctx_symbol, taken_count, counts, optional);
      end
      model_sequence++;
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 5; k++) begin
        if (strobe) model_count[p][k] = 0;
        if (section[p] && outcome[p] == 3'(k) && model_count[p][k] < 65535) model_count[p][k]++;
      end
    end
  endfunction


  // The sequence below runs on rising edges and leaves its requests for the
  // driver, which acts on the falling edge that follows.
  bit strobe_request = 1'b0;
  bit optional_request = 1'b0;
  bit lost_request = 1'b0;

  always @(negedge core_clk) begin
    drive_cycle(strobe_request, optional_request, lost_request);
    strobe_request = 1'b0;
    optional_request = 1'b0;
    lost_request = 1'b0;
  end

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic strobe_with(input bit optional, input bit lost);
    strobe_request = 1'b1;
    optional_request = optional;
    lost_request = lost;
    @(posedge core_clk);
  endtask

  task automatic send_strobe();
    strobe_with(1'b0, 1'b0);
  endtask

  // strobe to first preamble nibble, for isolated strobes
  bit      measure_latency = 1'b0;
  realtime strobe_time;
  realtime latency_min = 1.0e9;
  realtime latency_max = 0.0;

  always @(posedge core_clk) if (strobe_taken && core_rst_n) strobe_time = $realtime;

  // receive side, one monitor per port on the falling edge of tx_clk
  logic [7:0] received[4][80];
  int         received_length[4];
  bit         in_frame[4];
  int         idle_run[4];
  bit         seen_frame[4];
  realtime    core_reset_since;

  function automatic void finish_frame(input int p);
    int length;
    bit matched;
    length = received_length[p];
    matched = 1'b0;
    while (!matched) begin
      if (expected_optional[p].size() == 0) begin
        fail($sformatf("port %0d: frame of %0d bytes with none expected", p, length));
        return;
      end
      if (length == WIRE_BYTES) begin
        int first_bad;
        first_bad = -1;
        for (int i = WIRE_BYTES - 1; i >= 0; i--) begin
          if (received[p][i] != expected_bytes[p][i]) first_bad = i;
        end
        if (first_bad < 0) begin
          matched = 1'b1;
          frames_whole[p]++;
        end else if (!expected_optional[p][0]) begin
          fail($sformatf("port %0d: byte %0d is %02x, expected %02x (sequence %02x)", p, first_bad,
                         received[p][first_bad], expected_bytes[p][first_bad], expected_bytes[p][23]));
          matched = 1'b1;
        end
      end else if (expected_cut_ok[p][0]) begin
        matched = 1'b1;
        frames_cut[p]++;
        for (int i = 0; i < length; i++) begin
          if (received[p][i] != expected_bytes[p][i]) fail($sformatf("port %0d: cut frame byte %0d differs", p, i));
        end
      end else if (!expected_optional[p][0]) begin
        fail($sformatf("port %0d: frame of %0d bytes", p, length));
        matched = 1'b1;
      end
      repeat (WIRE_BYTES) void'(expected_bytes[p].pop_front());
      void'(expected_optional[p].pop_front());
      void'(expected_cut_ok[p].pop_front());
    end
  endfunction

  for (genvar gp = 0; gp < 4; gp++) begin : g_monitor
    always @(negedge tx_clk) begin
      if (tx_enable[gp]) begin
        if (!in_frame[gp]) begin
          if (seen_frame[gp] && idle_run[gp] < IDLE_BYTES)
            fail($sformatf("port %0d: gap of %0d bytes", gp, idle_run[gp]));
          if (!core_rst_n && $realtime - core_reset_since > 200.0)
            fail($sformatf("port %0d: frame started while the core is in reset", gp));
          in_frame[gp] = 1'b1;
          received_length[gp] = 0;
          if (gp == 0 && measure_latency) begin
            if ($realtime - strobe_time < latency_min) latency_min = $realtime - strobe_time;
            if ($realtime - strobe_time > latency_max) latency_max = $realtime - strobe_time;
          end
        end
        if (!tx_rst_n) fail($sformatf("port %0d: TX_EN high in reset", gp));
        if (received_length[gp] < 80) received[gp][received_length[gp]] = {tx_data_fall[gp], tx_data_rise[gp]};
        received_length[gp]++;
      end else begin
        if (tx_data_rise[gp] != 4'h0 || tx_data_fall[gp] != 4'h0) fail($sformatf("port %0d: TXD not zero while idle", gp));
        if (in_frame[gp]) begin
          in_frame[gp] = 1'b0;
          seen_frame[gp] = 1'b1;
          idle_run[gp] = 0;
          finish_frame(gp);
        end
        idle_run[gp]++;
      end
    end
  end

  // ports in lock step
  always @(negedge tx_clk) begin
    if (tx_enable != 4'h0 && tx_enable != 4'hF) fail($sformatf("ports out of step, TX_EN %b", tx_enable));
  end

  // resets
  task automatic tx_reset_assert();
    @(posedge tx_clk);
    #(real'(random_range(5, 70)) / 10.0);
    tx_rst_n = 1'b0;
  endtask

  task automatic tx_reset_release();
    @(posedge tx_clk);
    #0.2;
    tx_rst_n = 1'b1;
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    #5.0;
    core_rst_n = 1'b0;
    core_reset_since = $realtime;
    model_reset();
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #5.0;
    core_rst_n = 1'b1;
  endtask

  task automatic wait_bytes(input int count);
    while (!(in_frame[0] && received_length[0] >= count)) idle_cycles(1);
  endtask

  task automatic mark_cut();
    for (int p = 0; p < 4; p++) expected_cut_ok[p][0] = 1'b1;
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while ((expected_optional[0].size() != 0 || in_frame[0]) && waited < 400) begin
      idle_cycles(1);
      waited++;
    end
    idle_cycles(10);
  endtask

  initial begin
    int strobes_start;
    model_reset();
    core_reset_since = 0.0;
    for (int p = 0; p < 4; p++) begin
      received_length[p] = 0;
      in_frame[p] = 1'b0;
      idle_run[p] = 0;
      seen_frame[p] = 1'b0;
      frames_whole[p] = 0;
      frames_cut[p] = 0;
    end

    // release both sides
    idle_cycles(5);
    tx_reset_release();
    core_reset_release();
    idle_cycles(20);

    // strobes at random intervals, with events on the strobe cycle
    $display("status_tx: random strobes");
    for (int i = 0; i < 60; i++) begin
      event_on_strobe = i % 3 == 0;
      idle_cycles(random_range(29, 400));
      send_strobe();
    end
    event_on_strobe = 1'b0;
    wait_quiet();

    // latency of isolated strobes
    measure_latency = 1'b1;
    for (int i = 0; i < 30; i++) begin
      idle_cycles(random_range(60, 200));
      send_strobe();
    end
    wait_quiet();
    measure_latency = 1'b0;
    $display("status_tx: strobe to TX_EN %0.1f to %0.1f ns", latency_min, latency_max);
    if (latency_max > 150.0) fail("strobe to frame latency over 150 ns");

    // pairs of strobes closer than a frame and its gap
    $display("status_tx: close strobes");
    for (int i = 0; i < 40; i++) begin
      idle_cycles(random_range(40, 100));
      send_strobe();
      idle_cycles(random_range(12, 34));
      send_strobe();
    end
    wait_quiet();

    // strobes at the shortest steady interval
    for (int i = 0; i < 20; i++) begin
      idle_cycles(35);
      send_strobe();
    end
    wait_quiet();

    // saturation of every count
    $display("status_tx: saturating counts");
    saturate_mode = 1;
    idle_cycles(2 * 65536 + 100);
    saturate_mode = 0;
    send_strobe();
    idle_cycles(100);
    send_strobe();
    wait_quiet();

    // tx reset in mid-frame: the frame is cut, the next one is whole
    $display("status_tx: tx reset in mid-frame");
    for (int i = 0; i < 6; i++) begin
      idle_cycles(random_range(50, 200));
      send_strobe();
      wait_bytes(random_range(1, 60));
      mark_cut();
      tx_reset_assert();
      idle_cycles(random_range(2, 60));
      tx_reset_release();
      idle_cycles(random_range(1, 20));
      send_strobe();
      wait_quiet();
    end

    // strobes during a tx reset are lost
    $display("status_tx: strobe during a tx reset");
    for (int i = 0; i < 4; i++) begin
      idle_cycles(random_range(50, 200));
      tx_reset_assert();
      idle_cycles(random_range(1, 30));
      strobe_with(1'b0, 1'b1);
      idle_cycles(random_range(20, 100));
      tx_reset_release();
      idle_cycles(random_range(1, 5));
      send_strobe();
      wait_quiet();
    end

    // core reset in mid-frame: the frame completes, counts and sequence restart
    $display("status_tx: core reset in mid-frame");
    for (int i = 0; i < 4; i++) begin
      idle_cycles(random_range(50, 200));
      send_strobe();
      wait_bytes(random_range(1, 60));
      core_reset_assert();
      idle_cycles(random_range(2, 100));
      core_reset_release();
      for (int j = 0; j < 3; j++) begin
        idle_cycles(random_range(40, 300));
        send_strobe();
      end
      wait_quiet();
    end

    // core reset 2 to 20 ns after the edge that takes a strobe: its frame may be sent or lost
    $display("status_tx: core reset next to a strobe");
    for (int i = 0; i < 4; i++) begin
      idle_cycles(random_range(50, 200));
      strobe_with(1'b1, 1'b0);
      #(2.0 + 6.0 * real'(i));
      core_rst_n = 1'b0;
      core_reset_since = $realtime;
      model_reset();
      idle_cycles(100);
      core_reset_release();
      idle_cycles(random_range(40, 300));
      send_strobe();
      wait_quiet();
    end

    // both resets together, then a strobe in the first cycle
    $display("status_tx: both resets");
    core_reset_assert();
    tx_reset_assert();
    idle_cycles(30);
    tx_reset_release();
    strobes_start = strobes_sent;
    @(posedge core_clk);
    #5.0;
    core_rst_n = 1'b1;
    strobe_with(1'b0, 1'b0);
    idle_cycles(random_range(40, 300));
    send_strobe();
    wait_quiet();

    // every strobe gave one frame on each port
    idle_cycles(50);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < expected_optional[p].size(); i++) begin
        if (!expected_optional[p][i]) fail($sformatf("port %0d: expected frame %0d never sent", p, i));
      end
      $display("status_tx: port %0d: %0d whole frames, %0d cut", p, frames_whole[p], frames_cut[p]);
      if (frames_whole[p] + frames_cut[p] < strobes_sent - strobes_lost - 4)
        fail($sformatf("port %0d: %0d frames for %0d strobes", p, frames_whole[p] + frames_cut[p],
                       strobes_sent - strobes_lost));
      if (frames_cut[p] != 6) fail($sformatf("port %0d: %0d cut frames, expected 6", p, frames_cut[p]));
    end
    if (strobes_sent - strobes_start != 2) fail("strobe count after the resets");
    $display("status_tx: %0d strobes, %0d lost in a tx reset", strobes_sent, strobes_lost);

    if (errors == 0) $display("status_tx unit test: PASS");
    else $display("status_tx unit test: FAIL, %0d errors", errors);
    $finish;
  end

  // time limit
  initial begin
    #20ms;
    $display("status_tx unit test: FAIL, time limit");
    $finish;
  end

endmodule
