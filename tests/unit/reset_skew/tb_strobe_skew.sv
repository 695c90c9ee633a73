// Strobe decision reset sweep on the skewed netlist

`timescale 1ns/1ps

module tb_strobe_skew;

  import dlrx_pkg::*;

  localparam real SCLK_HIGH      = 3.333;
  localparam real SCLK_LOW       = 3.334;
  localparam real SCLK_PERIOD    = SCLK_HIGH + SCLK_LOW;
  localparam int  STROBE_CYCLES  = 4;
  localparam int  RESET_CYCLES   = 24;
  localparam int  RUN_TIMEOUT    = 2_000_000_000;

  // A pin edge reaches toggle four or five cycles later, or two or three
  // where toggle loads at the same edge as honoured. The window takes one more.
  localparam int  LATENCY_CYCLES = 6;

  // honoured may lead toggle by two cycles
  localparam int  HONOURED_LEAD  = 2;

  // Every pin edge comes at the same phase of the clock, so that each point
  // moves the reset by exactly the step against the edges that sample it.
  localparam real PIN_PHASE      = 2.0;
  localparam real MINIMUM_GAP    = (MIN_INTERVAL_SCLK + 1) * SCLK_PERIOD;
  localparam real SOON_GAP       = 100 * SCLK_PERIOD;
  localparam real AFTER_RESET    = 64 * SCLK_PERIOD + PIN_PHASE;

  logic clk = 1'b0;

  always begin
    #SCLK_LOW clk = 1'b1;
    #SCLK_HIGH clk = 1'b0;
  end

  // device under test
  logic       rst_n = 1'b0;
  logic       por_n = 1'b0;
  logic       strobe_in = 1'b0;
  logic       honoured, ignored, toggle;
  logic [7:0] count;

  strobe_decision dut (
    .clk(clk), .rst_n(rst_n), .por_n(por_n), .strobe_in(strobe_in),
    .honoured(honoured), .ignored(ignored), .toggle(toggle), .count(count)
  );

`include "sweep.svh"

  // Pin edges not yet settled. An edge that must be honoured, one that must
  // not be, and one that a reset may drop.
  localparam int MUST = 0, NEVER = 1, MAY = 2;

  real edge_time[$];
  int  edge_class[$];
  bit  edge_matched[$];

  // Raise the pin for STROBE_CYCLES cycles from the given time.
  task automatic send_strobe(input real at, input int kind);
    #(at - $realtime);
    edge_time.push_back($realtime);
    edge_class.push_back(kind);
    edge_matched.push_back(1'b0);
    strobe_in = 1'b1;
    #(STROBE_CYCLES * SCLK_PERIOD) strobe_in = 1'b0;
  endtask

  // Assert the lvds reset at the given time, and release it just after an
  // edge, as its synchronizer would.
  real  assert_time = 1.0e12;
  event reset_planned;

  always @(reset_planned) begin
    #(assert_time - $realtime) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  // A reset may clear honoured before any edge samples it, after the
  // decision has been taken, so its last high time counts and not its samples.
  real honoured_time = -1.0e12;

  always @(honoured) if (honoured === 1'b1) honoured_time = $realtime;

  // Check at every edge what the flip-flops behind the outputs would sample.
  logic       last_toggle;
  logic [7:0] last_count;
  bit         checking = 1'b0;
  int         toggles = 0;

  task automatic match_edge();
    real now;
    now = $realtime;
    foreach (edge_time[i]) begin
      if (!edge_matched[i] && now - edge_time[i] > SCLK_PERIOD &&
          now - edge_time[i] <= (LATENCY_CYCLES + 1) * SCLK_PERIOD) begin
        edge_matched[i] = 1'b1;
        if (edge_class[i] == NEVER)
          report_error($sformatf("toggle taken from the strobe at %0.3f ns, too soon after the last honoured one",
                                 edge_time[i]));
        return;
      end
    end
    report_error($sformatf("toggle changed with no strobe edge left to honour in the last %0d cycles",
                           LATENCY_CYCLES + 1));
  endtask

  always @(posedge clk) begin
    if (honoured === 1'b1) honoured_time = $realtime;
    if (checking) begin
      if (toggle !== last_toggle) begin
        toggles++;
        if (count !== last_count + 8'd1)
          report_error($sformatf("toggle changed with the count going from %0d to %0d", last_count, count));
        if ($realtime - honoured_time > (HONOURED_LEAD + 1) * SCLK_PERIOD)
          report_error($sformatf("toggle changed with honoured low for the last %0d cycles", HONOURED_LEAD + 1));
        match_edge();
      end else if (count !== last_count) begin
        report_error($sformatf("count went from %0d to %0d with toggle unchanged", last_count, count));
      end
    end
    last_toggle = toggle;
    last_count = count;
  end

  // Settle every edge that can no longer be matched.
  task automatic settle_edges();
    while (edge_time.size() > 0 && $realtime - edge_time[0] > (LATENCY_CYCLES + 2) * SCLK_PERIOD) begin
      if (edge_class[0] == MUST && !edge_matched[0])
        report_error($sformatf("strobe at %0.3f ns never honoured", edge_time[0]));
      void'(edge_time.pop_front());
      void'(edge_class.pop_front());
      void'(edge_matched.pop_front());
    end
  endtask

  // One sweep point: the first strobe after the last reset, one too soon
  // after it, and one at the minimum interval with the reset placed offset
  // ps from its rising edge.
  real next_strobe;

  task automatic sweep_point(input int offset);
    real first;
    real swept;
    first = next_strobe;
    send_strobe(first, MUST);
    send_strobe(first + SOON_GAP, NEVER);
    settle_edges();

    swept = first + MINIMUM_GAP;
    assert_time = swept + offset / 1000.0;
    -> reset_planned;
    send_strobe(swept, assert_time < swept + (LATENCY_CYCLES + 1) * SCLK_PERIOD ? MAY : MUST);
    wait (rst_n === 1'b1 && $realtime > assert_time);
    @(posedge clk);
    next_strobe = $realtime + AFTER_RESET;
    #((LATENCY_CYCLES + 2) * SCLK_PERIOD);
    settle_edges();
  endtask

  initial begin
    read_settings(-8000, 48000, 250);

    // power-on reset
    repeat (10) @(posedge clk);
    por_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    @(posedge clk);
    next_strobe = $realtime + AFTER_RESET;

    sweep(SCLK_PERIOD, "the lvds reset", "around a strobe edge");
    finish_run($sformatf("%0d toggles", toggles), toggles >= points, "fewer toggles than points");
  end

endmodule
