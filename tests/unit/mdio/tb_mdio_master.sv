// Unit testbench of the MDIO master

`timescale 1ns/1ps

module tb_mdio_master;

  localparam real CORE_PERIOD = 20.0;
  localparam real HALF_MDC    = 240.0;
  localparam real SLACK       = 0.01;
  localparam int  FRAME_CYCLES = 64 * 24;

  logic clk = 1'b0;
  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // device under test
  logic        rst_n = 1'b0;
  logic        command_write = 1'b0;
  logic [31:0] command_data = '0;
  logic        command_accepted;
  logic        busy;
  logic        read_valid;
  logic [15:0] read_data;
  logic        phy_hold = 1'b0;
  logic        phy_reset_n;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_oe;
  logic        mdio_in;

  mdio_master dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .command_write    (command_write),
    .command_data     (command_data),
    .command_accepted (command_accepted),
    .busy             (busy),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .phy_hold         (phy_hold),
    .phy_reset_n      (phy_reset_n),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in)
  );

  // the bus, pulled up on the board
  logic phy_oe = 1'b0;
  logic phy_out = 1'b0;

  assign mdio_in = mdio_oe ? mdio_out : phy_oe ? phy_out : 1'b1;

  // errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("%t: FAIL %s", $time, message);
  endfunction

  // pseudo-random numbers
  logic [31:0] random_state = 32'h1357_9BDF;

  function automatic int unsigned next_random();
    logic [31:0] value;
    value = random_state ^ (random_state << 13);
    value = value ^ (value >> 17);
    random_state = value ^ (value << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // PHYs at addresses 4 to 7, 32 registers each
  logic [15:0] phy_register[4][32];

  function automatic bit phy_present(input logic [4:0] address);
    return address >= 5'd4 && address <= 5'd7;
  endfunction

  // PHY responder state
  logic [63:0] bits_seen;
  int          bit_count = 0;
  int          frames_seen = 0;
  int          reads_answered = 0;
  logic [15:0] read_value;
  logic        answering = 1'b0;
  logic [31:0] expected_command;
  bit          expect_frame = 1'b0;
  bit          cut_allowed = 1'b0;

  // MDC timing
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime first_drive = -1.0;
  int      rises_in_frame = 0;

  always @(posedge mdc) begin
    if (rises_in_frame == 0) begin
      if (first_drive < 0.0 || $realtime - first_drive < HALF_MDC - SLACK || $realtime - first_drive > HALF_MDC + SLACK)
        fail($sformatf("first MDC rise %0.1f ns after MDIO was driven", $realtime - first_drive));
    end else begin
      if ($realtime - last_rise < 2.0 * HALF_MDC - SLACK || $realtime - last_rise > 2.0 * HALF_MDC + SLACK)
        fail($sformatf("MDC period %0.1f ns", $realtime - last_rise));
      if ($realtime - last_fall < HALF_MDC - SLACK || $realtime - last_fall > HALF_MDC + SLACK)
        fail($sformatf("MDC low for %0.1f ns", $realtime - last_fall));
    end
    rises_in_frame++;
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if ($realtime - last_rise < HALF_MDC - SLACK || $realtime - last_rise > HALF_MDC + SLACK) begin
      if (rst_n) fail($sformatf("MDC high for %0.1f ns", $realtime - last_rise));
    end
    last_fall = $realtime;
    if (bit_count == 64) begin
      bit_count = 0;
      rises_in_frame = 0;
      first_drive = -1.0;
    end
  end

  // The master changes MDIO only with a falling edge of MDC, or 240 ns ahead
  // of the first rising edge of a frame.
  always @(mdio_out or mdio_oe) begin
    realtime changed;
    changed = $realtime;
    #1;
    if (!rst_n) begin
      if (mdio_oe) fail("MDIO driven in reset");
    end else begin
      if (mdc) fail("MDIO changed while MDC high");
      else if (last_fall != changed && rises_in_frame != 0)
        fail($sformatf("MDIO changed %0.1f ns after the MDC fall", changed - last_fall));
      if (rises_in_frame == 0 && mdio_oe && first_drive < 0.0) first_drive = changed;
    end
  end

  // contention
  always @(mdio_oe or phy_oe) begin
    if (mdio_oe && phy_oe) fail("master and PHY drive MDIO together");
  end

  // PHY responder, sampling on the rising edge of MDC

  task automatic drive_after_rise(input logic value, input bit enable);
    #(real'(random_range(0, 300)));
    phy_out = value;
    phy_oe  = enable;
  endtask

  always @(posedge mdc) begin
    logic sample;
    sample = mdio_in;
    bits_seen = {bits_seen[62:0], sample};
    bit_count++;

    // preamble and start
    if (bit_count <= 32 && sample != 1'b1) fail($sformatf("preamble bit %0d is 0", bit_count));
    if (bit_count == 33 && sample != 1'b0) fail("start bit 1 is not 0");
    if (bit_count == 34 && sample != 1'b1) fail("start bit 2 is not 1");

    // op and addresses
    if (bit_count == 46) begin
      if (!expect_frame) fail("frame with no command");
      if (bits_seen[11:10] != (expected_command[28] ? 2'b10 : 2'b01)) fail($sformatf("op %b", bits_seen[11:10]));
      if (bits_seen[9:5] != expected_command[25:21]) fail($sformatf("PHY address %0d", bits_seen[9:5]));
      if (bits_seen[4:0] != expected_command[20:16]) fail($sformatf("register address %0d", bits_seen[4:0]));
    end

    // turnaround
    if (bit_count == 47) begin
      if (expected_command[28]) begin
        if (mdio_oe) fail("master drives the first turnaround bit of a read");
        if (sample != 1'b1) fail("first turnaround bit of a read not released");
        if (phy_present(bits_seen[10:6])) begin
          answering = 1'b1;
          read_value = phy_register[bits_seen[10:6] - 5'd4][bits_seen[5:1]];
          fork drive_after_rise(1'b0, 1'b1); join_none
        end
      end else begin
        if (!mdio_oe || sample != 1'b1) fail("first turnaround bit of a write is not a driven 1");
      end
    end
    if (bit_count == 48) begin
      if (expected_command[28]) begin
        if (mdio_oe) fail("master drives the second turnaround bit of a read");
        if (answering) begin
          if (sample != 1'b0) fail("PHY turnaround 0 not seen");
          fork drive_after_rise(read_value[15], 1'b1); join_none
        end
      end else begin
        if (!mdio_oe || sample != 1'b0) fail("second turnaround bit of a write is not a driven 0");
      end
    end

    // data
    if (bit_count > 48 && bit_count <= 64) begin
      if (expected_command[28]) begin
        if (mdio_oe) fail("master drives read data");
        if (answering) begin
          if (bit_count < 64) fork drive_after_rise(read_value[64 - bit_count - 1], 1'b1); join_none
          else fork drive_after_rise(1'b0, 1'b0); join_none
        end
      end else if (!mdio_oe) begin
        fail("master released MDIO during write data");
      end
    end

    if (bit_count == 64) begin
      frames_seen++;
      if (answering) reads_answered++;
      answering = 1'b0;
      if (!expected_command[28]) begin
        if (bits_seen[15:0] != expected_command[15:0]) fail($sformatf("write data %04x", bits_seen[15:0]));
        if (phy_present(bits_seen[27:23])) phy_register[bits_seen[27:23] - 5'd4][bits_seen[22:18]] = bits_seen[15:0];
      end
      expect_frame = 1'b0;
    end
    if (bit_count > 64) fail("more than 64 MDC periods in a frame");
  end

  // Start a new frame after MDC has been still for a while. The model drops
  // its drive then, which a real PHY only does after its last data bit.
  always begin
    @(negedge mdc or negedge rst_n);
    fork : still
      begin
        #(4.0 * HALF_MDC);
        if (bit_count != 0 && bit_count != 64 && !cut_allowed) fail($sformatf("frame ended after %0d bits", bit_count));
        bit_count = 0;
        rises_in_frame = 0;
        first_drive = -1.0;
        answering = 1'b0;
        phy_oe = 1'b0;
      end
      begin
        @(posedge mdc);
      end
    join_any
    disable still;
  end

  // MDC low and MDIO released while idle
  always @(negedge clk) begin
    if (!busy && mdc) fail("MDC high while idle");
    if (!busy && mdio_oe) fail("MDIO driven while idle");
  end

  // commands
  int accepted_count = 0;
  int read_count = 0;

  task automatic issue(input logic [31:0] command);
    @(negedge clk);
    command_write = 1'b1;
    command_data = command;
    #1;
    if (command_accepted == busy) fail("command_accepted does not follow busy");
    if (command_accepted) begin
      expected_command = command;
      expect_frame = 1'b1;
      accepted_count++;
    end
    @(negedge clk);
    command_write = 1'b0;
    command_data = '0;
  endtask

  function automatic logic [31:0] make_command(input bit read, input logic [4:0] phy, input logic [4:0] register,
                                               input logic [15:0] data);
    return {3'b000, read, 2'b00, phy, register, data};
  endfunction

  // run one command to completion and check busy and the read result
  task automatic transfer(input bit read, input logic [4:0] phy, input logic [4:0] register,
                          input logic [15:0] data, output logic [15:0] value);
    logic [15:0] previous;
    int          cycles;
    previous = read_data;
    issue(make_command(read, phy, register, data) | (32'(next_random()) & 32'hE000_0000));
    if (!busy) fail("busy not set after the command");
    if (read_valid) fail("read valid not cleared by the new command");
    cycles = 1;
    forever begin
      @(negedge clk);
      if (!busy) break;
      cycles++;
      if (read_valid) fail("read valid during a frame");
      if (read_data != previous) fail("read data changed during a frame");
    end
    if (cycles != FRAME_CYCLES) fail($sformatf("busy for %0d cycles, expected %0d", cycles, FRAME_CYCLES));
    if (read_valid != read) fail($sformatf("read valid is %b after a %s", read_valid, read ? "read" : "write"));
    if (!read && read_data != previous) fail("read data changed by a write");
    value = read_data;
    // A PHY may drive the last read bit until 300 ns after the last rising
    // edge, which is 60 ns after busy falls.
    repeat (random_range(3, 20)) @(negedge clk);
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] written[4][32];
    logic [4:0]  phy;
    logic [4:0]  register;
    int          wait_cycles;
    int          accepted_before;

    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 32; r++) begin
        phy_register[p][r] = 16'(next_random());
        written[p][r] = phy_register[p][r];
      end
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // reads of the reset contents
    $display("mdio: reads");
    for (int i = 0; i < 6; i++) begin
      phy = 5'(random_range(4, 7));
      register = 5'(random_range(0, 31));
      transfer(1'b1, phy, register, 16'(next_random()), value);
      if (value != written[phy - 4][register]) fail($sformatf("read %0d.%0d gave %04x, expected %04x", phy, register,
                                                               value, written[phy - 4][register]));
    end

    // writes and read-back
    $display("mdio: writes and read-back");
    for (int i = 0; i < 8; i++) begin
      phy = 5'(random_range(4, 7));
      register = 5'(random_range(0, 31));
      written[phy - 4][register] = 16'(next_random());
      transfer(1'b0, phy, register, written[phy - 4][register], value);
      transfer(1'b1, phy, register, 16'h0000, value);
      if (value != written[phy - 4][register]) fail($sformatf("read-back %0d.%0d gave %04x, expected %04x", phy,
                                                               register, value, written[phy - 4][register]));
    end

    // an absent PHY reads as the pull-up
    transfer(1'b1, 5'd31, 5'd2, 16'h0000, value);
    if (value != 16'hFFFF) fail($sformatf("absent PHY read %04x", value));
    transfer(1'b0, 5'd0, 5'd3, 16'h1234, value);

    // a command while busy is ignored
    $display("mdio: command while busy");
    for (int i = 0; i < 4; i++) begin
      phy = 5'(random_range(4, 7));
      register = 5'(random_range(0, 31));
      issue(make_command(i % 2 == 1, phy, register, 16'hA5C3));
      if (i % 2 == 0) written[phy - 4][register] = 16'hA5C3;
      repeat (random_range(1, FRAME_CYCLES - 3)) @(negedge clk);
      accepted_before = accepted_count;
      issue(make_command(1'b0, 5'(4 + i), 5'(i), 16'h0F0F));
      if (accepted_count != accepted_before) fail("a command while busy was accepted");
      while (busy) @(negedge clk);
      repeat (3 * FRAME_CYCLES / 2) @(negedge clk);
      if (frames_seen != accepted_count) fail($sformatf("%0d frames for %0d accepted commands", frames_seen,
                                                         accepted_count));
      if (phy_register[i][i] != written[i][i]) fail("ignored command changed a PHY register");
    end

    // core reset in mid-frame: MDC stops low and MDIO is released at once
    $display("mdio: core reset in mid-frame");
    for (int i = 0; i < 8; i++) begin
      bit read;
      read = i % 2 == 1;
      phy = 5'(random_range(4, 7));
      register = 5'(random_range(0, 31));
      issue(make_command(read, phy, register, 16'h5A5A));
      // a read is cut previous the PHY drives, a write anywhere
      wait_cycles = random_range(2, read ? 45 * 24 : FRAME_CYCLES - 30);
      repeat (wait_cycles) @(negedge clk);
      #(real'(random_range(1, 19)));
      cut_allowed = 1'b1;
      rst_n = 1'b0;
      #0.1;
      if (mdc || mdio_oe || busy || read_valid) fail("outputs not cleared by the reset");
      repeat (random_range(2, 40)) @(negedge clk);
      rst_n = 1'b1;
      repeat (4 * 24) @(negedge clk);
      cut_allowed = 1'b0;
      expect_frame = 1'b0;
      if (phy_register[phy - 4][register] == 16'h5A5A && written[phy - 4][register] != 16'h5A5A)
        fail("cut write reached the PHY register");
      phy = 5'(random_range(4, 7));
      register = 5'(random_range(0, 31));
      transfer(1'b1, phy, register, 16'h0000, value);
      if (value != written[phy - 4][register]) fail($sformatf("read after reset gave %04x, expected %04x", value,
                                                               written[phy - 4][register]));
    end

    // command in the first cycle after a reset
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    transfer(1'b1, 5'd5, 5'd1, 16'h0000, value);
    if (value != written[1][1]) fail("read in the first cycle after a reset");

    // core reset after a read frame has ended: read data valid and the data clear at once
    $display("mdio: core reset after a read");
    if (!read_valid || read_data != written[1][1]) fail("read valid or data not held after the read");
    repeat (random_range(2, 200)) @(negedge clk);
    #(real'(random_range(1, 19)));
    rst_n = 1'b0;
    #0.1;
    if (read_valid || read_data != '0 || busy) fail("read valid, data or busy not cleared by a reset after a read");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (read_valid || read_data != '0 || busy) fail("read valid, data or busy set after the release");

    // PHY reset control
    $display("mdio: PHY reset");
    if (!phy_reset_n) fail("PHY held after reset");
    @(negedge clk) phy_hold = 1'b1;
    @(negedge clk);
    if (phy_reset_n) fail("PHY not held");
    rst_n = 1'b0;
    #0.1;
    if (!phy_reset_n) fail("PHY still held in a core reset");
    @(negedge clk) phy_hold = 1'b0;
    rst_n = 1'b1;
    @(negedge clk);
    if (!phy_reset_n) fail("PHY held after the release");

    $display("mdio: %0d frames, %0d reads answered", frames_seen, reads_answered);
    if (reads_answered < 20) fail("too few reads answered");
    if (errors == 0) $display("mdio unit test: PASS");
    else $display("mdio unit test: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("mdio unit test: FAIL, time limit");
    $finish;
  end

endmodule
