// SDRAM controller, trace reader and trace read command unit test

`timescale 1ps/1ps

module tb_sdram;

  parameter string READ_EDGE   = "rise";
  parameter int    INIT_CYCLES = 300;

  localparam longint SDRAM_PERIOD = 10000;
  localparam longint USB_PERIOD   = 16666;
  localparam longint CORE_PERIOD  = 20000;
  localparam int     BYTE_TIMEOUT = 20000;
  localparam int     CAPTURE_DEPTH = 4096;

  // Clocks
  logic sdram_clk = 1'b0;
  logic usb_clk   = 1'b0;
  logic core_clk  = 1'b0;

  always #(SDRAM_PERIOD / 2) sdram_clk = !sdram_clk;
  always #(USB_PERIOD / 2)   usb_clk   = !usb_clk;
  initial begin
    #7300;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  // Resets
  logic board_n             = 1'b1;
  logic sdram_reset_request = 1'b0;
  logic sdram_rst_n;
  logic usb_rst_n           = 1'b1;
  logic core_rst_n          = 1'b1;

  dlrx_reset_sync u_sdram_reset (
    .clk(sdram_clk), .arst_n(board_n && !sdram_reset_request), .rst_n(sdram_rst_n)
  );

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("tb: ERROR at %t: %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------------
  // Device under test

  logic        mem_ready;
  logic        wr_request = 1'b0;
  logic [19:0] wr_burst   = '0;
  logic [3:0]  wr_count   = '0;
  logic        wr_accept;
  logic        wr_pull;
  logic [31:0] wr_data    = '0;
  logic        rd_request;
  logic [19:0] rd_burst;
  logic [7:0]  rd_mask;
  logic        rd_accept;
  logic        rd_valid;
  logic [31:0] rd_data;

  logic        ctl_cke, ctl_ras_n, ctl_cas_n, ctl_we_n;
  logic [1:0]  ctl_ba;
  logic [11:0] ctl_a;
  logic [3:0]  ctl_dqm;
  logic [31:0] ctl_dq_out;
  logic        ctl_dq_oe;
  logic [31:0] dq_in_rise, dq_in_fall;

  sdram_controller #(.INIT_CYCLES(INIT_CYCLES), .READ_EDGE(READ_EDGE)) u_controller (
    .sdram_clk        (sdram_clk),
    .sdram_rst_n      (sdram_rst_n),
    .mem_ready        (mem_ready),
    .wr_request       (wr_request),
    .wr_burst         (wr_burst),
    .wr_count         (wr_count),
    .wr_accept        (wr_accept),
    .wr_pull          (wr_pull),
    .wr_data          (wr_data),
    .rd_request       (rd_request),
    .rd_burst         (rd_burst),
    .rd_mask          (rd_mask),
    .rd_accept        (rd_accept),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .sdram_cke        (ctl_cke),
    .sdram_ras_n      (ctl_ras_n),
    .sdram_cas_n      (ctl_cas_n),
    .sdram_we_n       (ctl_we_n),
    .sdram_ba         (ctl_ba),
    .sdram_a          (ctl_a),
    .sdram_dqm        (ctl_dqm),
    .sdram_dq_out     (ctl_dq_out),
    .sdram_dq_oe      (ctl_dq_oe),
    .sdram_dq_in_rise (dq_in_rise),
    .sdram_dq_in_fall (dq_in_fall)
  );

  // The reader's command and stream come from the host bridge, or straight
  // from the testbench for the full-rate load test
  bit          direct = 1'b0;
  logic        direct_request = 1'b0;
  logic [23:0] direct_first   = '0;
  logic [23:0] direct_count   = '0;
  logic        direct_pop     = 1'b0;
  logic        bridge_request;
  logic [23:0] bridge_first, bridge_count;
  logic        bridge_pop;
  logic        reader_busy;
  logic [31:0] stream_data;
  logic        stream_valid;

  trace_reader u_reader (
    .sdram_clk      (sdram_clk),
    .sdram_rst_n    (sdram_rst_n),
    .mem_ready      (mem_ready),
    .stream_request (direct ? direct_request : bridge_request),
    .stream_first   (direct ? direct_first : bridge_first),
    .stream_count   (direct ? direct_count : bridge_count),
    .stream_busy    (reader_busy),
    .rd_request     (rd_request),
    .rd_burst       (rd_burst),
    .rd_mask        (rd_mask),
    .rd_accept      (rd_accept),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .usb_clk        (usb_clk),
    .usb_rst_n      (usb_rst_n),
    .stream_pop     (direct ? direct_pop : bridge_pop),
    .stream_data    (stream_data),
    .stream_valid   (stream_valid)
  );

  logic [7:0]  usb_data_in;
  logic [7:0]  usb_data_out;
  logic [7:0]  usb_data_tristate;
  logic        usb_data_oe;
  logic        usb_rd_n, usb_wr_n, usb_oe_n;
  logic        order_fault;
  logic [7:0]  ft_data  = 8'h00;
  logic        ft_rxf_n = 1'b1;
  logic        ft_txe_n = 1'b1;
  logic        reg_valid, reg_write, reg_ready = 1'b0;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data = '0;

  assign usb_data_oe = !(&usb_data_tristate);
  assign usb_data_in = !usb_oe_n ? ft_data : usb_data_oe ? usb_data_out : 8'hFF;

  host_bridge u_host (
    .usb_clk        (usb_clk),
    .usb_por_n      (board_n),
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
    .core_por_n     (board_n),
    .core_rst_n     (core_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_ready      (reg_ready),
    .reg_read_data  (reg_read_data),
    .trace_ready    (mem_ready),
    .trace_request  (bridge_request),
    .trace_first    (bridge_first),
    .trace_count    (bridge_count),
    .trace_busy     (reader_busy),
    .stream_data    (stream_data),
    .stream_valid   (stream_valid && !direct),
    .stream_pop     (bridge_pop)
  );

  // ------------------------------------------------------------------------
  // Board: I/O registers as in the top level, flight delays and the SDRAM

  longint delay_out = 3500;
  longint delay_in  = 2500;

  logic        pin_clk;
  logic [53:0] pin_out;
  logic        pin_oe = 1'b0;
  logic [53:0] controller_out;

  assign controller_out = {ctl_cke, ctl_ras_n, ctl_cas_n, ctl_we_n, ctl_ba, ctl_a, ctl_dqm, ctl_dq_out};

  ODDRX1F u_clock_out (.SCLK(sdram_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(pin_clk));

  for (genvar i = 0; i < 54; i++) begin : g_out
    ODDRX1F u_out (.SCLK(sdram_clk), .RST(1'b0), .D0(controller_out[i]), .D1(controller_out[i]), .Q(pin_out[i]));
  end

  // the output enable takes one fabric flop, in step with the data
  always @(posedge sdram_clk) pin_oe <= ctl_dq_oe;

  // flight to the SDRAM and back, as transport delays
  logic        far_clk = 1'b0;
  logic [53:0] far_out = '0;
  logic        far_oe  = 1'b0;
  logic [31:0] dq_at_fpga;

  always @(pin_clk) far_clk <= #(delay_out) pin_clk;
  always @(pin_out) far_out <= #(delay_out) pin_out;
  always @(pin_oe)  far_oe  <= #(delay_out) pin_oe;

  for (genvar i = 0; i < 32; i++) begin : g_in
    IDDRX1F u_in (.D(dq_at_fpga[i]), .SCLK(sdram_clk), .RST(1'b0), .Q0(dq_in_rise[i]), .Q1(dq_in_fall[i]));
  end

`ifdef TOP_MODEL
  // the top-level testbench's model, on a bidirectional bus
  tri   [31:0] sdram_dq;
  logic [31:0] near_dq = '0;

  assign sdram_dq = far_oe ? far_out[31:0] : 'z;
  always @(sdram_dq) near_dq <= #(delay_in) sdram_dq;
  assign dq_at_fpga = near_dq;

  sdram_model #(.INIT_CYCLES(INIT_CYCLES), .STRICT_UNWRITTEN(1'b0), .NAME("sdram")) u_model (
    .sdram_clk    (far_clk),
    .sdram_cke    (far_out[53]),
    .sdram_ras_n  (far_out[52]),
    .sdram_cas_n  (far_out[51]),
    .sdram_we_n   (far_out[50]),
    .sdram_ba     (far_out[49:48]),
    .sdram_a      (far_out[47:36]),
    .sdram_dqm    (far_out[35:32]),
    .sdram_dq     (sdram_dq),
    .domain_reset (!sdram_rst_n)
  );

  function automatic bit model_ready();
    return u_model.ready();
  endfunction

  function automatic logic [31:0] model_word(int address);
    return u_model.peek(address);
  endfunction

  function automatic int model_written();
    return u_model.written_words();
  endfunction
