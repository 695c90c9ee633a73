// RGMII transmit monitor self-test

`timescale 1ps / 1fs

// The testbench drives one port as the design does: TXC, TXD and TX_CTL
// change together on each edge of the transmit clock. +case=<name> selects
// one sequence and the outcome it expects.
module tb_rgmii_tx_monitor;

  // Status frame of 64 bytes with its FCS, computed outside the simulator,
  // and the same frame 4 bytes shorter with a valid FCS
  localparam string FRAME_HEAD = "ffffffffffff02444c52580088b5210000000005070000030000000100000000";
  localparam string REFERENCE_TAIL = "00000000000000000000000000000000000000000000000000000000b5f021e6";
  localparam string RUNT_TAIL = "000000000000000000000000000000000000000000000000621577be";

  string   case_name = "good";
  string   expected = "none";
  realtime high_time = 4ns;
  realtime low_time = 4ns;
  realtime data_skew = 0;
  int      checks = 0;
  int      mismatches = 0;
  bit      clock_running = 1'b1;

  logic       rgmii_txc = 1'b0;
  logic       rgmii_tx_ctl = 1'b0;
  logic [3:0] rgmii_txd = 4'h0;
  logic       domain_reset = 1'b0;

  rgmii_tx_monitor #(.PORT(2)) u_monitor (
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .domain_reset (domain_reset)
  );

  // Frame under construction, destination to FCS
  bit [7:0] body[$];
  string    sent_hex[$];
  realtime  sent_end[$];

  // CRC-32 shifted MSB first with the plain polynomial, then reflected, so
  // that it does not share its method with the monitor
  function automatic bit [31:0] reference_crc(input int count);
    bit [31:0] crc;
    bit [31:0] reflected;
    bit [7:0]  value;
    bit        top;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 8; k++) begin
        value = body[i];
        top = crc[31] ^ value[k];
        crc = crc << 1;
        if (top) crc = crc ^ 32'h04C11DB7;
      end
    for (int k = 0; k < 32; k++) reflected[k] = crc[31 - k];
    return ~reflected;
  endfunction

  function automatic void body_from_hex(input string hex);
    string pair;
    int    value;
    body.delete();
    for (int i = 0; i < hex.len() / 2; i++) begin
      pair = hex.substr(2 * i, 2 * i + 1);
      value = pair.atohex();
      body.push_back(value[7:0]);
    end
  endfunction

  function automatic void append_fcs();
    bit [31:0] fcs;
    fcs = reference_crc(body.size());
    for (int k = 0; k < 4; k++) body.push_back(fcs[8 * k +: 8]);
  endfunction

  function automatic string body_hex();
    string hex;
    hex = "";
    foreach (body[i]) hex = {hex, $sformatf("%02h", body[i])};
    return hex;
  endfunction

  // Status frame of a given payload length with a valid FCS
  function automatic void build_frame(input int payload, input bit [7:0] sequence_number);
    body_from_hex("ffffffffffff02444c52580088b5");
    body.push_back(8'h21);
    body.push_back(sequence_number);
    for (int i = 2; i < payload; i++) body.push_back(8'(i * 7));
    append_fcs();
  endfunction

  // One byte time: rising edge with bits 3:0 and TX_EN, falling edge with
  // bits 7:4 and TX_EN xor TX_ER

  task automatic send_byte(input logic [7:0] value, input bit enable, input bit error);
    rgmii_txc = clock_running;
    if (data_skew > 0) #(data_skew);
    rgmii_txd = value[3:0];
    rgmii_tx_ctl = enable;
    #(high_time - data_skew);
    rgmii_txc = 1'b0;
    if (data_skew > 0) #(data_skew);
    rgmii_txd = value[7:4];
    rgmii_tx_ctl = enable ^ error;
    #(low_time - data_skew);
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) send_byte(8'h00, 1'b0, 1'b0);
  endtask

  // Preamble, SFD and the body, then note where the frame ends
  task automatic send_body(input int preamble_bytes, input bit [7:0] sfd, input int error_at);
    for (int i = 0; i < preamble_bytes; i++) send_byte(8'h55, 1'b1, 1'b0);
    send_byte(sfd, 1'b1, 1'b0);
    foreach (body[i]) send_byte(body[i], 1'b1, i == error_at);
    sent_hex.push_back(body_hex());
    sent_end.push_back($realtime);
  endtask

  task automatic send_frame();
    send_body(7, 8'hD5, -1);
  endtask

  // Compare the queued frames with what was sent
  task automatic compare_frames(input int good_count);
    string   hex;
    bit      good;
    realtime end_time;
    if (u_monitor.frames_pending() != good_count) begin
      $display("tb_rgmii: %0d frames queued, %0d expected", u_monitor.frames_pending(), good_count);
      mismatches++;
    end
    while (u_monitor.frames_pending() > 0 && sent_hex.size() > 0) begin
      u_monitor.pop_frame(hex, good, end_time);
      checks++;
      if (!good || hex != sent_hex[0] || end_time != sent_end[0]) begin
        $display("tb_rgmii: frame %0d good %0d, end %0.3f ns (sent end %0.3f ns)\n  got  %s\n  sent %s",
                 checks, good, end_time / 1ns, sent_end[0] / 1ns, hex, sent_hex[0]);
        mismatches++;
      end
      void'(sent_hex.pop_front());
      void'(sent_end.pop_front());
    end
  endtask

  task automatic check_crc();
    bit [31:0] crc;
    string     text;
    text = "123456789";
    crc = 32'hFFFFFFFF;
    body.delete();
    for (int i = 0; i < text.len(); i++) begin
      crc = u_monitor.crc32_update(crc, text[i]);
      body.push_back(text[i]);
    end
    checks++;
    if (~crc != 32'hCBF43926 || reference_crc(9) != 32'hCBF43926) begin
      $display("tb_rgmii: CRC-32 check value %h and %h, CBF43926 expected", ~crc, reference_crc(9));
      mismatches++;
    end
    body_from_hex({FRAME_HEAD, REFERENCE_TAIL});
    void'(body.pop_back());
    void'(body.pop_back());
    void'(body.pop_back());
    void'(body.pop_back());
    append_fcs();
    if (body_hex() != {FRAME_HEAD, REFERENCE_TAIL}) begin
      $display("tb_rgmii: testbench FCS of the reference frame is wrong");
      mismatches++;
    end
  endtask

  task automatic run_case();
    bit [7:0] value;
    idle(20);
    if (case_name == "good" || case_name == "ppm_low" || case_name == "ppm_high") begin
      if (case_name == "ppm_low") high_time = 4ns * (1.0 - 90.0e-6);
      if (case_name == "ppm_high") high_time = 4ns * (1.0 + 90.0e-6);
      low_time = high_time;
      check_crc();
      body_from_hex({FRAME_HEAD, REFERENCE_TAIL});
      send_frame();
      idle(12);
      build_frame(46, 8'h01);
      send_frame();
      idle(12);
      build_frame(1500, 8'h02);
      send_frame();
      idle(30);
      compare_frames(3);
    end else if (case_name == "cut_frame" || case_name == "cut_in_preamble" || case_name == "bad_fcs" ||
                 case_name == "tx_reset") begin
      expected = "cut";
      build_frame(46, 8'h03);
      if (case_name == "cut_frame") begin
        for (int i = 0; i < 8; i++) send_byte(i == 7 ? 8'hD5 : 8'h55, 1'b1, 1'b0);
        for (int i = 0; i < 30; i++) send_byte(body[i], 1'b1, 1'b0);
      end else if (case_name == "tx_reset") begin
        // the reset clears TX_CTL and TXD 1.3 ns into a byte, before its notice comes
        for (int i = 0; i < 8; i++) send_byte(i == 7 ? 8'hD5 : 8'h55, 1'b1, 1'b0);
        for (int i = 0; i < 20; i++) send_byte(body[i], 1'b1, 1'b0);
        value = body[20];
        rgmii_txc = 1'b1;
        rgmii_txd = value[3:0];
        rgmii_tx_ctl = 1'b1;
        #(1.3ns);
        rgmii_txd = 4'h0;
        rgmii_tx_ctl = 1'b0;
        #0;
        domain_reset = 1'b1;
        #(2.7ns);
        rgmii_txc = 1'b0;
        #(4ns);
        idle(5);
        domain_reset = 1'b0;
      end else if (case_name == "cut_in_preamble") begin
        for (int i = 0; i < 4; i++) send_byte(8'h55, 1'b1, 1'b0);
      end else begin
        body[body.size() - 1] = body[body.size() - 1] ^ 8'h01;
        send_frame();
        void'(sent_hex.pop_back());
        void'(sent_end.pop_back());
      end
      idle(12);
      build_frame(46, 8'h04);
      send_frame();
      idle(12);
      if (u_monitor.frames_pending() == 2) begin
        string   hex;
        bit      good;
        realtime end_time;
        u_monitor.pop_frame(hex, good, end_time);
        if (good) mismatches++;
      end
      compare_frames(1);
    end else begin
      build_frame(46, 8'h05);
      if (case_name == "short_ifg") begin
        expected = "ifg";
        send_frame();
        idle(11);
        send_frame();
      end else if (case_name == "bad_preamble") begin
        expected = "preamble";
        send_body(6, 8'hD5, -1);
      end else if (case_name == "bad_sfd") begin
        expected = "preamble";
        send_body(7, 8'h5D, -1);
      end else if (case_name == "tx_er") begin
        expected = "tx_er";
        send_body(7, 8'hD5, 20);
      end else if (case_name == "false_carrier") begin
        expected = "tx_er";
        send_byte(8'h0E, 1'b0, 1'b1);
      end else if (case_name == "idle_data") begin
        expected = "idle_data";
        send_byte(8'h0D, 1'b0, 1'b0);
      end else if (case_name == "txc_fast" || case_name == "txc_slow") begin
        expected = "txc_period";
        high_time = 4ns * (case_name == "txc_fast" ? 1.0 - 150.0e-6 : 1.0 + 150.0e-6);
        low_time = high_time;
        send_frame();
      end else if (case_name == "duty") begin
        expected = "txc_duty";
        high_time = 3.5ns;
        low_time = 4.5ns;
        send_frame();
      end else if (case_name == "skew") begin
        expected = "skew";
        data_skew = 1ns;
        send_frame();
      end else if (case_name == "runt") begin
        expected = "runt";
        body_from_hex({FRAME_HEAD, RUNT_TAIL});
        send_frame();
      end else if (case_name == "long") begin
        expected = "long";
        build_frame(1505, 8'h06);
        send_frame();
      end else if (case_name == "txc_stopped") begin
        expected = "txc_stopped";
        send_frame();
        idle(12);
        clock_running = 1'b0;
        idle(4);
      end else if (case_name == "reset_state") begin
        expected = "reset_state";
        domain_reset = 1'b1;
        idle(3);
        send_byte(8'h55, 1'b1, 1'b0);
        domain_reset = 1'b0;
      end else if (case_name == "unknown_data") begin
        expected = "unknown";
        send_byte(8'bx, 1'b0, 1'b0);
      end else if (case_name == "unfinished") begin
        expected = "unfinished";
        for (int i = 0; i < 20; i++) send_byte(8'h55, 1'b1, 1'b0);
      end else begin
        $display("tb_rgmii: FAIL unknown case %s", case_name);
        $finish;
      end
      if (case_name != "unfinished") idle(12);
    end
  endtask

  initial begin : main
    bit passed;
    void'($value$plusargs("case=%s", case_name));
    run_case();
    u_monitor.check_end();

    // the expected kind must be seen, and no other
    if (expected == "none")
      passed = u_monitor.errors == 0 && mismatches == 0 && checks > 0 && u_monitor.cut_frames == 0;
    else if (expected == "cut")
      passed = u_monitor.errors == 0 && mismatches == 0 && checks > 0 && u_monitor.cut_frames == 1;
    else
      passed = u_monitor.has_error(expected) && u_monitor.count_of(expected) == u_monitor.errors;
    u_monitor.report();
    $display("tb_rgmii: %s %s: expected %s, monitor errors %0d (%s), %0d cut, %0d checks, %0d mismatches",
             passed ? "PASS" : "FAIL", case_name, expected, u_monitor.errors, u_monitor.kinds_seen(),
             u_monitor.cut_frames, checks, mismatches);
    $finish;
  end

endmodule
