// SDRAM model self-test

`timescale 1ps / 1fs

// The testbench plays the controller as the specification has it: every pin leaves
// on the internal rising edge and sdram_clk is the inverted internal clock.
// +case=<name> selects one sequence. Each case names the outcome it expects:
// no error, a model error of one kind, or a read data mismatch seen by the
// testbench itself.
module tb_sdram_model;

  localparam int INIT = 100;
  localparam int T_RCD = 2;
  localparam int T_RP = 2;
  localparam int T_RFC = 7;
  localparam int T_WR = 2;
  localparam int T_MRD = 2;

  localparam logic [2:0] LOAD_MODE = 3'b000;
  localparam logic [2:0] REFRESH   = 3'b001;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] ACTIVE    = 3'b011;
  localparam logic [2:0] WRITE     = 3'b100;
  localparam logic [2:0] READ      = 3'b101;
  localparam logic [2:0] NOP       = 3'b111;

  string   case_name = "good";
  string   expected = "none";
  string   side_kind = "";
  realtime half_period = 5ns;
  realtime launch_delay = 0;
  realtime data_delay = 0;
  realtime capture_delay = 0;

  // pins
  logic        clk = 1'b0;
  wire         sdram_clk = ~clk;
  logic        cke = 1'b0;
  logic        cke_request = 1'b0;
  logic        ras_n = 1'b1;
  logic        cas_n = 1'b1;
  logic        we_n = 1'b1;
  logic [1:0]  ba = 2'b00;
  logic [11:0] a = 12'h000;
  logic [3:0]  dqm = 4'hf;
  logic [31:0] dq_out = '0;
  logic        dq_oe = 1'b0;
  logic        domain_reset = 1'b0;
  tri1  [31:0] dq;

  assign dq = dq_oe ? dq_out : 32'bz;

  sdram_model #(.INIT_CYCLES(INIT)) u_model (
    .sdram_clk    (sdram_clk),
    .sdram_cke    (cke),
    .sdram_ras_n  (ras_n),
    .sdram_cas_n  (cas_n),
    .sdram_we_n   (we_n),
    .sdram_ba     (ba),
    .sdram_a      (a),
    .sdram_dqm    (dqm),
    .sdram_dq     (dq),
    .domain_reset (domain_reset)
  );

  // Expected contents for the rows in use: bank b keeps row slot row % 8
  bit [31:0] shadow [4 * 8 * 512];

  function automatic int shadow_index(input int bank, input int row, input int column);
    return (bank * 8 + row % 8) * 512 + column;
  endfunction

  function automatic bit [31:0] pattern(input int bank, input int row, input int column);
    return (32'(bank) * 32'h9E3779B1) ^ (32'(row) * 32'h85EBCA6B) ^ (32'(column) * 32'hC2B2AE35) ^ 32'h5A5A0F0F;
  endfunction

  // Read masks by edge and read data expected by edge
  logic [3:0] read_mask [64];
  int         read_mask_edge [64];
  int         expect_edge[$];
  bit [31:0]  expect_value[$];
  bit [3:0]   expect_lanes[$];
  int         pin_edges = 0;
  int         last_sample_edge = 0;
  int         words_checked = 0;
  int         mismatches = 0;

  // Clock
  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (case_name == "clock_period") half_period = 4.5ns;
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

  // Capture read data at the SDRAM clock edge, as a controller using the
  // falling internal edge does
  always @(posedge sdram_clk) begin : capture
    logic [31:0] seen;
    bit   [31:0] value;
    bit   [3:0]  lanes;
    logic [7:0]  wanted;
    pin_edges++;
    if (capture_delay > 0) #(capture_delay);
    seen = dq;
    while (expect_edge.size() > 0 && expect_edge[0] <= pin_edges) begin
      value = expect_value.pop_front();
      lanes = expect_lanes.pop_front();
      if (expect_edge.pop_front() < pin_edges) begin
        $display("tb_sdram: missed the expected word before edge %0d", pin_edges);
        mismatches++;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          wanted = lanes[lane] ? value[8 * lane +: 8] : 8'hff;
          if (seen[8 * lane +: 8] !== wanted) begin
            if (mismatches < 10)
              $display("tb_sdram: edge %0d lane %0d read %h, expected %h", pin_edges, lane, seen[8 * lane +: 8], wanted);
            mismatches++;
          end
        end
        words_checked++;
      end
    end
  end

  // One controller cycle: pins change on the internal rising edge

  task automatic step(input logic [2:0] command, input int bank, input int address,
                      input bit write, input logic [31:0] data, input logic [3:0] write_mask);
    int sample_edge;
    @(posedge clk);
    if (launch_delay > 0) #(launch_delay);
    sample_edge = pin_edges + 1;
    last_sample_edge = sample_edge;
    cke = cke_request;
    {ras_n, cas_n, we_n} = command;
    ba = 2'(bank);
    a = 12'(address);
    if (write)
      dqm = write_mask;
    else if (read_mask_edge[sample_edge % 64] == sample_edge)
      dqm = read_mask[sample_edge % 64];
    else
      dqm = 4'h0;
    if (write) begin
      if (data_delay > 0) #(data_delay);
      dq_out = data;
      dq_oe = 1'b1;
    end else
      dq_oe = 1'b0;
  endtask

  task automatic command(input logic [2:0] code, input int bank, input int address);
    step(code, bank, address, 1'b0, 32'h0, 4'h0);
  endtask

  task automatic nop(input int count);
    for (int i = 0; i < count; i++) command(NOP, 0, 0);
  endtask

  task automatic refresh();
    command(REFRESH, 0, 0);
    nop(T_RFC - 1);
  endtask

  task automatic power_up(input int wait_cycles, input int refreshes, input logic [11:0] mode);
    cke_request = 1'b0;
    nop(5);
    cke_request = 1'b1;
    nop(wait_cycles);
    command(PRECHARGE, 0, 12'h400);
    nop(T_RP - 1);
    for (int i = 0; i < refreshes; i++) refresh();
    command(LOAD_MODE, 0, int'(mode));
    nop(T_MRD - 1);
  endtask

  // Burst of eight with DQM per word (mask bits 4i+3:4i for word i)

  task automatic write_words(input int bank, input int row, input int column, input bit auto_precharge,
                             input logic [31:0] masks);
    int index;
    for (int i = 0; i < 8; i++) begin
      index = shadow_index(bank, row, column + i);
      step(i == 0 ? WRITE : NOP, bank, i == 0 ? (int'(auto_precharge) << 10) | column : 0, 1'b1,
           pattern(bank, row, column + i), masks[4 * i +: 4]);
      for (int lane = 0; lane < 4; lane++)
        if (!masks[4 * i + lane]) begin
          shadow[index][8 * lane +: 8] = 8'(pattern(bank, row, column + i) >> (8 * lane));
        end
    end
  endtask

  task automatic read_words(input int bank, input int row, input int column, input bit auto_precharge,
                            input logic [31:0] masks);
    int read_edge;
    int index;
    command(READ, bank, (int'(auto_precharge) << 10) | column);
    read_edge = last_sample_edge;
    for (int i = 0; i < 8; i++) begin
      read_mask[(read_edge + 1 + i) % 64] = masks[4 * i +: 4];
      read_mask_edge[(read_edge + 1 + i) % 64] = read_edge + 1 + i;
      index = shadow_index(bank, row, column + i);
      expect_edge.push_back(read_edge + 3 + i);
      expect_value.push_back(shadow[index]);
      expect_lanes.push_back(~masks[4 * i +: 4]);
    end
  endtask

  task automatic write_burst(input int bank, input int row, input int column, input bit auto_precharge,
                             input logic [31:0] masks);
    command(ACTIVE, bank, row);
    nop(T_RCD - 1);
    write_words(bank, row, column, auto_precharge, masks);
    if (auto_precharge)
      nop(T_WR + T_RP);
    else begin
      nop(T_WR - 1);
      command(PRECHARGE, bank, 0);
      nop(T_RP - 1);
    end
  endtask

  // The next command after a read burst comes 12 cycles after READ, so that
  // a WRITE finds the data bus released
  task automatic read_burst(input int bank, input int row, input int column, input bit auto_precharge,
                            input logic [31:0] masks);
    command(ACTIVE, bank, row);
    nop(T_RCD - 1);
    read_words(bank, row, column, auto_precharge, masks);
    nop(7);
    if (auto_precharge)
      nop(4);
    else begin
      command(PRECHARGE, bank, 0);
      nop(3);
    end
  endtask

  function automatic int trace_address(input int bank, input int row, input int column);
    return (row << 11) | (bank << 9) | column;
  endfunction

  // Sequences

  task automatic good_sequence();
    power_up(INIT, 8, 12'h033);
    if (!u_model.ready()) begin
      $display("tb_sdram: model not ready after the power-up sequence");
      mismatches++;
    end
    write_burst(0, 0, 0, 1'b0, 32'h0);
    write_burst(1, 5, 8, 1'b1, 32'h0);
    write_burst(2, 4095, 504, 1'b0, 32'hFF_A0_0000);

    // interleaved writes in two open banks, then PRECHARGE ALL
    command(ACTIVE, 3, 7);
    nop(1);
    command(ACTIVE, 0, 1);
    write_words(3, 7, 16, 1'b0, 32'h0);
    write_words(0, 1, 24, 1'b0, 32'h0);
    nop(T_WR - 1);
    command(PRECHARGE, 0, 12'h400);
    nop(T_RP - 1);
    refresh();

    read_burst(0, 0, 0, 1'b0, 32'h0);
    read_burst(1, 5, 8, 1'b1, 32'h0);
    read_burst(2, 4095, 504, 1'b0, 32'hFF_A0_0000);

    // back-to-back reads from two open banks
    command(ACTIVE, 3, 7);
    nop(1);
    command(ACTIVE, 0, 1);
    read_words(3, 7, 16, 1'b0, 32'h0);
    nop(7);
    read_words(0, 1, 24, 1'b0, 32'h0);
    nop(7);
    command(PRECHARGE, 0, 12'h400);
    nop(3);

    // write after read in one row, then read the new words back at once
    command(ACTIVE, 1, 5);
    nop(1);
    read_words(1, 5, 8, 1'b0, 32'h0);
    nop(11);
    write_words(1, 5, 32, 1'b0, 32'h0);
    read_words(1, 5, 32, 1'b0, 32'h0);
    nop(7);
    command(PRECHARGE, 1, 0);
    nop(3);

    // refresh at 7.6 us intervals
    refresh();
    for (int i = 0; i < 3; i++) begin
      nop(760 - T_RFC);
      refresh();
    end

    // store seen through the testbench API
    for (int i = 0; i < 8; i++) begin
      if (u_model.peek(trace_address(0, 0, i)) != pattern(0, 0, i) || u_model.peek_written(trace_address(0, 0, i)) != 4'hf) begin
        $display("tb_sdram: peek of word %0d wrong", i);
        mismatches++;
      end
    end
    if (u_model.peek_written(trace_address(2, 4095, 509)) != 4'b0101 || u_model.peek_written(trace_address(2, 4095, 510)) != 4'h0 ||
        u_model.written_words() != 46) begin
      $display("tb_sdram: written lanes or word count wrong (%0d words)", u_model.written_words());
      mismatches++;
    end

    // domain reset 0.3 ns after a clock edge, pins first, then a second power-up
    @(posedge sdram_clk);
    #(0.3ns);
    cke = 1'b0;
    cke_request = 1'b0;
    #0;
    domain_reset = 1'b1;
    #(200ns);
    domain_reset = 1'b0;
    if (u_model.written_words() != 0 || u_model.ready()) begin
      $display("tb_sdram: store or state survived the domain reset");
      mismatches++;
    end
    power_up(INIT, 8, 12'h033);
    write_burst(0, 0, 0, 1'b0, 32'h0);
    read_burst(0, 0, 0, 1'b0, 32'h0);
  endtask

  task automatic run_case();
    if (case_name == "good")
      good_sequence();
    else if (case_name == "wrong_phase") begin
      expected = "mismatch";
      capture_delay = 5ns;
      power_up(INIT, 8, 12'h033);
      write_burst(0, 0, 0, 1'b0, 32'h0);
      read_burst(0, 0, 0, 1'b0, 32'h0);
    end else if (case_name == "early_active") begin
      expected = "init";
      cke_request = 1'b1;
      nop(10);
      command(ACTIVE, 0, 0);
      nop(5);
    end else if (case_name == "short_wait") begin
      expected = "init";
      power_up(INIT - 1, 8, 12'h033);
    end else if (case_name == "few_refreshes") begin
      expected = "init";
      power_up(INIT, 7, 12'h033);
    end else if (case_name == "bad_mode") begin
      expected = "mode";
      power_up(INIT, 8, 12'h032);
    end else if (case_name == "cke_low") begin
      expected = "cke";
      power_up(INIT, 8, 12'h033);
      cke_request = 1'b0;
      nop(3);
      cke_request = 1'b1;
      nop(3);
    end else if (case_name == "t_rcd") begin
      expected = "tRCD";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 0, 0);
      write_words(0, 0, 0, 1'b1, 32'h0);
      nop(6);
    end else if (case_name == "t_rp") begin
      expected = "tRP";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 0, 0);
      nop(5);
      command(PRECHARGE, 0, 0);
      command(ACTIVE, 0, 1);
      nop(6);
    end else if (case_name == "t_ras") begin
      expected = "tRAS";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 0, 0);
      nop(3);
      command(PRECHARGE, 0, 0);
      nop(3);
    end else if (case_name == "t_rc") begin
      expected = "tRC";
      side_kind = "tRP";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 2, 0);
      nop(4);
      command(PRECHARGE, 2, 0);
      command(ACTIVE, 2, 3);
      nop(6);
    end else if (case_name == "t_rfc") begin
      expected = "tRFC";
      power_up(INIT, 8, 12'h033);
      command(REFRESH, 0, 0);
      nop(2);
      command(ACTIVE, 0, 0);
      nop(6);
    end else if (case_name == "t_wr") begin
      expected = "tWR";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 0, 0);
      nop(1);
      write_words(0, 0, 0, 1'b0, 32'h0);
      command(PRECHARGE, 0, 0);
      nop(3);
    end else if (case_name == "t_mrd") begin
      expected = "tMRD";
      power_up(INIT, 8, 12'h033);
      command(LOAD_MODE, 0, 12'h033);
      command(ACTIVE, 0, 0);
      nop(6);
    end else if (case_name == "t_rrd") begin
      expected = "tRRD";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 0, 0);
      command(ACTIVE, 1, 0);
      nop(6);
    end else if (case_name == "t_ras_max") begin
      expected = "tRAS_max";
      side_kind = "refresh";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 0, 0);
      nop(10010);
    end else if (case_name == "refresh_missed") begin
      expected = "refresh";
      power_up(INIT, 8, 12'h033);
      nop(790);
      refresh();
    end else if (case_name == "read_idle_bank") begin
      expected = "bank_state";
      power_up(INIT, 8, 12'h033);
      command(READ, 1, 0);
      nop(6);
    end else if (case_name == "active_open_bank") begin
      expected = "bank_state";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 1, 0);
      nop(7);
      command(ACTIVE, 1, 2);
      nop(6);
    end else if (case_name == "refresh_open_bank") begin
      expected = "bank_state";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 3, 0);
      nop(7);
      command(REFRESH, 0, 0);
      nop(6);
    end else if (case_name == "unwritten_read") begin
      expected = "unwritten";
      power_up(INIT, 8, 12'h033);
      write_burst(0, 0, 0, 1'b0, 32'hF000_0000);
      read_burst(0, 0, 0, 1'b0, 32'h0);
    end else if (case_name == "unaligned") begin
      expected = "burst_align";
      power_up(INIT, 8, 12'h033);
      write_burst(0, 0, 4, 1'b0, 32'h0);
    end else if (case_name == "contention") begin
      expected = "contention";
      power_up(INIT, 8, 12'h033);
      write_burst(0, 0, 0, 1'b0, 32'h0);
      command(ACTIVE, 0, 0);
      nop(1);
      read_words(0, 0, 0, 1'b0, 32'h0);
      nop(3);
      step(NOP, 0, 0, 1'b1, 32'hFFFF_FFFF, 4'h0);
      nop(8);
    end else if (case_name == "write_after_read") begin
      expected = "contention";
      power_up(INIT, 8, 12'h033);
      write_burst(0, 0, 0, 1'b0, 32'h0);
      command(ACTIVE, 0, 0);
      nop(1);
      read_words(0, 0, 0, 1'b0, 32'h0);
      nop(10);
      write_words(0, 0, 8, 1'b0, 32'h0);
      nop(4);
    end else if (case_name == "write_during_read") begin
      // the clash leaves the write data unknown in a four-state simulator
      expected = "contention";
      side_kind = "write_data";
      power_up(INIT, 8, 12'h033);
      write_burst(0, 0, 0, 1'b0, 32'h0);
      command(ACTIVE, 0, 0);
      nop(1);
      read_words(0, 0, 0, 1'b0, 32'h0);
      nop(7);
      write_words(0, 0, 8, 1'b0, 32'h0);
      nop(4);
    end else if (case_name == "unknown_write") begin
      expected = "write_data";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 0, 0);
      nop(1);
      step(WRITE, 0, 0, 1'b1, 32'bx, 4'h0);
      nop(10);
    end else if (case_name == "setup_command") begin
      expected = "setup";
      power_up(INIT, 8, 12'h033);
      launch_delay = 4ns;
      command(ACTIVE, 0, 0);
      nop(6);
    end else if (case_name == "hold_command") begin
      expected = "hold";
      power_up(INIT, 8, 12'h033);
      launch_delay = 5.3ns;
      command(ACTIVE, 0, 0);
      nop(6);
    end else if (case_name == "setup_data") begin
      expected = "setup";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 0, 0);
      nop(1);
      data_delay = 4ns;
      write_words(0, 0, 0, 1'b0, 32'h0);
      data_delay = 0;
      nop(4);
    end else if (case_name == "hold_data") begin
      expected = "hold";
      power_up(INIT, 8, 12'h033);
      command(ACTIVE, 0, 0);
      nop(1);
      data_delay = 5.3ns;
      write_words(0, 0, 0, 1'b0, 32'h0);
      data_delay = 0;
      nop(4);
    end else if (case_name == "clock_period") begin
      expected = "clock";
      power_up(INIT, 8, 12'h033);
    end else if (case_name == "reset_then_read") begin
      expected = "unwritten";
      power_up(INIT, 8, 12'h033);
      write_burst(0, 0, 0, 1'b0, 32'h0);
      domain_reset = 1'b1;
      cke = 1'b0;
      cke_request = 1'b0;
      #(100ns);
      domain_reset = 1'b0;
      power_up(INIT, 8, 12'h033);
      read_burst(0, 0, 0, 1'b0, 32'h0);
    end else if (case_name == "reset_cke_high") begin
      expected = "reset_state";
      power_up(INIT, 8, 12'h033);
      domain_reset = 1'b1;
      nop(4);
      domain_reset = 1'b0;
    end else if (case_name == "reset_then_active") begin
      expected = "init";
      power_up(INIT, 8, 12'h033);
      domain_reset = 1'b1;
      cke = 1'b0;
      cke_request = 1'b0;
      #(100ns);
      domain_reset = 1'b0;
      cke_request = 1'b1;
      nop(3);
      command(ACTIVE, 0, 0);
      nop(6);
    end else begin
      $display("tb_sdram: FAIL unknown case %s", case_name);
      $finish;
    end
  endtask

  initial begin : main
    bit passed;
    int explained;
    for (int i = 0; i < 64; i++) read_mask_edge[i] = -1;
    void'($value$plusargs("case=%s", case_name));
    run_case();
    nop(12);

    // the expected kind must be seen, and every other error must be of an allowed kind
    explained = u_model.count_of(expected) + u_model.count_of(side_kind);
    if (expected == "none")
      passed = u_model.errors == 0 && mismatches == 0 && expect_edge.size() == 0 && words_checked > 0;
    else if (expected == "mismatch")
      passed = u_model.errors == 0 && mismatches > 0;
    else
      passed = u_model.has_error(expected) && explained == u_model.errors;
    u_model.report();
    $display("tb_sdram: %s %s: expected %s, model errors %0d (%s), %0d words checked, %0d mismatches",
             passed ? "PASS" : "FAIL", case_name, expected, u_model.errors, u_model.kinds_seen(), words_checked,
             mismatches);
    $finish;
  end

endmodule
