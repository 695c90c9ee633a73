// RGMII transmit monitor

`timescale 1ps / 1fs

// One instance per port on rgmii_txc, rgmii_tx_ctl and rgmii_txd. Clock and
// data leave the design edge aligned, so the monitor samples SAMPLE_DELAY_NS
// after each TXC edge, as a PHY with its internal delay does, and requires
// every data change within SKEW_NS of a TXC edge. It checks each TXC period
// (8 ns within 100 ppm) and phase (45 % to 55 %), the preamble of seven 0x55
// and the SFD, the FCS, frames of 64 to 1,522 bytes, at least 12 idle bytes
// between frames, TX_ER never set and TXD zero while idle.
//
// Hold domain_reset high, no later than the reset request, while the design's
// tx domain is in reset (board reset included). The reset may then cut a
// frame and a byte at any time, and from the second byte on the port must be
// idle.
//
// Testbench API
//   errors, error_count()       violations so far, each printed as
//                               "rgmii_tx<PORT>: ERROR <kind> at <t> ns: <text>"
//   has_error(kind), count_of(kind)
//                               violations of one kind
//   kinds_seen()                the kinds seen, separated by spaces
//   frames_pending()            frames queued and not yet taken
//   pop_frame(hex, good, end)   oldest frame: bytes from destination to FCS
//                               as lowercase hex, good = 1 if the FCS is
//                               valid, end = time of the TXC rising edge that
//                               first sees TX_EN low after the frame
//   good_frames, cut_frames     counts. A cut frame ends without a valid FCS
//                               and is queued with good = 0 but is no error.
//   check_end()                 at the end of a run, fails on a frame still
//                               in progress or a stopped TXC
//   report()                    one summary line
//   crc32_update(crc, value)    the bitwise CRC-32 step used for the FCS
//
// Kinds: txc_period, txc_duty, skew, unknown, tx_er, idle_data, reset_state, ifg,
// preamble, runt, long, unfinished, txc_stopped.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module rgmii_tx_monitor #(
  parameter int  PORT            = 0,
  parameter real PERIOD_NS       = 8.0,
  parameter real PPM             = 100.0,
  parameter real DUTY_MIN        = 0.45,
  parameter real DUTY_MAX        = 0.55,
  parameter real SKEW_NS         = 0.5,
  parameter real SAMPLE_DELAY_NS = 2.0,
  parameter int  MIN_IDLE_BYTES  = 12,
  parameter int  MIN_FRAME_BYTES = 64,
  parameter int  MAX_FRAME_BYTES = 1522,
  parameter int  MAX_MESSAGES    = 20
) (
  input logic       rgmii_txc,
  input logic       rgmii_tx_ctl,
  input logic [3:0] rgmii_txd,
  input logic       domain_reset
);

  // results
  int      errors = 0;
  string   error_kinds[$];
  int      error_counts[$];
  int      good_frames = 0;
  int      cut_frames = 0;
  string   frame_hex[$];
  bit      frame_good[$];
  realtime frame_end[$];

  string   name;

  // clock history
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime last_edge = -1.0;
  bit      early_change = 1'b0;
  realtime early_change_time = 0;

  // byte assembly
  logic [3:0] rise_nibble;
  logic       rise_control;
  realtime    rise_time;
  bit         rise_taken = 1'b0;
  bit         in_frame = 1'b0;
  bit [7:0]   frame_bytes[$];
  int         idle_bytes = 0;
  int         reset_bytes = 0;
  int         frames_seen = 0;

  initial name = $sformatf("rgmii_tx%0d", PORT);

  // Time comparisons allow for rounding of $realtime in long runs

  function automatic bit shorter(input realtime interval, input real limit_ns);
    return interval < limit_ns * 1ns - 0.01ps;
  endfunction

  function automatic bit longer(input realtime interval, input real limit_ns);
    return interval > limit_ns * 1ns + 0.01ps;
  endfunction

  // Report helpers

  function automatic void note_kind(input string kind);
    foreach (error_kinds[i])
      if (error_kinds[i] == kind) begin
        error_counts[i]++;
        return;
      end
    error_kinds.push_back(kind);
    error_counts.push_back(1);
  endfunction

  function automatic void fail(input string kind, input string text);
    errors++;
    note_kind(kind);
    if (errors <= MAX_MESSAGES)
      $display("%s: ERROR %s at %0.3f ns: %s", name, kind, $realtime / 1ns, text);
    else if (errors == MAX_MESSAGES + 1)
      $display("%s: further errors are counted, not printed", name);
  endfunction

  function automatic int error_count();
    return errors;
  endfunction

  function automatic int count_of(input string kind);
    foreach (error_kinds[i])
      if (error_kinds[i] == kind) return error_counts[i];
    return 0;
  endfunction

  function automatic bit has_error(input string kind);
    return count_of(kind) > 0;
  endfunction

  function automatic string kinds_seen();
    string text;
    text = "";
    foreach (error_kinds[i]) begin
      if (i > 0) text = {text, " "};
      text = {text, error_kinds[i]};
    end
    return text;
  endfunction

  function automatic int frames_pending();
    return frame_hex.size();
  endfunction

  task automatic pop_frame(output string hex, output bit good, output realtime end_time);
    hex = frame_hex.pop_front();
    good = frame_good.pop_front();
    end_time = frame_end.pop_front();
  endtask

  function automatic void check_end();
    if (in_frame)
      fail("unfinished", $sformatf("frame of %0d bytes still in progress", frame_bytes.size()));
    if (last_rise < 0 || longer($realtime - last_rise, 2.0 * PERIOD_NS))
      fail("txc_stopped", "rgmii_txc is not running");
  endfunction

  function automatic void report();
    $display("%s: %0d errors, %0d good frames, %0d cut frames, %0d not taken",
             name, errors, good_frames, cut_frames, frame_hex.size());
  endfunction

  // Frame check sequence, reflected CRC-32 one bit at a time

  function automatic bit [31:0] crc32_update(input bit [31:0] crc, input bit [7:0] value);
    bit [31:0] result;
    result = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      result = result[0] ? (result >> 1) ^ 32'hEDB88320 : result >> 1;
    return result;
  endfunction

  function automatic bit fcs_valid(input int first, input int last);
    bit [31:0] crc;
    bit [31:0] fcs;
    crc = 32'hFFFFFFFF;
    for (int i = first; i <= last - 4; i++) crc = crc32_update(crc, frame_bytes[i]);
    fcs = ~crc;
    return frame_bytes[last - 3] == fcs[7:0] && frame_bytes[last - 2] == fcs[15:8] &&
           frame_bytes[last - 1] == fcs[23:16] && frame_bytes[last] == fcs[31:24];
  endfunction

  // End of a frame

  function automatic void finish_frame(input realtime end_time);
    int    count;
    int    length;
    bit    good;
    bit    prefix_good;
    string hex;
    count = frame_bytes.size();
    in_frame = 1'b0;
    frames_seen++;
    idle_bytes = 0;

    // preamble and SFD
    prefix_good = 1'b1;
    for (int i = 0; i < 8 && i < count; i++)
      if (frame_bytes[i] != (i < 7 ? 8'h55 : 8'hD5)) begin
        fail("preamble", $sformatf("byte %0d of the preamble is %h, expected %h", i, frame_bytes[i],
                                   i < 7 ? 8'h55 : 8'hD5));
        prefix_good = 1'b0;
        break;
      end

    // destination to FCS
    length = count > 8 ? count - 8 : 0;
    hex = "";
    for (int i = 8; i < count; i++) hex = {hex, $sformatf("%02h", frame_bytes[i])};
    good = prefix_good && length >= 4 && fcs_valid(8, count - 1);
    if (good) begin
      good_frames++;
      if (length < MIN_FRAME_BYTES)
        fail("runt", $sformatf("frame of %0d bytes with a valid FCS, at least %0d expected", length, MIN_FRAME_BYTES));
      if (length > MAX_FRAME_BYTES)
        fail("long", $sformatf("frame of %0d bytes, at most %0d expected", length, MAX_FRAME_BYTES));
    end else if (prefix_good) begin
      cut_frames++;
      $display("%s: cut frame, %0d bytes after the preamble, ends at %0.3f ns", name, length, end_time / 1ns);
    end
    frame_hex.push_back(hex);
    frame_good.push_back(good);
    frame_end.push_back(end_time);
  endfunction

  // One byte from a rising and a falling edge

  function automatic void take_byte(input logic [3:0] low, input logic first_control,
                                    input logic [3:0] high, input logic second_control,
                                    input realtime start_time);
    logic [9:0] pins;
    logic [7:0] value;
    logic       enable;
    logic       error;
    pins = {low, first_control, high, second_control};
    if ($isunknown(pins)) begin
      fail("unknown", $sformatf("TX_CTL %b%b, TXD %h%h", first_control, second_control, high, low));
      return;
    end
    value = {high, low};
    enable = first_control;
    error = first_control ^ second_control;

    // The reset may cut a byte, so idle is expected only from its second byte
    if (domain_reset === 1'b1) begin
      reset_bytes++;
      if (reset_bytes > 1 && (enable || error || value != 8'h00))
        fail("reset_state", $sformatf("TX_CTL %b%b and TXD %h during the tx reset, idle expected",
                                      first_control, second_control, value));
    end else begin
      reset_bytes = 0;
      if (error)
        fail("tx_er", $sformatf("TX_ER set with TX_EN %b and data %h", enable, value));
      if (!enable && value != 8'h00 && !error)
        fail("idle_data", $sformatf("TXD %h while TX_EN is low", value));
    end

    if (!enable) begin
      if (in_frame) finish_frame(start_time);
      idle_bytes++;
    end else begin
      if (!in_frame) begin
        if (frames_seen > 0 && idle_bytes < MIN_IDLE_BYTES)
          fail("ifg", $sformatf("%0d idle bytes before the frame, at least %0d needed", idle_bytes, MIN_IDLE_BYTES));
        in_frame = 1'b1;
        frame_bytes.delete();
      end
      frame_bytes.push_back(value);
    end
  endfunction

  // Clock and skew checks at each TXC edge

  function automatic void check_skew();
    if (early_change && domain_reset !== 1'b1 && longer($realtime - early_change_time, SKEW_NS))
      fail("skew", $sformatf("TXD or TX_CTL changed %0.3f ns before the TXC edge, at most %0.1f ns allowed",
                             ($realtime - early_change_time) / 1ns, SKEW_NS));
    early_change = 1'b0;
    last_edge = $realtime;
  endfunction

  always @(rgmii_txd or rgmii_tx_ctl) begin
    if (domain_reset !== 1'b1 && last_edge >= 0 && longer($realtime - last_edge, SKEW_NS) && !early_change) begin
      early_change = 1'b1;
      early_change_time = $realtime;
    end
  end

  always @(posedge rgmii_txc) begin : rising
    realtime period;
    check_skew();
    period = $realtime - last_rise;
    if (last_rise >= 0 && (shorter(period, PERIOD_NS * (1.0 - PPM * 1.0e-6)) || longer(period, PERIOD_NS * (1.0 + PPM * 1.0e-6))))
      fail("txc_period", $sformatf("rgmii_txc period %0.4f ns, expected %0.1f ns within %0.0f ppm",
                                   period / 1ns, PERIOD_NS, PPM));
    if (last_rise >= 0 && last_fall > last_rise &&
        (shorter($realtime - last_fall, PERIOD_NS * DUTY_MIN) || longer($realtime - last_fall, PERIOD_NS * DUTY_MAX)))
      fail("txc_duty", $sformatf("rgmii_txc low for %0.3f ns", ($realtime - last_fall) / 1ns));
    last_rise = $realtime;
    #(SAMPLE_DELAY_NS * 1ns);
    rise_nibble = rgmii_txd;
    rise_control = rgmii_tx_ctl;
    rise_time = last_rise;
    rise_taken = 1'b1;
  end

  always @(negedge rgmii_txc) begin : falling
    check_skew();
    if (last_rise >= 0 &&
        (shorter($realtime - last_rise, PERIOD_NS * DUTY_MIN) || longer($realtime - last_rise, PERIOD_NS * DUTY_MAX)))
      fail("txc_duty", $sformatf("rgmii_txc high for %0.3f ns", ($realtime - last_rise) / 1ns));
    last_fall = $realtime;
    #(SAMPLE_DELAY_NS * 1ns);
    if (rise_taken) take_byte(rise_nibble, rise_control, rgmii_txd, rgmii_tx_ctl, rise_time);
    rise_taken = 1'b0;
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
