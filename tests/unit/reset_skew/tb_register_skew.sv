// Register port core reset sweep on the skewed netlist

`timescale 1ns/1ps

module tb_register_skew;

  import dlrx_pkg::*;

  localparam logic [31:0] OLD_VALUE      = 32'hC3D4_E5F6;
  localparam logic [11:0] ADDRESS        = 12'h01C;
  localparam real         USB_HIGH       = 8.333;
  localparam real         USB_LOW        = 8.334;
  localparam int          RESET_CYCLES   = 8;
  localparam int          RECOVER_CYCLES = 40;
  localparam int          ANSWER_TIMEOUT = 200;
  localparam int          RUN_TIMEOUT    = 100_000_000;

  // A request toggle is sampled at the first rising core edge after it,
  // crosses the second synchronizer flop, starts the access, and the read
  // data that the register loads behind it is captured at the fourth edge
  // after the first.
  localparam int          CAPTURE_EDGES  = 4;

  // A request opens only at a usb_clk edge this far from every core edge, so
  // that the first core edge to sample it is known.
  localparam real         EDGE_CLEARANCE = 1.0;

  // clocks, asynchronous to each other
`include "core_reset.svh"

  logic usb_clk = 1'b0;

  always begin
    #USB_LOW usb_clk = 1'b1;
    #USB_HIGH usb_clk = 1'b0;
  end

  // device under test
  logic        core_por_n = 1'b0;
  logic        request_toggle = 1'b0;
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic        core_up;
  logic        acknowledge_toggle;
  logic        response_served;
  logic [31:0] response_data;

  register_unit dut (.*);

`include "sweep.svh"

  // time of the last rising core edge
  real core_rise = 0.0;

  always @(posedge core_clk) core_rise = $realtime;

  // acknowledge through two usb_clk flops
  logic acknowledge_meta = 1'b0;
  logic acknowledge_seen = 1'b0;

  always @(posedge usb_clk) begin
    acknowledge_meta <= acknowledge_toggle;
    acknowledge_seen <= acknowledge_meta;
  end

  // Open a request at a usb_clk edge and return the first core edge that
  // samples it.
  task automatic open_request(input bit write, input logic [31:0] data, output real first_edge);
    real since;
    do begin
      @(posedge usb_clk);
      since = $realtime - core_rise;
    end while (since < EDGE_CLEARANCE || since > CORE_PERIOD - EDGE_CLEARANCE);
    request_toggle = !request_toggle;
    request_write = write;
    request_address = ADDRESS;
    request_data = data;
    @(posedge core_clk);
    first_edge = $realtime;
  endtask

  // Take the answer at the usb_clk edge that sees the acknowledge.
  task automatic take_answer(output bit answered, output bit served, output logic [31:0] data);
    int cycles;
    cycles = 0;
    while (acknowledge_seen !== request_toggle && cycles < ANSWER_TIMEOUT) begin
      @(posedge usb_clk);
      cycles++;
    end
    answered = acknowledge_seen === request_toggle;
    served = response_served;
    data = response_data;
    if (!answered) report_error($sformatf("no answer within %0d usb_clk cycles", ANSWER_TIMEOUT));
  endtask

  // Write the old value, which must be served, and open a read of it.
  task automatic open_read(output real first_edge);
    bit          answered;
    bit          served;
    logic [31:0] data;
    open_request(1'b1, OLD_VALUE, first_edge);
    take_answer(answered, served, data);
    if (answered && !served) report_error("the write of the old value got status 1");
    open_request(1'b0, '0, first_edge);
  endtask

  // One sweep point: the old value written, then read with a core reset
  // offset ps from the edge that captures the read data.
  int served_reads = 0;
  int refused_reads = 0;

  task automatic sweep_point(input int offset);
    real         first;
    bit          answered;
    bit          served;
    logic [31:0] data;
    open_read(first);
    plan_reset(first + CAPTURE_EDGES * CORE_PERIOD + offset / 1000.0);
    take_answer(answered, served, data);
    if (answered && served) begin
      served_reads++;
      if (data !== OLD_VALUE) report_error($sformatf("read served with %h, the old value is %h", data, OLD_VALUE));
    end else if (answered) begin
      refused_reads++;
    end

    wait (released);
    repeat (RECOVER_CYCLES) @(posedge core_clk);
  endtask

  // Read without a reset and see the data captured at the expected edge.
  task automatic check_capture_edge();
    real         first;
    bit          answered;
    bit          served;
    logic [31:0] data;
    open_read(first);
    #(first + CAPTURE_EDGES * CORE_PERIOD - 1.0 - $realtime);
    if (response_data !== '0)
      report_error($sformatf("response data %h before the capture edge, where the write left 0", response_data));
    #2.0;
    if (response_data !== OLD_VALUE)
      report_error($sformatf("response data %h after the capture edge, expected %h", response_data, OLD_VALUE));
    take_answer(answered, served, data);
    if (answered && (!served || data !== OLD_VALUE)) report_error("the read without a reset was not served whole");
  endtask

  initial begin
    read_settings(-40000, 120000, 250);

    // power-on reset
    repeat (10) @(posedge core_clk);
    core_por_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #1.0 core_rst_n = 1'b1;
    repeat (RECOVER_CYCLES) @(posedge core_clk);

    check_capture_edge();
    if (point_errors != 0) stop_run("the read without a reset failed");

    sweep(CORE_PERIOD, "the core reset", "around the capture of read data");
    finish_run($sformatf("%0d reads served and %0d answered with status 1", served_reads, refused_reads),
               served_reads > 0 && refused_reads > 0, "the sweep does not cross the capture of the read data");
  end

endmodule
