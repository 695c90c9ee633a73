// Framer core reset sweep on the skewed netlist

`timescale 1ns/1ps

module tb_framer_skew;

  localparam int  BLOCKS         = 1;
  localparam int  FIFO_WORDS     = 12 * BLOCKS;
  localparam int  DATA_WORDS     = 16 * BLOCKS;
  localparam real SCLK_HIGH      = 3.333;
  localparam real SCLK_LOW       = 3.334;
  localparam real SCLK_PERIOD    = SCLK_HIGH + SCLK_LOW;
  localparam int  RESET_CYCLES   = 8;
  localparam int  RUN_TIMEOUT    = 100_000_000;

  // Start the writer 29 core cycles after a strobe, so that the last word
  // is written about when the header leaves and the sweep meets the last
  // writes. At the full grid the readout writes while the symbol is sent.
  localparam int  WRITE_WAIT     = 29;

  // Strobes come every 220 sclk cycles, far closer than the strobe
  // decision's minimum interval. The framer needs only its countdown (120
  // cycles in the unit) and the symbol, and the core reset of a point ends
  // before the next strobe.
  localparam int  STROBE_CYCLES  = 220;

  localparam logic [3:0] FRAME_IDLE   = 4'b1000;
  localparam logic [3:0] FRAME_HEADER = 4'b1110;
  localparam logic [3:0] FRAME_DATA   = 4'b1100;

  // clocks, asynchronous to each other
`include "core_reset.svh"

  logic lvds_sclk = 1'b0;

  always begin
    #SCLK_LOW lvds_sclk = 1'b1;
    #SCLK_HIGH lvds_sclk = 1'b0;
  end

  // device under test
  logic             lvds_rst_n = 1'b0;
  logic             write_enable = 1'b0;
  logic [143:0]     write_data = '0;
  logic             write_full;
  logic             strobe_honoured = 1'b0;
  logic [7:0]       strobe_count = 8'd1;
  logic [11:0][3:0] lane_data;
  logic [3:0]       lane_frame;
  logic             ev_miss, ev_sent;

  framer_skew_unit dut (.*);

