// USB FIFO bridge model

`timescale 1ps / 1fs

module usb_bridge_model #(
  parameter real PERIOD_PS     = 16666.667,
  parameter real OUT_MIN_PS    = 1000.0,
  parameter real OUT_MAX_PS    = 7150.0,
  parameter real SETUP_PS      = 8000.0,
  parameter real HOLD_PS       = 0.0,
  // Latest change of a device output after the clock edge that launches it.
  // Zero-delay simulation launches exactly at the edge.
  parameter real LAUNCH_MAX_PS = 0.0,
  // A stretch of usb_rxf_n or usb_txe_n high starts with a chance of one in
  // STALL_ONE_IN per edge, lasts 1 (usb_rxf_n) or TXE_STALL_MIN (usb_txe_n)
  // to STALL_MAX cycles, and is followed by at least STALL_GAP cycles low.
  // The device relies on usb_txe_n staying high for two edges at least, which
  // the model checks at its own pins, and the command time relies on the gap.
  parameter int  STALL_ONE_IN  = 24,
  parameter int  STALL_MAX     = 6,
  parameter int  TXE_STALL_MIN = 2,
  parameter int  STALL_GAP     = 2,
  // The testbench sees the device's data output enable (drive_hint)
  parameter bit  DRIVE_KNOWN   = 1'b0
) (
  output logic       usb_clkout,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  wire        usb_rd_n,
  input  wire        usb_wr_n,
  input  wire        usb_oe_n,
  input  wire        drive_hint
);

  // outcomes of receive
  localparam int DONE      = 0;
  localparam int TIMED_OUT = 1;
  localparam int CUT       = 2;

  // host side state
  logic [7:0] to_device[$];
  logic [7:0] from_device[$];
  logic [7:0] received[$];
  int         placed_left = 0;
  int         epoch = 0;
  int         errors = 0;
  bit         checking = 1'b0;
  bit         in_reset = 1'b0;
  real        exempt_time = -1.0;
  real        origin = 0.0;

  // clock and edge bookkeeping
  real        stop_length = 0.0;
  bit         clock_stopped = 1'b0;
  real        rise_time = -1.0e30;
  longint     edge_count = 0;
  longint     last_read_edge = -1;
  longint     response_edge = -1;
  bit         awaiting_response = 1'b0;
  longint     last_oe_edge = -10;
  longint     last_write_side_edge = -10;
  bit         oe_at_previous_edge = 1'b0;

  // time from which the host offers the first byte of the last command, and
  // when the last byte to the host moved
  real        command_offered = 0.0;
  int         command_ahead = 0;
  real        last_out_time = 0.0;

  // statistics
  longint     bytes_in = 0;
  longint     bytes_out = 0;
  longint     read_stalls = 0;
  longint     write_stalls = 0;
  longint     empty_reads = 0;
  longint     refusals = 0;
  int         violations = 0;
  int         txe_high_run = 0;

  // bridge side state
  int unsigned random_state = 32'h1234_5678;
  int         rxf_stall = 0;
  int         txe_stall = 0;
  int         rxf_gap = 0;
  int         txe_gap = 0;
  bit         worst_stalls = 1'b0;
  bit         drive_enable = 1'b0;
  logic [7:0] drive_value = 8'h00;
  real        drive_change_time = -1.0;
  bit         held_valid = 1'b0;
  logic [7:0] held_byte = 8'h00;

  assign usb_data = drive_enable ? drive_value : 8'hzz;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    worst_stalls = $test$plusargs("usb_worst_stalls");
  end

  function automatic real now_us();
    return ($realtime - origin) / 1.0e6;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("tb: ERROR at %0.3f us: usb bridge: %s", now_us(), message);
  endtask

  // Count a pin rule violation, printing the first twenty
  task automatic violation(input string message);
    violations++;
    errors++;
    if (violations <= 20) $display("tb: ERROR at %0.3f us: usb bridge pins: %s", now_us(), message);
  endtask

  function automatic string pick(input bit condition, input string first, input string second);
    return condition ? first : second;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Length of a new stretch, or 0 for none. With +usb_worst_stalls every
  // stretch is as long and as frequent as the limits allow.
  function automatic int stretch(input int shortest);
    if (worst_stalls) return STALL_MAX;
    if (next_random() % STALL_ONE_IN != 0) return 0;
    return shortest + int'(next_random() % (STALL_MAX - shortest + 1));
  endfunction

  // Next {stretch, low cycles} of one flag: count the stretch down, then the
  // low cycles after it, then maybe start the next one. A function returns
  // both, because Verilator 5.046 drops what a task writes to inout arguments.
  function automatic logic [63:0] stretch_step(input int stall, input int gap, input bit allowed,
                                               input int shortest);
    int next_stall;
    int next_gap;
    next_stall = stall;
    next_gap   = gap;
    if (stall > 0) begin
      next_stall = stall - 1;
      if (next_stall == 0) next_gap = STALL_GAP - 1;
    end else if (gap > 0) begin
      next_gap = gap - 1;
    end else if (allowed) begin
      next_stall = stretch(shortest);
    end
    return {next_stall, next_gap};
  endfunction

  function automatic real output_delay();
    return OUT_MIN_PS + (OUT_MAX_PS - OUT_MIN_PS) * real'(next_random() % 1001) / 1000.0;
  endfunction

  // Host API

  task automatic seed(input int unsigned value);
    random_state = value == 0 ? 32'h1234_5678 : value;
  endtask

  // Check from now on, and count time in messages from now
  task automatic start_checks();
    origin   = $realtime;
    checking = 1'b1;
  endtask

  task automatic send_byte(input logic [7:0] value);
    to_device.push_back(value);
  endtask

  // The next byte queued starts a command, which is offered from now on, or
  // from the edge that takes the last byte queued ahead of it
  task automatic mark_command();
    command_ahead   = to_device.size();
    command_offered = $realtime;
  endtask

  // Queue a command. A placed command is offered from the next clock edge
  // on with no stretch of usb_rxf_n until its last byte has moved.
  task automatic send_command(input logic [63:0] command, input bit placed);
    mark_command();
    for (int i = 7; i >= 0; i--) to_device.push_back(command[8*i +: 8]);
    if (placed) place_queued();
  endtask

  // Offer every queued byte from the next edge on, ending any stretch
  task automatic place_queued();
    placed_left = to_device.size();
    rxf_stall   = 0;
  endtask

  // Hold usb_clkout low for length_ps in place of its next rising edge, with
  // usb_rxf_n and usb_txe_n high, as the bridge chip does in suspend
  task automatic stop_clock(input real length_ps);
    stop_length = length_ps;
  endtask

  // Take count bytes from the device into received, or give up after
  // timeout_ps or when a purge cuts the wait
  task automatic receive(input int count, input real timeout_ps, output int outcome);
    real deadline;
    int  started_epoch;
    deadline      = $realtime + timeout_ps;
    started_epoch = epoch;
    received.delete();
    outcome = DONE;
    while (received.size() < count) begin
      if (epoch != started_epoch) begin
        outcome = CUT;
        return;
      end
      if (from_device.size() > 0) begin
        received.push_back(from_device.pop_front());
      end else if ($realtime >= deadline) begin
        outcome = TIMED_OUT;
        fail($sformatf("timed out after %0.3f us with %0d of %0d bytes from the device", timeout_ps / 1.0e6,
                       received.size(), count));
        return;
      end else begin
        @(posedge usb_clkout);
      end
    end
  endtask

  // Drop every byte still queued either way, as a host does after it resets
  // the device's bus logic
  task automatic purge();
    to_device.delete();
    from_device.delete();
    placed_left = 0;
    command_ahead = 0;
    held_valid  = 1'b0;
    awaiting_response = 1'b0;
    epoch++;
  endtask

  // The testbench asserts the usb reset now: the strobes may rise and the
  // data bus may be released at this instant, off the clock edge.
  task automatic reset_asserted();
    exempt_time = $realtime;
    in_reset    = 1'b1;
  endtask

  // A command offered while the device was in reset counts its command
  // time from the release, because no byte can move before it
  task automatic reset_released();
    in_reset = 1'b0;
    if (command_ahead == 0 && to_device.size() > 0) command_offered = $realtime;
  endtask

  task automatic report();
    $display("tb: usb bridge: %0d bytes to the device, %0d from it, %0d cycles with usb_rxf_n held high, %0d with usb_txe_n held high, %0d bytes refused, %0d edges with usb_rd_n low and no byte, %0d pin rule violations",
             bytes_in, bytes_out, read_stalls, write_stalls, refusals, empty_reads, violations);
  endtask

  // clock
  initial begin
    usb_clkout = 1'b0;
    forever begin
      #(PERIOD_PS / 2.0);
      if (stop_length > 0.0) begin
        clock_stopped = 1'b1;
        usb_rxf_n     = 1'b1;
        usb_txe_n     = 1'b1;
        #(stop_length);
        stop_length   = 0.0;
        clock_stopped = 1'b0;

        // Keep usb_txe_n high at the first edges back, so the stretch that
        // the stop began lasts TXE_STALL_MIN edges as the device sees it
        txe_stall     = TXE_STALL_MIN;
        txe_gap       = 0;
        #(PERIOD_PS / 2.0);
      end
      usb_clkout = 1'b1;
      rise_time  = $realtime;
      #(PERIOD_PS / 2.0);
      usb_clkout = 1'b0;
    end
  end

  // Device outputs change only within the launch window after an edge
  task automatic check_change(input string name);
    real after;
    if (!checking) return;
    if (in_reset && ($realtime == exempt_time || clock_stopped)) return;
    after = $realtime - rise_time;
    if (after > LAUNCH_MAX_PS + 0.5 || after < HOLD_PS - 0.5 || PERIOD_PS - after < SETUP_PS)
      violation($sformatf("%s changed %0.3f ns after the clock edge, outside the launch window of %0.3f ns (setup %0.2f ns, hold %0.2f ns)",
                          name, after / 1000.0, LAUNCH_MAX_PS / 1000.0, SETUP_PS / 1000.0, HOLD_PS / 1000.0));
  endtask

  always @(usb_rd_n) check_change("usb_rd_n");
  always @(usb_wr_n) check_change("usb_wr_n");
  always @(usb_oe_n) check_change("usb_oe_n");

  // Data changes count only while the device alone drives the bus
  always @(usb_data) begin
    if ($realtime != drive_change_time && !drive_enable && usb_oe_n === 1'b1) check_change("usb_data");
  end

  // Drive the bus from OE# low, and release it, after an output delay
  always @(usb_oe_n) begin
    bit enable;
    real delay;
    enable = usb_oe_n === 1'b0;
    delay  = output_delay();
    fork
      begin
        #(delay);
        if ((usb_oe_n === 1'b0) == enable && drive_enable != enable) begin
          drive_enable      = enable;
          drive_change_time = $realtime;
        end
      end
    join_none
  end

  // One edge: check the strobes as they stood before it, move bytes, and
  // schedule the next flags and data
  always @(posedge usb_clkout) begin
    logic       read, write, output_enable, drive;
    logic       rxf_low, txe_low;
    logic [2:0] strobes;
    logic [7:0] bus;
    logic [7:0] present;
    bit         available;
    real        delay;
    bit         next_rxf_n, next_txe_n;

    edge_count++;
    strobes       = {usb_rd_n, usb_wr_n, usb_oe_n};
    bus           = usb_data;
    read          = strobes[2] === 1'b0;
    write         = strobes[1] === 1'b0;
    output_enable = strobes[0] === 1'b0;
    drive         = DRIVE_KNOWN ? drive_hint === 1'b1 : strobes[0] === 1'b1 && !drive_enable && write;
    rxf_low       = usb_rxf_n === 1'b0;
    txe_low       = usb_txe_n === 1'b0;

    if (checking) begin
      if ($isunknown(strobes))
        violation($sformatf("usb_rd_n, usb_wr_n, usb_oe_n are %b at the clock edge", strobes));
      if (in_reset && (read || write || output_enable || drive))
        violation($sformatf("usb_rd_n, usb_wr_n, usb_oe_n %b, data %s while the usb domain is in reset", strobes,
                            pick(drive, "driven", "released")));
      if (output_enable && (write || drive))
        violation($sformatf("usb_oe_n low while the device %s", pick(write, "holds usb_wr_n low", "drives usb_data")));
      else if (output_enable && edge_count - last_write_side_edge < 2)
        violation("usb_oe_n low without a turnaround cycle after the device wrote");
      else if ((write || drive) && edge_count - last_oe_edge < 2)
        violation($sformatf("the device %s without a turnaround cycle after usb_oe_n was low",
                            pick(write, "holds usb_wr_n low", "drives usb_data")));
      if (read && !(output_enable && oe_at_previous_edge))
        violation("usb_rd_n low without usb_oe_n low since the previous edge");
      if (drive_enable && !$isunknown(bus) && bus !== drive_value)
        violation($sformatf("usb_data reads 0x%02h while the bridge drives 0x%02h", bus, drive_value));
      else if (drive_enable && $isunknown(bus))
        violation($sformatf("usb_data is %b while the bridge drives it", bus));
    end
    if (output_enable) last_oe_edge = edge_count;
    if (write || drive) last_write_side_edge = edge_count;
    oe_at_previous_edge = output_enable;

    // byte from the bridge
    if (read && output_enable && rxf_low && to_device.size() > 0) begin
      void'(to_device.pop_front());
      bytes_in++;
      last_read_edge    = edge_count;
      awaiting_response = 1'b1;
      if (placed_left > 0) placed_left--;
      if (command_ahead > 0) begin
        command_ahead--;
        if (command_ahead == 0) command_offered = $realtime;
      end
    end else if (read && output_enable) begin
      empty_reads++;
    end

    // Byte to the bridge. A refused byte may give way to later ones on the
    // bus, but the first byte that moves after it must be the same byte.
    if (write) begin
      if (checking && !drive)
        violation("usb_wr_n low while the device does not drive usb_data");
      else if (checking && $isunknown(bus))
        violation($sformatf("usb_wr_n low with usb_data %b", bus));
      if (awaiting_response) begin
        response_edge     = edge_count;
        awaiting_response = 1'b0;
      end
      if (txe_low) begin
        if (checking && held_valid && bus !== held_byte)
          violation($sformatf("0x%02h moved while the refused 0x%02h had not", bus, held_byte));
        from_device.push_back(bus);
        bytes_out++;
        last_out_time = $realtime;
        held_valid = 1'b0;
      end else begin
        refusals++;
        if (!held_valid) begin
          held_valid = checking;
          held_byte  = bus;
        end
      end
    end

    // usb_txe_n as the device saw it: every stretch high lasts TXE_STALL_MIN edges
    if (!txe_low) begin
      txe_high_run++;
    end else begin
      if (checking && txe_high_run > 0 && txe_high_run < 2)
        violation($sformatf("usb_txe_n was high for %0d edge, fewer than the 2 that the device relies on",
                            txe_high_run));
      txe_high_run = 0;
    end

    // stretches of the flags
    {rxf_stall, rxf_gap} = stretch_step(rxf_stall, rxf_gap, placed_left == 0, 1);
    {txe_stall, txe_gap} = stretch_step(txe_stall, txe_gap, 1'b1, TXE_STALL_MIN);
    if (rxf_stall > 0 && to_device.size() > 0) read_stalls++;
    if (txe_stall > 0) write_stalls++;

    // flags and data for the next edge
    available  = to_device.size() > 0 && rxf_stall == 0;
    present    = available ? to_device[0] : 8'(next_random());
    next_rxf_n = !available;
    next_txe_n = txe_stall > 0;
    // One delay a cycle for all three, since every extra time step costs the
    // whole design an evaluation
    delay = output_delay();
    fork
      begin
        #(delay);
        drive_value       = present;
        drive_change_time = $realtime;
        usb_rxf_n         = next_rxf_n;
        usb_txe_n         = next_txe_n;
      end
    join_none
  end

  // Trace read log. With +usb_trace_log=FOLDER, each response to a trace
  // read goes to FOLDER/trace_read_N.bin (N from 1) as its bytes moved at
  // the pins. A usb reset ends the file of a response that it cuts.
  string      trace_log_folder = "";
  string      trace_log_name;
  int         trace_log_fd = 0;
  int         trace_log_reads = 0;
  int         trace_log_epoch = 0;
  int         trace_log_got = 0;
  longint     trace_log_left = 0;
  logic [7:0] trace_log_header[8];

  initial void'($value$plusargs("usb_trace_log=%s", trace_log_folder));

  always @(posedge usb_clkout) begin
    logic [7:0] value;
    if (trace_log_folder != "") begin
      // start again at a response header after a usb reset
      if (epoch != trace_log_epoch || in_reset) begin
        if (trace_log_fd != 0) $fclose(trace_log_fd);
        trace_log_fd    = 0;
        trace_log_got   = 0;
        trace_log_left  = 0;
        trace_log_epoch = epoch;
      end

      // take the byte that moves at this edge
      if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
        value = usb_data;
        if (trace_log_got < 8) begin
          trace_log_header[trace_log_got] = value;
          trace_log_got++;
          if (trace_log_got == 8 && trace_log_header[0] == 8'hB3) begin
            trace_log_reads++;
            trace_log_name = $sformatf("%s/trace_read_%0d.bin", trace_log_folder, trace_log_reads);
            trace_log_fd   = $fopen(trace_log_name, "wb");
            if (trace_log_fd == 0) fail({"cannot open ", trace_log_name});
            else for (int i = 0; i < 8; i++) $fwrite(trace_log_fd, "%c", trace_log_header[i]);
            if (trace_log_header[2] == 8'h00)
              trace_log_left = 4 * longint'({trace_log_header[4], trace_log_header[5], trace_log_header[6],
                                             trace_log_header[7]}) + 4;
          end
        end else begin
          if (trace_log_fd != 0) $fwrite(trace_log_fd, "%c", value);
          trace_log_left--;
        end

        // close the file at the end of the response
        if (trace_log_got == 8 && trace_log_left == 0) begin
          if (trace_log_fd != 0) begin
            $fclose(trace_log_fd);
            $display("tb: usb bridge: trace read response %0d (tag %0d, status %0d) in %s", trace_log_reads,
                     trace_log_header[1], trace_log_header[2], trace_log_name);
          end
          trace_log_fd  = 0;
          trace_log_got = 0;
        end
      end
    end
  end

endmodule
