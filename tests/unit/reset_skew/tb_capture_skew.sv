// Trace capture core and sdram reset sweeps on the skewed netlist

`timescale 1ns/1ps

module tb_capture_skew;

  localparam real         SDRAM_HALF         = 5.0;
  localparam logic [31:0] SYMBOL_FIRST       = 32'h8000_0006;
  localparam int          STROBE_CYCLES      = 6;
  localparam int          LEAD_STROBES       = 8;
  localparam int          TAIL_STROBES       = 6;
  localparam int          CORE_RESET_CYCLES  = 8;
  localparam int          SDRAM_RESET_CYCLES = 64;
  localparam int          INIT_CYCLES        = 100;
  localparam int          WAIT_CYCLES        = 400;
  localparam int          RUN_TIMEOUT        = 10_000_000;

  // clocks, asynchronous to each other
`include "core_clock.svh"

  logic sdram_clk = 1'b0;

  always #SDRAM_HALF sdram_clk = !sdram_clk;

  // device under test
  logic            board_arst_n = 1'b0;
  logic            core_arst_n = 1'b0;
  logic            sdram_arst_n = 1'b0;
  logic [3:0]      ev_section = '0;
  logic [3:0][2:0] ev_outcome = '0;
  logic            strobe_taken = 1'b0;
  logic [7:0]      taken_count = '0;
  logic [8:0]      ctx_symbol = '0;
  logic            cfg_trace_enable = 1'b0;
  logic            mem_ready = 1'b0;
  logic            wr_request;
  logic [19:0]     wr_burst;
  logic [3:0]      wr_count;
  logic            wr_accept = 1'b0;
  logic            wr_pull = 1'b0;
  logic [31:0]     wr_data;
  logic            capture_request, ev_trace_record, ev_trace_dropped;
  logic            store_running, store_full, store_ready;
  logic [23:0]     store_words;
  logic            status_running, status_full, status_ready;
  logic [23:0]     status_words;

  trace_capture_unit dut (
    .board_arst_n(board_arst_n), .core_clk(core_clk), .core_arst_n(core_arst_n), .sdram_clk(sdram_clk), .sdram_arst_n(sdram_arst_n),
    .ev_section(ev_section), .ev_outcome(ev_outcome), .strobe_taken(strobe_taken), .taken_count(taken_count),
    .ctx_symbol(ctx_symbol), .cfg_trace_enable(cfg_trace_enable), .mem_ready(mem_ready),
    .wr_request(wr_request), .wr_burst(wr_burst), .wr_count(wr_count), .wr_accept(wr_accept),
    .wr_pull(wr_pull), .wr_data(wr_data), .capture_request(capture_request),
    .ev_trace_record(ev_trace_record), .ev_trace_dropped(ev_trace_dropped), .store_running(store_running),
    .store_full(store_full), .store_ready(store_ready), .store_words(store_words),
    .status_running(status_running), .status_full(status_full), .status_ready(status_ready),
    .status_words(status_words)
  );

