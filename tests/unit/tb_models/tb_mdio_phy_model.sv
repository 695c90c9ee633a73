// MDIO PHY model self-test

`timescale 1ps / 1fs

// The testbench plays the station as the specification has it: MDC of 480 ns,
// MDIO changed on the falling edge and sampled just before the rising edge.
// +case=<name> selects one sequence and the outcome it expects.
module tb_mdio_phy_model;

  string   case_name = "good";
  string   expected = "none";
  realtime high_time = 240ns;
  realtime low_time = 240ns;
  realtime change_delay = 0;
  realtime sample_delay = 0;
  int      glitch_bit = -1;
  int      cut_bit = -1;
  int      preamble_bits = 32;
  logic [1:0] start_bits = 2'b01;
  bit   [1:0] write_turnaround = 2'b10;
  bit      drive_read_turnaround = 1'b0;
  bit      drive_read_data = 1'b0;
  logic    read_data_value = 1'b1;
  int      stop_after = -1;
  int      checks = 0;
  int      mismatches = 0;
  int      reads_sent = 0;
  int      writes_sent = 0;
  int      others_sent = 0;

  logic mdc = 1'b0;
  logic phy_rst_n = 1'b0;
  logic station_reset = 1'b0;
  logic station_enable = 1'b0;
  logic station_value = 1'b1;
  tri1  mdio;

  assign mdio = station_enable ? station_value : 1'bz;

  mdio_phy_model u_phys (
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_rst_n     (phy_rst_n),
    .station_reset (station_reset)
  );

  // One MDC period: change MDIO after the falling edge, sample before the rising edge
  int bit_number;

  task automatic bit_cycle(input bit drive, input logic value, output logic sampled);
    sampled = 1'bx;
    if (stop_after >= 0 && bit_number >= stop_after) return;
    if (change_delay > 0) #(change_delay);
    station_enable = drive;
    station_value = value;
    #(low_time - change_delay);
    sampled = mdio;
    mdc = 1'b1;
    if (sample_delay > 0) begin
      #(sample_delay);
      sampled = mdio;
    end
    if (bit_number == cut_bit) begin
      // the station reset drops MDC and releases MDIO before its notice comes
      #(5ns);
      mdc = 1'b0;
      station_enable = 1'b0;
      #0;
      station_reset = 1'b1;
      stop_after = bit_number;
      return;
    end
    if (bit_number == glitch_bit) begin
      #(5ns);
      station_value = ~station_value;
      #(high_time - sample_delay - 5ns);
    end else
      #(high_time - sample_delay);
    mdc = 1'b0;
    bit_number++;
  endtask

  // One clause 22 frame; op 2'b10 reads, 2'b01 writes
  task automatic frame(input bit [1:0] op, input int phy, input int register, input bit [15:0] write_data,
                       output bit [15:0] read_data);
    logic     sampled;
    bit [4:0] phy_bits;
    bit [4:0] register_bits;
    phy_bits = 5'(phy);
    register_bits = 5'(register);
    bit_number = 0;
    read_data = 16'h0;
    for (int i = 0; i < preamble_bits; i++) bit_cycle(1'b1, 1'b1, sampled);
    for (int i = 1; i >= 0; i--) bit_cycle(1'b1, start_bits[i], sampled);
    for (int i = 1; i >= 0; i--) bit_cycle(1'b1, op[i], sampled);
    for (int i = 4; i >= 0; i--) bit_cycle(1'b1, phy_bits[i], sampled);
    for (int i = 4; i >= 0; i--) bit_cycle(1'b1, register_bits[i], sampled);
    if (op == 2'b01) begin
      for (int i = 1; i >= 0; i--) bit_cycle(1'b1, write_turnaround[i], sampled);
      for (int i = 15; i >= 0; i--) bit_cycle(1'b1, write_data[i], sampled);
    end else begin
      bit_cycle(drive_read_turnaround, 1'b0, sampled);
      bit_cycle(1'b0, 1'b1, sampled);
      if (sampled !== 1'b0 && phy >= 4 && phy <= 7) begin
        $display("tb_mdio: turnaround bit from PHY %0d reads %b", phy, sampled);
        mismatches++;
      end
      for (int i = 15; i >= 0; i--) begin
        bit_cycle(drive_read_data, read_data_value, sampled);
        read_data[i] = sampled === 1'b1;
      end
    end
    if (change_delay > 0) #(change_delay);
    station_enable = 1'b0;
    #(2us);
    if (stop_after < 0 && phy >= 4 && phy <= 7 && op == 2'b10) reads_sent++;
    else if (stop_after < 0 && phy >= 4 && phy <= 7 && op == 2'b01) writes_sent++;
    else if (stop_after < 0) others_sent++;
  endtask

  task automatic write_register(input int phy, input int register, input bit [15:0] value);
    bit [15:0] unused;
    frame(2'b01, phy, register, value, unused);
  endtask

  task automatic expect_register(input int phy, input int register, input bit [15:0] value);
    bit [15:0] seen;
    frame(2'b10, phy, register, 16'h0, seen);
    checks++;
    if (seen !== value) begin
      $display("tb_mdio: PHY %0d register %0d reads %h, expected %h", phy, register, seen, value);
      mismatches++;
    end
  endtask

  task automatic good_sequence();
    // identifiers and reset values
    for (int phy = 4; phy < 8; phy++) begin
      expect_register(phy, 2, 16'h4C52);
      expect_register(phy, 3, 16'h5800 + 16'(phy));
    end
    expect_register(6, 0, 16'h1140);
    expect_register(6, 1, 16'h796D);
    expect_register(7, 31, 16'h0000);

    // write and read back, neighbours untouched
    write_register(5, 9, 16'hA5C3);
    expect_register(5, 9, 16'hA5C3);
    expect_register(4, 9, 16'h0000);
    expect_register(6, 9, 16'h0000);

    // other addresses are ignored; an absent PHY reads all ones
    write_register(8, 9, 16'h1234);
    write_register(3, 9, 16'h1234);
    expect_register(3, 9, 16'hFFFF);
    expect_register(0, 0, 16'hFFFF);
    expect_register(7, 9, 16'h0000);
    checks++;
    if (u_phys.peek(5, 9) != 16'hA5C3 || u_phys.peek(4, 9) != 16'h0000 || u_phys.reset_value(7, 3) != 16'h5807) begin
      $display("tb_mdio: peek or reset_value wrong");
      mismatches++;
    end

    // IEEE minimum MDC timing
    high_time = 160ns;
    low_time = 240ns;
    write_register(7, 17, 16'h0FF0);
    expect_register(7, 17, 16'h0FF0);
    high_time = 240ns;

    // a station reset cuts a frame while MDC is high, the next one is served
    cut_bit = 40;
    write_register(4, 1, 16'hFFFF);
    cut_bit = -1;
    stop_after = -1;
    #(1us);
    station_reset = 1'b0;
    #(1us);
    expect_register(4, 1, 16'h796D);

    // phy_rst_n restores the reset values
    phy_rst_n = 1'b0;
    #(1us);
    phy_rst_n = 1'b1;
    #(1us);
    expect_register(5, 9, 16'h0000);
    expect_register(7, 17, 16'h0000);

    checks++;
    if (u_phys.cut_frames != 1 || u_phys.writes != writes_sent || u_phys.ignored_frames != others_sent ||
        u_phys.reads != reads_sent || u_phys.frames != reads_sent + writes_sent + others_sent) begin
      $display("tb_mdio: counts %0d cut, %0d writes, %0d reads, %0d ignored", u_phys.cut_frames, u_phys.writes,
               u_phys.reads, u_phys.ignored_frames);
      mismatches++;
    end
  endtask

  task automatic run_case();
    bit [15:0] unused;
    if (case_name == "good")
      good_sequence();
    else if (case_name == "wrong_phase") begin
      expected = "mismatch";
      write_register(5, 9, 16'hA5C3);
      sample_delay = 100ns;
      expect_register(5, 9, 16'hA5C3);
      expect_register(4, 2, 16'h4C52);
    end else if (case_name == "short_preamble") begin
      expected = "preamble";
      preamble_bits = 31;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "long_preamble") begin
      expected = "preamble";
      preamble_bits = 33;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "bad_start") begin
      expected = "start";
      start_bits = 2'b00;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "bad_opcode") begin
      expected = "opcode";
      frame(2'b11, 5, 9, 16'h0001, unused);
    end else if (case_name == "write_turnaround") begin
      expected = "turnaround";
      write_turnaround = 2'b11;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "read_turnaround") begin
      expected = "turnaround";
      drive_read_turnaround = 1'b1;
      frame(2'b10, 5, 9, 16'h0, unused);
    end else if (case_name == "read_contention") begin
      expected = "contention";
      drive_read_data = 1'b1;
      read_data_value = 1'b1;
      frame(2'b10, 5, 9, 16'h0, unused);
    end else if (case_name == "absent_contention") begin
      expected = "contention";
      drive_read_data = 1'b1;
      read_data_value = 1'b0;
      frame(2'b10, 9, 9, 16'h0, unused);
    end else if (case_name == "mdc_period") begin
      expected = "mdc_period";
      high_time = 190ns;
      low_time = 190ns;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "mdc_high") begin
      expected = "mdc_high";
      high_time = 150ns;
      low_time = 300ns;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "mdc_low") begin
      expected = "mdc_low";
      high_time = 300ns;
      low_time = 150ns;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "setup") begin
      expected = "setup";
      change_delay = low_time - 5ns;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "hold") begin
      expected = "hold";
      glitch_bit = 40;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "reset_frame") begin
      expected = "reset";
      phy_rst_n = 1'b0;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "station_reset_mdc") begin
      expected = "station_reset";
      station_reset = 1'b1;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "unfinished") begin
      expected = "unfinished";
      stop_after = 10;
      write_register(5, 9, 16'h0001);
    end else if (case_name == "unknown_bit") begin
      expected = "unknown";
      preamble_bits = 32;
      start_bits = 2'b0x;
      write_register(5, 9, 16'h0001);
    end else begin
      $display("tb_mdio: FAIL unknown case %s", case_name);
      $finish;
    end
  endtask

  initial begin : main
    bit passed;
    void'($value$plusargs("case=%s", case_name));
    #(1us);
    phy_rst_n = 1'b1;
    #(1us);
    run_case();
    u_phys.check_end();

    // the expected kind must be seen, and no other
    if (expected == "none")
      passed = u_phys.errors == 0 && mismatches == 0 && checks > 0;
    else if (expected == "mismatch")
      passed = u_phys.errors == 0 && mismatches > 0;
    else
      passed = u_phys.has_error(expected) && u_phys.count_of(expected) == u_phys.errors;
    u_phys.report();
    $display("tb_mdio: %s %s: expected %s, model errors %0d (%s), %0d checks, %0d mismatches",
             passed ? "PASS" : "FAIL", case_name, expected, u_phys.errors, u_phys.kinds_seen(), checks, mismatches);
    $finish;
  end

endmodule