`else
  logic [31:0] model_dq;
  logic        model_driven;
  logic [31:0] near_dq = '0;
  logic        near_driven = 1'b0;

  always @(model_dq or model_driven) begin
    near_dq     <= #(delay_in) model_dq;
    near_driven <= #(delay_in) model_driven;
  end

  assign dq_at_fpga = near_driven ? near_dq : pin_oe ? pin_out[31:0] : 32'h0;

  sdram_check_model #(.INIT_CYCLES(INIT_CYCLES)) u_model (
    .clk           (far_clk),
    .cke           (far_out[53]),
    .ras_n         (far_out[52]),
    .cas_n         (far_out[51]),
    .we_n          (far_out[50]),
    .ba            (far_out[49:48]),
    .a             (far_out[47:36]),
    .dqm           (far_out[35:32]),
    .dq_in         (far_out[31:0]),
    .dq_in_driven  (far_oe),
    .dq_out        (model_dq),
    .dq_out_driven (model_driven)
  );

  // The model knows its power-up only once the reset has reached the pins
  initial begin
    repeat (3) @(posedge sdram_clk);
    u_model.checking = 1'b1;
  end

  function automatic bit model_ready();
    return u_model.operating();
  endfunction

  function automatic logic [31:0] model_word(int address);
    return u_model.read_word(address);
  endfunction

  function automatic int model_written();
    return u_model.memory.num();
  endfunction
`endif

  // Count the bus cycles and the refresh spacing at the pins
  longint pin_cycle;
  longint data_cycles;
  longint last_refresh_cycle = -1;
  int     refresh_gap_max;
  int     refresh_count;

  always @(posedge far_clk) begin
    pin_cycle++;
    if (!far_out[53] || !mem_ready) begin
      last_refresh_cycle = -1;
    end else begin
      case (far_out[52:50])
        3'b100, 3'b101: data_cycles += 8;
        3'b001: begin
          if (last_refresh_cycle >= 0 && int'(pin_cycle - last_refresh_cycle) > refresh_gap_max)
            refresh_gap_max = int'(pin_cycle - last_refresh_cycle);
          last_refresh_cycle = pin_cycle;
          refresh_count++;
        end
        default: ;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Capture side: a 4,096-word FIFO filled at a set rate, written in bursts

  logic [31:0] capture_fifo[$];
  logic [31:0] pull_queue[$];
  bit          pull_real[$];
  logic [31:0] reference[int];
  int          capture_level;
  int          capture_level_max;
  int          capture_address;
  int          capture_generation = 1;
  real         capture_rate;
  real         capture_credit;
  bit          capture_flush;
  longint      capture_words;
  bit          serial_source;
  bit          pulls_idle;

  function automatic logic [31:0] capture_word(int address, int generation);
    return {1'b1, 7'(generation), 24'(address)};
  endfunction

  // Only written words are compared, and an sdram reset loses them all
  function automatic bit known_word(int address);
    return reference.exists(address);
  endfunction

  always @(negedge sdram_rst_n) reference.delete();

  always @(posedge sdram_clk) begin
    // the controller takes the word shown at each pull
    if (wr_pull) begin
      if (pull_queue.size() == 0) begin
        fail("wr_pull with no accepted burst");
      end else begin
        void'(pull_queue.pop_front());
        if (pull_real.pop_front()) capture_level--;
      end
    end

    // an accepted burst moves its words behind the pulls already due
    if (wr_accept) begin
      if (!wr_request) fail("wr_accept without a request");
      for (int i = 0; i < 8; i++) begin
        if (i < int'(wr_count)) begin
          pull_queue.push_back(capture_fifo.pop_front());
          pull_real.push_back(1'b1);
          reference[int'({wr_burst, 3'(i)})] = pull_queue[pull_queue.size() - 1];
        end else begin
          pull_queue.push_back(32'hDEAD_0000 | 32'(i));
          pull_real.push_back(1'b0);
        end
      end
      capture_address += 8;
    end

    // new words at the capture rate
    capture_credit += capture_rate;
    while (capture_credit >= 1.0) begin
      capture_credit -= 1.0;
      capture_fifo.push_back(capture_word(capture_address + capture_fifo.size(), capture_generation));
      capture_level++;
      capture_words++;
      if (capture_level > CAPTURE_DEPTH) fail($sformatf("capture FIFO overflow, %0d words", capture_level));
    end
    if (capture_level > capture_level_max) capture_level_max = capture_level;

    // With +serial_source the next request waits until a cycle after the last
    // pull, as a source that handles one burst at a time would do
    if (serial_source && wr_request && !wr_accept)
      wr_request <= 1'b1;
    else
      wr_request <= sdram_rst_n && (capture_fifo.size() >= 8 || capture_flush && capture_fifo.size() != 0)
                    && (!serial_source || pulls_idle && pull_queue.size() == 0 && !wr_accept);
    pulls_idle = pull_queue.size() == 0;
    wr_burst   <= 20'(capture_address >> 3);
    wr_count   <= capture_fifo.size() >= 8 ? 4'd8 : 4'(capture_fifo.size());
    wr_data    <= pull_queue.size() != 0 ? pull_queue[0] : 32'hBAD0_BAD0;
  end

  // Write one region in bursts, with the last burst partial
  task automatic write_region(int first, int count, int generation);
    capture_address    = first;
    capture_generation = generation;
    for (int i = 0; i < count; i++) capture_fifo.push_back(capture_word(first + i, generation));
    capture_level += count;
    capture_flush = 1'b1;
    wait (capture_level == 0);
    capture_flush = 1'b0;
    repeat (4) @(posedge sdram_clk);
  endtask

  // ------------------------------------------------------------------------
  // Register responder in core_clk

  logic [31:0] registers[int];
  int          register_countdown = -1;
  logic [31:0] register_answer;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ready          <= 1'b0;
      register_countdown = -1;
    end else begin
      reg_ready <= 1'b0;
      if (reg_valid) begin
        if (reg_write) registers[int'(reg_address)] = reg_write_data;
        register_answer    = registers.exists(int'(reg_address)) ? registers[int'(reg_address)] : 32'h0;
        register_countdown = 2;
      end else if (register_countdown > 0) begin
        register_countdown--;
      end else if (register_countdown == 0) begin
        reg_ready          <= 1'b1;
        reg_read_data      <= register_answer;
        register_countdown = -1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // USB FIFO bridge chip

  logic [7:0] host_to_device[$];
  logic [7:0] device_to_host[$];
  int         txe_busy_percent = 20;
  int         rxf_gap_percent  = 10;
  bit         last_oe_low, last_wr_low;
  bit         write_pending;
  logic [7:0] pending_byte;
  int         txe_left;

  always @(posedge usb_clk) begin
    bit oe_low, rd_low, wr_low;
    oe_low = !usb_oe_n;
    rd_low = !usb_rd_n;
    wr_low = !usb_wr_n;

    if (usb_rst_n) begin
      if (rd_low && !(oe_low && last_oe_low)) fail("RD# low without OE# low in the cycle before");
      if (wr_low && oe_low) fail("WR# and OE# low together");
      if (last_oe_low && wr_low || last_wr_low && oe_low) fail("bus turned round without an idle cycle");
      if (usb_data_oe && (oe_low || last_oe_low)) fail("device drives the bus while or just after OE# is low");

      if (!ft_rxf_n && oe_low && rd_low) void'(host_to_device.pop_front());

      // A refused byte may give way to later ones on the bus, but the first
      // byte that moves after it must be the same byte.
      if (wr_low) begin
        if (!usb_data_oe) fail("WR# low with the bus released");
        if (!ft_txe_n) begin
          if (write_pending && usb_data_out != pending_byte) fail("byte moved ahead of a refused one");
          write_pending = 1'b0;
          device_to_host.push_back(usb_data_out);
        end else if (!write_pending) begin
          write_pending = 1'b1;
          pending_byte  = usb_data_out;
        end
      end
      if (order_fault) fail("order fault flagged");
    end
    last_oe_low = oe_low;
    last_wr_low = wr_low;

    #2000;
    ft_data  = host_to_device.size() != 0 ? host_to_device[0] : 8'($urandom);
    ft_rxf_n = !(host_to_device.size() != 0 && $urandom_range(99) >= rxf_gap_percent);
    if (txe_left > 0) txe_left--;
    else if ($urandom_range(99) < txe_busy_percent) txe_left = $urandom_range(6, 2);
    ft_txe_n = txe_left > 0;
  end

  task automatic send_command(logic [63:0] bytes);
    for (int i = 7; i >= 0; i--) host_to_device.push_back(bytes[8*i +: 8]);
  endtask

  task automatic get_byte(output logic [7:0] value, output bit timed_out);
    int cycles = 0;
    timed_out = 1'b0;
    while (device_to_host.size() == 0) begin
      @(posedge usb_clk);
      if (++cycles > BYTE_TIMEOUT) begin
        timed_out = 1'b1;
        value     = 8'h00;
        return;
      end
    end
    value = device_to_host.pop_front();
  endtask

  task automatic get_bytes(int count, output logic [63:0] value, output bit timed_out);
    logic [7:0] one;
    value = '0;
    for (int i = 0; i < count; i++) begin
      get_byte(one, timed_out);
      if (timed_out) return;
      value = {value[55:0], one};
    end
  endtask

  // Register access through the USB pins
  task automatic register_command(logic [7:0] opcode, logic [7:0] tag, logic [11:0] address,
                                  logic [31:0] data, int expect_status, logic [31:0] expect_data);
    logic [63:0] header;
    bit          timed_out;
    send_command({opcode, tag, 4'd0, address, data});
    get_bytes(8, header, timed_out);
    if (timed_out) begin
      fail($sformatf("no answer to register command %02h", opcode));
    end else if (header[63:40] != {opcode + 8'h10, tag, 8'(expect_status)}
                 || opcode == 8'hA1 && expect_status == 0 && header[31:0] != expect_data) begin
      fail($sformatf("register command %02h tag %02h: response %016h", opcode, tag, header));
    end
  endtask

  // Trace read through the USB pins. With cut_allowed, the words may turn to
  // zero at one point, and the stream status is then 1.
  int stream_bytes;

  task automatic trace_read(int first, int count, logic [7:0] tag, int expect_status,
                            bit cut_allowed, output int cut_at);
    logic [63:0] header;
    logic [63:0] word;
    logic [63:0] trailer;
    bit          timed_out;
    logic [31:0] expected;
    longint      started;
    logic [32:0] snapshot[$];
    cut_at       = -1;
    stream_bytes = 0;

    // take the expected words now, since an sdram reset forgets them
    if (expect_status == 0)
      for (int i = 0; i < count; i++)
        snapshot.push_back({known_word(first + i), known_word(first + i) ? reference[first + i] : 32'h0});
    send_command({8'hA3, tag, 24'(first), 24'(count)});
    get_bytes(8, header, timed_out);
    if (timed_out) begin
      fail($sformatf("no header for trace read tag %02h", tag));
      return;
    end
    if (header != {8'hB3, tag, 8'(expect_status), 8'd0, expect_status == 0 ? 32'(count) : 32'd0}) begin
      fail($sformatf("trace read %06h+%0d tag %02h: header %016h, status %0d expected", first, count, tag,
                     header, expect_status));
      return;
    end
    if (expect_status != 0) return;

    started = $time;
    for (int i = 0; i < count; i++) begin
      get_bytes(4, word, timed_out);
      stream_bytes += 4;
      if (timed_out) begin
        fail($sformatf("trace read tag %02h stalled at word %0d of %0d", tag, i, count));
        return;
      end
      expected = snapshot[i][31:0];
      if (cut_at < 0 && cut_allowed && word[31:0] == 32'd0) cut_at = i;
      if (cut_at >= 0 && word[31:0] != 32'd0) fail($sformatf("tag %02h word %0d nonzero after the cut", tag, i));
      if (cut_at < 0 && snapshot[i][32] && word[31:0] != expected)
        fail($sformatf("trace read tag %02h word %0d (address %06h): %08h, expected %08h", tag, i, first + i,
                       word[31:0], expected));
    end
    get_bytes(4, trailer, timed_out);
    if (timed_out) fail($sformatf("no trailer for tag %02h", tag));
    else if (trailer[31:0] != {8'hBF, tag, 8'(cut_at >= 0), 8'd0})
      fail($sformatf("trace read tag %02h: trailer %08h, cut at %0d", tag, trailer[31:0], cut_at));
    if (count > 256)
      $display("tb: trace read %06h+%0d tag %02h, %0.2f MB/s%s", first, count, tag,
               4.0 * count / (($time - started) / 1.0e6), cut_at >= 0 ? $sformatf(", cut at word %0d", cut_at) : "");
  endtask

  // ------------------------------------------------------------------------
  // Full-rate stream straight from the reader's FIFO, one word every four
  // usb_clk cycles (15 M words/s)

  int direct_taken;

  task automatic direct_stream(int first, int count, output real words_per_us);
    longint started;
    int     gap;
    @(posedge usb_clk);
    direct_first   <= 24'(first);
    direct_count   <= 24'(count);
    direct_request <= 1'b1;
    direct_taken   = 0;
    started        = $time;
    gap            = 0;
    while (direct_taken < count) begin
      @(posedge usb_clk);
      direct_pop <= 1'b0;
      gap++;
      if (gap >= 4 && stream_valid && !direct_pop) begin
        if (known_word(first + direct_taken) && stream_data != reference[first + direct_taken])
          fail($sformatf("stream word %0d (address %06h): %08h, expected %08h", direct_taken, first + direct_taken,
                         stream_data, reference[first + direct_taken]));
        direct_pop <= 1'b1;
        direct_taken++;
        gap = 0;
      end
      if ($time - started > longint'(count) * 400 * USB_PERIOD) begin
        fail("direct stream stalled");
        break;
      end
    end
    words_per_us   = direct_taken / (($time - started) / 1.0e6);
    @(posedge usb_clk);
    direct_pop     <= 1'b0;
    direct_request <= 1'b0;
    wait (!reader_busy);
    repeat (8) @(posedge usb_clk);
  endtask

  // ------------------------------------------------------------------------
  // Stimulus

  task automatic report(string name);
    $display("tb: %-34s errors %0d, model errors %0d, refreshes %0d, longest refresh gap %0d cycles",
             name, errors, u_model.errors, refresh_count, refresh_gap_max);
  endtask

  task automatic reset_usb(int cycles);
    #(longint'($urandom_range(int'(USB_PERIOD) - 3000, 3000)));
    usb_rst_n = 1'b0;
    host_to_device.delete();
    device_to_host.delete();
    write_pending = 1'b0;
    repeat (cycles) @(posedge usb_clk);
    #1;
    usb_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int cycles = 0;
    while (!mem_ready) begin
      @(posedge sdram_clk);
      if (++cycles > INIT_CYCLES + 1000) begin
        fail("SDRAM not ready");
        return;
      end
    end
  endtask

  initial begin
    int  cut_at;
    real rate;
    bit  quick;
    quick = $test$plusargs("quick");
    serial_source = $test$plusargs("serial_source");
    void'($value$plusargs("delay_out=%d", delay_out));
    void'($value$plusargs("delay_in=%d", delay_in));
    $display("tb: READ_EDGE %s, round trip %0d ps (out %0d ps, in %0d ps)", READ_EDGE, delay_out + delay_in,
             delay_out, delay_in);

    // power-up, with an edge on every reset
    #1;
    board_n    = 1'b0;
    usb_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    $timeformat(-9, 1, " ns", 0);
    repeat (3) @(posedge sdram_clk);
    #1;
    board_n = 1'b1;
    @(posedge usb_clk);
    #1 usb_rst_n = 1'b1;
    @(posedge core_clk);
    #1 core_rst_n = 1'b1;

    // trace read and register access while the SDRAM initializes
    repeat (20) @(posedge usb_clk);
    if (mem_ready) fail("ready before the power-up sequence");
    trace_read(0, 16, 8'h01, 1, 1'b0, cut_at);
    register_command(8'hA2, 8'h02, 12'h024, 32'h0000_0031, 0, 0);
    register_command(8'hA1, 8'h03, 12'h024, 0, 0, 32'h0000_0031);
    wait_ready();
    repeat (4) @(posedge sdram_clk);
    if (!model_ready()) fail("model not through the power-up sequence");
    report("power-up");

    // the area that the reads below use, then partial bursts over written ones
    write_region(32'h0, 32'h1800, 7);
    write_region(32'h1000, 256, 2);
    for (int i = 0; i < 8; i++) write_region(32'h1000 + 16 * i, i + 1, 3);
    write_region(32'h7FFFF0, 16, 4);
    trace_read(32'h1000, 256, 8'h10, 0, 1'b0, cut_at);
    trace_read(32'h7FFFF0, 16, 8'h11, 0, 1'b0, cut_at);
    report("writes with masks, read back");

    // unaligned ranges across page, bank and row boundaries, and the edges
    trace_read(32'h0001FD, 9, 8'h20, 0, 1'b0, cut_at);
    trace_read(32'h0007F3, 700, 8'h21, 0, 1'b0, cut_at);
    trace_read(32'h0017FF, 1, 8'h22, 0, 1'b0, cut_at);
    trace_read(32'h7FFFF8, 8, 8'h23, 0, 1'b0, cut_at);
    trace_read(32'h001005, 0, 8'h24, 0, 1'b0, cut_at);
    trace_read(32'h800000, 0, 8'h25, 0, 1'b0, cut_at);
    trace_read(32'h7FFFF8, 9, 8'h26, 3, 1'b0, cut_at);
    trace_read(32'hFFFFFF, 1, 8'h27, 3, 1'b0, cut_at);
    trace_read(32'h000000, 32'h800001, 8'h28, 3, 1'b0, cut_at);
    register_command(8'hA1, 8'h29, 12'h024, 0, 0, 32'h0000_0031);
    report("ranges and out-of-range reads");

    // full-rate stream while captures come at the worst rate, first at the
    // parser's peak throughout, then in frames of one-block sections
    if (!quick) begin
      int first_max;
      longint busy_start, cycle_start;
      direct = 1'b1;
      capture_address    = 32'h100000;
      capture_generation = 5;
      capture_level_max  = 0;
      busy_start  = data_cycles;
      cycle_start = pin_cycle;
      fork
        direct_stream(32'h000000, 6000, rate);
        begin
          capture_rate = 0.825;
          for (int step = 0; step < 10; step++) begin
            repeat (2500) @(posedge sdram_clk);
            $display("tb: load: after %0d cycles at the peak, capture FIFO %0d words, peak %0d", 2500 * (step + 1),
                     capture_level, capture_level_max);
          end
          first_max = capture_level_max;
          for (int frame = 0; frame < 8; frame++) begin
            capture_rate = 0.825;
            repeat (750) @(posedge sdram_clk);
            capture_rate = 0.0;
            repeat (480) @(posedge sdram_clk);
          end
        end
      join
      capture_rate = 0.0;
      capture_flush = 1'b1;
      wait (capture_level == 0);
      capture_flush = 1'b0;
      direct = 1'b0;
      $display("tb: load: stream %0.2f M words/s, %0d capture words, capture FIFO peak %0d words (%0d in the steady peak)",
               rate, capture_words, capture_level_max, first_max);
      $display("tb: load: data on the SDRAM bus %0.1f%% of cycles",
               100.0 * (data_cycles - busy_start) / (pin_cycle - cycle_start));
      report("full-rate stream with peak captures");
    end

    // a stream through the pins while captures run, bus never held back
    txe_busy_percent = 0;
    fork
      trace_read(32'h000000, quick ? 600 : 2000, 8'h30, 0, 1'b0, cut_at);
      write_region(32'h200000, 3000, 6);
    join
    txe_busy_percent = 20;
    report("stream through the pins");

    // sdram reset in mid-stream: zeros and status 1, then status 1 at once
    fork
      trace_read(32'h000100, 1500, 8'h40, 0, 1'b1, cut_at);
      begin
        wait (stream_bytes > 400);
        #(longint'($urandom_range(9000)));
        sdram_reset_request = 1'b1;
      end
    join
    if (cut_at < 0) fail("stream not cut by the sdram reset");
    trace_read(32'h000100, 4, 8'h41, 1, 1'b0, cut_at);
    register_command(8'hA1, 8'h42, 12'h024, 0, 0, 32'h0000_0031);
    sdram_reset_request = 1'b0;
    wait_ready();
    trace_read(32'h000100, 300, 8'h43, 0, 1'b0, cut_at);
    write_region(32'h0, 32'h1800, 8);
    trace_read(32'h000100, 300, 8'h44, 0, 1'b0, cut_at);
    report("sdram reset in mid-stream");

    // sdram reset held: every trace read gets status 1 at once
    sdram_reset_request = 1'b1;
    repeat (10) @(posedge usb_clk);
    for (int i = 0; i < 4; i++) trace_read(32'h10 * i, 100, 8'(8'h50 + i), 1, 1'b0, cut_at);
    sdram_reset_request = 1'b0;
    wait_ready();
    write_region(32'h0, 32'h1800, 9);
    trace_read(32'h001000, 64, 8'h54, 0, 1'b0, cut_at);
    report("sdram in reset");

    // sdram reset before the reader takes the command
    fork
      trace_read(32'h000200, 200, 8'h58, 0, 1'b1, cut_at);
      begin
        wait (bridge_request);
        sdram_reset_request = 1'b1;
        #(longint'(200000));
        sdram_reset_request = 1'b0;
      end
    join
    if (cut_at != 0) fail($sformatf("stream cut at word %0d, expected 0", cut_at));
    wait_ready();
    write_region(32'h0, 32'h1800, 10);
    report("sdram reset before the first word");

    // usb reset in mid-stream, then a trace read in the first cycle after it
    for (int i = 0; i < 3; i++) begin
      send_command({8'hA3, 8'(8'h60 + i), 24'h000300, 24'd2000});
      wait (device_to_host.size() > 8 + 100 * (i + 1));
      reset_usb(2 + i);
      trace_read(32'h001000 + 32'h40 * i, 200, 8'(8'h68 + i), 0, 1'b0, cut_at);
    end
    report("usb reset in mid-stream");

    // core reset during a stream: the stream goes on, register commands get status 1
    fork
      trace_read(32'h000400, 800, 8'h70, 0, 1'b0, cut_at);
      begin
        wait (stream_bytes > 200);
        core_rst_n = 1'b0;
        repeat (400) @(posedge core_clk);
        #1 core_rst_n = 1'b1;
      end
    join
    core_rst_n = 1'b0;
    repeat (4) @(posedge usb_clk);
    register_command(8'hA1, 8'h71, 12'h024, 0, 1, 0);
    trace_read(32'h000400, 20, 8'h72, 0, 1'b0, cut_at);
    #1 core_rst_n = 1'b1;
    registers.delete();
    repeat (8) @(posedge usb_clk);
    register_command(8'hA1, 8'h73, 12'h024, 0, 0, 32'h0);
    report("core reset during a stream");

    // the model's memory holds exactly what was written
    foreach (reference[address])
      if (model_word(address) != reference[address])
        fail($sformatf("SDRAM word %06h: %08h, written %08h", address, model_word(address), reference[address]));
    if (model_written() != reference.num())
      fail($sformatf("%0d words written in the SDRAM, %0d expected", model_written(), reference.num()));
    report("memory contents");

    if (refresh_gap_max > 750) fail("refresh gap over 750 cycles");
    errors += u_model.errors;
    if (errors == 0) begin
      $display("tb: PASS");
      $finish;
    end else begin
      $display("tb: FAIL %0d errors", errors);
      $fatal(1, "sdram unit test failed");
    end
  end

  initial begin
    #(64'd20_000_000_000);
    $display("tb: FAIL timeout");
    $fatal(1, "timeout");
  end

endmodule
