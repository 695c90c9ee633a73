// Trace read path of the reset skew testbenches

  localparam real SDRAM_HALF   = 5.0;
  localparam real CORE_HALF    = 10.0;
  localparam int  READ_LATENCY = 9;
  localparam int  INIT_CYCLES  = 100;

  logic sdram_clk = 1'b0;
  logic core_clk = 1'b0;

  always #SDRAM_HALF sdram_clk = !sdram_clk;
  always #CORE_HALF core_clk = !core_clk;

  // device under test
  logic        board_rst_n = 1'b0;
  logic        sdram_arst_n = 1'b1;
  logic        usb_clock_lost = 1'b0;
  logic [7:0]  usb_data_in;
  logic [7:0]  usb_data_out;
  logic [7:0]  usb_data_tristate;
  logic        usb_rd_n, usb_wr_n, usb_oe_n;
  logic        mem_ready = 1'b0;
  logic        rd_request;
  logic [19:0] rd_burst;
  logic [7:0]  rd_mask;
  logic        rd_accept = 1'b0;
  logic        rd_valid = 1'b0;
  logic [31:0] rd_data = '0;
  logic        trace_request, trace_busy;
  logic [23:0] trace_first, trace_count;

  logic [7:0]  chip_data = 8'h00;
  logic        chip_rxf_n = 1'b1;

  assign usb_data_in = !usb_oe_n ? chip_data : usb_data_out;

  trace_read_unit dut (
    .board_rst_n(board_rst_n), .core_clk(core_clk), .sdram_clk(sdram_clk), .sdram_arst_n(sdram_arst_n),
    .usb_clk(usb_clk), .usb_clock_lost(usb_clock_lost), .usb_data_in(usb_data_in), .usb_data_out(usb_data_out),
    .usb_data_tristate(usb_data_tristate), .usb_rxf_n(chip_rxf_n), .usb_txe_n(1'b0), .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .mem_ready(mem_ready), .rd_request(rd_request),
    .rd_burst(rd_burst), .rd_mask(rd_mask), .rd_accept(rd_accept), .rd_valid(rd_valid), .rd_data(rd_data),
    .trace_request(trace_request), .trace_first(trace_first), .trace_count(trace_count),
    .trace_busy(trace_busy)
  );

`include "sweep.svh"

  // Every SDRAM word names its address and is never zero. A word that the
  // controller masks returns inverted, so that it matches no word of a range.
  function automatic logic [31:0] stream_word(input logic [23:0] address);
    return {address[7:0] ^ 8'hA5, address};
  endfunction

  // The range of the last trace read sent, which every read must lie in
  logic [23:0] range_first = '0;
  logic [23:0] range_count = '0;

  // SDRAM read port: one burst every eight cycles, its words READ_LATENCY
  // cycles after the accept. An sdram reset stops it at once, and it is
  // ready again INIT_CYCLES after the release.
  int          sdram_cycle = 0;
  int          next_take = 0;
  int          init_left = 0;
  int          bursts_read = 0;
  int          word_due[$];
  logic [31:0] word_value[$];

  always @(posedge sdram_clk) begin
    sdram_cycle++;
    if (!sdram_arst_n) begin
      init_left = INIT_CYCLES;
    end else begin
      if (init_left > 0) init_left--;
      mem_ready <= init_left == 0;
      rd_accept <= 1'b0;
      if (mem_ready && rd_request && sdram_cycle >= next_take) begin
        rd_accept <= 1'b1;
        next_take = sdram_cycle + 8;
        bursts_read++;
        for (int i = 0; i < 8; i++) begin
          logic [23:0] address;
          address = {1'b0, rd_burst, 3'(i)};
          if (rd_mask[i] && !(address >= range_first && 25'(address) < 25'(range_first) + 25'(range_count)))
            report_error($sformatf("burst %05h reads word %06h, outside the range %06h to %06h that was asked for",
                                   rd_burst, address, range_first, range_first + range_count - 24'd1));
          word_due.push_back(sdram_cycle + READ_LATENCY + i);
          word_value.push_back(rd_mask[i] ? stream_word(address) : ~stream_word(address));
        end
      end
      rd_valid <= 1'b0;
      if (word_due.size() != 0 && word_due[0] == sdram_cycle) begin
        rd_valid <= 1'b1;
        rd_data  <= word_value[0];
        void'(word_due.pop_front());
        void'(word_value.pop_front());
      end
    end
  end

  always @(negedge sdram_arst_n) begin
    mem_ready = 1'b0;
    rd_accept = 1'b0;
    rd_valid  = 1'b0;
    word_due.delete();
    word_value.delete();
  end

  // USB FIFO bridge chip: bytes move at an edge by the rules of the
  // synchronous FIFO mode, and the chip presents the next byte 2 ns later.
  logic [7:0] host_bytes[$];
  logic [7:0] received[$];

  always @(posedge usb_clk) begin
    if (!chip_rxf_n && !usb_oe_n && !usb_rd_n) void'(host_bytes.pop_front());
    if (!usb_wr_n) received.push_back(usb_data_out);
    #2.0;
    chip_data  = host_bytes.size() != 0 ? host_bytes[0] : 8'h00;
    chip_rxf_n = host_bytes.size() == 0;
  end

  task automatic send_trace_read(input logic [7:0] tag, input logic [23:0] first, input logic [23:0] count);
    range_first = first;
    range_count = count;
    host_bytes.push_back(8'hA3);
    host_bytes.push_back(tag);
    for (int i = 2; i >= 0; i--) host_bytes.push_back(first[8*i +: 8]);
    for (int i = 2; i >= 0; i--) host_bytes.push_back(count[8*i +: 8]);
  endtask

  function automatic logic [31:0] received_word(input int index);
    return {received[index], received[index + 1], received[index + 2], received[index + 3]};
  endfunction

  // Wait up to STREAM_CYCLES for the given number of bytes from the device.
  task automatic wait_bytes(input int count, input string what);
    int cycles;
    cycles = 0;
    while (received.size() < count && cycles < STREAM_CYCLES) begin
      @(posedge usb_clk);
      cycles++;
    end
    if (received.size() < count) report_error($sformatf("%s: %0d of %0d bytes", what, received.size(), count));
  endtask
