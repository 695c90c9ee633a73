// Status frame core reset sweep on the skewed netlist

`timescale 1ns/1ps

module tb_status_skew;

  import dlrx_pkg::*;

  localparam logic [47:0] UNIT_ADDRESS = 48'hA1_B2_C3_D4_E5_F6;
  localparam logic [8:0]  FIRST_SYMBOL = 9'd217;
  localparam logic [7:0]  FIRST_COUNT  = 8'hA4;
  localparam int          SECTIONS     = 37;
  localparam real         TX_PERIOD    = 8.0;
  localparam int          RESET_CYCLES = 8;
  localparam int          DRAIN_CYCLES = 100;
  localparam int          FRAME_CYCLES = 100;
  localparam int          WIRE_BYTES   = 72;
  localparam int          DATA_BYTES   = 60;
  localparam int          RUN_TIMEOUT  = 100_000_000;

  // A strobe toggled at a falling edge crosses two flip-flops and is taken at
  // the third rising edge.
  localparam int          TAKE_EDGES   = 3;

  // clocks, asynchronous to each other
`include "core_reset.svh"

  logic tx_clk = 1'b0;

  always begin
    #(TX_PERIOD / 2.0) tx_clk = 1'b1;
    #(TX_PERIOD / 2.0) tx_clk = 1'b0;
  end

  // device under test
  logic            tx_rst_n = 1'b0;
  logic            access_valid = 1'b0;
  logic            access_write = 1'b0;
  logic [11:0]     access_address = '0;
  logic [31:0]     access_data = '0;
  logic            strobe_toggle = 1'b0;
  logic [7:0]      strobe_sequence = '0;
  logic            strobe_taken;
  logic [3:0]      ev_section = '0;
  logic [3:0][2:0] ev_outcome = '0;
  logic [3:0][3:0] tx_data_rise;
  logic [3:0][3:0] tx_data_fall;
  logic [3:0]      tx_enable;

  status_unit dut (.*);

