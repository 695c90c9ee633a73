// Host bridge unit test

`timescale 1ps/1ps

module tb_host_bridge;

  localparam longint USB_PERIOD     = 16666;
  localparam longint NEVER          = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     RESPONSE_BOUND = 32;
  localparam int     ANY_STATUS     = -1;

  typedef struct packed {
    logic [63:0] bytes;
    int          last_index;
    int          expect_status;
  } command_t;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] answer;
    int          epoch;
    longint      at;
  } access_t;

  // Clocks
  logic usb_clk  = 1'b0;
  logic core_clk = 1'b0;
  int   core_half  = 10000;
  int   core_phase = 0;
  bit   core_clock_stopped;

  always #(USB_PERIOD / 2) usb_clk = !usb_clk;

  // The core clock stops low, as it does when the PLL loses lock
  initial begin
    void'($value$plusargs("core_half=%d", core_half));
    void'($value$plusargs("core_phase=%d", core_phase));
    #(core_phase);
    forever #(core_half) core_clk = !core_clk && !core_clock_stopped;
  end

  // Device under test
  logic        usb_por_n  = 1'b1;
  logic        usb_rst_n  = 1'b1;
  logic        core_por_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic [7:0]  usb_data_in;
  logic [7:0]  usb_data_out;
  logic [7:0]  usb_data_tristate;
  logic        usb_data_oe;
  logic        order_fault;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_ready = 1'b0;
  logic [31:0] reg_read_data = '0;

  logic [7:0]  ft_data  = 8'h00;
  logic        ft_rxf_n = 1'b1;
  logic        ft_txe_n = 1'b1;

  assign usb_data_oe = !(&usb_data_tristate);
  assign usb_data_in = !usb_oe_n ? ft_data : usb_data_oe ? usb_data_out : 8'hFF;

  // trace stream source
  logic        trace_ready = 1'b0;
  logic        trace_request;
  logic [23:0] trace_first;
  logic [23:0] trace_count;
  logic        trace_busy = 1'b0;
  logic [31:0] stream_data = '0;
  logic        stream_valid = 1'b0;
  logic        stream_pop;

  host_bridge u_dut (
    .usb_clk        (usb_clk),
    .usb_por_n      (usb_por_n),
    .usb_rst_n      (usb_rst_n),
    .usb_data_in    (usb_data_in),
    .usb_data_out   (usb_data_out),
    .usb_data_tristate (usb_data_tristate),
    .usb_rxf_n      (ft_rxf_n),
    .usb_txe_n      (ft_txe_n),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .order_fault    (order_fault),
    .core_clk       (core_clk),
    .core_por_n     (core_por_n),
    .core_rst_n     (core_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_ready      (reg_ready),
    .reg_read_data  (reg_read_data),
    .trace_ready    (trace_ready),
    .trace_request  (trace_request),
    .trace_first    (trace_first),
    .trace_count    (trace_count),
    .trace_busy     (trace_busy),
    .stream_data    (stream_data),
    .stream_valid   (stream_valid),
    .stream_pop     (stream_pop)
  );

  // Results
  int     errors;
  int     responses;
  int     status_count [0:3];
  int     accesses;
  int     max_latency_served;
  int     max_latency_reset;
  bit     bound_check = 1'b1;

  function automatic void fail(string message);
    errors++;
    $display("tb: ERROR at %0t ps: %s", $time, message);
  endfunction

  // Register contents after a core reset
  function automatic logic [31:0] reset_value(logic [11:0] address);
    return 32'h5A5A_0000 ^ {address, 4'h3, ~address, 4'hC};
  endfunction

  // ------------------------------------------------------------------------
  // USB FIFO bridge chip, synchronous FIFO side

  logic [7:0] host_to_device[$];
  longint     move_time[$];
  int         pushed_count;
  logic [7:0] response_bytes[$];
  longint     attempt_time;
  bit         attempt_valid;
  bit         write_pending;
  logic [7:0] pending_byte;
  bit         last_oe_low;
  bit         last_wr_low;
  bit         last_drive;
  int         rxf_gap_percent  = 20;
  int         txe_busy_percent = 20;
  bit         rxf_hold;
  bit         txe_hold;
  int         txe_left;
  int         txe_shortest = 2;
  int         txe_run = 2;
  bit         disorder_allowed;
  int         disorder_seen;
  longint     refused_bytes;

  command_t   outstanding[$];
  command_t   lost[$];

  // Move bytes at each edge by the rules of the synchronous FIFO mode
  always @(posedge usb_clk) begin
    bit oe_low;
    bit rd_low;
    bit wr_low;
    oe_low = !usb_oe_n;
    rd_low = !usb_rd_n;
    wr_low = !usb_wr_n;

    // check the strobes
    if (rd_low && !(oe_low && last_oe_low)) fail("RD# low without OE# low in the cycle before");
    if (wr_low && oe_low) fail("WR# and OE# low together");
    if (last_oe_low && wr_low || last_wr_low && oe_low) fail("bus turned round without an idle cycle");
    if (usb_data_oe && (oe_low || last_oe_low)) fail("device drives the bus while or just after OE# is low");
    if (oe_low && last_drive) fail("OE# low right after the device released the bus");

    // bytes from the host
    if (!ft_rxf_n && oe_low && rd_low) begin
      if (host_to_device.size() == 0) begin
        fail("chip model: RXF# low with nothing queued");
      end else begin
        void'(host_to_device.pop_front());
        move_time.push_back($time);
      end
    end

    // Bytes to the host. A refused byte may give way to later ones on the
    // bus, but the first byte that moves after it must be the same byte.
    if (wr_low) begin
      if (!usb_data_oe) fail("WR# low with the bus released");
      if (response_bytes.size() == 0 && stream_left == 0 && !attempt_valid) begin
        attempt_time  = $time;
        attempt_valid = 1'b1;
      end
      if (!ft_txe_n) begin
        if (write_pending && usb_data_out != pending_byte) begin
          if (disorder_allowed) disorder_seen++;
          else fail($sformatf("0x%02h moved while the refused 0x%02h had not", usb_data_out, pending_byte));
        end
        write_pending = 1'b0;
        take_byte(usb_data_out);
      end else begin
        refused_bytes++;
        if (!write_pending) begin
          write_pending = 1'b1;
          pending_byte  = usb_data_out;
        end
      end
    end

    // every stretch of TXE# high lasts two edges at least, unless a test wants shorter ones
    if (ft_txe_n) begin
      txe_run++;
    end else begin
      if (txe_run > 0 && txe_run < 2 && txe_shortest >= 2) fail($sformatf("TXE# high for %0d edge", txe_run));
      txe_run = 0;
    end

    last_oe_low = oe_low;
    last_wr_low = wr_low;
    last_drive  = usb_data_oe;

    // present the next byte and the flags after the chip's output delay
    #2000;
    ft_data  = host_to_device.size() != 0 ? host_to_device[0] : 8'($urandom);
    ft_rxf_n = !(host_to_device.size() != 0 && !rxf_hold && $urandom_range(99) >= rxf_gap_percent);
    if (txe_left > 0) txe_left--;
    else if ($urandom_range(99) < txe_busy_percent)
      txe_left = $urandom_range(6, stream_left > 0 && stream_bytes.size() + 64 < 4 * stream_count ? txe_shortest : 2);
    ft_txe_n = txe_hold || txe_left > 0;
  end

  always @(negedge usb_clk) begin
    if (usb_data_oe && !usb_oe_n) fail("device drives the bus while OE# is low");
  end

  // ------------------------------------------------------------------------
  // Trace stream: the reader's side of the stream FIFO, and the bytes that
  // follow a trace read header

  logic [31:0] source[$];
  bit          source_running;
  int          source_made;
  int          source_percent = 100;
  int          stream_left;
  int          stream_count;
  logic [23:0] stream_first;
  logic [7:0]  stream_tag;
  logic [7:0]  stream_bytes[$];
  longint      stream_first_edge;
  longint      stream_last_edge;
  longint      edge_count;
  longint      last_move_edge;
  int          streams;

  function automatic logic [31:0] stream_word(logic [23:0] address);
    return {address[7:0] ^ 8'hA5, address};
  endfunction

  // Words land in the FIFO at random, and a pop takes the head at the next edge
  always @(posedge usb_clk) begin
    edge_count++;
    if (stream_pop) begin
      if (source.size() == 0) fail("stream word taken from an empty FIFO");
      else void'(source.pop_front());
    end
    if (trace_request && !source_running) begin
      source_running = 1'b1;
      source_made    = 0;
    end else if (!trace_request) begin
      source_running = 1'b0;
    end
    if (source_running && source_made < int'(trace_count) && source.size() < 16
        && $urandom_range(99) < source_percent) begin
      source.push_back(stream_word(trace_first + 24'(source_made)));
      source_made++;
    end
    trace_busy   <= trace_request;
    stream_valid <= source.size() != 0;
    stream_data  <= source.size() != 0 ? source[0] : 32'd0;
  end

  function automatic void check_stream();
    int mismatches = 0;
    logic [7:0] status_expected;
    for (int i = 0; i < stream_count; i++) begin
      logic [31:0] word;
      word = {stream_bytes[4*i], stream_bytes[4*i+1], stream_bytes[4*i+2], stream_bytes[4*i+3]};
      if (word != stream_word(stream_first + 24'(i))) mismatches++;
    end
    status_expected = disorder_allowed ? 8'd2 : 8'd0;
    if (!disorder_allowed && mismatches != 0)
      fail($sformatf("stream %02h of %0d words: %0d words differ", stream_tag, stream_count, mismatches));
    if (stream_bytes[4*stream_count] != 8'hBF || stream_bytes[4*stream_count+1] != stream_tag
        || stream_bytes[4*stream_count+2] != status_expected || stream_bytes[4*stream_count+3] != 8'h00)
      fail($sformatf("stream %02h: trailer %02h %02h %02h %02h, expected bf %02h %02h 00", stream_tag,
                     stream_bytes[4*stream_count], stream_bytes[4*stream_count+1], stream_bytes[4*stream_count+2],
                     stream_bytes[4*stream_count+3], stream_tag, status_expected));
    streams++;
    stream_bytes.delete();
  endfunction

  // Sort each byte that moved into a response header or the stream behind one
  function automatic void take_byte(logic [7:0] value);
    last_move_edge = edge_count;
    if (stream_left > 0 && disorder_allowed) begin
      stream_bytes.push_back(value);
      return;
    end
    if (stream_left > 0) begin
      if (stream_bytes.size() == 0) stream_first_edge = edge_count;
      stream_bytes.push_back(value);
      stream_left--;
      if (stream_left == 0) begin
        stream_last_edge = edge_count;
        check_stream();
      end
      return;
    end
    response_bytes.push_back(value);
    if (response_bytes.size() == 8) begin
      check_response();
      response_bytes.delete();
      attempt_valid = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Register bus responder in core_clk

  int         latency_min = 1;
  int         latency_max = 4;
  bit         responder_busy;
  int         countdown;
  logic [31:0] answer;
  logic [31:0] responder_memory[int];
  int         responder_epoch;
  access_t    access_log[$];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ready      <= 1'b0;
      reg_read_data  <= '0;
      responder_busy = 1'b0;
    end else begin
      reg_ready     <= 1'b0;
      reg_read_data <= $urandom;
      if (reg_valid) begin
        access_t access;
        if (responder_busy) fail("register access while another is open");
        if (reg_write) begin
          responder_memory[int'(reg_address)] = reg_write_data;
          answer = $urandom;
        end else begin
          answer = responder_memory.exists(int'(reg_address)) ? responder_memory[int'(reg_address)]
                                                              : reset_value(reg_address);
        end
        access.write   = reg_write;
        access.address = reg_address;
        access.data    = reg_write_data;
        access.answer  = answer;
        access.epoch   = responder_epoch;
        access.at      = $time;
        access_log.push_back(access);
        accesses++;
        responder_busy = 1'b1;
        countdown      = $urandom_range(latency_max, latency_min) - 1;
      end
      if (responder_busy) begin
        if (countdown == 0) begin
          reg_ready      <= 1'b1;
          reg_read_data  <= answer;
          responder_busy = 1'b0;
        end else begin
          countdown--;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && reg_valid) fail("reg_valid while the core is in reset");
  end

  // ------------------------------------------------------------------------
  // Expected outcome of each command

  longint      reset_start[$];
  longint      reset_end[$];
  logic [31:0] reference[int];
  int          reference_epoch;

  // A core reset that may turn the command into status 1
  function automatic bit reset_allows(longint last_byte, longint attempt);
    foreach (reset_start[i])
      if (reset_start[i] < attempt && reset_end[i] != NEVER && reset_end[i] + 4 * USB_PERIOD >= last_byte
          || reset_start[i] < attempt && reset_end[i] == NEVER)
        return 1'b1;
    return 1'b0;
  endfunction

  // A core reset from before the command until its answer
  function automatic bit reset_demands(longint last_byte, longint attempt);
    foreach (reset_start[i])
      if (reset_start[i] <= last_byte - 3 * USB_PERIOD && reset_end[i] >= attempt) return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint last_reset_before(longint attempt);
    longint latest = -1;
    foreach (reset_start[i]) if (reset_start[i] < attempt && reset_start[i] > latest) latest = reset_start[i];
    return latest;
  endfunction

  function automatic bit access_matches(access_t access, logic [63:0] bytes);
    logic write;
    write = bytes[63:56] == 8'hA2;
    return access.write == write && access.address == bytes[43:32]
           && (!write || access.data == bytes[31:0]);
  endfunction

  // Apply an access to the reference and return the value a read must see
  function automatic logic [31:0] apply_access(access_t access);
    logic [31:0] value;
    if (access.epoch != reference_epoch) begin
      reference.delete();
      reference_epoch = access.epoch;
    end
    value = reference.exists(int'(access.address)) ? reference[int'(access.address)]
                                                   : reset_value(access.address);
    if (access.write) reference[int'(access.address)] = access.data;
    return value;
  endfunction

  // Accesses of commands whose answers a usb reset threw away come first
  function automatic void drain_lost();
    while (lost.size() != 0) begin
      if (access_log.size() != 0 && access_matches(access_log[0], lost[0].bytes)) begin
        void'(apply_access(access_log.pop_front()));
      end
      void'(lost.pop_front());
    end
  endfunction

  function automatic void check_response();
    command_t    command;
    logic [63:0] got;
    logic [63:0] expected;
    logic [7:0]  opcode;
    logic [7:0]  status;
    longint      last_byte;
    int          latency;
    bit          register_command;

    got = {response_bytes[0], response_bytes[1], response_bytes[2], response_bytes[3],
           response_bytes[4], response_bytes[5], response_bytes[6], response_bytes[7]};
    responses++;
    if (outstanding.size() == 0) begin
      fail($sformatf("response %016h without a command", got));
      return;
    end
    command          = outstanding.pop_front();
    opcode           = command.bytes[63:56];
    status           = got[47:40];
    last_byte        = move_time[command.last_index];
    latency          = int'((attempt_time - last_byte) / USB_PERIOD);
    register_command = opcode == 8'hA1 || opcode == 8'hA2;
    if (status <= 3) status_count[status]++;

    // ready within the bound after the last byte
    if (bound_check && latency > RESPONSE_BOUND)
      fail($sformatf("response to %016h after %0d cycles", command.bytes, latency));
    if (bound_check && register_command && status == 0 && latency > max_latency_served)
      max_latency_served = latency;
    if (bound_check && status == 1 && latency > max_latency_reset) max_latency_reset = latency;

    if (register_command) begin
      expected = {opcode + 8'h10, command.bytes[55:48], status, 8'h00, 32'd0};
      if (command.expect_status != ANY_STATUS && int'(status) != command.expect_status)
        fail($sformatf("command %016h: status %0d, expected %0d", command.bytes, status,
                       command.expect_status));
      if (status == 0) begin
        if (reset_demands(last_byte, attempt_time))
          fail($sformatf("command %016h served while the core was in reset", command.bytes));
        if (command.bytes[47:44] == 4'd0) begin
          drain_lost();
          if (access_log.size() == 0) begin
            fail($sformatf("command %016h answered without an access", command.bytes));
          end else if (!access_matches(access_log[0], command.bytes)) begin
            fail($sformatf("command %016h: access write %0d address %03h data %08h", command.bytes,
                           access_log[0].write, access_log[0].address, access_log[0].data));
            void'(access_log.pop_front());
          end else begin
            logic [31:0] value;
            value = apply_access(access_log.pop_front());
            if (opcode == 8'hA1) expected[31:0] = value;
          end
        end
      end else if (status == 1) begin
        if (!reset_allows(last_byte, attempt_time))
          fail($sformatf("command %016h: status 1 without a core reset", command.bytes));
        if (command.bytes[47:44] == 4'd0 && access_log.size() != 0
            && access_matches(access_log[0], command.bytes)
            && access_log[0].at < last_reset_before(attempt_time))
          void'(apply_access(access_log.pop_front()));
      end else begin
        fail($sformatf("command %016h: status %0d", command.bytes, status));
      end
    end else if (opcode == 8'hA3 && !trace_ready) begin
      expected = {8'hB3, command.bytes[55:48], 8'd1, 8'd0, 32'd0};
    end else if (opcode == 8'hA3 && 25'(command.bytes[47:24]) + 25'(command.bytes[23:0]) > 25'h80_0000) begin
      expected = {8'hB3, command.bytes[55:48], 8'd3, 8'd0, 32'd0};
    end else if (opcode == 8'hA3) begin
      expected = {8'hB3, command.bytes[55:48], 8'd0, 8'd0, 8'd0, command.bytes[23:0]};
      stream_left  = 4 * int'(command.bytes[23:0]) + 4;
      stream_count = int'(command.bytes[23:0]);
      stream_first = command.bytes[47:24];
      stream_tag   = command.bytes[55:48];
    end else begin
      expected = {8'hB0, command.bytes[55:48], 8'd2, opcode, 32'd0};
    end

    if (got != expected) fail($sformatf("command %016h: response %016h, expected %016h",
                                        command.bytes, got, expected));
  endfunction

  // ------------------------------------------------------------------------
  // Stimulus

  logic [11:0] address_pool [0:15];

  task automatic send_command(logic [63:0] bytes, int padding, int expect_status);
    command_t command;
    repeat (padding) begin
      host_to_device.push_back(8'h00);
      pushed_count++;
    end
    for (int i = 7; i >= 0; i--) host_to_device.push_back(bytes[8*i +: 8]);
    pushed_count += 8;
    command.bytes         = bytes;
    command.last_index    = pushed_count - 1;
    command.expect_status = expect_status;
    outstanding.push_back(command);
  endtask

  // Take back the last bytes queued
  task automatic truncate_queue(int keep);
    while (host_to_device.size() > keep) begin
      void'(host_to_device.pop_back());
      pushed_count--;
    end
  endtask

  function automatic logic [63:0] random_command();
    int          kind;
    logic [7:0]  opcode;
    logic [15:0] address;
    kind    = $urandom_range(99);
    address = $urandom_range(99) < 70 ? {4'd0, address_pool[$urandom_range(15)]}
                                      : {4'd0, 12'($urandom)};
    if (kind < 40) begin
      opcode = 8'hA1;
    end else if (kind < 80) begin
      opcode = 8'hA2;
    end else if (kind < 86) begin
      opcode = 8'hA3;
    end else if (kind < 94) begin
      do opcode = 8'($urandom);
      while (opcode == 8'h00 || opcode == 8'hA1 || opcode == 8'hA2 || opcode == 8'hA3);
    end else begin
      opcode  = $urandom_range(1) != 0 ? 8'hA1 : 8'hA2;
      address = 16'($urandom_range(16'hFFFF, 16'h1000));
    end
    return {opcode, 8'($urandom), address, 32'($urandom)};
  endfunction

  task automatic send_random(int count, int burst_max);
    for (int i = 0; i < count; i++) begin
      send_command(random_command(), $urandom_range(99) < 15 ? $urandom_range(3, 1) : 0, ANY_STATUS);
      if ($urandom_range(burst_max - 1) == 0) wait_quiet(1000 + 300 * outstanding.size());
    end
  endtask

  task automatic wait_quiet(int limit);
    int cycles = 0;
    while ((outstanding.size() != 0 || host_to_device.size() != 0 || stream_left != 0) && cycles < limit) begin
      @(posedge usb_clk);
      cycles++;
    end
    if (cycles >= limit) fail($sformatf("%0d commands still open after %0d cycles",
                                        outstanding.size(), limit));
  endtask

  task automatic wait_moved(int limit);
    int cycles = 0;
    while (host_to_device.size() != 0 && cycles < limit) begin
      @(posedge usb_clk);
      cycles++;
    end
    if (cycles >= limit) fail("chip model: bytes not read");
  endtask

  // Reset the core for a number of cycles, or until released when zero
  task automatic core_reset(int cycles);
    core_rst_n = 1'b0;
    responder_epoch++;
    responder_memory.delete();
    reset_start.push_back($time);
    reset_end.push_back(NEVER);
    if (cycles != 0) begin
      repeat (cycles) @(posedge core_clk);
      #1;
      core_rst_n = 1'b1;
      reset_end[reset_end.size() - 1] = $time;
    end
  endtask

  // Reset the usb domain in mid-cycle. The host purges what it had queued
  // and drops a half-received response.
  task automatic usb_reset_start();
    #(longint'($urandom_range(int'(USB_PERIOD) - 3000, 3000)));
    usb_rst_n = 1'b0;

    // Let the reset edge be seen before this process goes on. Verilator 5.046
    // misses the negedge now and then when the process that makes it runs on
    // in the same time step and then waits for the posedge of the same signal.
    #1;
    foreach (outstanding[i]) lost.push_back(outstanding[i]);
    outstanding.delete();
    while (host_to_device.size() != 0) begin
      void'(host_to_device.pop_front());
      move_time.push_back(-1);
    end
    response_bytes.delete();
    stream_bytes.delete();
    stream_left   = 0;
    attempt_valid = 1'b0;
    write_pending = 1'b0;
  endtask

  task automatic usb_reset_end(int cycles);
    repeat (cycles) @(posedge usb_clk);
    #1;
    usb_rst_n = 1'b1;
  endtask

  task automatic phase_report(string name);
    $display("tb: %-28s responses %5d  status 0/1/2 %0d/%0d/%0d  accesses %5d  errors %0d",
             name, responses, status_count[0], status_count[1], status_count[2], accesses, errors);
  endtask

  initial begin
    int seed_commands;
    if (!$value$plusargs("commands=%d", seed_commands)) seed_commands = 400;
    foreach (address_pool[i]) address_pool[i] = 12'($urandom) & 12'hFFC;

    // power-on, with an edge on every reset
    #1;
    usb_por_n  = 1'b0;
    usb_rst_n  = 1'b0;
    core_por_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge usb_clk);
    #1 usb_por_n = 1'b1;
    usb_rst_n = 1'b1;
    @(posedge core_clk);
    #1 core_por_n = 1'b1;
    core_rst_n = 1'b1;
    reset_end.push_back($time);
    reset_start.push_back(0);
    repeat (20) @(posedge usb_clk);
    $display("tb: core half period %0d ps, phase %0d ps", core_half, core_phase);

    // one command at a time
    send_command({8'hA1, 8'h11, 16'h0000, 32'd0}, 0, 0);
    wait_quiet(200);
    send_random(seed_commands / 2, 1);
    wait_quiet(4000);
    phase_report("single commands");

    // back to back, with padding, gaps and backpressure
    rxf_gap_percent  = 40;
    txe_busy_percent = 50;
    send_random(seed_commands, 12);
    wait_quiet(40000);
    rxf_gap_percent  = 0;
    txe_busy_percent = 0;
    send_random(seed_commands / 2, 50);
    wait_quiet(40000);
    rxf_gap_percent  = 20;
    txe_busy_percent = 20;
    phase_report("back to back");

    // every unknown command byte, then a register read to check the framing
    for (int op = 1; op < 256; op++) begin
      if (op != 'hA1 && op != 'hA2 && op != 'hA3)
        send_command({8'(op), 8'(op), 48'($urandom) << 8 | 48'(op)}, 0, ANY_STATUS);
    end
    send_command({8'hA1, 8'h22, 16'h0000, 32'd0}, 2, 0);
    wait_quiet(40000);
    phase_report("unknown commands");

    // truncated command: no answer until the last byte, however late
    begin
      logic [63:0] bytes;
      int          heard;
      bytes = {8'hA2, 8'h33, 4'd0, address_pool[0], 32'hCAFE_F00D};
      send_command(bytes, 0, 0);
      truncate_queue(5);
      wait_moved(100);
      heard = responses;
      repeat (3000) @(posedge usb_clk);
      if (responses != heard || response_bytes.size() != 0) fail("answer to a truncated command");
      for (int i = 2; i >= 0; i--) host_to_device.push_back(bytes[8*i +: 8]);
      pushed_count += 3;
      send_command({8'hA1, 8'h34, 4'd0, address_pool[0], 32'd0}, 0, 0);
      wait_quiet(400);
      phase_report("truncated command");
    end

    // core in reset before the commands: status 1 at once, and no access
    begin
      int seen;
      seen = accesses;
      fork core_reset(3000); join_none
      repeat (8) @(posedge usb_clk);
      for (int i = 0; i < 24; i++)
        send_command({$urandom_range(1) != 0 ? 8'hA1 : 8'hA2, 8'(i), 4'd0, address_pool[i % 16],
                      32'($urandom)}, 0, 1);
      wait_quiet(2000);
      if (accesses != seen) fail("access while the core was in reset");
      wait (core_rst_n);
      phase_report("core in reset");
    end

    // command whose last byte arrives in the first cycle after the core reset
    begin
      logic [63:0] bytes;
      bytes = {8'hA1, 8'h44, 4'd0, address_pool[1], 32'd0};
      rxf_gap_percent = 0;
      fork core_reset(200); join_none
      repeat (4) @(posedge usb_clk);
      send_command(bytes, 0, ANY_STATUS);
      truncate_queue(7);
      wait_moved(100);
      rxf_hold = 1'b1;
      host_to_device.push_back(bytes[7:0]);
      pushed_count++;
      send_command({8'hA1, 8'h45, 4'd0, address_pool[1], 32'd0}, 0, 0);
      wait (!core_rst_n);
      @(posedge core_rst_n);
      rxf_hold = 1'b0;
      wait_quiet(400);
      rxf_gap_percent = 20;
      phase_report("first cycle after core reset");
    end

    // core reset in the middle of a slow access: status 1
    latency_min = 40;
    latency_max = 60;
    bound_check = 1'b0;
    for (int i = 0; i < 6; i++) begin
      send_command({i % 2 != 0 ? 8'hA2 : 8'hA1, 8'(8'h50 + i), 4'd0, address_pool[i], 32'($urandom)},
                   0, 1);
      wait (responder_busy);
      repeat ($urandom_range(30, 2)) @(posedge core_clk);
      core_reset($urandom_range(40, 3));
      send_command({8'hA1, 8'(8'h60 + i), 4'd0, address_pool[i], 32'd0}, 0, ANY_STATUS);
      wait_quiet(2000);
    end
    latency_min = 1;
    latency_max = 4;
    send_command({8'hA1, 8'h5F, 4'd0, address_pool[0], 32'd0}, 0, 0);
    wait_quiet(400);
    bound_check = 1'b1;
    phase_report("core reset in mid-access");

    // core reset with the core clock stopped, as on a loss of PLL lock: the
    // open access and every new command get status 1 without the core
    latency_min = 40;
    latency_max = 60;
    bound_check = 1'b0;
    for (int i = 0; i < 6; i++) begin
      send_command({8'hA2, 8'(8'hA0 + i), 4'd0, address_pool[i], 32'($urandom)}, 0, 1);
      wait (responder_busy);
      repeat ($urandom_range(20, 2)) @(posedge core_clk);
      #(longint'($urandom_range(core_half)));
      fork core_reset(0); join_none
      repeat ($urandom_range(2)) @(posedge core_clk);
      core_clock_stopped = 1'b1;
      repeat (60) @(posedge usb_clk);
      for (int j = 0; j < 4; j++)
        send_command({8'hA1, 8'(8'hA8 + j), 4'd0, address_pool[j], 32'd0}, 0, 1);
      repeat (300) @(posedge usb_clk);
      if (outstanding.size() != 0) fail($sformatf("%0d commands unanswered while the core clock stopped",
                                                  outstanding.size()));
      core_clock_stopped = 1'b0;
      repeat ($urandom_range(3, 1)) @(posedge core_clk);
      #1;
      core_rst_n = 1'b1;
      reset_end[reset_end.size() - 1] = $time;
      latency_min = 1;
      latency_max = 4;
      repeat (10) @(posedge usb_clk);
      send_command({8'hA1, 8'(8'hAC + i), 4'd0, address_pool[i], 32'd0}, 0, 0);
      wait_quiet(400);
      latency_min = 40;
      latency_max = 60;
    end
    latency_min = 1;
    latency_max = 4;
    bound_check = 1'b1;
    phase_report("core clock stopped in reset");

    // core resets at random times under traffic
    rxf_gap_percent  = 30;
    txe_busy_percent = 30;
    fork
      send_random(seed_commands, 6);
      begin
        for (int i = 0; i < 40; i++) begin
          repeat ($urandom_range(400, 10)) @(posedge usb_clk);
          #(longint'($urandom_range(int'(USB_PERIOD))));
          core_reset($urandom_range(80, 1));
        end
      end
    join
    wait_quiet(40000);
    rxf_gap_percent  = 20;
    txe_busy_percent = 20;
    phase_report("core resets under traffic");

    // usb reset in mid-command, then a command in the first cycle after it
    for (int i = 0; i < 8; i++) begin
      logic [63:0] bytes;
      bytes = {8'hA2, 8'(8'h70 + i), 4'd0, address_pool[i], 32'($urandom)};
      send_command(bytes, i % 3, ANY_STATUS);
      truncate_queue(i % 3 + i % 7 + 1);
      wait_moved(200);
      usb_reset_start();
      fork usb_reset_end($urandom_range(4, 2)); join_none
      @(posedge usb_rst_n);
      send_command({8'hA1, 8'(8'h78 + i), 4'd0, address_pool[i], 32'd0}, 0, 0);
      wait_quiet(400);
    end
    phase_report("usb reset in mid-command");

    // usb reset with an access in flight: the access completes, its answer is lost
    latency_min = 20;
    latency_max = 30;
    bound_check = 1'b0;
    for (int i = 0; i < 6; i++) begin
      send_command({8'hA2, 8'(8'h80 + i), 4'd0, address_pool[i], 32'($urandom)}, 0, ANY_STATUS);
      wait (responder_busy);
      usb_reset_start();
      fork usb_reset_end($urandom_range(4, 2)); join_none
      @(posedge usb_rst_n);
      send_command({8'hA1, 8'(8'h88 + i), 4'd0, address_pool[i], 32'd0}, 0, 0);
      wait_quiet(400);
    end
    latency_min = 1;
    latency_max = 4;
    bound_check = 1'b1;
    phase_report("usb reset in mid-access");

    // usb reset while a response is half sent
    for (int i = 0; i < 6; i++) begin
      int heard;
      send_command({8'hA2, 8'(8'h90 + i), 4'd0, address_pool[i], 32'($urandom)}, 0, ANY_STATUS);
      heard = 0;
      while (heard < i % 7 + 1) begin
        @(posedge usb_clk);
        heard = response_bytes.size();
      end
      txe_hold = 1'b1;
      repeat (5) @(posedge usb_clk);
      usb_reset_start();
      txe_hold = 1'b0;
      fork usb_reset_end($urandom_range(4, 2)); join_none
      @(posedge usb_rst_n);
      send_command({8'hA1, 8'(8'h98 + i), 4'd0, address_pool[i], 32'd0}, 0, 0);
      wait_quiet(400);
    end
    phase_report("usb reset in mid-response");

    // Trace streams of every length class, with and without stalls and gaps
    // in the words, then a range beyond the SDRAM
    trace_ready = 1'b1;
    repeat (10) @(posedge usb_clk);
    for (int i = 0; i < 24; i++) begin
      logic [23:0] first;
      logic [23:0] count;
      first = 24'($urandom_range(24'h7F_F000));
      count = i % 8 == 0 ? 24'd0 : i % 8 == 1 ? 24'd1 : 24'($urandom_range(600, 2));
      source_percent   = i % 3 == 0 ? 100 : i % 3 == 1 ? 50 : 15;
      txe_busy_percent = 10 * (i % 4);
      send_command({8'hA3, 8'(8'hC0 + i), first, count}, 0, ANY_STATUS);
      wait_quiet(20000);
    end
    send_command({8'hA3, 8'hD8, 24'h7F_FFF0, 24'h11}, 0, ANY_STATUS);
    send_command({8'hA1, 8'hD9, 4'd0, address_pool[0], 32'd0}, 0, 0);
    wait_quiet(400);
    phase_report("trace streams");

    // one byte on every edge while TXE# stays low
    source_percent   = 100;
    txe_busy_percent = 0;
    send_command({8'hA3, 8'hDA, 24'h00_1000, 24'd1000}, 0, ANY_STATUS);
    wait_quiet(20000);
    $display("tb: 4,004 stream bytes in %0d edges", stream_last_edge - stream_first_edge + 1);
    if (stream_last_edge - stream_first_edge + 1 != 4004)
      fail($sformatf("4,004 stream bytes took %0d edges", stream_last_edge - stream_first_edge + 1));
    txe_busy_percent = 20;
    trace_ready      = 1'b0;
    phase_report("stream rate");

    // every access accounted for
    send_random(seed_commands / 4, 4);
    wait_quiet(40000);
    drain_lost();
    if (access_log.size() != 0) fail($sformatf("%0d accesses without a command", access_log.size()));
    if (order_fault) fail("order fault flagged with every TXE# stretch two edges long");
    phase_report("final");

    // TXE# stretches of one edge let a byte pass a refused one. The device
    // must flag it in the trailer and in its sticky fault bit.
    trace_ready = 1'b1;
    repeat (10) @(posedge usb_clk);
    txe_shortest     = 1;
    txe_busy_percent = 30;
    disorder_allowed = 1'b1;
    send_command({8'hA3, 8'hE0, 24'h00_2000, 24'd400}, 0, ANY_STATUS);
    wait_moved(100);
    do @(posedge usb_clk);
    while (edge_count - last_move_edge < 500);
    if (stream_bytes.size() < 1604
        || {stream_bytes[stream_bytes.size() - 4], stream_bytes[stream_bytes.size() - 3],
            stream_bytes[stream_bytes.size() - 2], stream_bytes[stream_bytes.size() - 1]} != 32'hBFE0_0200)
      fail($sformatf("disordered stream of %0d bytes does not end in the trailer bf e0 02 00", stream_bytes.size()));
    stream_left = 0;
    stream_bytes.delete();
    if (disorder_seen == 0) fail("no byte passed a refused one with one-edge TXE# stretches");
    if (!order_fault) fail("order fault not flagged");
    $display("tb: one-edge TXE# stretches: %0d bytes passed a refused one, order fault %0d", disorder_seen,
             order_fault);
    phase_report("one-edge stretches");
    $display("tb: longest answer %0d cycles served, %0d cycles in reset (bound %0d)",
             max_latency_served, max_latency_reset, RESPONSE_BOUND);
    $display("tb: %0d trace streams, %0d bytes refused", streams, refused_bytes);

    if (errors == 0) begin
      $display("tb: PASS");
      $finish;
    end else begin
      $display("tb: FAIL %0d errors", errors);
      $fatal(1, "host bridge test failed");
    end
  end

  // Give up on a hang
  initial begin
    #(64'd4_000_000_000);
    $display("tb: FAIL timeout with %0d commands open", outstanding.size());
    $fatal(1, "timeout");
  end

endmodule