`include "sweep.svh"

  // Records of every strobe given, six words each. Record n carries n in its
  // strobe count and symbol number, so that a record names its strobe.
  logic [31:0] record_words[$];
  int          next_record = 0;

  function automatic int record_number(input logic [31:0] word);
    return {word[8:0], word[31:24]};
  endfunction

  // SDRAM write port. A burst is accepted when the port has room for it and
  // pulled 3 to 10 cycles later, eight words in a row. Every word pulled is
  // checked against the record words at its address, from the record that
  // opens the run at word 0.
  int          sdram_cycle = 0;
  int          init_left = 0;
  int          next_accept = 0;
  int          gap_seed = 1;
  int          burst_address[$];
  int          burst_count[$];
  int          burst_ready[$];
  int          pull_address;
  int          pull_count;
  int          pull_index = 8;
  bit          run_open = 1'b0;
  int          run_words = 0;
  int          run_first = -1;
  int          first_allowed = -1;
  int          completed_words = 0;
  real         ready_fall_time = -1.0e12;

  function automatic int next_gap(input int largest);
    gap_seed = (gap_seed * 1103515245 + 12345) & 32'h7FFF_FFFF;
    return (gap_seed >> 16) % (largest + 1);
  endfunction

  task automatic take_word(input int address, input logic [31:0] word);
    int record;
    logic [31:0] expected;
    if (address == 0) begin
      run_open = 1'b1;
      run_words = 0;
      run_first = -1;
      completed_words = 0;
    end
    if (!run_open) begin
      report_error($sformatf("SDRAM word %0d written before word 0", address));
      return;
    end
    if (address != run_words) begin
      report_error($sformatf("SDRAM word %0d written after word %0d", address, run_words - 1));
      run_open = 1'b0;
      return;
    end
    run_words++;
    if (address == 1) begin
      run_first = record_number(word);
      if (run_first != first_allowed)
        report_error($sformatf("the capture starts at word 0 with the record of strobe %0d, expected strobe %0d",
                               run_first, first_allowed));
    end
    if (address == 0) expected = SYMBOL_FIRST;
    else begin
      record = run_first + address / 6;
      if (record >= next_record) begin
        report_error($sformatf("SDRAM word %0d (%08h) lies past the record of the last strobe", address, word));
        return;
      end
      expected = record_words[6 * record + address % 6];
    end
    if (word !== expected)
      report_error($sformatf("SDRAM word %0d is %08h, written was %08h (word %0d of the record of strobe %0d)",
                             address, word, expected, address % 6, run_first + address / 6));
  endtask

  always @(posedge sdram_clk) begin
    sdram_cycle++;
    if (!sdram_arst_n) begin
      init_left = INIT_CYCLES;
    end else begin
      if (init_left > 0) init_left--;
      mem_ready <= init_left == 0;

      // accept a burst
      wr_accept <= 1'b0;
      if (mem_ready && wr_request && burst_address.size() < 2 && sdram_cycle >= next_accept) begin
        wr_accept <= 1'b1;
        burst_address.push_back(8 * int'(wr_burst));
        burst_count.push_back(int'(wr_count));
        burst_ready.push_back(sdram_cycle + 3 + next_gap(7));
        next_accept = sdram_cycle + 2 + next_gap(6);
      end

      // pull the words of the oldest burst
      if (wr_pull) begin
        if (pull_index < pull_count) take_word(pull_address + pull_index, wr_data);
        pull_index++;
        if (pull_index == 8 && run_open) completed_words = run_words;
      end
      if (wr_pull && pull_index < 8) begin
        wr_pull <= 1'b1;
      end else if (burst_address.size() != 0 && sdram_cycle >= burst_ready[0]) begin
        wr_pull <= 1'b1;
        pull_address = burst_address.pop_front();
        pull_count = burst_count.pop_front();
        void'(burst_ready.pop_front());
        pull_index = 0;
      end else begin
        wr_pull <= 1'b0;
      end
    end
  end

  // An sdram reset stops the port at once and clears the SDRAM.
  always @(negedge sdram_arst_n) begin
    mem_ready = 1'b0;
    wr_accept = 1'b0;
    wr_pull = 1'b0;
    pull_index = 8;
    burst_address.delete();
    burst_count.delete();
    burst_ready.delete();
    run_open = 1'b0;
    ready_fall_time = $realtime;
  end

  // TRACE_STATUS bit 2 must fall this long after an sdram reset asserts:
  // the reset synchronizer and the status flip-flops, each up to 0.85 of a
  // core period late.
  localparam real STATUS_FALL = 4 * CORE_PERIOD;

  // Status as a flip-flop in core_clk samples it. The store counts its words
  // up by one from zero at the start of a capture, so a word count may only
  // rise to at most the words that the SDRAM holds, or return to zero. An
  // sdram reset clears the count and the running and ready bits.
  bit          checking = 1'b0;
  logic [23:0] last_store_words = '0;
  logic [23:0] last_status_words = '0;
  logic        last_request = 1'b0;
  logic        last_running = 1'b0;
  int          running_edges = 0;
  int          records = 0;
  int          drops = 0;

  task automatic check_words(input string name, input logic [23:0] words, inout logic [23:0] last);
    if (words != '0 && words < last)
      report_error($sformatf("%s went from %0d to %0d", name, last, words));
    else if (int'(words) > completed_words)
      report_error($sformatf("%s is %0d, and the SDRAM holds %0d words of the capture", name, words,
                             completed_words));
    else if (words != '0 && !run_open && $realtime - ready_fall_time > STATUS_FALL)
      report_error($sformatf("%s is %0d after the sdram reset", name, words));
    last = words;
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      check_words("store_words", store_words, last_store_words);
      check_words("status_words", status_words, last_status_words);
      if (store_full !== 1'b0 || status_full !== 1'b0)
        report_error($sformatf("full flag set (store %b, status %b) in a capture far from the capacity",
                               store_full, status_full));
      if ((store_ready !== 1'b0 || status_ready !== 1'b0) && !mem_ready && $realtime - ready_fall_time > STATUS_FALL)
        report_error($sformatf("TRACE_STATUS bit 2 set %0.3f ns after the SDRAM stopped being ready",
                               $realtime - ready_fall_time));
      if (store_running !== 1'b0 && !mem_ready && $realtime - ready_fall_time > STATUS_FALL)
        report_error($sformatf("TRACE_STATUS bit 0 set %0.3f ns after the sdram reset", $realtime - ready_fall_time));

      // A capture starts only in a cycle in which the store was seen
      // stopped, and TRACE_WORDS reads 0 until the store has started it.
      if (capture_request === 1'b1 && last_request === 1'b0) begin
        if (last_running) report_error("capture started while TRACE_STATUS bit 0 was set");
        running_edges = 0;
      end
      if (capture_request === 1'b1) begin
        if (running_edges == 0 && status_words !== '0)
          report_error($sformatf("TRACE_WORDS %0d before the store started the capture", status_words));
        if (status_running === 1'b1) running_edges++;
      end
    end
    last_request = capture_request;
    last_running = status_running;

    if (ev_trace_record === 1'b1) records++;
    if (ev_trace_dropped === 1'b1) drops++;
  end

  // The reset under test, asserted at the given time and held for the
  // given number of core cycles. A core reset clears the register block
  // and with it the enable.
  localparam int CORE_RESET = 0, SDRAM_RESET = 1;

  int   reset_kind;
  real  assert_time;
  bit   released;
  event reset_planned;

  always @(reset_planned) begin
    #(assert_time - $realtime);
    if (reset_kind == CORE_RESET) begin
      core_arst_n = 1'b0;
      cfg_trace_enable = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      #1.0 core_arst_n = 1'b1;
    end else begin
      sdram_arst_n = 1'b0;
      repeat (SDRAM_RESET_CYCLES) @(posedge core_clk);
      #1.0 sdram_arst_n = 1'b1;
    end
    released = 1'b1;
  end

  // Strobes every STROBE_CYCLES core cycles, with section decisions of
  // every port in the cycles between them and never in a strobe's cycle
  logic [15:0] accepted[4];
  logic [15:0] dropped[4];
  int          strobes = 0;

  task automatic clear_counts();
    foreach (accepted[p]) begin
      accepted[p] = '0;
      dropped[p] = '0;
    end
  endtask

  task automatic give_strobes(input int count, input int reset_offset = -1);
    repeat (count) begin
      @(negedge core_clk);
      strobe_taken = 1'b1;
      taken_count = 8'(next_record);
      ctx_symbol = 9'(next_record >> 8);
      if (reset_offset >= 0) begin
        assert_time = $realtime + CORE_LOW + reset_offset / 1000.0;
        -> reset_planned;
      end
      record_words.push_back(SYMBOL_FIRST);
      record_words.push_back({8'(next_record), 15'd0, 9'(next_record >> 8)});
      for (int p = 0; p < 4; p++) record_words.push_back({accepted[p], dropped[p]});
      next_record++;
      strobes++;
      clear_counts();

      // decisions, then a quiet cycle ahead of the next strobe
      repeat (STROBE_CYCLES - 2) begin
        @(negedge core_clk);
        strobe_taken = 1'b0;
        for (int p = 0; p < 4; p++) begin
          ev_section[p] = next_gap(2) != 0;
          ev_outcome[p] = next_gap(2) == 0 ? 3'd1 : 3'd0;
          if (ev_section[p] && ev_outcome[p] == 3'd0) accepted[p]++;
          if (ev_section[p] && ev_outcome[p] != 3'd0) dropped[p]++;
        end
      end
      @(negedge core_clk);
      strobe_taken = 1'b0;
      ev_section = '0;
    end
  endtask

  // Take the capture that has just started. Its first record is that of
  // the next strobe.
  task automatic take_capture(input string when);
    int cycles;
    cycles = 0;
    while (capture_request !== 1'b1 && cycles < WAIT_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    if (capture_request !== 1'b1) report_error($sformatf("capture never started %s", when));
    first_allowed = next_record;
    clear_counts();
    strobes = 0;
    records = 0;
    drops = 0;
    repeat (2) @(negedge core_clk);
  endtask

  task automatic start_capture(input string when);
    @(negedge core_clk);
    cfg_trace_enable = 1'b1;
    take_capture(when);
  endtask

  // Clear the enable, and with again set it two cycles later while the
  // store still drains, so that the next capture waits for the store. When
  // TRACE_STATUS bit 0 falls every record of the capture must be in the
  // SDRAM, in order.
  int complete = 0;

  task automatic stop_capture(input bit again);
    int cycles;
    repeat (4) @(negedge core_clk);
    cfg_trace_enable = 1'b0;
    repeat (2) @(negedge core_clk);
    if (again) cfg_trace_enable = 1'b1;
    cycles = 0;
    while ((capture_request !== 1'b0 || status_running !== 1'b0) && cycles < WAIT_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    if (capture_request !== 1'b0 || status_running !== 1'b0) begin
      report_error("capture never stopped");
      return;
    end
    if (run_first == first_allowed && run_words == 6 * (next_record - first_allowed)) complete++;
    else report_error($sformatf("the SDRAM holds %0d words from the record of strobe %0d, expected %0d from strobe %0d",
                                run_words, run_first, 6 * (next_record - first_allowed), first_allowed));
    if (records + drops != strobes)
      report_error($sformatf("%0d records and %0d dropped counted for %0d strobes", records, drops, strobes));
    if (again) take_capture("after the last one stopped");
  endtask

  // One sweep point: a capture, the reset offset ps after the edge of one
  // of its strobes, and a capture that runs to its end after the reset.
  int dropped_during_reset = 0;
  int core_points;
  int core_failed;

  task automatic sweep_point(input int offset);
    give_strobes(LEAD_STROBES);
    released = 1'b0;
    give_strobes(1, offset);

    if (reset_kind == CORE_RESET) begin
      // The enable is written again at once, and the capture starts once
      // the store has ended the one that the reset abandoned.
      wait (released);
      start_capture("after the core reset");
    end else begin
      // Records that begin until the SDRAM is ready again are dropped and
      // counted, and the capture restarts at word 0 with the next record.
      int drops_before;
      drops_before = drops;
      while (!released || !mem_ready) give_strobes(1);
      repeat (4) @(negedge core_clk);
      if (status_ready !== 1'b1) report_error("TRACE_STATUS bit 2 did not rise once the SDRAM was ready");
      repeat (2) @(negedge core_clk);
      first_allowed = next_record;
      if (drops - drops_before < SDRAM_RESET_CYCLES / STROBE_CYCLES)
        report_error($sformatf("%0d records dropped during the sdram reset, expected %0d or more",
                               drops - drops_before, SDRAM_RESET_CYCLES / STROBE_CYCLES));
      dropped_during_reset += drops - drops_before;
    end
    give_strobes(TAIL_STROBES);
    stop_capture(1'b1);
  endtask

  initial begin
    read_settings(0, 40000, 500);

    // board reset
    repeat (10) @(posedge core_clk);
    board_arst_n = 1'b1;
    sdram_arst_n = 1'b1;
    #1.0 core_arst_n = 1'b1;
    repeat (INIT_CYCLES) @(negedge core_clk);
    if (status_ready !== 1'b1) stop_run("TRACE_STATUS bit 2 did not rise after the board reset");
    checking = 1'b1;
    start_capture("after the board reset");

    reset_kind = CORE_RESET;
    sweep(CORE_PERIOD, "the core reset", "after a strobe");
    core_points = points;
    core_failed = failed;

    reset_kind = SDRAM_RESET;
    sweep(CORE_PERIOD, "the sdram reset", "after a strobe");
    give_strobes(TAIL_STROBES);
    stop_capture(1'b0);

    $display("%s: core reset %0d points, %0d failed, sdram reset %0d points, %0d failed", label, core_points,
             core_failed, points - core_points, failed - core_failed);
    finish_run($sformatf("%0d captures complete in the SDRAM, %0d records dropped during sdram resets", complete,
                         dropped_during_reset), complete == points + 1,
               "a capture after a reset did not reach the SDRAM whole");
  end

endmodule
