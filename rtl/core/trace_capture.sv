// Trace capture

module trace_capture
  import dlrx_pkg::*;
#(
  parameter int TRACE_CAPACITY = 8388608
) (
  input  logic             clk,              // core_clk
  input  logic             rst_n,

  // parser input and decisions of every port
  input  logic [3:0]       frm_push,
  input  logic [3:0][31:0] frm_data,
  input  logic [3:0]       frm_first,
  input  logic [3:0][10:0] frm_length,
  input  logic [3:0]       ev_section,
  input  logic [3:0][2:0]  ev_outcome,
  input  logic [3:0][3:0]  ev_reason,

  // symbol context
  input  logic             strobe_taken,
  input  logic [7:0]       taken_count,
  input  logic             ctx_started,
  input  logic [8:0]       ctx_symbol,

  input  logic             cfg_trace_enable,
  input  logic [1:0]       cfg_trace_port,

  // capture FIFO, lane 1 is written only with lane 0
  output logic [1:0]       fifo_write,
  output logic [1:0][31:0] fifo_data,
  input  logic [12:0]      fifo_level,

  // trace store
  output logic             capture_request,
  output logic             capture_full,
  output logic [23:0]      capture_total,
  input  logic             store_running,
  input  logic             store_full,
  input  logic             store_ready,
  input  logic [23:0]      store_words,

  output logic             ev_trace_record,
  output logic             ev_trace_dropped,
  output logic             status_running,
  output logic             status_full,
  output logic             status_ready,
  output logic [23:0]      status_words
);

  localparam logic [23:0] CAPACITY     = 24'(TRACE_CAPACITY);
  localparam logic [31:0] SYMBOL_FIRST = {2'd2, 2'd0, 12'd0, 4'd0, 12'd6};
  localparam int          JOBS         = 4;

  typedef enum logic [1:0] {IDLE, RUN, FINISH, STOP} state_t;

  // one pushed word as the trace sees it
  typedef struct packed {
    logic        push;
    logic        first;
    logic [2:0]  section_bytes;   // bytes of the open section, from the first byte of the word
    logic        section_end;
    logic        start;           // a section opens after those bytes
    logic [10:0] start_length;    // 12 for a header, the remaining bytes, or 0 for a frame drop
    logic [2:0]  start_bytes;
    logic        start_end;
    logic        length_known;    // payload length of the open section seen
    logic [10:0] length_value;
  } segment_t;

  function automatic logic [7:0] byte_at(input logic [31:0] word, input logic [1:0] index);
    return word[8 * (3 - int'(index)) +: 8];
  endfunction

  // keep the first count bytes of a word
  function automatic logic [31:0] top_bytes(input logic [31:0] word, input logic [2:0] count);
    return count >= 3'd4 ? word : word & ~(32'hFFFF_FFFF >> (8 * int'(count)));
  endfunction

  // Section boundaries of every port
  // Each port is followed from its frame starts whether or not it is traced,
  // so that a capture can start in the middle of a frame. A section opens
  // where the previous one ends, because a code 3 decision can come before
  // the remaining bytes arrive.
  segment_t [3:0]  segment;
  logic [3:0][2:0] pending;

  for (genvar p = 0; p < 4; p++) begin : g_tracker
    logic [10:0] region_left, region_next;
    logic [10:0] section_left, section_next;
    logic [3:0]  header_count, header_next;
    logic [7:0]  length_high, high_next;
    logic [2:0]  opened;
    logic        cut;
    segment_t    word;

    assign segment[p] = word;
    assign pending[p] = opened;

    // after a malformed header the rest of the frame is not parsed
    assign cut = ev_section[p] && ev_outcome[p] == OUTCOME_MALFORMED && ev_reason[p] != 4'd3;

    always_comb begin
      logic [15:0] transport_bytes;
      logic        transport_good;
      logic        active;
      logic        high_here;
      logic        low_here;
      logic [15:0] payload;
      logic        payload_good;
      logic        ends_with_word;
      logic [10:0] region_after;
      logic [2:0]  taken;
      logic [2:0]  room;
      logic        start_header;
      logic [4:0]  header_sum;

      word         = '0;
      region_next  = region_left;
      section_next = section_left;
      header_next  = header_count;
      high_next    = length_high;

      transport_bytes = frm_data[p][15:0];
      transport_good  = frm_data[p][31:24] == 8'h10 && transport_bytes >= 16'd12
                     && transport_bytes <= 16'(frm_length[p] - 11'd4);

      // payload length in header bytes 10 and 11
      active       = section_left != '0;
      high_here    = active && header_count >= 4'd7 && header_count <= 4'd10;
      low_here     = active && header_count >= 4'd8 && header_count <= 4'd11;
      payload      = {high_here ? byte_at(frm_data[p], 2'(4'd10 - header_count)) : length_high,
                      byte_at(frm_data[p], 2'(4'd11 - header_count))};
      payload_good = payload >= 16'd3 && payload <= 16'(region_left);

      // A payload of 3 bytes or more always reaches the end of the word that
      // ends the header, so a section opens in that word only at its end.
      ends_with_word = section_left == 11'd1 && payload == 16'd3;
      region_after   = region_left - 11'd3;

      // a section that continues from the last word, from registers only
      taken        = section_left > 11'd4 ? 3'd4 : 3'(section_left);
      room         = 3'd4 - taken;
      start_header = region_left >= 11'd12;
      header_sum   = 5'(header_count) + 5'(taken);

      if (frm_push[p] && frm_first[p]) begin
        word.push         = 1'b1;
        word.first        = 1'b1;
        word.start        = 1'b1;
        word.start_length = transport_good ? 11'd12 : 11'd0;
        region_next  = transport_good ? 11'(transport_bytes - 16'd12) : '0;
        section_next = transport_good ? 11'd12 : '0;
        header_next  = '0;
      end else if (cut) begin
        word.push = frm_push[p];
        region_next     = '0;
        section_next    = '0;
      end else if (frm_push[p] && low_here) begin
        // A payload below 3 bytes or past the section bytes is always
        // malformed, so the section ends with its header and nothing follows.
        word.push          = 1'b1;
        word.length_known  = 1'b1;
        word.length_value  = payload_good ? 11'd12 + payload[10:0] : 11'd12;
        word.section_bytes = payload_good ? 3'd4 : 3'(section_left);
        word.section_end   = !payload_good || ends_with_word;
        header_next = 4'd12;
        if (!payload_good) begin
          region_next  = '0;
          section_next = '0;
        end else if (!ends_with_word) begin
          region_next  = region_left - payload[10:0];
          section_next = section_left + payload[10:0] - 11'd4;
        end else if (region_after != '0) begin
          word.start        = 1'b1;
          word.start_length = region_after >= 11'd12 ? 11'd12 : region_after;
          region_next  = region_after >= 11'd12 ? region_after - 11'd12 : '0;
          section_next = region_after >= 11'd12 ? 11'd12 : region_after;
          header_next  = region_after >= 11'd12 ? 4'd0 : 4'd12;
        end else begin
          region_next  = '0;
          section_next = '0;
        end
      end else if (frm_push[p]) begin
        word.push          = 1'b1;
        word.section_bytes = taken;
        word.section_end   = active && section_left <= 11'd4;
        if (high_here) high_next = byte_at(frm_data[p], 2'(4'd10 - header_count));
        if (active && section_left <= 11'd4 && region_left != '0) begin
          word.start        = 1'b1;
          word.start_length = start_header ? 11'd12 : region_left;
          word.start_bytes  = !start_header && region_left < 11'(room) ? 3'(region_left) : room;
          word.start_end    = !start_header && region_left <= 11'(room);
          region_next  = start_header ? region_left - 11'd12 : '0;
          section_next = word.start_length - 11'(word.start_bytes);
          header_next  = start_header ? 4'(word.start_bytes) : 4'd12;
        end else begin
          section_next = section_left - 11'(taken);
          header_next  = header_sum > 5'd12 ? 4'd12 : 4'(header_sum);
        end
      end
    end

    // sections opened and not yet decided
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        region_left  <= '0;
        section_left <= '0;
        header_count <= 4'd12;
        length_high  <= '0;
        opened       <= '0;
      end else begin
        region_left  <= region_next;
        section_left <= section_next;
        header_count <= header_next;
        length_high  <= high_next;
        if (word.first) opened <= 3'd1;
        else if (cut) opened <= '0;
        else if (ev_section[p] && !word.start && opened == '0) opened <= '0;
        else opened <= opened + 3'(word.start) - 3'(ev_section[p]);
      end
    end
  end

  // cycles since the last strobe taken
  logic [15:0] since;
  logic [15:0] since_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) since <= '0;
    else if (strobe_taken) since <= 16'd1;
    else if (since != 16'hFFFF) since <= since + 1'b1;
  end

  assign since_now = strobe_taken ? '0 : since;

  // Capture control
  // The request stays up from the start until every admitted word is in the
  // FIFO and the store has acknowledged the start, so the store always sees
  // both edges. A new capture waits until the store has finished the last.
  state_t     state;
  logic       enable_last;
  logic       start_pending;
  logic       start;
  logic       window;
  logic [1:0] trace_port;
  logic [1:0] select_port;
  logic [2:0] running_history;
  logic       full_event;
  logic       writer_idle;
  logic [1:0] record_count, drop_count;
  logic [1:0] record_owed, drop_owed;
  logic [2:0] record_sum, drop_sum;

  assign start       = state == IDLE && cfg_trace_enable && (start_pending || !enable_last) && !store_running;
  assign window      = start || (state == RUN && cfg_trace_enable);
  assign select_port = start ? cfg_trace_port : trace_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      enable_last     <= 1'b0;
      start_pending   <= 1'b0;
      trace_port      <= '0;
      capture_request <= 1'b0;
      capture_full    <= 1'b0;
      running_history <= '0;
    end else begin
      enable_last     <= cfg_trace_enable;
      running_history <= {running_history[1:0], store_running};

      if (!cfg_trace_enable || start) start_pending <= 1'b0;
      else if (!enable_last) start_pending <= 1'b1;

      if (full_event) capture_full <= 1'b1;

      case (state)
        IDLE: if (start) begin
          state           <= RUN;
          trace_port      <= cfg_trace_port;
          capture_request <= 1'b1;
          capture_full    <= 1'b0;
        end
        RUN: if (full_event || !cfg_trace_enable) state <= FINISH;
        FINISH: if (writer_idle && store_running) begin
          state           <= STOP;
          capture_request <= 1'b0;
        end
        default: if (!store_running) state <= IDLE;
      endcase
    end
  end

  // count records one a cycle
  assign record_sum = 3'(record_owed) + 3'(record_count);
  assign drop_sum   = 3'(drop_owed) + 3'(drop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_owed      <= '0;
      drop_owed        <= '0;
      ev_trace_record  <= 1'b0;
      ev_trace_dropped <= 1'b0;
    end else begin
      ev_trace_record  <= record_sum != '0;
      ev_trace_dropped <= drop_sum != '0;
      record_owed      <= record_sum == '0 ? '0 : 2'(record_sum - 3'd1);
      drop_owed        <= drop_sum == '0 ? '0 : 2'(drop_sum - 3'd1);
    end
  end

  // The word count jumps to zero when the store starts, so it is hidden
  // until the start has been seen for three cycles.
  assign status_running = store_running;
  assign status_full    = store_full;
  assign status_ready   = store_ready;
  assign status_words   = capture_request && running_history != 3'b111 ? '0 : store_words;

  // Everything below runs on the gated clock
  logic gate_enable;
  logic gated_clk;
  logic gated_enable;

  // The gate also runs during reset, so that a simulation which starts in
  // reset, with no falling reset edge, still clears the flops behind it.
  assign gate_enable = cfg_trace_enable || state != IDLE || !rst_n;

  dlrx_clock_gate u_clock_gate (
    .clk          (clk),
    .enable       (gate_enable),
    .gated_clk    (gated_clk),
    .gated_enable (gated_enable)
  );

  // Traced port and context, one cycle after the parser
  segment_t    tap;
  logic [31:0] tap_data;
  logic        tap_decided;
  logic        tap_malformed;
  logic [3:0]  tap_reason;
  logic [31:0] tap_decision;
  logic        tap_window;
  logic        tap_strobe;
  logic [7:0]  tap_count;
  logic [8:0]  tap_symbol;
  logic [3:0]  tap_accepted;
  logic [3:0]  tap_dropped;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap           <= '0;
      tap_data      <= '0;
      tap_decided   <= 1'b0;
      tap_malformed <= 1'b0;
      tap_reason    <= '0;
      tap_decision  <= '0;
      tap_window    <= 1'b0;
      tap_strobe    <= 1'b0;
      tap_count     <= '0;
      tap_symbol    <= '0;
      tap_accepted  <= '0;
      tap_dropped   <= '0;
    end else if (gated_enable) begin
      tap           <= segment[select_port];
      tap_data      <= frm_data[select_port];
      tap_decided   <= ev_section[select_port];
      tap_malformed <= ev_outcome[select_port] == OUTCOME_MALFORMED;
      tap_reason    <= ev_reason[select_port];
      tap_decision  <= {ev_outcome[select_port],
                        ev_outcome[select_port] == OUTCOME_MALFORMED ? ev_reason[select_port] : 4'd0,
                        ctx_started ? ctx_symbol : 9'd511,
                        since_now};
      tap_window    <= window;
      tap_strobe    <= strobe_taken && window;
      tap_count     <= taken_count;
      tap_symbol    <= ctx_symbol;
      for (int p = 0; p < 4; p++) begin
        tap_accepted[p] <= ev_section[p] && ev_outcome[p] == OUTCOME_ACCEPTED;
        tap_dropped[p]  <= ev_section[p] && ev_outcome[p] != OUTCOME_ACCEPTED;
      end
    end
  end

  // Section words, re-packed four bytes to a word from the first byte of
  // each section into two banks by index parity
  logic [23:0]      held;
  logic [1:0]       held_count;
  logic             live;
  logic [5:0]       allocate;
  logic [5:0]       written;
  logic             deferred_valid;
  logic [31:0]      deferred_word;
  logic [5:0]       deferred_index;
  logic [2:0][31:0] out_word;
  logic [1:0]       out_count;
  logic [5:0]       open_index;
  logic [23:0]      held_next;
  logic [1:0]       held_count_next;
  logic             live_next;
  logic [1:0]       bank_write;
  logic [1:0][3:0]  bank_write_address;
  logic [1:0][31:0] bank_write_data;
  logic [1:0][3:0]  bank_read_address;
  logic [1:0][31:0] bank_read_data;
  logic [5:0]       write_base;
  logic [1:0]       write_count;
  logic             defer;
  logic [31:0]      defer_word;
  logic [1:0][31:0] write_word;
  logic             add_full, add_rest, add_open;

  always_comb begin
    logic [31:0] current;
    logic [55:0] merged;
    logic [2:0]  total;
    logic [2:0]  rest;
    logic [31:0] opening;
    logic [31:0] full_word;
    logic [31:0] rest_word;

    current = top_bytes(tap_data, tap.section_bytes);
    merged  = {held, 32'd0} | ({current, 24'd0} >> (8 * int'(held_count)));
    total   = 3'(held_count) + tap.section_bytes;
    rest    = total >= 3'd4 ? total - 3'd4 : total;
    opening = top_bytes(tap_data << (8 * int'(tap.section_bytes)), tap.start_bytes);

    out_word        = '0;
    out_count       = '0;
    held_next       = held;
    held_count_next = held_count;
    live_next       = live;

    // bytes of the open section
    full_word = merged[55:24];
    rest_word = total >= 3'd4 ? {merged[23:0], 8'd0} : merged[55:24];
    add_full  = tap.push && live && total >= 3'd4;
    add_rest  = tap.push && live && tap.section_end && rest != '0;
    add_open  = tap.start && (tap.start_end || tap.start_bytes == 3'd4);
    if (tap.push && live) begin
      if (tap.section_end) begin
        held_next       = '0;
        held_count_next = '0;
        live_next       = 1'b0;
      end else begin
        held_next       = total >= 3'd4 ? merged[23:0] : merged[55:32];
        held_count_next = 2'(rest);
      end
    end

    // a section that opens in this word
    open_index = allocate + 6'(add_full) + 6'(add_rest);
    if (tap.start) begin
      live_next       = !tap.start_end && tap.start_length != '0;
      held_next       = add_open ? '0 : opening[31:8];
      held_count_next = add_open ? '0 : 2'(tap.start_bytes);
    end

    out_count   = 2'(add_full) + 2'(add_rest) + 2'(add_open);
    out_word[0] = add_full ? full_word : add_rest ? rest_word : opening;
    out_word[1] = add_full && add_rest ? rest_word : opening;
    out_word[2] = opening;

    // Write two words a cycle. A third can only come when a section ends
    // and a short remainder ends in the same word. The next word of the
    // frame then carries no section bytes, so the third is written alone in
    // the next cycle.
    if (deferred_valid) begin
      write_base  = deferred_index;
      write_count = 2'd1;
      write_word  = {32'd0, deferred_word};
    end else begin
      write_base  = allocate;
      write_count = out_count == 2'd3 ? 2'd2 : out_count;
      write_word  = {out_word[1], out_word[0]};
    end
    defer      = !deferred_valid && out_count == 2'd3;
    defer_word = out_word[2];

    for (int b = 0; b < 2; b++) begin
      logic second;
      second                = write_base[0] != 1'(b);
      bank_write[b]         = second ? write_count == 2'd2 : write_count != 2'd0;
      bank_write_address[b] = write_base[4:1] + 4'(second && write_base[0]);
      bank_write_data[b]    = write_word[second];
    end
  end

  // section descriptors, oldest first
  logic [JOBS-1:0][5:0]  open_start;
  logic [JOBS-1:0][10:0] open_length;
  logic [1:0]            open_head;
  logic [2:0]            open_count;
  logic [2:0]            skip;
  logic                  paired;
  logic                  restart;

  assign restart = start;
  assign paired  = tap_decided && skip == '0 && open_count != '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held           <= '0;
      held_count     <= '0;
      live           <= 1'b0;
      allocate       <= '0;
      written        <= '0;
      deferred_valid <= 1'b0;
      deferred_word  <= '0;
      deferred_index <= '0;
      open_start     <= '0;
      open_length    <= '0;
      open_head      <= '0;
      open_count     <= '0;
      skip           <= '0;
    end else if (gated_enable) begin
      if (restart) begin
        // sections already open belong to no record of this capture
        held           <= '0;
        held_count     <= '0;
        live           <= 1'b0;
        deferred_valid <= 1'b0;
        written        <= allocate;
        open_head      <= '0;
        open_count     <= '0;
        skip           <= pending[select_port];
      end else begin
        logic [1:0] head_next;
        logic [2:0] count_next;

        held           <= held_next;
        held_count     <= held_count_next;
        live           <= live_next;
        allocate       <= allocate + 6'(out_count);
        written        <= write_base + 6'(write_count);
        deferred_valid <= defer;
        deferred_word  <= defer_word;
        deferred_index <= write_base + 6'd2;

        // the payload length belongs to the newest section
        if (tap.length_known && open_count != '0)
          open_length[2'(open_head + 2'(open_count - 3'd1))] <= tap.length_value;

        // pair the decision with the oldest open section
        head_next  = open_head;
        count_next = open_count;
        if (tap.first) begin
          count_next = '0;
          skip       <= '0;
        end else if (tap_decided) begin
          if (skip != '0) skip <= skip - 3'd1;
          else if (open_count != '0) begin
            head_next  = open_head + 2'd1;
            count_next = open_count - 3'd1;
          end
          if (tap_malformed) begin
            count_next = '0;
            skip       <= '0;
          end
        end
        if (tap.start) begin
          open_start[2'(head_next + 2'(count_next))]  <= open_index;
          open_length[2'(head_next + 2'(count_next))] <= tap.start_length;
          count_next = count_next + 3'd1;
        end
        open_head  <= head_next;
        open_count <= count_next;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    dlrx_ram_lut #(.DEPTH(16), .WIDTH(32)) u_words (
      .clk           (gated_clk),
      .write_enable  (bank_write[b] && gated_enable),
      .write_address (bank_write_address[b]),
      .write_data    (bank_write_data[b]),
      .read_address  (bank_read_address[b]),
      .read_data     (bank_read_data[b])
    );
  end

  // Records that begin, admitted or dropped one cycle later
  logic [3:0][15:0] accepted_count, dropped_count;
  logic [4:0][31:0] symbol_words;
  logic             symbol_busy;
  logic             symbol_2, symbol_loaded_2;
  logic             section_2;
  logic [10:0]      section_bytes_2;
  logic [5:0]       section_start_2;
  logic [31:0]      section_decision_2;
  logic [8:0]       section_length_2;
  logic [9:0]       section_length_after_2;
  logic             symbol_admit, symbol_drop, section_admit, section_drop;
  logic [12:0]      free;
  logic [23:0]      room;
  logic [12:0]      reserved;
  logic [23:0]      admitted_words;
  logic             full_seen;
  logic [8:0]       admitted;
  logic             flush;

  assign flush = !store_ready;

  always_comb begin
    logic full_now;

    symbol_admit  = 1'b0;
    symbol_drop   = 1'b0;
    section_admit = 1'b0;
    section_drop  = 1'b0;
    full_event    = 1'b0;
    full_now      = full_seen || state == IDLE;

    // A symbol record that begins in the same cycle goes first.
    if (symbol_2 && !full_now) begin
      if (!store_ready) symbol_drop = 1'b1;
      else if (room < 24'd6) begin
        full_event = 1'b1;
        full_now   = 1'b1;
      end
      else if (free < 13'd6 || !symbol_loaded_2) symbol_drop = 1'b1;
      else symbol_admit = 1'b1;
    end

    if (section_2 && !full_now) begin
      if (!store_ready) section_drop = 1'b1;
      else if (symbol_admit ? room < 24'(section_length_after_2) : room < 24'(section_length_2))
        full_event = 1'b1;
      else if (symbol_admit ? free < 13'(section_length_after_2) : free < 13'(section_length_2))
        section_drop = 1'b1;
      else section_admit = 1'b1;
    end

    admitted     = (symbol_admit ? 9'd6 : 9'd0) + (section_admit ? section_length_2 : 9'd0);
    record_count = state == IDLE ? 2'd0 : 2'(symbol_admit) + 2'(section_admit);
    drop_count   = state == IDLE ? 2'd0 : 2'(symbol_drop) + 2'(section_drop);
  end

  // jobs for the writer, in the order in which their records began
  logic [JOBS-1:0]       job_symbol;
  logic [JOBS-1:0][10:0] job_bytes;
  logic [JOBS-1:0][5:0]  job_start;
  logic [JOBS-1:0][31:0] job_decision;
  logic [1:0]            job_head;
  logic [2:0]            job_count;
  logic                  take_job;

  // writer state
  logic        busy;
  logic        current_symbol;
  logic [10:0] current_bytes;
  logic [8:0]  current_length;
  logic [8:0]  position;
  logic [8:0]  remaining;
  logic        remaining_one;
  logic        remaining_two;
  logic [31:0] current_decision;
  logic [5:0]  read_index;
  logic        emit0, emit1;
  logic [1:0][31:0] emit_word;
  logic        done;

  // both banks read the pair of words at the read index
  logic [5:0] read_next;

  assign read_next            = read_index + 6'd1;
  assign bank_read_address[0] = read_index[0] ? read_next[4:1] : read_index[4:1];
  assign bank_read_address[1] = read_index[0] ? read_index[4:1] : read_next[4:1];

  always_comb begin
    logic [5:0]  distance0, distance1;
    logic        ready0, ready1;
    logic [31:0] first_word;
    logic [31:0] section0, section1;
    logic [31:0] symbol0, symbol1;


    section0 = read_index[0] ? bank_read_data[1] : bank_read_data[0];
    section1 = read_index[0] ? bank_read_data[0] : bank_read_data[1];

    // a section word is ready once the re-packer has written it
    distance0 = written - read_index;
    distance1 = written - read_next;
    ready0    = distance0 != '0 && distance0 <= 6'd32;
    ready1    = distance1 != '0 && distance1 <= 6'd32;

    first_word = {2'd1, trace_port, 12'(current_bytes), 4'd0, 12'(current_length)};
    // symbol words always leave in the pairs 0 and 1, 2 and 3, 4 and 5
    symbol0    = position[2:1] == 2'd0 ? SYMBOL_FIRST : position[2:1] == 2'd1 ? symbol_words[1] : symbol_words[3];
    symbol1    = position[2:1] == 2'd0 ? symbol_words[0] : position[2:1] == 2'd1 ? symbol_words[2] : symbol_words[4];

    emit0 = busy && (current_symbol || position == '0 || remaining_one || ready0);
    emit1 = emit0 && !remaining_one && (current_symbol || remaining_two || ready1);

    if (current_symbol) begin
      emit_word[0] = symbol0;
      emit_word[1] = symbol1;
    end else begin
      emit_word[0] = position == '0 ? first_word : remaining_one ? current_decision : section0;
      emit_word[1] = remaining_two ? current_decision : section1;
    end

    done     = emit0 && (remaining_one || (emit1 && remaining_two));
    take_job = (!busy || done) && job_count != '0 && !flush;
  end

  assign writer_idle = !((tap_decided || tap_strobe) && tap_window) && !section_2 && !symbol_2
                    && job_count == '0 && !busy && fifo_write == '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count         <= '0;
      dropped_count          <= '0;
      symbol_words           <= '0;
      symbol_busy            <= 1'b0;
      symbol_2               <= 1'b0;
      symbol_loaded_2        <= 1'b0;
      section_2              <= 1'b0;
      section_bytes_2        <= '0;
      section_start_2        <= '0;
      section_decision_2     <= '0;
      section_length_2       <= '0;
      section_length_after_2 <= '0;
      free                   <= '0;
      room                   <= CAPACITY;
      reserved               <= '0;
      admitted_words         <= '0;
      full_seen              <= 1'b0;
      job_symbol             <= '0;
      job_bytes              <= '0;
      job_start              <= '0;
      job_decision           <= '0;
      job_head               <= '0;
      job_count              <= '0;
      busy                   <= 1'b0;
      current_symbol         <= 1'b0;
      current_bytes          <= '0;
      current_length         <= '0;
      position               <= '0;
      remaining              <= '0;
      remaining_one          <= 1'b0;
      remaining_two          <= 1'b0;
      current_decision       <= '0;
      read_index             <= '0;
      fifo_write             <= '0;
      fifo_data              <= '0;
    end else if (gated_enable) begin
      logic [1:0] head_next;
      logic [2:0] count_next;
      logic [10:0] bytes;

      // per port counts of the symbol record
      for (int p = 0; p < 4; p++) begin
        logic add_accepted, add_dropped;
        add_accepted = tap_accepted[p] && tap_window;
        add_dropped  = tap_dropped[p] && tap_window;
        if (restart || tap_strobe) begin
          accepted_count[p] <= 16'(add_accepted);
          dropped_count[p]  <= 16'(add_dropped);
        end else begin
          if (add_accepted && accepted_count[p] != 16'hFFFF) accepted_count[p] <= accepted_count[p] + 1'b1;
          if (add_dropped && dropped_count[p] != 16'hFFFF) dropped_count[p] <= dropped_count[p] + 1'b1;
        end
      end

      // take the symbol record's words at its strobe
      if (tap_strobe && !symbol_busy && !restart) begin
        symbol_words[0] <= {tap_count, 15'd0, tap_symbol};
        for (int p = 0; p < 4; p++) symbol_words[p+1] <= {accepted_count[p], dropped_count[p]};
      end

      // records that begin
      bytes = tap_malformed && tap_reason >= 4'd4 ? 11'd12 : open_length[open_head];
      symbol_2               <= tap_strobe && !restart;
      symbol_loaded_2        <= tap_strobe && !symbol_busy && !restart;
      section_2              <= paired && tap_window && !restart;
      section_bytes_2        <= bytes;
      section_start_2        <= open_start[open_head];
      section_decision_2     <= tap_decision;
      section_length_2       <= 9'((bytes + 11'd3) >> 2) + 9'd2;
      section_length_after_2 <= 10'((bytes + 11'd3) >> 2) + 10'd8;

      // space and capacity
      if (restart) begin
        room           <= CAPACITY;
        admitted_words <= '0;
        full_seen      <= 1'b0;
      end else if (flush) begin
        room           <= CAPACITY;
        admitted_words <= '0;
      end else begin
        room           <= room - 24'(admitted);
        admitted_words <= admitted_words + 24'(admitted);
        if (full_event) full_seen <= 1'b1;
      end
      if (restart || flush) reserved <= '0;
      else reserved <= reserved + 13'(admitted) - 13'(fifo_write[0]) - 13'(fifo_write[1]);
      free <= 13'd4096 - fifo_level - ((restart || flush) ? 13'd0 : reserved + 13'(admitted));

      // queue the admitted records
      head_next  = job_head + 2'(take_job);
      count_next = job_count - 3'(take_job);
      if (restart || flush) begin
        head_next  = '0;
        count_next = '0;
      end else begin
        if (symbol_admit) begin
          job_symbol[2'(head_next + 2'(count_next))] <= 1'b1;
          count_next = count_next + 3'd1;
        end
        if (section_admit) begin
          job_symbol[2'(head_next + 2'(count_next))]   <= 1'b0;
          job_bytes[2'(head_next + 2'(count_next))]    <= section_bytes_2;
          job_start[2'(head_next + 2'(count_next))]    <= section_start_2;
          job_decision[2'(head_next + 2'(count_next))] <= section_decision_2;
          count_next = count_next + 3'd1;
        end
      end
      job_head  <= head_next;
      job_count <= count_next;

      if (restart || flush) symbol_busy <= 1'b0;
      else if (symbol_admit) symbol_busy <= 1'b1;
      else if (done && current_symbol) symbol_busy <= 1'b0;

      // write the words of one record after the other
      if (restart || flush) begin
        busy <= 1'b0;
      end else if (take_job) begin
        logic [8:0] length;
        length           = job_symbol[job_head] ? 9'd6 : 9'((job_bytes[job_head] + 11'd3) >> 2) + 9'd2;
        busy             <= 1'b1;
        current_symbol   <= job_symbol[job_head];
        current_bytes    <= job_bytes[job_head];
        current_length   <= length;
        current_decision <= job_decision[job_head];
        position         <= '0;
        remaining        <= length;
        remaining_one    <= 1'b0;
        remaining_two    <= length == 9'd2;
        read_index       <= job_start[job_head] - 6'd1;
      end else begin
        logic [8:0] left;
        left = remaining - 9'(emit0) - 9'(emit1);
        if (done) busy <= 1'b0;
        position      <= position + 9'(emit0) + 9'(emit1);
        remaining     <= left;
        remaining_one <= left == 9'd1;
        remaining_two <= left == 9'd2;
        read_index    <= read_index + 6'(emit0) + 6'(emit1);
      end

      fifo_write <= restart || flush ? 2'b00 : {emit1, emit0};
      fifo_data  <= emit_word;
    end
  end

  assign capture_total = admitted_words;

endmodule
