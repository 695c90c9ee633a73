// Section parser and decompressor testbench

`timescale 1ns / 1ps

module tb_parser;
  import dlrx_pkg::*;

  parameter int BLOCKS = 128;
  parameter int PORT   = 1;

  localparam longint TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // parser inputs
  logic           frm_valid = 1'b0;
  logic           frm_ready;
  logic [31:0]    frm_data = '0;
  logic           frm_first = 1'b0;
  logic           frm_last = 1'b0;
  logic [10:0]    frm_length = '0;
  logic           ctx_started = 1'b0;
  logic [8:0]     ctx_symbol = '0;
  logic [1:0]     ctx_buffer = '0;
  logic           ctx_cutoff = 1'b0;
  logic           accept_near = 1'b0;
  logic           accept_far = 1'b0;

  // between the units
  logic [1:0]     xp_valid;
  logic           xp_ready;
  re_code_t [1:0] xp_code;
  logic [31:0]    xp_gain;

  // decompressor side
  logic [3:0][31:0] cfg_gain = {4{32'h4000_0000}};
  logic [1:0]       re_valid;
  re_write_t [1:0]  re_write;
  logic [15:0]      q_ready = '1;
  logic [1:0]       ev_re_written;

  logic           ev_section;
  logic [2:0]     ev_outcome;
  logic [3:0]     ev_reason;
  logic           ev_sequence_gap;

  section_parser #(.PORT(PORT), .BLOCKS(BLOCKS)) u_parser (
    .clk, .rst_n,
    .frm_valid, .frm_ready, .frm_data, .frm_first, .frm_last, .frm_length,
    .ctx_started, .ctx_symbol, .ctx_buffer, .ctx_cutoff, .accept_near, .accept_far,
    .cfg_gain,
    .xp_valid, .xp_ready, .xp_code, .xp_gain,
    .re_written (ev_re_written),
    .ev_section, .ev_outcome, .ev_reason, .ev_sequence_gap
  );

  decompressor #(.PORT(PORT)) u_decompressor (
    .clk, .rst_n,
    .xp_valid, .xp_ready, .xp_code, .xp_gain,
    .re_valid, .re_write, .q_ready,
    .ev_re_written
  );

  // run state
  int    stimulus_file, events_file, writes_file;
  int    errors = 0;
  longint cycle = 0;
  int    events_seen = 0;
  int    writes_seen = 0;
  int    gaps_seen = 0;
  int    ready_percent = 100;
  int    idle_percent = 0;
  logic  taken = 1'b0;
  longint last_progress = 0;

  // rate measurement
  logic   rate_on = 1'b0;
  longint rate_first = 0;
  longint rate_last = 0;
  longint rate_bytes = 0;
  int     rate_minimum = 0;
  logic   rate_started = 1'b0;

  // Properties the guard time assumes: REs of earlier sections still to be
  // written at a header check, check to first write, and issue time.
  localparam int MAX_PENDING = 8;
  localparam longint MAX_LATENCY = 32;
  int     written_before [3] = '{0, 0, 0};
  int     section_first [8192];
  int     section_count [8192];
  int     section_allowed [8192];
  longint section_check [8192];
  longint section_start [8192];
  logic   section_free [8192];
  int     sections_added = 0;
  int     sections_done = 0;
  int     pending_most = 0;
  longint latency_most = 0;
  longint latency_most_free = 0;
  int     spans_checked = 0;
  longint calm_since = 0;

  // A GAIN write in the middle of a section lands after a number of events
  // and a delay, or at the next header check when the delay is -1.
  localparam logic [2:0] PARSER_CHECK2 = 3'd4;
  logic        gain_armed = 1'b0;
  int          gain_events, gain_delay, gain_layer, gain_first, gain_end;
  logic [31:0] gain_value;
  int          gain_writes_done = 0;

  task automatic gain_step();
    if (!gain_armed || events_seen < gain_events) return;
    if (gain_delay > 0) begin
      gain_delay--;
      return;
    end
    if (gain_delay < 0 && u_parser.state != PARSER_CHECK2) return;
    cfg_gain[gain_layer] = gain_value;
    gain_armed = 1'b0;
    gain_writes_done++;
    $display("[%0d] GAIN of layer %0d written with %0d of REs %0d to %0d written", cycle, gain_layer,
             writes_seen - gain_first, gain_first, gain_end - 1);
    if (writes_seen <= gain_first || writes_seen >= gain_end)
      fail("GAIN write outside the section that it should cut");
  endtask

  // reset in mid-traffic
  logic   ignore_outputs = 1'b0;
  int     abandon_after = -1;
  int     reset_hold = 0;
  int     ignored = 0;
  int     words_read = 0;

  task automatic fail(input string text);
    errors++;
    $display("[%0d] ERROR %s", cycle, text);
    if (errors >= 20) begin
      $display("FAIL: too many errors");
      $fatal(1, "too many errors");
    end
  endtask

  // compare one written RE with the next expected one
  task automatic check_write(input int lane, input re_write_t write);
    int bank, address, buffer, rank, i, q, count;
    count = $fscanf(writes_file, "%d %d %d %d %d %d", bank, address, buffer, rank, i, q);
    if (count != 6) begin
      fail($sformatf("unexpected RE write on lane %0d: bank %0d address %0d", lane, write.bank, write.address));
      return;
    end
    if (write.bank != 4'(bank) || write.address != 9'(address) || write.buffer != 2'(buffer)
        || write.word.rank != 4'(rank) || $signed(write.word.i) != 16'(i) || $signed(write.word.q) != 16'(q))
      fail($sformatf("RE %0d lane %0d: got bank %0d address %0d buffer %0d rank %0d I %0d Q %0d, expected %0d %0d %0d %0d %0d %0d",
                     writes_seen, lane, write.bank, write.address, write.buffer, write.word.rank,
                     $signed(write.word.i), $signed(write.word.q), bank, address, buffer, rank, i, q));
    writes_seen++;
    track_section();
  endtask

  // follow the accepted sections through their writes
  task automatic track_section();
    longint latency, span;
    if (sections_done >= sections_added) return;
    if (writes_seen == section_first[sections_done] + 1) begin
      section_start[sections_done] = cycle;
      latency = cycle + 1 - section_check[sections_done];
      if (latency > latency_most) latency_most = latency;
      if (section_free[sections_done] && ready_percent == 100 && idle_percent == 0
          && calm_since < section_check[sections_done]) begin
        if (latency > latency_most_free) latency_most_free = latency;
        if (latency > MAX_LATENCY)
          fail($sformatf("first RE written %0d cycles after its header check", latency));
      end
    end
    if (writes_seen == section_first[sections_done] + section_count[sections_done]) begin
      span = cycle - section_start[sections_done] + 1;
      if (section_free[sections_done] && ready_percent == 100 && idle_percent == 0
          && calm_since < section_check[sections_done]) begin
        spans_checked++;
        if (16 * span > longint'(section_allowed[sections_done]))
          fail($sformatf("section of %0d REs issued in %0d cycles, allowed %0d/16",
                         section_count[sections_done], span, section_allowed[sections_done]));
      end
      sections_done++;
    end
  endtask

  // compare one event with the next expected one
  task automatic check_event(input logic gap, input logic [2:0] outcome, input logic [3:0] reason);
    string kind;
    int    expected_outcome, expected_reason, count;
    int    first, res, allowed, pending;
    count = $fscanf(events_file, "%s", kind);
    if (count != 1) begin
      fail($sformatf("unexpected event gap %0d outcome %0d reason %0d", gap, outcome, reason));
      return;
    end
    if (kind == "G") begin
      if (!gap) fail($sformatf("event %0d: got outcome %0d reason %0d, expected a sequence gap",
                               events_seen, outcome, reason));
    end else begin
      count = $fscanf(events_file, "%d %d", expected_outcome, expected_reason);
      if (gap || outcome != 3'(expected_outcome) || reason != 4'(expected_reason))
        fail($sformatf("event %0d: got gap %0d outcome %0d reason %0d, expected outcome %0d reason %0d",
                       events_seen, gap, outcome, reason, expected_outcome, expected_reason));
      if (expected_outcome == 0) begin
        // The header was checked two cycles before the event.
        count = $fscanf(events_file, "%d %d %d", first, res, allowed);
        pending = first - written_before[2];
        if (pending > pending_most) pending_most = pending;
        if (pending > MAX_PENDING)
          fail($sformatf("%0d REs of earlier sections unwritten at a header check", pending));
        section_first[sections_added]   = first;
        section_count[sections_added]   = res;
        section_allowed[sections_added] = allowed;
        section_check[sections_added]   = cycle - 2;
        section_free[sections_added]    = ready_percent == 100 && idle_percent == 0
                                          && cycle - calm_since > 64;
        sections_added++;
        if (sections_added - sections_done > 8000) $fatal(1, "too many sections in flight");
      end
    end
    events_seen++;
    last_progress = cycle;
  endtask

  // sample the outputs ahead of the coming clock edge
  task automatic sample();
    written_before[2] = written_before[1];
    written_before[1] = written_before[0];
    written_before[0] = writes_seen;
    taken = frm_valid && frm_ready;
    if (taken) last_progress = cycle;

    // Nothing may be taken or issued while the reset is asserted.
    if (!rst_n) begin
      if (frm_ready) fail("frame word ready during reset");
      if (xp_ready) fail("expander ready during reset");
      if (xp_valid != 2'b00 || re_valid != 2'b00 || ev_section || ev_sequence_gap)
        fail("output valid during reset");
      return;
    end

    // Outputs of a frame cut by a reset are not predicted.
    if (ignore_outputs) begin
      ignored += int'(re_valid[0]) + int'(re_valid[1]) + int'(ev_section) + int'(ev_sequence_gap);
      return;
    end

    if (xp_valid[1] && !xp_valid[0]) fail("expander lane 1 valid without lane 0");
    if (xp_valid == 2'b11 && xp_code[0].bank == xp_code[1].bank) fail("expander lanes share a bank");
    if (re_valid[1] && !re_valid[0]) fail("write lane 1 valid without lane 0");
    if (ev_re_written != re_valid) fail("written lanes differ from re_valid");
    if (re_valid == 2'b11 && re_write[0].bank == re_write[1].bank) fail("write lanes share a bank");
    for (int lane = 0; lane < 2; lane++) begin
      if (re_valid[lane]) begin
        if (!q_ready[re_write[lane].bank]) fail($sformatf("lane %0d written to a full queue", lane));
        check_write(lane, re_write[lane]);
        last_progress = cycle;
      end
    end

    if (ev_sequence_gap) begin
      check_event(1'b1, '0, '0);
      gaps_seen++;
    end
    if (ev_section) check_event(1'b0, ev_outcome, ev_reason);
  endtask

  // advance one clock cycle
  task automatic step();
    #1;
    sample();
    @(posedge clk);
    cycle++;
    #1;
    gain_step();
    for (int bank = 0; bank < 16; bank++) q_ready[bank] = $urandom_range(99) < ready_percent;
    if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) begin
        rst_n = 1'b1;
        $display("[%0d] reset released with a frame word waiting", cycle);
      end
    end
    if (cycle - last_progress > TIMEOUT) begin
      $display("FAIL: no progress for %0d cycles (events %0d, writes %0d)", TIMEOUT, events_seen, writes_seen);
      $fatal(1, "timeout");
    end
  endtask

  // wait until everything expected so far has come out
  task automatic drain(input int events, input int writes);
    last_progress = cycle;
    while (events_seen < events || writes_seen < writes) step();
    if (events_seen != events || writes_seen != writes)
      fail($sformatf("drain: %0d events and %0d writes, expected %0d and %0d",
                     events_seen, writes_seen, events, writes));
  endtask

  task automatic send_frame(input int length, input int words);
    logic [31:0] word;
    int          count;
    words_read = 0;
    for (int index = 0; index < words; index++) begin
      count = $fscanf(stimulus_file, "%h", word);
      words_read++;
      while (idle_percent != 0 && $urandom_range(99) < idle_percent) begin
        frm_valid = 1'b0;
        step();
      end
      frm_valid  = 1'b1;
      frm_data   = word;
      frm_first  = index == 0;
      frm_last   = index == words - 1;
      frm_length = 11'(length);
      last_progress = cycle;
      do begin
        step();
        if (abandon_after == 0) begin
          frm_valid = 1'b0;
          return;
        end
        if (abandon_after > 0) abandon_after--;
        if (taken && rate_on) begin
          if (!rate_started) rate_first = cycle;
          rate_started = 1'b1;
          rate_last = cycle;
        end
      end while (!taken);
      frm_valid = 1'b0;
      frm_data  = 'x;
    end
    if (rate_on) rate_bytes += longint'(length);
  endtask

  initial begin
    string       directory, command, text;
    int          count, length, words, events, writes, value;
    logic [31:0] gain [4];
    int          started, symbol, buffer, cutoff, near, far;
    int          frames;
    int          delay, hold;

    if (!$value$plusargs("cases=%s", directory)) directory = ".";
    stimulus_file = $fopen({directory, "/stimulus.txt"}, "r");
    events_file   = $fopen({directory, "/events.txt"}, "r");
    writes_file   = $fopen({directory, "/writes.txt"}, "r");
    if (stimulus_file == 0 || events_file == 0 || writes_file == 0) begin
      $display("FAIL: cannot open the case files in %s", directory);
      $fatal(1, "no case files");
    end
    $display("testbench: BLOCKS %0d PORT %0d cases %s", BLOCKS, PORT, directory);

    // release the reset
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    frames = 0;

    forever begin
      count = $fscanf(stimulus_file, "%s", command);
      if (count != 1) begin
        fail("stimulus ends without END");
        break;
      end

      if (command == "NOTE") begin
        count = $fscanf(stimulus_file, "%s", text);
        $display("[%0d] %s (frames %0d, events %0d, writes %0d, errors %0d)", cycle, text, frames,
                 events_seen, writes_seen, errors);

      end else if (command == "CTX") begin
        count = $fscanf(stimulus_file, "%d %d %d %d %d %d %d %d %h %h %h %h", events, writes, started,
                        symbol, buffer, cutoff, near, far, gain[0], gain[1], gain[2], gain[3]);
        drain(events, writes);
        ctx_started = started[0];
        ctx_symbol  = 9'(symbol);
        ctx_buffer  = 2'(buffer);
        ctx_cutoff  = cutoff[0];
        accept_near = near[0];
        accept_far  = far[0];
        for (int layer = 0; layer < 4; layer++) cfg_gain[layer] = gain[layer];

      end else if (command == "GAIN") begin
        count = $fscanf(stimulus_file, "%d %d %d %h %d %d", gain_events, gain_delay, gain_layer,
                        gain_value, gain_first, gain_end);
        gain_armed = 1'b1;

      end else if (command == "READY") begin
        count = $fscanf(stimulus_file, "%d", value);
        if (value == 100 && ready_percent != 100) calm_since = cycle;
        ready_percent = value;

      end else if (command == "IDLE") begin
        count = $fscanf(stimulus_file, "%d", value);
        if (value == 0 && idle_percent != 0) calm_since = cycle;
        idle_percent = value;

      end else if (command == "FRAME") begin
        count = $fscanf(stimulus_file, "%d %d", length, words);
        send_frame(length, words);
        frames++;

      end else if (command == "RESET") begin
        count = $fscanf(stimulus_file, "%d %d", events, writes);
        drain(events, writes);
        repeat (20) step();
        rst_n = 1'b0;
        repeat (3) step();
        rst_n = 1'b1;
        $display("[%0d] reset released", cycle);

      end else if (command == "MIDRESET") begin
        count = $fscanf(stimulus_file, "%d %d %d %d", events, writes, delay, hold);
        drain(events, writes);
        count = $fscanf(stimulus_file, "%s %d %d", command, length, words);
        ignore_outputs = 1'b1;
        ignored        = 0;
        abandon_after  = delay;
        send_frame(length, words);
        abandon_after  = -1;
        for (int index = words_read; index < words; index++) count = $fscanf(stimulus_file, "%h", value);
        rst_n = 1'b0;
        reset_hold = hold;
        ignore_outputs = 1'b0;
        $display("[%0d] reset after %0d cycles of a frame, %0d outputs of it not checked",
                 cycle, delay, ignored);

      end else if (command == "RATE") begin
        count = $fscanf(stimulus_file, "%d", rate_minimum);
        rate_on      = 1'b1;
        rate_started = 1'b0;
        rate_bytes   = 0;

      end else if (command == "RATE_END") begin
        rate_on = 1'b0;
        value = int'((rate_bytes * 100) / (rate_last - rate_first + 1));
        $display("[%0d] rate %0d.%02d bytes a cycle over %0d bytes (minimum %0d.%02d)", cycle,
                 value / 100, value % 100, rate_bytes, rate_minimum / 100, rate_minimum % 100);
        if (value < rate_minimum) fail("input rate below the minimum");

      end else if (command == "END") begin
        count = $fscanf(stimulus_file, "%d %d", events, writes);
        drain(events, writes);
        repeat (200) step();
        break;

      end else begin
        fail({"unknown stimulus command ", command});
        break;
      end
    end

    $display("frames %0d, events %0d (sequence gaps %0d), RE writes %0d, cycles %0d", frames, events_seen,
             gaps_seen, writes_seen, cycle);
    $display("at a header check at most %0d REs of earlier sections unwritten (limit %0d)",
             pending_most, MAX_PENDING);
    $display("header check to first write at most %0d cycles without stalls (limit %0d), %0d with stalls",
             latency_most_free, MAX_LATENCY, latency_most);
    $display("issue time checked on %0d sections without stalls", spans_checked);
    if (spans_checked == 0) fail("no section checked for its issue time");
    if (gain_armed) fail("a GAIN write never landed");
    $display("GAIN writes inside sections: %0d", gain_writes_done);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "mismatches");
    end
    $display("PASS");
    $finish;
  end

endmodule