`include "sweep.svh"

  // Every slot has its own symbol number, and the data of each FIFO word
  // is drawn from the symbol and the word's index, so a word with bits
  // cleared, a word of another symbol or a word out of place matches
  // nothing that the lanes may carry.
  function automatic logic [8:0] slot_symbol(input int slot);
    return 9'((37 * slot + 11) % 280);
  endfunction

  function automatic logic [127:0] word_data(input logic [8:0] symbol, input int index);
    logic [31:0]  state;
    logic [127:0] data;
    state = 32'(symbol) * 32'd2654435761 + 32'(index) * 32'd40503 + 32'd1;
    for (int part = 0; part < 4; part++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      data[127 - 32 * part -: 32] = state;
    end
    return data;
  endfunction

  // Cut the FIFO words' data into lane words from the top, as the gearbox does.
  function automatic logic [95:0] lane_word(input logic [8:0] symbol, input int index);
    logic [255:0] pair;
    int           first_bit;
    int           word;
    first_bit = 96 * index;
    word = first_bit / 128;
    pair = {word_data(symbol, word), word + 1 < FIFO_WORDS ? word_data(symbol, word + 1) : 128'd0};
    return pair[255 - first_bit % 128 -: 96];
  endfunction

  // slots, one for each honoured strobe
  logic [8:0] symbols[$];
  logic [7:0] counts[$];
  real        strobe_times[$];

  // Honour a strobe as the strobe decision does: a one-cycle pulse with
  // the count that the strobe takes, which then steps to the next count.
  event writer_start;

  task automatic send_strobe();
    @(negedge lvds_sclk);
    symbols.push_back(slot_symbol(symbols.size()));
    counts.push_back(strobe_count);
    strobe_honoured = 1'b1;
    @(posedge lvds_sclk);
    strobe_times.push_back($realtime);
    -> writer_start;
    @(negedge lvds_sclk);
    strobe_honoured = 1'b0;
    strobe_count = strobe_count + 8'd1;
  endtask

  // core writer, filling the FIFO with the symbol of each strobe as the
  // readout does, and stopping at a core reset
  always @(writer_start) begin
    logic [8:0] symbol;
    logic [5:0] sequence_low;
    symbol = symbols[$];
    sequence_low = 6'(counts[$]);
    repeat (WRITE_WAIT) @(negedge core_clk);
    for (int index = 0; index < FIFO_WORDS && core_rst_n; index++) begin
      if (write_full) report_error("output FIFO full");
      write_data = {index == 0, symbol, sequence_low, word_data(symbol, index)};
      write_enable = 1'b1;
      @(negedge core_clk);
    end
    write_enable = 1'b0;
  end

  // Read the lanes as the receiver does. A word starts where the frame lane
  // rises, header and data words take two cycles, and an idle word may be
  // cut after its first cycle by a strobe.
  typedef enum {WORD_START, HEADER_SECOND, DATA_SECOND, IDLE_SECOND} lane_state_t;
  lane_state_t      lane_state = WORD_START;
  logic [11:0][3:0] first_half;
  bit               lanes_started = 1'b0;
  int               slot = -1;
  int               sample_cycle = 0;
  int               strobe_cycle = 0;

  // state of the current slot
  bit  header_seen;
  bit  symbol_ended;
  bit  slot_closed = 1'b1;
  int  data_seen;
  int  header_cycle;

  // Miss count rule. A slot that sends no header adds exactly one miss, a
  // slot sent whole adds none, and a slot that a reset cuts after its header
  // may add one or none. Each header must show the count of the last header
  // plus what the slots since then add.
  int  last_missed = 0;
  int  missed_least = 0;
  int  missed_most = 0;

  // outcomes of the swept slots
  int  whole = 0;
  int  cut = 0;
  int  idle = 0;
  bit  swept[$];

  // Close the slot once its symbol has had time to leave.
  task automatic close_slot();
    slot_closed = 1'b1;
    if (!header_seen) begin
      missed_least++;
      missed_most++;
      if (swept[slot]) idle++;
      else report_error($sformatf("slot %0d (symbol %0d) sent as idle with no reset in it", slot, symbols[slot]));
    end else if (data_seen == DATA_WORDS) begin
      if (swept[slot]) whole++;
    end else begin
      missed_most++;
      if (swept[slot]) cut++;
      else report_error($sformatf("slot %0d (symbol %0d) cut after %0d data words with no reset in it", slot,
                                  symbols[slot], data_seen));
    end
  endtask

  task automatic take_header(input logic [95:0] word);
    logic [15:0] missed;
    if (slot_closed) begin
      report_error($sformatf("header %h outside a slot", word));
      return;
    end
    if (header_seen) report_error($sformatf("second header in slot %0d", slot));
    header_seen = 1'b1;
    header_cycle = sample_cycle - strobe_cycle;
    if (word[95:80] !== 16'hA55A || word[55:48] !== 8'd0 || word[47:32] !== 16'(12 * BLOCKS) ||
        word[15:0] !== 16'd0)
      report_error($sformatf("header %h with a wrong sync, size or reserved field", word));
    if (word[79:64] !== 16'(symbols[slot]) || word[63:56] !== counts[slot])
      report_error($sformatf("header of symbol %0d with count %0d, written was symbol %0d with count %0d",
                             word[79:64], word[63:56], symbols[slot], counts[slot]));
    missed = word[31:16];
    if (missed < last_missed + missed_least || missed > last_missed + missed_most)
      report_error($sformatf("header with %0d misses, the last header had %0d and the slots since add %0d to %0d",
                             missed, last_missed, missed_least, missed_most));
    last_missed = missed;
    missed_least = 0;
    missed_most = 0;
  endtask

  task automatic take_data(input logic [95:0] word);
    logic [95:0] written;
    if (slot_closed || !header_seen) begin
      report_error($sformatf("data word %h with no header before it", word));
      return;
    end
    if (symbol_ended) report_error($sformatf("data word %h after idle in slot %0d", word, slot));
    if (data_seen == DATA_WORDS) begin
      report_error($sformatf("data word %h beyond the end of symbol %0d", word, symbols[slot]));
      return;
    end
    written = lane_word(symbols[slot], data_seen);
    if (word !== written)
      report_error($sformatf("data word %0d of symbol %0d is %h, written was %h", data_seen, symbols[slot], word,
                             written));
    data_seen++;
  endtask

  function automatic logic [95:0] join_halves(input logic [11:0][3:0] first, input logic [11:0][3:0] second);
    logic [95:0] word;
    for (int lane = 0; lane < 12; lane++) begin
      word[95 - 8 * lane -: 4] = first[lane];
      word[91 - 8 * lane -: 4] = second[lane];
    end
    return word;
  endfunction

  always @(posedge lvds_sclk) begin
    sample_cycle++;

    // start a slot at the edge that takes the strobe
    if (strobe_honoured === 1'b1) begin
      if (!slot_closed) report_error($sformatf("strobe with slot %0d still open", slot));
      slot++;
      slot_closed = 1'b0;
      strobe_cycle = sample_cycle;
      header_seen = 1'b0;
      symbol_ended = 1'b0;
      data_seen = 0;
    end

    if (!lanes_started && lane_frame === FRAME_IDLE) lanes_started = 1'b1;
    if (lanes_started) begin
      case (lane_state)
        HEADER_SECOND, DATA_SECOND: begin
          if (lane_frame !== 4'b0000) report_error($sformatf("word cut by frame bits %b", lane_frame));
          if (lane_state == HEADER_SECOND) take_header(join_halves(first_half, lane_data));
          else take_data(join_halves(first_half, lane_data));
          lane_state = WORD_START;
        end
        default: begin
          if (lane_frame === FRAME_HEADER || lane_frame === FRAME_DATA) begin
            first_half = lane_data;
            lane_state = lane_frame === FRAME_HEADER ? HEADER_SECOND : DATA_SECOND;
          end else if (lane_frame === FRAME_IDLE) begin
            if (lane_data !== '0) report_error($sformatf("idle word with data %h", lane_data));
            if (header_seen) symbol_ended = 1'b1;
            lane_state = IDLE_SECOND;
          end else if (lane_frame === 4'b0000 && lane_state == IDLE_SECOND) begin
            if (lane_data !== '0) report_error($sformatf("idle word with data %h", lane_data));
            lane_state = WORD_START;
          end else begin
            report_error($sformatf("frame bits %b where a word must start", lane_frame));
            lane_state = WORD_START;
          end
        end
      endcase
    end
  end

  // stop the readout's writes with the core reset
  always @(negedge core_rst_n) write_enable = 1'b0;

  // One sweep point: a slot whose strobe is followed by a core reset offset
  // ps from the edge at which the header starts on the lanes, then a slot
  // without a reset, which must be sent whole.
  int header_cycles;

  task automatic sweep_point(input int offset);
    swept.push_back(1'b1);
    send_strobe();
    plan_reset(strobe_times[$] + header_cycles * SCLK_PERIOD + offset / 1000.0);
    repeat (STROBE_CYCLES - 2) @(posedge lvds_sclk);
    if (!released) report_error("core reset still asserted at the next strobe");
    close_slot();

    swept.push_back(1'b0);
    send_strobe();
    repeat (STROBE_CYCLES - 2) @(posedge lvds_sclk);
    close_slot();
  endtask

  initial begin
    read_settings(-60000, 240000, 500);

    // power-on reset of both domains
    repeat (10) @(posedge core_clk);
    #1.0 core_rst_n = 1'b1;
    @(posedge lvds_sclk);
    #0.1 lvds_rst_n = 1'b1;
    repeat (100) @(posedge lvds_sclk);

    // Take the header's place from a first slot without a reset.
    swept.push_back(1'b0);
    send_strobe();
    repeat (STROBE_CYCLES - 2) @(posedge lvds_sclk);
    close_slot();
    if (!header_seen || data_seen != DATA_WORDS || point_errors != 0) stop_run("the first symbol was not sent whole");
    header_cycles = header_cycle - 2;
    $display("%s: the header starts on the lanes %0d sclk cycles after the strobe", label, header_cycles);

    sweep(2 * SCLK_PERIOD, "the core reset", "after the header starts");

    // The sweep must cross the symbol: some swept slots are sent whole, some
    // cut and some not started.
    finish_run($sformatf("swept symbols sent whole at %0d, cut at %0d and missed at %0d", whole, cut, idle),
               whole > 0 && cut > 0 && idle > 0, "the sweep does not cross the symbol");
  end

endmodule
