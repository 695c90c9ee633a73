// Output path unit testbench

`timescale 1ps/1ps

module output_path_tb;
  import dlrx_pkg::*;

  parameter int BLOCKS = 128;

  localparam int RES_PER_LAYER = 12 * BLOCKS;
  localparam int DATA_WORDS    = 16 * BLOCKS;
  localparam int PIN_LATENCY   = 1;
  localparam int LANE_LATENCY  = LATENCY_SCLK - PIN_LATENCY;
  localparam int STORE_LATENCY = 3;
  localparam int CLEAR_CYCLES  = 1200;
  localparam int LOCAL_STAGES  = 2;       // local reset stages of the lvds logic
  localparam int SHORT_LVDS    = 12;      // shortest lvds reset, four core cycles
  localparam int SCLK_HALF     = 3333;
  localparam int CORE_HALF     = 3 * SCLK_HALF;
  localparam int MAX_SLOTS     = 256;
  localparam int NOMINAL       = 5357;

  localparam int KIND_SEND     = 0;
  localparam int KIND_MISS     = 1;
  localparam int KIND_CUT_CORE = 2;
  localparam int KIND_LOST     = 3;

  localparam logic [3:0] FRAME_IDLE   = 4'b1000;
  localparam logic [3:0] FRAME_HEADER = 4'b1110;
  localparam logic [3:0] FRAME_DATA   = 4'b1100;

  // clocks
  logic sclk     = 1'b0;
  logic core_clk = 1'b0;

  always #(SCLK_HALF) sclk = !sclk;

  initial begin
    #1700;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  int sclk_cycle = 0;
  always @(posedge sclk) sclk_cycle <= sclk_cycle + 1;

  // device under test
  logic             core_rst_n = 1'b0;
  logic             lvds_rst_n = 1'b0;
  logic             lvds_request_n = 1'b0;
  logic             lvds_por_n = 1'b0;
  logic             strobe_in  = 1'b0;
  logic             strobe_taken, ctx_started, ctx_cutoff;
  logic [8:0]       ctx_symbol;
  logic [1:0]       ctx_buffer;
  logic             ro_read, ro_valid;
  logic [10:0]      ro_index;
  logic [3:0][31:0] ro_data;
  logic             store_ready;
  logic [10:0]      cfg_t_guard = 11'd1000;
  logic             cfg_symbol_next_write = 1'b0;
  logic [8:0]       cfg_symbol_next = '0;
  logic [8:0]       status_symbol_next;
  logic [27:0][31:0] cfg_phase;
  logic [11:0][3:0] lane_data;
  logic [3:0]       lane_frame;
  logic             ev_strobe_honoured, ev_strobe_ignored, ev_strobe_during_clear;
  logic             ev_framer_miss, ev_symbol_sent, ev_fifo_overflow;
  logic [13:0][6:0] trim_code;

  output_path #(.BLOCKS(BLOCKS), .PIN_LATENCY(PIN_LATENCY)) dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .lvds_sclk              (sclk),
    .lvds_arst_n            (lvds_request_n),
    .lvds_rst_n             (lvds_request_n),
    .lvds_por_arst_n        (lvds_por_n),
    .lvds_por_n             (lvds_por_n),
    .strobe_in              (strobe_in),
    .strobe_taken           (strobe_taken),
    .taken_count            (),
    .ctx_started            (ctx_started),
    .ctx_symbol             (ctx_symbol),
    .ctx_buffer             (ctx_buffer),
    .ctx_cutoff             (ctx_cutoff),
    .ro_read                (ro_read),
    .ro_index               (ro_index),
    .ro_valid               (ro_valid),
    .ro_data                (ro_data),
    .store_ready            (store_ready),
    .cfg_t_guard            (cfg_t_guard),
    .cfg_symbol_next_write  (cfg_symbol_next_write),
    .cfg_symbol_next        (cfg_symbol_next),
    .status_symbol_next     (status_symbol_next),
    .cfg_phase              (cfg_phase),
    .lane_data              (lane_data),
    .lane_frame             (lane_frame),
    .cfg_lane_valid         (1'b1),
    .cfg_output_mode        (2'd0),
    .cfg_trim               ({14{7'd64}}),
    .lane_status_loaded     (),
    .lane_status_mode       (),
    .lane_status_idle       (),
    .lane_status_moved      (),
    .lane_status_codes      (),
    .lane_status_reached    (),
    .trim_code              (trim_code),
    .trim_reached           (trim_code),
    .ev_strobe_honoured     (ev_strobe_honoured),
    .ev_strobe_ignored      (ev_strobe_ignored),
    .ev_strobe_during_clear (ev_strobe_during_clear),
    .ev_framer_miss         (ev_framer_miss),
    .ev_symbol_sent         (ev_symbol_sent),
    .ev_fifo_overflow       (ev_fifo_overflow),
    .ev_strobe_not_normal   ()
  );

  // error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) $display("ERROR [sclk %0d] %s", sclk_cycle, message);
  endtask

  // stored RE pattern
  // Every 16th RE is empty and every 16th is a full-scale corner, so zero
  // handling and saturation are both exercised.
  function automatic logic [31:0] store_re(input int symbol, input int buffer, input int index, input int layer);
    logic [31:0] h;
    h = 32'(symbol) * 32'h9E37_79B1 ^ 32'(buffer + 7) * 32'h85EB_CA77
      ^ 32'(index) * 32'hC2B2_AE3D ^ 32'(layer + 3) * 32'h27D4_EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    if (h[3:0] == 4'd0)      return 32'd0;
    else if (h[3:0] == 4'd1) return {h[4] ? 16'h8000 : 16'h7FFF, h[5] ? 16'h8000 : 16'h7FFF};
    else                     return h;
  endfunction

  // reference rotation, written separately from the design
  function automatic logic [15:0] limit16(input longint value);
    if (value > 32767)       return 16'h7FFF;
    else if (value < -32768) return 16'h8000;
    else                     return 16'(value);
  endfunction

  function automatic logic [31:0] rotate(input logic [31:0] re, input logic [31:0] phase);
    longint i, q, c, d;
    i = longint'($signed(re[31:16]));
    q = longint'($signed(re[15:0]));
    c = longint'($signed(phase[31:16]));
    d = longint'($signed(phase[15:0]));
    return {limit16((i * c - q * d + 8192) >>> 14), limit16((i * d + q * c + 8192) >>> 14)};
  endfunction

  // grid store model
  logic [STORE_LATENCY-1:0]       store_valid;
  logic [STORE_LATENCY-1:0][10:0] store_index;
  logic [STORE_LATENCY-1:0][8:0]  store_symbol;
  logic [STORE_LATENCY-1:0][1:0]  store_buffer;
  logic                           store_force = 1'b0;
  logic                           store_cleared;
  int                             clear_left;
  int                             read_expect = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      store_valid   <= '0;
      store_cleared <= 1'b0;
      clear_left    <= CLEAR_CYCLES;
    end else begin
      store_valid  <= {store_valid[STORE_LATENCY-2:0], ro_read};
      store_index  <= {store_index[STORE_LATENCY-2:0], ro_index};
      store_symbol <= {store_symbol[STORE_LATENCY-2:0], ctx_symbol};
      store_buffer <= {store_buffer[STORE_LATENCY-2:0], ctx_buffer};
      if (clear_left > 0) clear_left <= clear_left - 1;
      else                store_cleared <= 1'b1;
    end
  end

  assign store_ready = store_force || store_cleared;
  assign ro_valid    = store_valid[STORE_LATENCY-1];

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      ro_data[layer] = ro_valid ? store_re(int'(store_symbol[STORE_LATENCY-1]), int'(store_buffer[STORE_LATENCY-1]),
                                           int'(store_index[STORE_LATENCY-1]), layer) : 32'hDEAD_BEEF;
    end
  end

  // check the read sequence
  always @(posedge core_clk) begin
    #1;
    if (!core_rst_n) begin
      read_expect = 0;
    end else begin
      if (strobe_taken) begin
        if (read_expect != 0 && read_expect != RES_PER_LAYER)
          fail($sformatf("readout stopped after %0d of %0d indices", read_expect, RES_PER_LAYER));
        read_expect = 0;
      end
      if (ro_read) begin
        if (int'(ro_index) != read_expect) fail($sformatf("ro_index %0d, expected %0d", ro_index, read_expect));
        if (read_expect >= RES_PER_LAYER) fail("more reads than REs in a layer");
        read_expect++;
      end
    end
  end

  // phase table
  logic [27:0][31:0] phase_table;
  assign cfg_phase = phase_table;

  // model state
  int  last_honoured   = 0;
  bit  lvds_fresh      = 1'b1;
  int  last_take       = 0;
  bit  core_fresh      = 1'b1;
  int  strobe_count    = 0;
  int  symbol_next     = 0;
  int  buffer          = 0;
  int  framer_missed   = 0;
  int  exp_honoured    = 0;
  int  exp_ignored     = 0;
  int  exp_clear       = 0;
  int  exp_miss        = 0;
  int  exp_sent        = 0;
  int  symbols_checked = 0;
  int  misses_checked  = 0;
  int  aborts_checked  = 0;

  // expected output slots, one per honoured strobe
  int          slot_e0     [MAX_SLOTS];
  int          slot_kind   [MAX_SLOTS];
  int          slot_symbol [MAX_SLOTS];
  int          slot_buffer [MAX_SLOTS];
  int          slot_seq    [MAX_SLOTS];
  logic [31:0] slot_phase  [MAX_SLOTS];
  int          slot_cut    [MAX_SLOTS];
  int          tail  = 0;
  int          front = 0;

  // expected takes in the core
  int take_symbol [MAX_SLOTS];
  int take_buffer [MAX_SLOTS];
  int take_e0     [MAX_SLOTS];
  int take_tail   = 0;
  int take_front  = 0;

  // decide what one rising edge at sclk cycle e0 must do
  task automatic model_strobe(input int e0);
    bit honoured;
    int kind;
    honoured = lvds_fresh || (e0 - last_honoured >= MIN_INTERVAL_SCLK);
    if (!honoured) begin
      if (core_rst_n) exp_ignored++;
      $display("[sclk %0d] strobe edge %0d cycles after the last honoured one, ignored", e0, e0 - last_honoured);
      return;
    end

    lvds_fresh    = 1'b0;
    last_honoured = e0;
    strobe_count  = (strobe_count + 1) % 256;
    if (core_rst_n) exp_honoured++;

    if (!core_rst_n) begin
      kind = KIND_MISS;
    end else if (!store_ready) begin
      if (!store_cleared && clear_left < 30) $fatal(1, "scenario: strobe too close to the end of the store clear");
      exp_clear++;
      kind = KIND_MISS;
    end else if (!core_fresh && e0 - last_take < MIN_INTERVAL_SCLK - 20) begin
      exp_ignored++;
      kind = KIND_MISS;
    end else if (!core_fresh && e0 - last_take < MIN_INTERVAL_SCLK) begin
      $fatal(1, "scenario: strobe too close to the core interval limit");
    end else begin
      kind = KIND_SEND;
    end

    slot_e0[tail]   = e0;
    slot_kind[tail] = kind;
    slot_seq[tail]  = strobe_count;
    slot_cut[tail]  = 0;
    if (kind == KIND_SEND) begin
      buffer               = (buffer + 1) % 3;
      slot_symbol[tail]    = symbol_next;
      slot_buffer[tail]    = buffer;
      slot_phase[tail]     = phase_table[symbol_next % 28];
      take_symbol[take_tail] = symbol_next;
      take_buffer[take_tail] = buffer;
      take_e0[take_tail]     = e0;
      take_tail++;
      symbol_next = (symbol_next + 1) % SYMBOL_RANGE;
      last_take   = e0;
      core_fresh  = 1'b0;
    end
    if (kind == KIND_SEND)
      $display("[sclk %0d] strobe honoured, sequence %0d, symbol %0d expected", e0, strobe_count, slot_symbol[tail]);
    else
      $display("[sclk %0d] strobe honoured, sequence %0d, miss expected", e0, strobe_count);
    tail++;
  endtask

  // scenario helpers
  task automatic at_cycle(input int cycle);
    if (sclk_cycle >= cycle) $fatal(1, "scenario: cycle %0d already passed", cycle);
    do @(negedge sclk); while (sclk_cycle < cycle - 1);
  endtask

  task automatic strobe_now(input int width);
    strobe_in = 1'b1;
    model_strobe(sclk_cycle + 1);
    repeat (width) @(negedge sclk);
    strobe_in = 1'b0;
  endtask

  task automatic strobe_at(input int cycle, input int width);
    at_cycle(cycle);
    strobe_now(width);
  endtask

  task automatic core_reset_for(input int core_cycles, input bit strobe_after);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("[sclk %0d] core reset asserted for %0d core cycles", sclk_cycle, core_cycles);
    skip_lost();
    for (int slot = front; slot < tail; slot++) begin
      if (slot_kind[slot] == KIND_SEND && slot == front && sclk_cycle >= slot_e0[slot] + LANE_LATENCY) begin
        slot_kind[slot] = KIND_CUT_CORE;
        slot_cut[slot]  = sclk_cycle;
      end else if (slot_kind[slot] == KIND_SEND) begin
        slot_kind[slot] = KIND_MISS;
      end
    end
    if (take_front != take_tail) $fatal(1, "scenario: core reset before a take was seen");
    symbol_next  = 0;
    buffer       = 0;
    core_fresh   = 1'b1;
    exp_honoured = 0;
    exp_ignored  = 0;
    exp_clear    = 0;
    exp_miss     = 0;
    exp_sent     = 0;
    repeat (core_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("[sclk %0d] core reset released", sclk_cycle);
    if (strobe_after) begin
      @(negedge sclk);
      strobe_now(2);
    end
  endtask

  // Release the request. The unit's lvds logic leaves reset LOCAL_STAGES
  // cycles later, through the local stages beside it, and the checks follow
  // the logic.
  task automatic release_lvds();
    lvds_request_n = 1'b1;
    repeat (LOCAL_STAGES) @(negedge sclk);
    lvds_rst_n = 1'b1;
  endtask

  task automatic lvds_reset_for(input int cycles, input bit strobe_after);
    @(negedge sclk);
    lvds_request_n = 1'b0;
    lvds_rst_n = 1'b0;
    $display("[sclk %0d] lvds reset asserted for %0d cycles", sclk_cycle, cycles);
    for (int slot = front; slot < tail; slot++) slot_kind[slot] = KIND_LOST;
    framer_missed = 0;
    repeat (cycles) @(negedge sclk);
    release_lvds();
    lvds_fresh = 1'b1;
    $display("[sclk %0d] lvds reset released", sclk_cycle);
    if (strobe_after) strobe_now(2);
  endtask

  task automatic write_symbol_next(input int value);
    @(negedge core_clk);
    cfg_symbol_next       = 9'(value);
    cfg_symbol_next_write = 1'b1;
    @(negedge core_clk);
    cfg_symbol_next_write = 1'b0;
    if (core_fresh) begin
      symbol_next = value;
      $display("[sclk %0d] SYMBOL_NEXT set to %0d", sclk_cycle, value);
    end else begin
      $display("[sclk %0d] SYMBOL_NEXT write of %0d while running, expected to be ignored", sclk_cycle, value);
    end
  endtask

  // core-side checks: takes, context and cutoff
  int since_take = 0;
  int cnt_honoured = 0, cnt_ignored = 0, cnt_clear = 0, cnt_miss = 0, cnt_sent = 0, cnt_overflow = 0;

  always @(posedge core_clk) begin
    #1;
    if (!core_rst_n) begin
      cnt_honoured = 0;
      cnt_ignored  = 0;
      cnt_clear    = 0;
      cnt_miss     = 0;
      cnt_sent     = 0;
      if (ctx_started !== 1'b0) fail("ctx_started not cleared by the core reset");
    end else begin
      cnt_honoured += int'(ev_strobe_honoured);
      cnt_ignored  += int'(ev_strobe_ignored);
      cnt_clear    += int'(ev_strobe_during_clear);
      cnt_miss     += int'(ev_framer_miss);
      cnt_sent     += int'(ev_symbol_sent);
      cnt_overflow += int'(ev_fifo_overflow);

      since_take++;
      if (strobe_taken) begin
        since_take = 0;
        if (take_front == take_tail) begin
          fail("unexpected strobe_taken");
        end else begin
          if (int'(ctx_symbol) != take_symbol[take_front] || int'(ctx_buffer) != take_buffer[take_front] || !ctx_started)
            fail($sformatf("take: symbol %0d buffer %0d, expected %0d and %0d", ctx_symbol, ctx_buffer,
                           take_symbol[take_front], take_buffer[take_front]));
          if (sclk_cycle - take_e0[take_front] < 7 || sclk_cycle - take_e0[take_front] > 12)
            fail($sformatf("strobe taken %0d sclk cycles after the pin edge", sclk_cycle - take_e0[take_front]));
          take_front++;
        end
      end
      if (ctx_started && ctx_cutoff !== (since_take >= MIN_INTERVAL_CORE - int'(cfg_t_guard)))
        fail($sformatf("ctx_cutoff %b at %0d cycles after the strobe, T_GUARD %0d", ctx_cutoff, since_take, cfg_t_guard));
    end
  end

  // FIFO level watch
  // Each side is empty in its own reset, and from the third edge of its own
  // clock in the other's, when the clear has passed two flops.
  int fifo_peak = 0;
  int lvds_reset_edges = 0;
  int core_reset_edges = 0;

  always @(posedge core_clk) begin
    #1;
    if (int'(dut.u_output_fifo.write_level) > fifo_peak) fifo_peak = int'(dut.u_output_fifo.write_level);
    lvds_reset_edges = dut.fifo_read_rst_n ? 0 : lvds_reset_edges + 1;
    if ((!core_rst_n || lvds_reset_edges >= 3) && dut.u_output_fifo.write_level != '0)
      fail("FIFO write side not cleared in reset");
  end

  always @(posedge sclk) begin
    #1;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if ((!lvds_rst_n || core_reset_edges >= 3) && dut.fifo_valid) fail("FIFO read side not cleared in reset");
    if ((!lvds_rst_n || core_reset_edges >= 3) && (dut.u_framer.landing_valid || dut.u_framer.head_valid))
      fail("framer landing or head register not cleared in reset");
  end

  // expected LVDS words
  function automatic logic [95:0] data_word(input int slot, input int word);
    logic [95:0] value;
    for (int k = 0; k < 3; k++) begin
      int re;
      re = 3 * word + k;
      value[95 - 32*k -: 32] = rotate(store_re(slot_symbol[slot], slot_buffer[slot], re / 4, re % 4), slot_phase[slot]);
    end
    return value;
  endfunction

  function automatic logic [95:0] header_word(input int slot);
    return {16'hA55A, 7'd0, 9'(slot_symbol[slot]), 8'(slot_seq[slot]), 8'd0, 16'(RES_PER_LAYER),
            16'(framer_missed), 16'd0};
  endfunction

  // lane monitor
  bit               mon_pending = 1'b0;
  int               mon_start;
  logic [3:0]       mon_frame;
  logic [11:0][3:0] mon_upper;
  bit               mon_sending = 1'b0;
  int               mon_index;

  function automatic logic [95:0] join_halves(input logic [11:0][3:0] upper, input logic [11:0][3:0] lower);
    logic [95:0] value;
    for (int lane = 0; lane < 12; lane++) value[95 - 8*lane -: 8] = {upper[lane], lower[lane]};
    return value;
  endfunction

  task automatic skip_lost();
    while (front < tail && slot_kind[front] == KIND_LOST) front++;
  endtask

  task automatic finish_word(input int start, input logic [3:0] frame, input logic [95:0] word);
    int header_at;
    skip_lost();
    if (frame != FRAME_IDLE && frame != FRAME_HEADER && frame != FRAME_DATA)
      fail($sformatf("frame lane %b at word start %0d", frame, start));

    if (mon_sending) begin
      header_at = slot_e0[front] + LANE_LATENCY;
      if (start != header_at + 2 + 2 * mon_index)
        fail($sformatf("data word %0d starts at %0d, expected %0d", mon_index, start, header_at + 2 + 2 * mon_index));
      if (frame == FRAME_DATA) begin
        if (word !== data_word(front, mon_index))
          fail($sformatf("symbol %0d data word %0d is %h, expected %h", slot_symbol[front], mon_index, word,
                         data_word(front, mon_index)));
        mon_index++;
        if (mon_index == DATA_WORDS) begin
          $display("[sclk %0d] symbol %0d sent in full, %0d data words checked", start, slot_symbol[front], DATA_WORDS);
          if (core_rst_n) exp_sent++;
          symbols_checked++;
          mon_sending = 1'b0;
          front++;
        end
      end else if (frame == FRAME_IDLE && slot_kind[front] == KIND_CUT_CORE && start >= slot_cut[front]
                   && start <= slot_cut[front] + 12) begin
        if (word !== '0) fail("idle word with data after an abort");
        $display("[sclk %0d] symbol %0d cut by the core reset after %0d data words", start, slot_symbol[front], mon_index);
        framer_missed++;
        aborts_checked++;
        mon_sending = 1'b0;
        front++;
      end else begin
        fail($sformatf("word of frame %b in the middle of symbol %0d", frame, slot_symbol[front]));
        mon_sending = 1'b0;
        front++;
      end
      return;
    end

    if (front < tail) begin
      header_at = slot_e0[front] + LANE_LATENCY;
      if (start == header_at) begin
        if (slot_kind[front] == KIND_SEND) begin
          if (frame != FRAME_HEADER) begin
            fail($sformatf("no header for symbol %0d at %0d", slot_symbol[front], start));
            front++;
          end else begin
            if (word !== header_word(front))
              fail($sformatf("header %h, expected %h", word, header_word(front)));
            $display("[sclk %0d] header of symbol %0d, sequence %0d, missed %0d, pin latency %0d + %0d = %0d",
                     start, slot_symbol[front], slot_seq[front], framer_missed, start - slot_e0[front], PIN_LATENCY,
                     start - slot_e0[front] + PIN_LATENCY);
            mon_sending = 1'b1;
            mon_index   = 0;
          end
        end else begin
          if (frame != FRAME_IDLE || word !== '0) fail($sformatf("expected an idle word for a missed symbol at %0d", start));
          $display("[sclk %0d] missed slot sent as idle (sequence %0d)", start, slot_seq[front]);
          framer_missed++;
          if (core_rst_n) exp_miss++;
          misses_checked++;
          front++;
        end
        return;
      end
      if (start > header_at) begin
        fail($sformatf("header time %0d passed without a word start", header_at));
        front++;
      end else if (start + 2 > header_at) begin
        fail($sformatf("word at %0d overlaps the header time %0d", start, header_at));
      end
    end

    if (frame != FRAME_IDLE || word !== '0)
      fail($sformatf("expected idle at %0d, frame %b word %h", start, frame, word));
  endtask

  // The cut idle word is the one that starts in the cycle of the honoured
  // strobe, seen at the lanes after the two detection cycles, the symbol lane
  // and the pattern stage. The pattern stage also holds the lanes quiet for
  // one cycle after an lvds reset.
  localparam int CUT_SEEN = 5;
  logic quiet_after_reset = 1'b0;

  always @(posedge sclk) begin
    #1;
    if (!lvds_rst_n) begin
      if (lane_frame !== '0 || lane_data !== '0) fail("lanes not quiet in lvds reset");
      mon_pending = 1'b0;
      mon_sending = 1'b0;
      quiet_after_reset = 1'b1;
    end else if (quiet_after_reset) begin
      if (lane_frame !== '0 || lane_data !== '0) fail("lanes not quiet in the first cycle after the lvds reset");
      quiet_after_reset = 1'b0;
    end else begin
      if (mon_pending && lane_frame === 4'b0000) begin
        finish_word(mon_start, mon_frame, join_halves(mon_upper, lane_data));
        mon_pending = 1'b0;
      end else begin
        if (mon_pending) begin
          if (!(mon_frame == FRAME_IDLE && mon_upper == '0 && sclk_cycle == last_honoured + CUT_SEEN))
            fail($sformatf("word from %0d cut short", mon_start));
          else
            $display("[sclk %0d] word phase restarted, idle word cut after four bits", sclk_cycle);
          skip_lost();
          if (front < tail && mon_start == slot_e0[front] + LANE_LATENCY) fail("header slot taken by a cut word");
        end
        if (lane_frame[3] !== 1'b1) fail($sformatf("no word start, frame lane %b", lane_frame));
        mon_pending = 1'b1;
        mon_start   = sclk_cycle;
        mon_frame   = lane_frame;
        mon_upper   = lane_data;
      end
    end
  end

  // counter check at quiet points
  task automatic check_counters(input string where);
    repeat (40) @(negedge core_clk);
    $display("[sclk %0d] counters at %s: honoured %0d ignored %0d during-clear %0d miss %0d sent %0d overflow %0d",
             sclk_cycle, where, cnt_honoured, cnt_ignored, cnt_clear, cnt_miss, cnt_sent, cnt_overflow);
    if (cnt_honoured != exp_honoured) fail($sformatf("%s: honoured %0d, expected %0d", where, cnt_honoured, exp_honoured));
    if (cnt_ignored != exp_ignored)   fail($sformatf("%s: ignored %0d, expected %0d", where, cnt_ignored, exp_ignored));
    if (cnt_clear != exp_clear)       fail($sformatf("%s: during clear %0d, expected %0d", where, cnt_clear, exp_clear));
    if (cnt_miss != exp_miss)         fail($sformatf("%s: framer miss %0d, expected %0d", where, cnt_miss, exp_miss));
    if (cnt_sent != exp_sent)         fail($sformatf("%s: symbols sent %0d, expected %0d", where, cnt_sent, exp_sent));
    if (cnt_overflow != 0)            fail($sformatf("%s: FIFO overflow %0d", where, cnt_overflow));
    if (int'(status_symbol_next) != symbol_next)
      fail($sformatf("%s: SYMBOL_NEXT %0d, expected %0d", where, status_symbol_next, symbol_next));
  endtask

  // wait for the slot of the last strobe to finish
  task automatic drain();
    at_cycle(last_honoured + LANE_LATENCY + 2 * DATA_WORDS + 40);
  endtask

  // scenario
  int base;
  int seed;

  initial begin
    seed = 11;
    for (int entry = 0; entry < 28; entry++) phase_table[entry] = $urandom(seed);
    phase_table[0] = 32'h4000_0000;
    phase_table[1] = 32'h8000_8000;
    phase_table[2] = 32'h7FFF_7FFF;
    phase_table[3] = 32'h0000_4000;
    phase_table[4] = 32'h2D41_2D41;
    phase_table[5] = 32'h8000_0000;

    $display("output path unit test, %0d blocks, %0d data words per symbol, lane latency %0d + pin %0d",
             BLOCKS, DATA_WORDS, LANE_LATENCY, PIN_LATENCY);

    // power-on reset
    repeat (20) @(negedge sclk);
    lvds_por_n = 1'b1;
    release_lvds();
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    // symbol number set before the first strobe, so the readout wraps 279 to 0
    repeat (10) @(negedge core_clk);
    write_symbol_next(277);

    // strobe while the store clears, then nominal strobes
    $display("-- strobes during the store clear and at the nominal interval");
    strobe_at(500, 3);
    strobe_at(last_honoured + NOMINAL, 2);
    strobe_at(last_honoured + NOMINAL, 2);
    check_counters("start");

    // minimum interval
    $display("-- strobes at 5,199, 5,200 and 5,201 cycles, glitches and bursts");
    base = last_honoured;
    strobe_at(base + 200, 2);
    strobe_at(base + 2000, 2);
    for (int pulse = 0; pulse < 5; pulse++) strobe_at(base + 3000 + 4 * pulse, 2);
    for (int pulse = 0; pulse < 6; pulse++) strobe_at(base + 4000 + 2 * pulse, 1);
    strobe_at(base + 5199, 2);
    strobe_at(base + 5203, 2);
    strobe_at(last_honoured + 5200, 2);
    strobe_at(last_honoured + 5201, 2);
    strobe_at(last_honoured + 5200, 2);
    check_counters("interval");

    // symbol number wrap, phase table and guard changes
    $display("-- SYMBOL_NEXT wrap, T_GUARD and phase table changes");
    at_cycle(last_honoured + 2500);
    write_symbol_next(200);
    cfg_t_guard = 11'd1700;
    strobe_at(last_honoured + NOMINAL, 2);
    at_cycle(last_honoured + 2000);
    phase_table[277 % 28] = 32'hC000_1234;
    phase_table[278 % 28] = 32'h8000_8000;
    cfg_t_guard = 11'd1234;
    strobe_at(last_honoured + NOMINAL, 2);
    strobe_at(last_honoured + NOMINAL, 2);
    at_cycle(last_honoured + 2500);
    cfg_t_guard = 11'd1000;
    strobe_at(last_honoured + NOMINAL, 2);
    check_counters("wrap");

    // core resets in mid-symbol, strobe right after release
    // The resets fall at odd and even sequence counts, so the crossing flag is
    // high during some of them and low during others.
    $display("-- short core reset in mid-symbol, strobe in the first cycle after release");
    at_cycle(last_honoured + 2500);
    core_reset_for(200, 1'b1);
    strobe_at(last_honoured + NOMINAL, 2);
    strobe_at(last_honoured + NOMINAL, 2);
    check_counters("short core reset");

    $display("-- long core reset in mid-symbol, strobe in the first cycle after release");
    at_cycle(last_honoured + 2500);
    core_reset_for(1000, 1'b1);
    strobe_at(last_honoured + NOMINAL, 2);
    strobe_at(last_honoured + NOMINAL, 2);
    check_counters("long core reset");

    $display("-- core reset with the store ready at once, strobe in the first cycle after release");
    at_cycle(last_honoured + 3000);
    store_force = 1'b1;
    core_reset_for(800, 1'b1);
    strobe_at(last_honoured + NOMINAL, 2);
    drain();
    store_force = 1'b0;
    check_counters("core reset with store ready");

    // lvds resets
    $display("-- short lvds reset in mid-symbol, strobe in the first cycle after release");
    strobe_at(last_honoured + NOMINAL, 2);
    at_cycle(last_honoured + 2500);
    lvds_reset_for(100, 1'b1);
    strobe_at(last_honoured + 3, 1);
    strobe_at(last_honoured + NOMINAL, 2);
    strobe_at(last_honoured + NOMINAL, 2);
    check_counters("short lvds reset");

    // The glitches leave a backlog of ignored events in the crossing, which
    // meets the drop of the too-early strobe in the same core cycle.
    $display("-- strobe glitches, short lvds reset and strobe in the first cycle after release");
    at_cycle(last_honoured + 3000);
    for (int pulse = 0; pulse < 8; pulse++) strobe_at(last_honoured + 3000 + 2 * pulse, 1);
    at_cycle(last_honoured + 3020);
    lvds_reset_for(SHORT_LVDS, 1'b1);
    strobe_at(last_honoured + NOMINAL, 2);
    check_counters("glitches and short lvds reset");

    $display("-- long lvds reset in mid-symbol, strobe in the first cycle after release");
    at_cycle(last_honoured + 2500);
    lvds_reset_for(2800, 1'b1);
    strobe_at(last_honoured + NOMINAL, 2);
    check_counters("long lvds reset");

    $display("-- lvds reset before the header");
    at_cycle(last_honoured + 5300);
    strobe_now(2);
    at_cycle(last_honoured + 300);
    lvds_reset_for(50, 1'b0);
    strobe_at(last_honoured + NOMINAL, 2);
    check_counters("lvds reset before the header");

    // The symbol taken before this reset is read out in full behind it, so its
    // first word reaches the framer with a sequence count that is not expected.
    $display("-- lvds reset after the core took a strobe, strobe in the first cycle after release");
    strobe_at(last_honoured + NOMINAL, 2);
    at_cycle(last_honoured + 12);
    lvds_reset_for(SHORT_LVDS, 1'b1);
    strobe_at(last_honoured + 4, 1);
    strobe_at(last_honoured + NOMINAL, 2);
    strobe_at(last_honoured + NOMINAL, 2);
    drain();
    check_counters("end");

    if (front != tail) fail($sformatf("%0d expected slots never appeared", tail - front));
    if (take_front != take_tail) fail("expected takes never happened");
    if (symbols_checked < 10) fail("too few symbols checked");

    $display("symbols checked %0d, misses %0d, aborts %0d, FIFO peak %0d words", symbols_checked,
             misses_checked, aborts_checked, fifo_peak);
    if (errors == 0) begin
      $display("PASS output path, %0d blocks", BLOCKS);
      $finish;
    end else begin
      $display("FAIL output path, %0d blocks, %0d errors", BLOCKS, errors);
      $fatal(1, "output path unit test failed");
    end
  end

  initial begin
    #(64'd4_000_000_000);
    $fatal(1, "timeout");
  end

endmodule
