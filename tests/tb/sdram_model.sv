// SDR SDRAM model, 256 Mbit by 32

`timescale 1ps / 1fs

// The model sees the part's pins with CS# tied low and checks every command
// against the timing in clock cycles of the specification (CAS latency 3, tRCD 2,
// tRP 2, tRAS 5, tRC 7, tRFC 7, tWR 2, tMRD 2, tRRD 2), the clock (10 ns within
// 1 %), and setup (1.5 ns) and hold (0.8 ns) of every input at the rising edge.
// Bursts of eight start on a column that is a multiple of 8 while
// ALIGNED_BURSTS is 1.
//
// Power-up: at least INIT_CYCLES rising edges with CKE high and NOP, then
// PRECHARGE ALL, at least INIT_REFRESHES AUTO REFRESH and LOAD MODE with bank
// 0 and value 0x033 (burst 8, sequential, CAS latency 3). Any other command
// first, any other mode value, or CKE low afterwards is an error. Refresh:
// no more than REFRESH_MAX_NS between two AUTO REFRESH commands, from the
// first refresh of the power-up on, with no postponement.
//
// Read data of the word captured at edge n is driven from T_AC_NS after edge
// n-1 until T_OH_NS after edge n, and is unknown in between (random in a
// two-state simulator). DQM high at edge n-2 turns the lanes of that word off.
// Reading a byte that was never written is an error unless STRICT_UNWRITTEN
// is 0, so mask such words with DQM. In a four-state simulator, contention
// that lies wholly inside the unknown part of a word is not seen.
//
// Hold domain_reset high, no later than the reset request, while the design's
// sdram domain is in reset (board reset included). From its second edge CKE
// must be low with NOP. The model forgets every bank and stored word and
// expects a new power-up after the release.
//
// Testbench API
//   errors, error_count()       violations so far, each printed as
//                               "<NAME>: ERROR <kind> at <t> ns: <text>"
//   has_error(kind), count_of(kind)
//                               violations of one kind
//   kinds_seen()                the kinds seen, separated by spaces
//   ready()                     power-up sequence complete
//   peek(w), peek_written(w)    stored word and its written byte lanes at
//                               trace word address w (column w[8:0], bank
//                               w[10:9], row w[22:11])
//   peek_cell(bank, row, col)   the same by SDRAM address
//   written_words()             words with at least one byte written
//   report()                    one summary line
//
// Kinds: init, mode, reset_state, clock, cke, unknown, setup, hold,
// bank_state, tRCD, tRP, tRAS, tRAS_max, tRC, tRFC, tWR, tMRD, tRRD, refresh,
// burst_align, unwritten, write_data, contention.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off SYNCASYNCNET */
module sdram_model #(
  parameter int  INIT_CYCLES       = 20000,
  parameter int  INIT_REFRESHES    = 8,
  parameter bit  STRICT_UNWRITTEN  = 1'b1,
  parameter bit  ALIGNED_BURSTS    = 1'b1,
  parameter int  MAX_MESSAGES      = 20,
  parameter      NAME              = "sdram",
  parameter real CLOCK_NS          = 10.0,
  parameter real CLOCK_TOLERANCE   = 0.01,
  parameter real CLOCK_PHASE_MIN_NS = 2.5,
  parameter int  T_RCD             = 2,
  parameter int  T_RP              = 2,
  parameter int  T_RAS             = 5,
  parameter int  T_RC              = 7,
  parameter int  T_RFC             = 7,
  parameter int  T_WR              = 2,
  parameter int  T_MRD             = 2,
  parameter int  T_RRD             = 2,
  parameter real T_RAS_MAX_NS      = 100000.0,
  parameter real REFRESH_MAX_NS    = 7800.0,
  parameter real T_AC_NS           = 5.4,
  parameter real T_OH_NS           = 3.0,
  parameter real T_LZ_NS           = 1.0,
  parameter real T_HZ_NS           = 5.4,
  parameter real SETUP_NS          = 1.5,
  parameter real HOLD_NS           = 0.8
) (
  input  logic        sdram_clk,
  input  logic        sdram_cke,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [11:0] sdram_a,
  input  logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,
  input  logic        domain_reset
);

  localparam int BURST = 8;
  localparam int CAS_LATENCY = 3;
  localparam int PAGE_WORDS = 512;
  localparam int ROWS = 4096;
  localparam logic [11:0] MODE_VALUE = 12'h033;
  localparam int NEVER = -1000000;

  localparam logic [2:0] CMD_LOAD_MODE = 3'b000;
  localparam logic [2:0] CMD_REFRESH   = 3'b001;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_ACTIVE    = 3'b011;
  localparam logic [2:0] CMD_WRITE     = 3'b100;
  localparam logic [2:0] CMD_READ      = 3'b101;
  localparam logic [2:0] CMD_TERMINATE = 3'b110;
  localparam logic [2:0] CMD_NOP       = 3'b111;

  localparam int PHASE_WAIT    = 0;
  localparam int PHASE_REFRESH = 1;
  localparam int PHASE_READY   = 2;

  // results
  int      errors = 0;
  string   error_kinds[$];
  int      error_counts[$];
  int      activates = 0;
  int      reads = 0;
  int      writes = 0;
  int      refreshes = 0;
  int      precharges = 0;
  int      power_ups = 0;
  int      unwritten_bytes_read = 0;
  realtime longest_refresh_gap = 0;

  // simulator kind: an undriven variable is unknown only in a four-state simulator
  /* verilator lint_off UNDRIVEN */
  logic unconnected;
  /* verilator lint_on UNDRIVEN */
  bit   four_state;

  // power-up state
  int      phase;
  int      reset_edges = 0;
  bit      reset_reported = 1'b0;
  int      wait_cycles;
  int      init_refreshes;
  bit      cke_reported;

  // clock and pin history
  int      cycle = 0;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime last_command_change = -1.0;
  realtime last_data_change = -1.0;
  realtime last_drive_change = -1.0;
  bit      last_edge_wrote;
  string   hold_texts[$];
  event    hold_suspect;
  bit      cke_previous;
  logic [3:0] dqm_previous;

  // banks
  bit      bank_open [4];
  int      bank_row [4];
  int      active_cycle [4];
  realtime active_time [4];
  bit      ras_max_reported [4];
  int      precharge_cycle [4];
  bit      auto_pending [4];
  int      auto_cycle [4];
  int      last_write_cycle [4];
  int      last_refresh_cycle;
  int      last_mode_cycle;
  realtime last_refresh_time;
  bit      refresh_tracked;

  // burst on the data bus
  bit      burst_active;
  bit      burst_write;
  bit      burst_auto;
  int      burst_bank;
  int      burst_row;
  int      burst_column;
  int      burst_start;

  // read pipeline, one entry per output edge
  bit         pipe_valid [BURST];
  int         pipe_edge [BURST];
  bit  [31:0] pipe_data [BURST];
  bit  [3:0]  pipe_written [BURST];
  int         pipe_address [BURST];

  // sparse store, one page of 512 words per bank and row in use
  int         page_of [4 * ROWS];
  bit  [31:0] store_data [];
  bit  [3:0]  store_written [];
  int         pages_used;
  int         words_written;

  // output driver
  logic [31:0] dq_value = '0;
  logic [3:0]  dq_enable = '0;
  logic [31:0] previous_bus;
  logic [31:0] plan_data;
  logic [3:0]  plan_enable;
  int          drive_generation = 0;
  event        plan_ready;

  for (genvar lane = 0; lane < 4; lane++) begin : byte_lanes
    assign sdram_dq[8 * lane +: 8] = dq_enable[lane] ? dq_value[8 * lane +: 8] : 8'bz;
  end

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
      $display("%s: ERROR %s at %0.3f ns: %s", NAME, kind, $realtime / 1ns, text);
    else if (errors == MAX_MESSAGES + 1)
      $display("%s: further errors are counted, not printed", NAME);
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

  function automatic bit ready();
    return phase == PHASE_READY && domain_reset !== 1'b1;
  endfunction

  function automatic void report();
    $display("%s: %0d errors, %0d power-ups, %0d activates, %0d reads, %0d writes, %0d refreshes, longest refresh gap %0.1f ns, %0d words stored",
             NAME, errors, power_ups, activates, reads, writes, refreshes, longest_refresh_gap / 1ns,
             words_written);
  endfunction

  // Store

  function automatic int locate(input int bank, input int row, input int column, input bit allocate);
    int key;
    int base;
    key = bank * ROWS + row;
    if (page_of[key] < 0) begin
      if (!allocate) return -1;
      if ((pages_used + 1) * PAGE_WORDS > store_data.size()) begin
        store_data = new[store_data.size() * 2 + 64 * PAGE_WORDS](store_data);
        store_written = new[store_written.size() * 2 + 64 * PAGE_WORDS](store_written);
      end
      page_of[key] = pages_used;
      base = pages_used * PAGE_WORDS;
      for (int i = 0; i < PAGE_WORDS; i++) store_written[base + i] = '0;
      pages_used++;
    end
    return page_of[key] * PAGE_WORDS + column;
  endfunction

  function automatic bit [31:0] peek_cell(input int bank, input int row, input int column);
    int index;
    index = locate(bank, row, column, 1'b0);
    return index < 0 ? 32'h0 : store_data[index];
  endfunction

  function automatic bit [3:0] peek_cell_written(input int bank, input int row, input int column);
    int index;
    index = locate(bank, row, column, 1'b0);
    return index < 0 ? 4'h0 : store_written[index];
  endfunction

  function automatic bit [31:0] peek(input int unsigned word);
    return peek_cell(int'(word[10:9]), int'(word[22:11]), int'(word[8:0]));
  endfunction

  function automatic bit [3:0] peek_written(input int unsigned word);
    return peek_cell_written(int'(word[10:9]), int'(word[22:11]), int'(word[8:0]));
  endfunction

  function automatic int written_words();
    return words_written;
  endfunction

  // Forget the device state at a reset

  function automatic void restart();
    foreach (page_of[i]) page_of[i] = -1;
    pages_used = 0;
    words_written = 0;
    phase = PHASE_WAIT;
    wait_cycles = 0;
    init_refreshes = 0;
    cke_reported = 1'b0;
    cke_previous = 1'b0;
    dqm_previous = 4'hf;
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = 0;
      active_cycle[b] = NEVER;
      active_time[b] = 0;
      ras_max_reported[b] = 1'b0;
      precharge_cycle[b] = NEVER;
      auto_pending[b] = 1'b0;
      auto_cycle[b] = NEVER;
      last_write_cycle[b] = NEVER;
    end
    last_refresh_cycle = NEVER;
    last_mode_cycle = NEVER;
    last_refresh_time = 0;
    refresh_tracked = 1'b0;
    burst_active = 1'b0;
    for (int i = 0; i < BURST; i++) pipe_valid[i] = 1'b0;
    last_edge_wrote = 1'b0;
    drive_generation++;
    dq_enable = '0;
    last_drive_change = $realtime;
  endfunction

  initial begin
    four_state = $isunknown(unconnected);
    if (!(T_LZ_NS <= T_OH_NS && T_OH_NS <= T_AC_NS && T_OH_NS <= T_HZ_NS))
      $fatal(1, "%s: output times must satisfy T_LZ <= T_OH <= T_AC and T_OH <= T_HZ", NAME);
    restart();
    power_ups = 0;
  end

  always @(posedge domain_reset) begin
    restart();
  end

  // Invalid output data: unknown in a four-state simulator, random otherwise

  function automatic logic [31:0] invalid_word();
    return four_state ? 32'bx : 32'($urandom);
  endfunction

  function automatic logic [31:0] merge_lanes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] chosen);
    logic [31:0] result;
    result = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (chosen[lane]) result[8 * lane +: 8] = new_value[8 * lane +: 8];
    return result;
  endfunction

  // Compare the bus with what the model drives

  function automatic void check_contention(input string where);
    logic [7:0] driven;
    logic [7:0] seen;
    for (int lane = 0; lane < 4; lane++) begin
      driven = dq_value[8 * lane +: 8];
      seen = sdram_dq[8 * lane +: 8];
      if (dq_enable[lane] && !$isunknown(driven) && seen !== driven) begin
        fail("contention", $sformatf("byte lane %0d reads %h while the model drives %h (%s)",
                                     lane, seen, driven, where));
        return;
      end
    end
  endfunction

  // Bank and burst helpers

  function automatic int max_cycle(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic void truncate_burst(input int at);
    int bank;
    if (!burst_active || at - burst_start >= BURST) return;
    burst_active = 1'b0;
    bank = burst_bank;
    if (burst_auto)
      auto_cycle[bank] = max_cycle(burst_write ? at - 1 + T_WR : at, active_cycle[bank] + T_RAS);
  endfunction

  function automatic void check_after_refresh_and_mode(input string name);
    if (cycle - last_refresh_cycle < T_RFC)
      fail("tRFC", $sformatf("%s %0d cycles after AUTO REFRESH, %0d needed", name,
                             cycle - last_refresh_cycle, T_RFC));
    if (cycle - last_mode_cycle < T_MRD)
      fail("tMRD", $sformatf("%s %0d cycles after LOAD MODE, %0d needed", name,
                             cycle - last_mode_cycle, T_MRD));
  endfunction

  function automatic void check_all_idle(input string name);
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b])
        fail("bank_state", $sformatf("%s with bank %0d %s", name, b,
                                     auto_pending[b] ? "in auto precharge" : "open"));
      else if (cycle - precharge_cycle[b] < T_RP)
        fail("tRP", $sformatf("%s %0d cycles after the precharge of bank %0d, %0d needed", name,
                              cycle - precharge_cycle[b], b, T_RP));
    end
  endfunction

  // Commands

  function automatic bit pins_known(input logic [2:0] command, input logic [1:0] bank, input logic [11:0] address);
    case (command)
      CMD_REFRESH, CMD_TERMINATE: return 1'b1;
      CMD_PRECHARGE: return !$isunknown(address[10]) && (address[10] || !$isunknown(bank));
      default: return !$isunknown(bank) && !$isunknown(address);
    endcase
  endfunction

  function automatic void do_active(input int bank, input int row);
    if (bank_open[bank])
      fail("bank_state", $sformatf("ACTIVE to bank %0d, which has row %0d %s", bank, bank_row[bank],
                                   auto_pending[bank] ? "in auto precharge" : "open"));
    else if (cycle - precharge_cycle[bank] < T_RP)
      fail("tRP", $sformatf("ACTIVE to bank %0d %0d cycles after its precharge, %0d needed", bank,
                            cycle - precharge_cycle[bank], T_RP));
    if (cycle - active_cycle[bank] < T_RC)
      fail("tRC", $sformatf("ACTIVE to bank %0d %0d cycles after the previous one, %0d needed", bank,
                            cycle - active_cycle[bank], T_RC));
    for (int other = 0; other < 4; other++)
      if (other != bank && cycle - active_cycle[other] < T_RRD)
        fail("tRRD", $sformatf("ACTIVE to bank %0d %0d cycles after ACTIVE to bank %0d, %0d needed", bank,
                               cycle - active_cycle[other], other, T_RRD));
    bank_open[bank] = 1'b1;
    bank_row[bank] = row;
    active_cycle[bank] = cycle;
    active_time[bank] = $realtime;
    ras_max_reported[bank] = 1'b0;
    auto_pending[bank] = 1'b0;
    activates++;
  endfunction

  function automatic void do_access(input bit write, input int bank, input int column, input bit auto_precharge);
    string name;
    name = write ? "WRITE" : "READ";
    if (!bank_open[bank]) begin
      fail("bank_state", $sformatf("%s to idle bank %0d", name, bank));
      return;
    end
    if (auto_pending[bank]) begin
      fail("bank_state", $sformatf("%s to bank %0d during its auto precharge", name, bank));
      return;
    end
    if (cycle - active_cycle[bank] < T_RCD)
      fail("tRCD", $sformatf("%s to bank %0d %0d cycles after ACTIVE, %0d needed", name, bank,
                             cycle - active_cycle[bank], T_RCD));
    if (ALIGNED_BURSTS && column % BURST != 0)
      fail("burst_align", $sformatf("%s at column %0d, which is not aligned to a burst of eight", name, column));
    truncate_burst(cycle);
    burst_active = 1'b1;
    burst_write = write;
    burst_auto = auto_precharge;
    burst_bank = bank;
    burst_row = bank_row[bank];
    burst_column = column;
    burst_start = cycle;
    if (auto_precharge) begin
      auto_pending[bank] = 1'b1;
      auto_cycle[bank] = max_cycle(write ? cycle + BURST - 1 + T_WR : cycle + BURST, active_cycle[bank] + T_RAS);
    end
    if (write) writes++;
    else reads++;
  endfunction

  function automatic void do_precharge(input int bank, input bit all_banks, input logic [3:0] dqm);
    for (int b = 0; b < 4; b++) begin
      if (!(all_banks || b == bank)) continue;
      if (auto_pending[b]) begin
        fail("bank_state", $sformatf("PRECHARGE to bank %0d during its auto precharge", b));
        continue;
      end
      if (!bank_open[b]) continue;
      if (cycle - active_cycle[b] < T_RAS)
        fail("tRAS", $sformatf("PRECHARGE to bank %0d %0d cycles after ACTIVE, %0d needed", b,
                               cycle - active_cycle[b], T_RAS));
      if (burst_active && burst_write && burst_bank == b && cycle - burst_start < BURST) begin
        if (dqm !== 4'hf) last_write_cycle[b] = cycle;
        truncate_burst(cycle);
      end
      if (burst_active && !burst_write && burst_bank == b) truncate_burst(cycle);
      if (cycle - last_write_cycle[b] < T_WR)
        fail("tWR", $sformatf("PRECHARGE to bank %0d %0d cycles after write data, %0d needed", b,
                              cycle - last_write_cycle[b], T_WR));
      bank_open[b] = 1'b0;
      precharge_cycle[b] = cycle;
    end
    precharges++;
  endfunction

  function automatic void do_refresh();
    check_all_idle("AUTO REFRESH");
    if (refresh_tracked && $realtime - last_refresh_time > longest_refresh_gap)
      longest_refresh_gap = $realtime - last_refresh_time;
    last_refresh_time = $realtime;
    last_refresh_cycle = cycle;
    refresh_tracked = 1'b1;
    refreshes++;
  endfunction

  function automatic void do_load_mode(input logic [1:0] bank, input logic [11:0] value);
    check_all_idle("LOAD MODE");
    if (bank !== 2'b00 || value !== MODE_VALUE)
      fail("mode", $sformatf("LOAD MODE with bank %b and value %h, expected bank 00 and %h (burst 8, sequential, CAS latency 3)",
                             bank, value, MODE_VALUE));
    last_mode_cycle = cycle;
  endfunction

  // Clock edge

  always @(negedge sdram_clk) begin
    if (domain_reset !== 1'b1 && cke_previous && last_rise >= 0 && shorter($realtime - last_rise, CLOCK_PHASE_MIN_NS))
      fail("clock", $sformatf("sdram_clk high for %0.3f ns", ($realtime - last_rise) / 1ns));
    last_fall = $realtime;
    check_contention("falling clock edge");
  end

  always @(posedge sdram_clk) begin : clock_edge
    logic        cke;
    logic [2:0]  command;
    logic [1:0]  bank;
    logic [11:0] address;
    logic [3:0]  dqm;
    logic [31:0] data;
    logic [7:0]  lane_data;
    int          index;
    int          column;
    int          slot;
    logic [3:0]  lanes;
    logic [3:0]  written;
    realtime     period;

    cycle++;
    period = $realtime - last_rise;
    check_contention("rising clock edge");

    if (domain_reset === 1'b1) begin
      // expect CKE low and NOP from the second edge of the reset
      reset_edges++;
      if (reset_edges > 1 && !reset_reported && (sdram_cke !== 1'b0 || {sdram_ras_n, sdram_cas_n, sdram_we_n} !== CMD_NOP)) begin
        fail("reset_state", $sformatf("CKE %b and command %b during the sdram domain reset, CKE low and NOP expected",
                                      sdram_cke, {sdram_ras_n, sdram_cas_n, sdram_we_n}));
        reset_reported = 1'b1;
      end
      last_rise = $realtime;
      last_edge_wrote = 1'b0;
    end else begin
      reset_edges = 0;
      reset_reported = 1'b0;
      // Check the clock and the pin timing
      if (cke_previous && last_rise >= 0) begin
        if (shorter(period, CLOCK_NS * (1.0 - CLOCK_TOLERANCE)) || longer(period, CLOCK_NS * (1.0 + CLOCK_TOLERANCE)))
          fail("clock", $sformatf("sdram_clk period %0.3f ns, expected %0.3f ns", period / 1ns, CLOCK_NS));
        if (last_fall > last_rise && shorter($realtime - last_fall, CLOCK_PHASE_MIN_NS))
          fail("clock", $sformatf("sdram_clk low for %0.3f ns", ($realtime - last_fall) / 1ns));
      end
      if (last_rise >= 0 && shorter($realtime - last_command_change, SETUP_NS))
        fail("setup", $sformatf("command, address or DQM changed %0.3f ns before the clock edge, %0.1f ns needed",
                                ($realtime - last_command_change) / 1ns, SETUP_NS));
      last_rise = $realtime;
      last_edge_wrote = 1'b0;

      cke = sdram_cke;
      command = {sdram_ras_n, sdram_cas_n, sdram_we_n};
      bank = sdram_ba;
      address = sdram_a;
      dqm = sdram_dqm;

      // Finish auto precharges
      for (int b = 0; b < 4; b++)
        if (auto_pending[b] && cycle >= auto_cycle[b]) begin
          auto_pending[b] = 1'b0;
          bank_open[b] = 1'b0;
          precharge_cycle[b] = auto_cycle[b];
        end

      // Clock enable
      if ($isunknown(cke))
        fail("unknown", "sdram_cke is unknown");
      else if (cke == 1'b0 && phase != PHASE_WAIT && !cke_reported) begin
        fail("cke", "sdram_cke low after the power-up sequence (power-down and self refresh are not used)");
        cke_reported = 1'b1;
      end else if (cke == 1'b0 && phase == PHASE_WAIT && wait_cycles > 0 && !cke_reported) begin
        fail("init", $sformatf("sdram_cke fell after %0d cycles of the power-up wait", wait_cycles));
        cke_reported = 1'b1;
        wait_cycles = 0;
      end else if (cke == 1'b1)
        cke_reported = 1'b0;

      // Count the power-up wait
      if (phase == PHASE_WAIT && cke === 1'b1 && command === CMD_NOP) wait_cycles++;

      // Decode the command
      if ($isunknown(command)) begin
        if (cke_previous || cke !== 1'b0) fail("unknown", $sformatf("command pins RAS#, CAS#, WE# = %b", command));
      end else if (!cke_previous) begin
        if (command != CMD_NOP)
          fail("init", $sformatf("command %b while sdram_cke was low, NOP expected", command));
      end else if (command != CMD_NOP && !pins_known(command, bank, address)) begin
        fail("unknown", $sformatf("command %b with bank %b and address %b", command, bank, address));
      end else if (command != CMD_NOP) begin
        // power-up order
        if (phase == PHASE_WAIT) begin
          if (command == CMD_PRECHARGE && address[10]) begin
            if (wait_cycles < INIT_CYCLES)
              fail("init", $sformatf("PRECHARGE ALL after %0d cycles with CKE high and NOP, %0d needed",
                                     wait_cycles, INIT_CYCLES));
            phase = PHASE_REFRESH;
            init_refreshes = 0;
            power_ups++;
            for (int b = 0; b < 4; b++) precharge_cycle[b] = cycle;
          end else
            fail("init", $sformatf("command %b before the power-up wait and PRECHARGE ALL are complete", command));
        end else if (phase == PHASE_REFRESH) begin
          if (command == CMD_LOAD_MODE) begin
            if (init_refreshes < INIT_REFRESHES)
              fail("init", $sformatf("LOAD MODE after %0d AUTO REFRESH commands, %0d needed",
                                     init_refreshes, INIT_REFRESHES));
            phase = PHASE_READY;
          end else if (command == CMD_REFRESH)
            init_refreshes++;
          else if (command != CMD_PRECHARGE)
            fail("init", $sformatf("command %b before LOAD MODE completes the power-up sequence", command));
        end

        check_after_refresh_and_mode($sformatf("command %b", command));
        case (command)
          CMD_ACTIVE:    do_active(int'(bank), int'(address));
          CMD_READ:      do_access(1'b0, int'(bank), int'(address[8:0]), address[10]);
          CMD_WRITE:     do_access(1'b1, int'(bank), int'(address[8:0]), address[10]);
          CMD_PRECHARGE: do_precharge(int'(bank), address[10], dqm);
          CMD_REFRESH:   do_refresh();
          CMD_LOAD_MODE: do_load_mode(bank, address);
          CMD_TERMINATE: begin
            if (burst_active && burst_auto)
              fail("bank_state", "BURST TERMINATE of a burst with auto precharge");
            truncate_burst(cycle);
          end
          default: ;
        endcase
      end

      // Move data of the burst on the bus
      if (burst_active && cycle - burst_start >= BURST) burst_active = 1'b0;
      if (burst_active) begin
        column = (burst_column & ~(BURST - 1)) | ((burst_column + int'(cycle - burst_start)) & (BURST - 1));
        if (burst_write) begin
          lanes = ~dqm;
          if ($isunknown(dqm)) begin
            fail("unknown", $sformatf("DQM %b during write data", dqm));
            lanes = 4'h0;
          end
          if (dq_enable != 4'h0)
            fail("contention", "write data cycle while the model drives read data");
          if (lanes != 4'h0) begin
            data = sdram_dq;
            if (shorter($realtime - last_data_change, SETUP_NS))
              fail("setup", $sformatf("write data changed %0.3f ns before the clock edge, %0.1f ns needed",
                                      ($realtime - last_data_change) / 1ns, SETUP_NS));
            for (int lane = 0; lane < 4; lane++) begin
              lane_data = data[8 * lane +: 8];
              if (lanes[lane] && $isunknown(lane_data))
                fail("write_data", $sformatf("write data %h unknown in byte lane %0d", data, lane));
            end
            index = locate(burst_bank, burst_row, column, 1'b1);
            if (store_written[index] == 4'h0) words_written++;
            store_data[index] = merge_lanes(store_data[index], data, lanes);
            store_written[index] = store_written[index] | lanes;
            last_write_cycle[burst_bank] = cycle;
            last_edge_wrote = 1'b1;
          end
        end else begin
          slot = int'((cycle + CAS_LATENCY) % BURST);
          index = locate(burst_bank, burst_row, column, 1'b0);
          pipe_valid[slot] = 1'b1;
          pipe_edge[slot] = cycle + CAS_LATENCY;
          pipe_data[slot] = index < 0 ? 32'h0 : store_data[index];
          pipe_written[slot] = index < 0 ? 4'h0 : store_written[index];
          pipe_address[slot] = (burst_row << 11) | (burst_bank << 9) | column;
        end
        if (cycle - burst_start == BURST - 1) burst_active = 1'b0;
      end

      // Refresh interval and row open time
      if (refresh_tracked && longer($realtime - last_refresh_time, REFRESH_MAX_NS)) begin
        fail("refresh", $sformatf("no AUTO REFRESH for %0.1f ns, at most %0.1f ns allowed",
                                  ($realtime - last_refresh_time) / 1ns, REFRESH_MAX_NS));
        if ($realtime - last_refresh_time > longest_refresh_gap) longest_refresh_gap = $realtime - last_refresh_time;
        last_refresh_time = $realtime;
      end
      for (int b = 0; b < 4; b++)
        if (bank_open[b] && !ras_max_reported[b] && longer($realtime - active_time[b], T_RAS_MAX_NS)) begin
          fail("tRAS_max", $sformatf("bank %0d open for more than %0.0f ns", b, T_RAS_MAX_NS));
          ras_max_reported[b] = 1'b1;
        end

      // Plan the word for the next edge; DQM acts two cycles ahead on reads
      slot = int'((cycle + 1) % BURST);
      plan_enable = 4'h0;
      plan_data = '0;
      if (pipe_valid[slot] && pipe_edge[slot] == cycle + 1) begin
        pipe_valid[slot] = 1'b0;
        plan_data = invalid_word();
        if ($isunknown(dqm_previous)) begin
          fail("unknown", $sformatf("DQM %b two cycles before read data", dqm_previous));
          plan_enable = 4'hf;
        end else
          plan_enable = ~dqm_previous;
        written = pipe_written[slot];
        plan_data = merge_lanes(plan_data, pipe_data[slot], written);
        if ((plan_enable & ~written) != 4'h0) begin
          unwritten_bytes_read++;
          if (STRICT_UNWRITTEN)
            fail("unwritten", $sformatf("read of word %0d (bank %0d, row %0d, column %0d), byte lanes %b never written",
                                        pipe_address[slot], (pipe_address[slot] >> 9) & 3, pipe_address[slot] >> 11,
                                        pipe_address[slot] & 511, plan_enable & ~written));
        end
      end
      -> plan_ready;

      cke_previous = cke === 1'b1;
      dqm_previous = dqm;
    end
  end

  // Pin changes for setup and hold

  always @(sdram_cke or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a or sdram_dqm) begin
    last_command_change = $realtime;
    if (domain_reset !== 1'b1 && last_rise >= 0 && shorter($realtime - last_rise, HOLD_NS)) begin
      hold_texts.push_back($sformatf("command, address or DQM changed %0.3f ns after the clock edge, %0.1f ns needed",
                                     ($realtime - last_rise) / 1ns, HOLD_NS));
      -> hold_suspect;
    end
  end

  // A reset changes the pins at any time, and its notice may come later in
  // the same time step, so judge a hold violation a moment later
  always @(hold_suspect) begin : judge
    string text;
    #(1ps);
    while (hold_texts.size() > 0) begin
      text = hold_texts.pop_front();
      if (domain_reset !== 1'b1) fail("hold", text);
    end
  end

  always @(sdram_dq) begin : bus_change
    logic [3:0] changed;
    for (int lane = 0; lane < 4; lane++)
      changed[lane] = sdram_dq[8 * lane +: 8] !== previous_bus[8 * lane +: 8];
    previous_bus = sdram_dq;
    if ($realtime != last_drive_change) begin
      if (dq_enable == 4'h0) begin
        last_data_change = $realtime;
        if (domain_reset !== 1'b1 && last_edge_wrote && shorter($realtime - last_rise, HOLD_NS)) begin
          hold_texts.push_back($sformatf("write data changed %0.3f ns after the clock edge, %0.1f ns needed",
                                         ($realtime - last_rise) / 1ns, HOLD_NS));
          -> hold_suspect;
        end
      end else begin
        for (int lane = 0; lane < 4; lane++)
          if (dq_enable[lane] && changed[lane]) begin
            fail("contention", $sformatf("byte lane %0d changed to %h while the model drives it",
                                         lane, sdram_dq[8 * lane +: 8]));
            break;
          end
      end
    end
  end

  // Read data: old word until T_OH, invalid until T_AC, then the new word.
  // Lanes with no new word turn off at T_HZ.

  always @(plan_ready) begin : drive
    int          generation;
    logic [3:0]  old_enable;
    logic [3:0]  new_enable;
    logic [31:0] new_data;
    generation = drive_generation;
    old_enable = dq_enable;
    new_enable = plan_enable;
    new_data = plan_data;
    if (old_enable != 4'h0 || new_enable != 4'h0) begin
      #(T_LZ_NS * 1ns);
      if (generation == drive_generation && (new_enable & ~old_enable) != 4'h0) begin
        dq_value = merge_lanes(dq_value, invalid_word(), new_enable & ~old_enable);
        dq_enable = dq_enable | new_enable;
        last_drive_change = $realtime;
      end
      #((T_OH_NS - T_LZ_NS) * 1ns);
      if (generation == drive_generation) begin
        dq_value = invalid_word();
        last_drive_change = $realtime;
      end
      if (T_AC_NS <= T_HZ_NS) begin
        #((T_AC_NS - T_OH_NS) * 1ns);
        if (generation == drive_generation) begin
          dq_value = merge_lanes(dq_value, new_data, new_enable);
          last_drive_change = $realtime;
        end
        #((T_HZ_NS - T_AC_NS) * 1ns);
        if (generation == drive_generation) begin
          dq_enable = new_enable;
          last_drive_change = $realtime;
        end
      end else begin
        #((T_HZ_NS - T_OH_NS) * 1ns);
        if (generation == drive_generation) begin
          dq_enable = dq_enable & new_enable;
          last_drive_change = $realtime;
        end
        #((T_AC_NS - T_HZ_NS) * 1ns);
        if (generation == drive_generation) begin
          dq_value = merge_lanes(dq_value, new_data, new_enable);
          last_drive_change = $realtime;
        end
      end
    end
  end

  // Check the bus once the new word has settled
  always @(plan_ready) begin
    #((T_AC_NS > T_HZ_NS ? T_AC_NS : T_HZ_NS) * 1ns + 10ps);
    check_contention("read data");
  end

endmodule
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