`include "sweep.svh"

`include "ethernet_crc.svh"

  // Data byte of a status frame, from the destination address to the padding
  function automatic logic [7:0] status_byte(input int port, input int index, input logic [7:0] status_sequence,
                                             input logic [8:0] symbol, input logic [7:0] strobe_count,
                                             input logic [15:0] accepted);
    if (index < 6) return 8'hFF;
    if (index < 12) return UNIT_ADDRESS[8 * (11 - index) +: 8];
    case (index)
      12:      return 8'h88;
      13:      return 8'hB5;
      14:      return 8'h21;
      15:      return status_sequence;
      17:      return 8'(port);
      18:      return {7'h00, symbol[8]};
      19:      return symbol[7:0];
      20:      return strobe_count;
      22:      return accepted[15:8];
      23:      return accepted[7:0];
      default: return 8'h00;
    endcase
  endfunction

  // frame on the wire of each port, a byte for each cycle with TX_EN high
  logic [7:0] wire_bytes[4][WIRE_BYTES];
  int         wire_length[4] = '{0, 0, 0, 0};

  function automatic logic [7:0] data_byte(input int port, input int index);
    return wire_bytes[port][8 + index];
  endfunction

  function automatic string describe_frame(input int port);
    return $sformatf("source %02h%02h%02h%02h%02h%02h, sequence %0d, symbol %0d, strobe count %02h, counts %0d %0d %0d %0d %0d",
                     data_byte(port, 6), data_byte(port, 7), data_byte(port, 8), data_byte(port, 9),
                     data_byte(port, 10), data_byte(port, 11), data_byte(port, 15),
                     {data_byte(port, 18), data_byte(port, 19)}, data_byte(port, 20),
                     {data_byte(port, 22), data_byte(port, 23)}, {data_byte(port, 24), data_byte(port, 25)},
                     {data_byte(port, 26), data_byte(port, 27)}, {data_byte(port, 28), data_byte(port, 29)},
                     {data_byte(port, 30), data_byte(port, 31)});
  endfunction

  function automatic bit frame_is(input int port, input logic [7:0] status_sequence, input logic [8:0] symbol,
                                  input logic [7:0] strobe_count, input logic [15:0] accepted);
    for (int i = 0; i < DATA_BYTES; i++)
      if (data_byte(port, i) !== status_byte(port, i, status_sequence, symbol, strobe_count, accepted)) return 1'b0;
    return 1'b1;
  endfunction

  // Frames of the sweep point on each port, the first frame and then at most
  // the frame of the swept strobe.
  int frames_seen[4] = '{0, 0, 0, 0};
  int frames_read = 0;

  // Check the preamble and the FCS of a frame that has ended, then its fields.
  task automatic check_frame(input int port);
    logic [31:0] crc;
    frames_read++;
    if (wire_length[port] != WIRE_BYTES) begin
      report_error($sformatf("port %0d sent a frame of %0d bytes", port, wire_length[port]));
      return;
    end
    for (int i = 0; i < 8; i++) begin
      if (wire_bytes[port][i] !== (i < 7 ? 8'h55 : 8'hD5)) begin
        report_error($sformatf("port %0d sent preamble byte %0d as %02h", port, i, wire_bytes[port][i]));
        return;
      end
    end
    crc = 32'hFFFF_FFFF;
    for (int i = 8; i < WIRE_BYTES; i++) crc = crc_step(crc, wire_bytes[port][i]);
    if (crc !== 32'hDEBB_20E3) begin
      report_error($sformatf("port %0d sent a frame with a bad FCS", port));
      return;
    end

    if (frames_seen[port] == 0 && frame_is(port, 8'd0, FIRST_SYMBOL, FIRST_COUNT, 16'd0)) begin
      frames_seen[port] = 1;
    end else if (frames_seen[port] == 1 && frame_is(port, 8'd1, FIRST_SYMBOL + 9'd1, FIRST_COUNT + 8'd1,
                                                    16'(SECTIONS))) begin
      frames_seen[port] = 2;
    end else begin
      report_error($sformatf("port %0d sent %s after %0d frames of the point", port, describe_frame(port),
                             frames_seen[port]));
      frames_seen[port] = 3;
    end
  endtask

  // Collect the bytes of each port, low nibble on the rising edge.
  always @(negedge tx_clk) begin
    for (int port = 0; port < 4; port++) begin
      if (tx_enable[port] === 1'b1) begin
        if (wire_length[port] < WIRE_BYTES) wire_bytes[port][wire_length[port]] = {tx_data_fall[port], tx_data_rise[port]};
        wire_length[port]++;
      end else if (tx_enable[port] !== 1'b0) begin
        report_error($sformatf("TX_EN of port %0d is %b", port, tx_enable[port]));
      end else if (wire_length[port] > 0) begin
        check_frame(port);
        wire_length[port] = 0;
      end
    end
  end

  // Write a register at a falling edge, as the register block decodes it.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(negedge core_clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_address = address;
    access_data = data;
    @(negedge core_clk);
    access_valid = 1'b0;
    access_write = 1'b0;
  endtask

  // Toggle the strobe at a falling edge, as the lvds domain does with its
  // count, and return at the rising edge that takes it.
  task automatic take_strobe(input logic [7:0] count);
    @(negedge core_clk);
    strobe_sequence = count;
    strobe_toggle = !strobe_toggle;
    repeat (TAKE_EDGES) @(posedge core_clk);
  endtask

  // One sweep point: the unit address and symbol written, a first strobe,
  // sections counted on every port, and a second strobe with a core reset
  // offset ps after the edge that takes it.
  int sent = 0;
  int dropped = 0;

  task automatic sweep_point(input int offset);
    frames_seen = '{0, 0, 0, 0};
    write_register(12'h018, {16'd0, UNIT_ADDRESS[47:32]});
    write_register(12'h01C, UNIT_ADDRESS[31:0]);
    write_register(12'h014, 32'(FIRST_SYMBOL));

    take_strobe(FIRST_COUNT);
    #1.0;
    if (strobe_taken !== 1'b1) report_error($sformatf("the first strobe was not taken at rising edge %0d", TAKE_EDGES));

    // count accepted sections on every port
    repeat (4) @(negedge core_clk);
    ev_section = '1;
    ev_outcome = {4{OUTCOME_ACCEPTED}};
    repeat (SECTIONS) @(negedge core_clk);
    ev_section = '0;

    // second strobe once the first frame has gone, and the reset behind it
    repeat (FRAME_CYCLES) @(posedge core_clk);
    take_strobe(FIRST_COUNT + 8'd1);
    plan_reset($realtime + offset / 1000.0);
    wait (released);
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    for (int port = 0; port < 4; port++) begin
      if (wire_length[port] != 0) report_error($sformatf("port %0d is still sending", port));
      if (frames_seen[port] == 0) report_error($sformatf("port %0d never sent the first frame whole", port));
    end
    if (frames_seen[0] == 2) sent++;
    else dropped++;
  endtask

  initial begin
    read_settings(0, 24000, 250);

    // power-on reset
    repeat (10) @(posedge core_clk);
    tx_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #1.0 core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    sweep(CORE_PERIOD, "the core reset", "after a taken strobe");

    // Sweep on past the transmit side's stage in coarse steps, so that the
    // run sees the second frame both dropped and sent.
    first_offset = last_offset + 4000;
    last_offset  = 160000;
    step         = 4000;
    sweep(CORE_PERIOD, "the core reset", "after a taken strobe, past the stage");

    finish_run($sformatf("%0d frames read, the second frame sent whole at %0d points and not at %0d", frames_read,
                         sent, dropped), frames_read >= 4 * points && sent > 0 && dropped > 0,
               "fewer frames read than first frames, or the second frame never sent or never dropped");
  end

endmodule
