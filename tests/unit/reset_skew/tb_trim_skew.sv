// Lane trim core reset sweep on the skewed netlist

`timescale 1ns/1ps

module tb_trim_skew;

  localparam int  PAIRS           = 14;
  localparam int  BASE_CODE       = 64;
  localparam int  TEST_MODE       = 3;
  localparam real SCLK_HIGH       = 3.333;
  localparam real SCLK_LOW        = 3.334;
  localparam int  RESET_CYCLES    = 8;
  localparam int  SETTLE_CYCLES   = 6;
  localparam int  MOVE_TIMEOUT    = 200;
  localparam int  RUN_TIMEOUT     = 100_000_000;

  // The register block marks the bus invalid after a core reset until it has
  // taken the cells' codes, at most 24 core cycles after the release.
  localparam int  REGISTER_CYCLES = 24;

  // clocks, asynchronous to each other
`include "core_reset.svh"

  logic lvds_sclk = 1'b0;

  always begin
    #SCLK_LOW lvds_sclk = 1'b1;
    #SCLK_HIGH lvds_sclk = 1'b0;
  end

  // device under test
  logic                  lvds_por_n = 1'b0;
  logic                  cfg_valid = 1'b0;
  logic [1:0]            cfg_mode = '0;
  logic [PAIRS-1:0][6:0] cfg_codes = '0;
  logic [1:0]            applied_mode = '0;
  logic                  moves_open = 1'b0;
  logic [1:0]            mode_request;
  logic [PAIRS-1:0][6:0] cell_code;
  logic [PAIRS-1:0][6:0] cell_reached = {PAIRS{7'(BASE_CODE)}};

  lane_trim dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_valid(cfg_valid), .cfg_mode(cfg_mode),
    .cfg_codes(cfg_codes), .lvds_sclk(lvds_sclk), .lvds_por_n(lvds_por_n), .applied_mode(applied_mode),
    .moves_open(moves_open), .mode_request(mode_request), .cell_code(cell_code),
    .cell_reached(cell_reached)
  );

  // Two sets of codes. Each code of one set has exactly the bits of 0 to 5
  // that the other lacks, so a code with some bits cleared is neither of
  // them, nor the base code, nor zero.
  function automatic logic [6:0] set_code(input int set, input int pair);
    logic [5:0] code;
    code = 6'(1 + (23 * pair + 5) % 62);
    return {1'b0, set == 0 ? code : ~code};
  endfunction

  function automatic logic [PAIRS-1:0][6:0] set_codes(input int set);
    logic [PAIRS-1:0][6:0] codes;
    for (int pair = 0; pair < PAIRS; pair++) codes[pair] = set_code(set, pair);
    return codes;
  endfunction

  // framer, applying each requested mode a cycle later and opening the moves a cycle after that
  always @(posedge lvds_sclk) begin
    applied_mode <= mode_request;
    moves_open   <= applied_mode != 2'd0;
  end

  // cells, reaching each code SETTLE_CYCLES cycles after it is given
  logic [6:0] cell_target[PAIRS];
  int         cell_age[PAIRS];

  initial foreach (cell_target[pair]) cell_target[pair] = 7'(BASE_CODE);

  always @(posedge lvds_sclk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (cell_code[pair] !== cell_target[pair]) begin
        cell_target[pair] = cell_code[pair];
        cell_age[pair] = 0;
      end else if (cell_age[pair] < SETTLE_CYCLES) begin
        cell_age[pair]++;
      end else begin
        cell_reached[pair] <= cell_target[pair];
      end
    end
  end

`include "sweep.svh"

  // Check at every edge that each pair holds a code that was written and the
  // mode is the one written, as the flip-flops behind them would sample.
  bit checking = 1'b0;
  bit mode_taken = 1'b0;

  always @(posedge lvds_sclk) begin
    if (checking) begin
      for (int pair = 0; pair < PAIRS; pair++)
        if (cell_code[pair] !== 7'(BASE_CODE) && cell_code[pair] !== set_code(0, pair) &&
            cell_code[pair] !== set_code(1, pair))
          report_error($sformatf("pair %0d given code %0d (%b), written were %0d and %0d", pair, cell_code[pair],
                                 cell_code[pair], set_code(0, pair), set_code(1, pair)));
      if (mode_request === 2'(TEST_MODE)) mode_taken = 1'b1;
      else if (mode_taken || mode_request !== 2'd0)
        report_error($sformatf("mode request %0d, written was %0d", mode_request, TEST_MODE));
    end
  end

  // clear the register block with the core reset
  always @(negedge core_rst_n) cfg_valid = 1'b0;

  // Wait until every pair has reached the given set.
  task automatic wait_for_set(input int set, input string when);
    int cycles;
    cycles = 0;
    while (cell_reached !== set_codes(set) && cycles < MOVE_TIMEOUT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cell_reached !== set_codes(set))
      report_error($sformatf("the cells never reached the set written %s", when));
  endtask

  // One sweep point: the cells at one set, the other set written at a core
  // edge, a core reset offset ps later, and the other set written again
  // after the release.
  int held_set = 0;
  int applied = 0;
  int dropped = 0;

  task automatic sweep_point(input int offset);
    int new_set;
    new_set = 1 - held_set;
    @(negedge core_clk);
    cfg_codes = set_codes(new_set);
    plan_reset($realtime + offset / 1000.0);
    wait (released);
    repeat (REGISTER_CYCLES) @(negedge core_clk);

    // the load either landed whole before the reset or not at all
    if (cell_code === set_codes(new_set)) applied++;
    else if (cell_code === set_codes(held_set)) dropped++;
    else report_error("after the reset the cells hold neither set whole");

    cfg_valid = 1'b1;
    wait_for_set(new_set, "after the reset");
    held_set = new_set;
    repeat (4) @(negedge core_clk);
  endtask

  initial begin
    read_settings(0, 240000, 500);

    // power-on reset, then the first set
    repeat (10) @(posedge core_clk);
    lvds_por_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #1.0 core_rst_n = 1'b1;
    checking = 1'b1;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_mode = 2'(TEST_MODE);
    cfg_codes = set_codes(held_set);
    wait_for_set(held_set, "after the power-on reset");
    if (point_errors != 0) stop_run("errors at the first set, before the sweep");

    sweep(CORE_PERIOD, "the core reset", "after a trim write");

    // The sweep must cross the load: some points see the new set land
    // before the reset and some lose it.
    finish_run($sformatf("the new set landed before the reset at %0d and was dropped at %0d", applied, dropped),
               applied > 0 && dropped > 0, "the sweep does not cross the load of the new set");
  end

endmodule
