// Clause 22 management model of four PHYs

`timescale 1ps / 1fs

// PHYs at addresses FIRST_ADDRESS to FIRST_ADDRESS + PHYS - 1 share mdc and
// mdio (mdio needs a pull-up in the testbench). Every register is read and
// write. Registers hold their reset values while phy_rst_n is low:
//
//   register 0   0x1140
//   register 1   0x796D
//   register 2   0x4C52
//   register 3   0x5800 + PHY address
//   others       0x0000
//
// Every frame is checked against clause 22 of IEEE 802.3, to any address:
// MDC period at least 400 ns, high and low at least 160 ns, setup and hold of
// 10 ns at the MDC rising edge for every bit that the station drives, a
// preamble of exactly 32 ones (EXACT_PREAMBLE), start 01, op code 10 or 01,
// turnaround 10 on a write and released on a read. A read from an absent
// address must find the line released (all ones). After a format error the
// rest of the frame is ignored until the next preamble. An MDC rising edge
// while phy_rst_n is low is an error.
//
// Hold station_reset high while the station (the design's core_clk domain)
// is in reset. A frame cut by it is counted in cut_frames and is no error.
// On a read the addressed PHY drives the second turnaround bit and the 16 data
// bits, each starting after the MDC rising edge that ends the previous bit.
// The line is invalid (unknown, or random in a two-state simulator) from that
// edge until a random delay of 0 to DELAY_MAX_NS, and the PHY releases the
// line the same way after the last bit.
//
// Testbench API
//   errors, error_count()       violations so far, each printed as
//                               "mdio_phy: ERROR <kind> at <t> ns: <text>"
//   has_error(kind), count_of(kind)
//                               violations of one kind
//   kinds_seen()                the kinds seen, separated by spaces
//   peek(phy, register)         register value
//   reset_value(phy, register)  its reset value
//   frames, reads, writes       complete frames, and those to the four PHYs
//   ignored_frames, cut_frames  frames to other addresses, frames cut
//   check_end()                 at the end of a run, fails on a frame in
//                               progress
//   report()                    one summary line
//
// Kinds: mdc_period, mdc_high, mdc_low, setup, hold, unknown, preamble, start,
// opcode, turnaround, contention, reset, station_reset, unfinished.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off SYNCASYNCNET */
module mdio_phy_model #(
  parameter int  FIRST_ADDRESS  = 4,
  parameter int  PHYS           = 4,
  parameter bit  EXACT_PREAMBLE = 1'b1,
  parameter real PERIOD_MIN_NS  = 400.0,
  parameter real HIGH_MIN_NS    = 160.0,
  parameter real LOW_MIN_NS     = 160.0,
  parameter real SETUP_NS       = 10.0,
  parameter real HOLD_NS        = 10.0,
  parameter real DELAY_MAX_NS   = 300.0,
  parameter int  MAX_MESSAGES   = 20
) (
  input logic mdc,
  inout wire  mdio,
  input logic phy_rst_n,
  input logic station_reset
);

  localparam int PREAMBLE_BITS = 32;
  localparam int LAST_BIT = 31;

  // results
  int    errors = 0;
  string error_kinds[$];
  int    error_counts[$];
  int    frames = 0;
  int    reads = 0;
  int    writes = 0;
  int    ignored_frames = 0;
  int    cut_frames = 0;

  // simulator kind: an undriven variable is unknown only in a four-state simulator
  /* verilator lint_off UNDRIVEN */
  logic  unconnected;
  /* verilator lint_on UNDRIVEN */
  bit    four_state;

  bit [15:0] registers [32 * PHYS];

  // frame state; position counts the bits after the preamble, 0 is the first start bit
  bit        in_fields = 1'b0;
  bit        resync = 1'b0;
  int        ones = 0;
  int        position = 0;
  bit [1:0]  operation;
  bit [4:0]  phy_address;
  bit [4:0]  register_address;
  bit [15:0] data;
  bit        is_read;
  bit        addressed;
  bit        reset_reported = 1'b0;
  bit        station_reset_reported = 1'b0;

  // timing history
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime last_station_change = -1.0;
  realtime last_drive_change = -1.0;
  bit      sampled_station_bit = 1'b0;
  string   suspect_kinds[$];
  string   suspect_texts[$];
  event    suspect_seen;

  // line driver
  logic    drive_enable = 1'b0;
  logic    drive_value = 1'b0;
  logic    driven_bit = 1'b0;
  logic    request_value;
  bit      request_stop;
  int      drive_generation = 0;
  event    drive_request;

  assign mdio = drive_enable ? drive_value : 1'bz;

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
      $display("mdio_phy: ERROR %s at %0.3f ns: %s", kind, $realtime / 1ns, text);
    else if (errors == MAX_MESSAGES + 1)
      $display("mdio_phy: further errors are counted, not printed");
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

  function automatic void report();
    $display("mdio_phy: %0d errors, %0d frames (%0d reads, %0d writes, %0d to other addresses), %0d cut",
             errors, frames, reads, writes, ignored_frames, cut_frames);
  endfunction

  function automatic void check_end();
    if (in_fields || (ones > 0 && !resync))
      fail("unfinished", $sformatf("frame in progress at bit %0d after the preamble", position));
  endfunction

  // Registers

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bit [15:0] reset_value(input int phy, input int register);
    case (register)
      0: return 16'h1140;
      1: return 16'h796D;
      2: return 16'h4C52;
      3: return 16'h5800 | {11'h0, phy[4:0]};
      default: return 16'h0000;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic bit [15:0] peek(input int phy, input int register);
    if (phy < FIRST_ADDRESS || phy >= FIRST_ADDRESS + PHYS || register < 0 || register > 31) return 16'h0000;
    return registers[32 * (phy - FIRST_ADDRESS) + register];
  endfunction

  function automatic void load_reset_values();
    for (int phy = 0; phy < PHYS; phy++)
      for (int register = 0; register < 32; register++)
        registers[32 * phy + register] = reset_value(FIRST_ADDRESS + phy, register);
  endfunction

  // Frame control

  function automatic void release_line();
    drive_generation++;
    if (drive_enable) last_drive_change = $realtime;
    drive_enable = 1'b0;
  endfunction

  function automatic void restart_frame();
    in_fields = 1'b0;
    ones = 0;
    position = 0;
  endfunction

  // After a format error the rest of the frame is ignored until a preamble
  function automatic void reject_frame();
    restart_frame();
    resync = 1'b1;
  endfunction

  function automatic void abort_frame();
    if (in_fields || (ones > 0 && !resync)) cut_frames++;
    restart_frame();
    resync = 1'b0;
    release_line();
  endfunction

  function automatic void request_drive(input logic value, input bit stop);
    request_value = value;
    request_stop = stop;
    -> drive_request;
  endfunction

  initial begin
    four_state = $isunknown(unconnected);
    load_reset_values();
  end

  always @(phy_rst_n) begin
    if (phy_rst_n !== 1'b1) begin
      load_reset_values();
      if (in_fields || ones > 0) begin
        fail("reset", "phy_rst_n fell during a frame");
        restart_frame();
      end
      release_line();
    end else
      reset_reported = 1'b0;
  end

  always @(station_reset) begin
    if (station_reset === 1'b1) abort_frame();
    else station_reset_reported = 1'b0;
  end

  // Bits that the station drives, by position before this edge

  function automatic bit station_drives();
    if (!in_fields || position <= 14) return 1'b1;
    return !is_read;
  endfunction

  // One bit at an MDC rising edge

  function automatic void take_bit(input logic value);
    if (!in_fields) begin
      if (value === 1'b1)
        ones++;
      else if (value === 1'b0) begin
        if (ones < PREAMBLE_BITS) begin
          if (!resync) fail("preamble", $sformatf("0 after %0d preamble ones, %0d needed", ones, PREAMBLE_BITS));
          resync = 1'b1;
          ones = 0;
          return;
        end
        if (EXACT_PREAMBLE && ones > PREAMBLE_BITS && !resync)
          fail("preamble", $sformatf("start bit after %0d preamble ones, %0d expected", ones, PREAMBLE_BITS));
        resync = 1'b0;
        in_fields = 1'b1;
        ones = 0;
        position = 1;
      end else begin
        fail("unknown", "mdio unknown in the preamble");
        resync = 1'b1;
        ones = 0;
      end
      return;
    end

    if (value !== 1'b0 && value !== 1'b1 && (position <= 14 || !is_read)) begin
      fail("unknown", $sformatf("mdio unknown at bit %0d of the frame", position));
      reject_frame();
      return;
    end

    case (position)
      1: if (value !== 1'b1) begin
        fail("start", "start bits 00, 01 expected");
        reject_frame();
        return;
      end
      2: operation[1] = value;
      3: begin
        operation[0] = value;
        if (operation != 2'b10 && operation != 2'b01) begin
          fail("opcode", $sformatf("op code %b, 10 (read) or 01 (write) expected", operation));
          reject_frame();
          return;
        end
        is_read = operation == 2'b10;
      end
      4, 5, 6, 7, 8: phy_address[8 - position] = value;
      9, 10, 11, 12, 13: begin
        register_address[13 - position] = value;
        addressed = int'(phy_address) >= FIRST_ADDRESS && int'(phy_address) < FIRST_ADDRESS + PHYS;
      end
      14: begin
        if (value !== 1'b1)
          fail("turnaround", $sformatf("first turnaround bit %b, the station must %s", value,
                                       is_read ? "release mdio" : "drive 1"));
        if (is_read && addressed) begin
          driven_bit = 1'b0;
          request_drive(1'b0, 1'b0);
        end
      end
      15: begin
        if (!is_read && value !== 1'b0)
          fail("turnaround", $sformatf("second turnaround bit %b on a write, 0 expected", value));
        else if (is_read && addressed && value !== 1'b0)
          fail("contention", $sformatf("second turnaround bit reads %b while the PHY drives 0", value));
        else if (is_read && !addressed && value !== 1'b1)
          fail("contention", $sformatf("mdio reads %b in a read from absent PHY %0d", value, phy_address));
        if (is_read && addressed) begin
          data = registers[32 * (int'(phy_address) - FIRST_ADDRESS) + int'(register_address)];
          driven_bit = data[15];
          request_drive(data[15], 1'b0);
        end
      end
      default: begin
        if (!is_read)
          data[LAST_BIT - position] = value;
        else if (addressed) begin
          if (value !== driven_bit)
            fail("contention", $sformatf("data bit %0d reads %b while the PHY drives %b", LAST_BIT - position,
                                         value, driven_bit));
          if (position < LAST_BIT) begin
            driven_bit = data[LAST_BIT - position - 1];
            request_drive(driven_bit, 1'b0);
          end else
            request_drive(1'b0, 1'b1);
        end else if (value !== 1'b1)
          fail("contention", $sformatf("mdio reads %b in a read from absent PHY %0d", value, phy_address));
      end
    endcase

    if (position == LAST_BIT) begin
      frames++;
      if (!addressed)
        ignored_frames++;
      else if (is_read)
        reads++;
      else begin
        writes++;
        registers[32 * (int'(phy_address) - FIRST_ADDRESS) + int'(register_address)] = data;
      end
      restart_frame();
    end else
      position++;
  endfunction

  // MDC edges

  always @(posedge mdc) begin : rising
    logic value;
    bit   station_bit;
    value = mdio;
    if (last_rise >= 0 && shorter($realtime - last_rise, PERIOD_MIN_NS))
      fail("mdc_period", $sformatf("MDC period %0.1f ns, at least %0.0f ns needed", ($realtime - last_rise) / 1ns,
                                   PERIOD_MIN_NS));
    if (last_fall >= 0 && shorter($realtime - last_fall, LOW_MIN_NS))
      fail("mdc_low", $sformatf("MDC low for %0.1f ns, at least %0.0f ns needed", ($realtime - last_fall) / 1ns,
                                LOW_MIN_NS));
    last_rise = $realtime;
    sampled_station_bit = 1'b0;

    if (phy_rst_n !== 1'b1) begin
      if (!reset_reported) fail("reset", "MDC rising edge while phy_rst_n is low");
      reset_reported = 1'b1;
    end else if (station_reset === 1'b1) begin
      if (!station_reset_reported) fail("station_reset", "MDC rising edge while the station is in reset");
      station_reset_reported = 1'b1;
    end else begin
      station_bit = station_drives();
      if (station_bit && shorter($realtime - last_station_change, SETUP_NS))
        fail("setup", $sformatf("mdio changed %0.1f ns before the MDC rising edge, at least %0.0f ns needed",
                                ($realtime - last_station_change) / 1ns, SETUP_NS));
      sampled_station_bit = station_bit;
      take_bit(value);
    end
  end

  always @(negedge mdc) begin
    if (last_rise >= 0 && station_reset !== 1'b1 && shorter($realtime - last_rise, HIGH_MIN_NS))
      suspect("mdc_high", $sformatf("MDC high for %0.1f ns, at least %0.0f ns needed", ($realtime - last_rise) / 1ns,
                                    HIGH_MIN_NS));
    last_fall = $realtime;
  end

  // A station reset drops MDC and releases MDIO at any time, and its notice
  // may come later in the same time step, so judge those checks a moment later
  function automatic void suspect(input string kind, input string text);
    suspect_kinds.push_back(kind);
    suspect_texts.push_back(text);
    -> suspect_seen;
  endfunction

  always @(suspect_seen) begin : judge
    string kind;
    string text;
    #(1ps);
    while (suspect_kinds.size() > 0) begin
      kind = suspect_kinds.pop_front();
      text = suspect_texts.pop_front();
      if (station_reset !== 1'b1) fail(kind, text);
    end
  end

  // Changes on the line

  always @(mdio) begin
    if ($realtime != last_drive_change) begin
      if (drive_enable) begin
        if (!$isunknown(drive_value) && mdio !== drive_value)
          fail("contention", $sformatf("mdio reads %b while the PHY drives %b", mdio, drive_value));
      end else begin
        last_station_change = $realtime;
        if (sampled_station_bit && shorter($realtime - last_rise, HOLD_NS))
          suspect("hold", $sformatf("mdio changed %0.1f ns after the MDC rising edge, at least %0.0f ns needed",
                                    ($realtime - last_rise) / 1ns, HOLD_NS));
      end
    end
  end

  // PHY output: invalid from the edge until a random delay, then the bit

  always @(drive_request) begin : drive
    int   generation;
    logic value;
    bit   stop;
    int   delay;
    generation = drive_generation;
    value = request_value;
    stop = request_stop;
    delay = $urandom_range(int'(DELAY_MAX_NS * 1000.0), 0);
    drive_enable = 1'b1;
    drive_value = four_state ? 1'bx : 1'($urandom);
    last_drive_change = $realtime;
    /* verilator lint_off ZERODLY */
    #(delay * 1ps);
    /* verilator lint_on ZERODLY */
    if (generation == drive_generation) begin
      if (stop) drive_enable = 1'b0;
      else drive_value = value;
      last_drive_change = $realtime;
    end
  end

endmodule
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
