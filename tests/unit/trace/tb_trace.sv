// Trace capture and store testbench

`timescale 1ns / 1ps

module tb_trace;
  import dlrx_pkg::*;

  parameter int CAPACITY = 9000;
  localparam int BLOCKS     = 128;
  localparam int POOL       = 1 << 22;
  localparam int FRAMES     = 1 << 14;
  localparam int MEMORY     = 1 << 16;
  localparam int INIT       = 400;
  localparam longint TIMEOUT = 3_000_000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic core_por_n = 1'b1;
  logic sdram_rst_n = 1'b1;

  // make every reset fall after time zero
  initial begin
    #1;
    core_rst_n  = 1'b0;
    core_por_n  = 1'b0;
    sdram_rst_n = 1'b0;
  end

  always #10 core_clk = ~core_clk;
  initial begin
    #3.1;
    forever #4.985 sdram_clk = ~sdram_clk;
  end

  // Parsers of the four ports
  logic [3:0]             frm_valid = '0;
  logic [3:0]             frm_ready;
  logic [3:0][31:0]       frm_data = '0;
  logic [3:0]             frm_first = '0;
  logic [3:0]             frm_last = '0;
  logic [3:0][10:0]       frm_length = '0;
  logic                   ctx_started = 1'b0;
  logic [8:0]             ctx_symbol = '0;
  logic                   ctx_cutoff = 1'b0;
  logic [3:0]             accept_near = '1;
  logic [3:0]             accept_far = '1;
  logic [3:0][1:0]        xp_valid;
  logic [3:0]             xp_ready = '1;
  re_code_t [3:0][1:0]    xp_code;
  logic [3:0]             ev_section;
  logic [3:0][2:0]        ev_outcome;
  logic [3:0][3:0]        ev_reason;
  logic [3:0]             ev_sequence_gap;
  logic                   strobe_taken = 1'b0;
  logic [7:0]             taken_count = '0;

  for (genvar p = 0; p < 4; p++) begin : g_port
    section_parser #(.PORT(p), .BLOCKS(BLOCKS)) u_parser (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .frm_valid       (frm_valid[p]),
      .frm_ready       (frm_ready[p]),
      .frm_data        (frm_data[p]),
      .frm_first       (frm_first[p]),
      .frm_last        (frm_last[p]),
      .frm_length      (frm_length[p]),
      .ctx_started     (ctx_started),
      .ctx_symbol      (ctx_symbol),
      .ctx_buffer      (2'd0),
      .ctx_cutoff      (ctx_cutoff),
      .accept_near     (accept_near[p]),
      .accept_far      (accept_far[p]),
      .xp_valid        (xp_valid[p]),
      .xp_ready        (xp_ready[p]),
      .xp_code         (xp_code[p]),
      .re_written      (xp_valid[p] & {2{xp_ready[p]}}),
      .ev_section      (ev_section[p]),
      .ev_outcome      (ev_outcome[p]),
      .ev_reason       (ev_reason[p]),
      .ev_sequence_gap (ev_sequence_gap[p])
    );
  end

  // Units under test
  logic             cfg_trace_enable = 1'b0;
  logic [1:0]       cfg_trace_port = '0;
  logic [1:0]       fifo_write;
  logic [1:0][31:0] fifo_data;
  logic [12:0]      fifo_level;
  logic             capture_request, capture_full;
  logic [23:0]      capture_total;
  logic             store_running, store_full, store_ready;
  logic [23:0]      store_words;
  logic             ev_trace_record, ev_trace_dropped;
  logic             status_running, status_full, status_ready;
  logic [23:0]      status_words;
  logic             mem_ready = 1'b0;
  logic             wr_request;
  logic [19:0]      wr_burst;
  logic [3:0]       wr_count;
  logic             wr_accept = 1'b0;
  logic             wr_pull = 1'b0;
  logic [31:0]      wr_data;
  logic [3:0]       frm_push;

  assign frm_push = frm_valid & frm_ready;

  trace_capture #(.TRACE_CAPACITY(CAPACITY)) u_capture (
    .clk (core_clk), .rst_n (core_rst_n),
    .frm_push, .frm_data, .frm_first, .frm_length,
    .ev_section, .ev_outcome, .ev_reason,
    .strobe_taken, .taken_count, .ctx_started, .ctx_symbol,
    .cfg_trace_enable, .cfg_trace_port,
    .fifo_write, .fifo_data, .fifo_level,
    .capture_request, .capture_full, .capture_total,
    .store_running, .store_full, .store_ready, .store_words,
    .ev_trace_record, .ev_trace_dropped,
    .status_running, .status_full, .status_ready, .status_words
  );

  trace_store u_store (
    .core_clk, .core_rst_n, .core_por_n,
    .fifo_write, .fifo_data, .fifo_level,
    .capture_request, .capture_full, .capture_total,
    .store_running, .store_full, .store_ready, .store_words,
    .sdram_clk, .sdram_rst_n, .mem_ready,
    .wr_request, .wr_burst, .wr_count, .wr_accept, .wr_pull, .wr_data
  );

  // Run state
  longint cycle = 0;
  int     errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("[%0d] ERROR %s", cycle, text);
    if (errors >= 20) $fatal(1, "tb: FAIL, too many errors");
  endfunction

  // Frames
  // Frame bytes lie in one pool, each frame from a multiple of four, so that
  // word w of a frame has one push time slot.
  logic [7:0] pool [POOL];
  longint     word_cycle [POOL / 4];
  int         pool_used = 0;
  int         frame_base [FRAMES];
  int         frame_size [FRAMES];
  int         frames_made = 0;
  int         frame_queue [4][$];
  logic [7:0] area [$];
  logic [7:0] port_sequence [4] = '{0, 0, 0, 0};

  typedef struct {
    int frame;
    int create_word;   // word whose push opens the section in the trace
    int first_byte;
    int bytes;         // bytes in the record
    int reason;        // 0 for a well-formed section
    int symbol;
  } decision_t;

  decision_t plan [4][$];

  function automatic int popcount12(input int mask);
    int count = 0;
    for (int k = 0; k < 12; k++) count += (mask >> k) & 1;
    return count;
  endfunction

  // append a section to the area; length_delta alters the declared payload
  // length, and extra alters the payload bytes actually sent
  function automatic void add_section(input int symbol, input int method, input int width, input int start,
                                      input int count, input int mask, input int reserved,
                                      input int length_delta, input int extra);
    int carried, length, sent;
    carried = popcount12(mask);
    length  = count * (1 + (2 * width * carried + 7) / 8) + length_delta;
    sent    = length - length_delta + extra;
    area.push_back(8'($urandom));
    area.push_back(8'($urandom));
    area.push_back(8'(symbol >> 8));
    area.push_back(8'(symbol));
    area.push_back(8'(($urandom_range(0, 3) << 6) | ($urandom_range(0, 3) << 4) | (method << 2) | reserved));
    area.push_back(8'(width));
    area.push_back(8'(start));
    area.push_back(8'(count));
    area.push_back(8'(mask >> 8));
    area.push_back(8'(mask));
    area.push_back(8'(length >> 8));
    area.push_back(8'(length));
    for (int i = 0; i < sent; i++) area.push_back(8'($urandom));
  endfunction

  // a well-formed section of about the given size
  function automatic void add_good(input int symbol, input int blocks);
    int width, mask, start;
    width = $urandom_range(6, 16);
    mask  = $urandom_range(1, 4095);
    start = $urandom_range(0, BLOCKS - blocks);
    add_section(symbol, $urandom_range(1, 3), width, start, blocks, mask, 0, 0, 0);
  endfunction

  // one-block section of 17 bytes
  function automatic void add_short(input int symbol);
    add_section(symbol, 1, 8, $urandom_range(0, BLOCKS - 1), 1, 12'h003, 0, 0, 0);
  endfunction

  // Close the area into a frame with its transport header and padding.
  function automatic int make_frame(input int port, input int first_byte, input int declared, input int pad);
    int id, size, payload_size;
    id = frames_made++;
    if (id >= FRAMES) $fatal(1, "tb: too many frames");
    payload_size = 4 + area.size() + pad;
    if (payload_size < 46) payload_size = 46;
    if (payload_size > 1500) $fatal(1, "tb: frame of %0d bytes", payload_size);
    size = payload_size;
    frame_base[id] = pool_used;
    frame_size[id] = size;
    pool[pool_used]     = 8'(first_byte);
    pool[pool_used + 1] = port_sequence[port];
    pool[pool_used + 2] = 8'(declared >> 8);
    pool[pool_used + 3] = 8'(declared);
    for (int i = 0; i < size - 4; i++) pool[pool_used + 4 + i] = i < area.size() ? area[i] : 8'($urandom);
    pool_used += (size + 3) & ~3;
    port_sequence[port]++;
    area.delete();
    return id;
  endfunction

  function automatic int byte_of(input int id, input int offset);
    return int'(pool[frame_base[id] + offset]);
  endfunction

  // Decisions that the specification gives for a frame, in order
  function automatic void plan_frame(input int port, input int id);
    int size, declared, position, left, k, symbol, head, width, start, count, mask, length, reason;
    decision_t d;
    size     = frame_size[id];
    declared = byte_of(id, 2) * 256 + byte_of(id, 3);
    d.frame  = id;
    d.create_word = 0;
    d.first_byte  = 4;
    d.bytes  = 0;
    d.symbol = 0;
    if (byte_of(id, 0) != 8'h10) begin
      d.reason = 1;
      plan[port].push_back(d);
      return;
    end
    if (declared < 12 || declared > size - 4) begin
      d.reason = 2;
      plan[port].push_back(d);
      return;
    end
    position = 4;
    left     = declared;
    k        = 0;
    while (left > 0) begin
      d.create_word = k == 0 ? 0 : (position - 1) / 4;
      d.first_byte  = position;
      if (left < 12) begin
        d.reason = 3;
        d.bytes  = left;
        plan[port].push_back(d);
        return;
      end
      symbol = byte_of(id, position + 2) * 256 + byte_of(id, position + 3);
      head   = byte_of(id, position + 4);
      width  = byte_of(id, position + 5);
      start  = byte_of(id, position + 6);
      count  = byte_of(id, position + 7);
      mask   = byte_of(id, position + 8) * 256 + byte_of(id, position + 9);
      length = byte_of(id, position + 10) * 256 + byte_of(id, position + 11);
      if (symbol >= SYMBOL_RANGE) reason = 4;
      else if (((head >> 2) & 3) == 0) reason = 5;
      else if (width < 6 || width > 16) reason = 6;
      else if (count == 0 || start + count > BLOCKS) reason = 7;
      else if ((mask & 12'hFFF) == 0) reason = 8;
      else if ((head & 3) != 0 || (mask >> 12) != 0) reason = 9;
      else if (length != count * (1 + (2 * width * popcount12(mask & 12'hFFF) + 7) / 8)) reason = 10;
      else if (length > left - 12) reason = 11;
      else reason = 0;
      d.reason = reason;
      d.symbol = symbol;
      d.bytes  = reason != 0 ? 12 : 12 + length;
      plan[port].push_back(d);
      if (reason != 0) return;
      position += 12 + length;
      left     -= 12 + length;
      k++;
    end
  endfunction

  function automatic void queue_frame(input int port, input int id);
    frame_queue[port].push_back(id);
    plan_frame(port, id);
  endfunction

  // Frame traffic of the kinds in the specification's malformed table
  int near_symbol;

  function automatic int pick_symbol(input int kind);
    case (kind)
      0: return (int'(ctx_symbol) + 1) % SYMBOL_RANGE;
      1: return (int'(ctx_symbol) + 2) % SYMBOL_RANGE;
      2: return (int'(ctx_symbol) + 5) % SYMBOL_RANGE;
      default: return (int'(ctx_symbol) + 200) % SYMBOL_RANGE;
    endcase
  endfunction

  int mixed_count [4] = '{0, 5, 10, 15};
  int short_payload_frames [4] = '{0, 0, 0, 0};

  function automatic void mixed_frame(input int port);
    int kind, sections, bytes_left, id, code, blocks;
    kind = mixed_count[port] % 21;
    mixed_count[port]++;
    if (kind == 0) begin
      add_good(pick_symbol(0), 2);
      queue_frame(port, make_frame(port, 8'h20, area.size(), 0));
      return;
    end
    if (kind == 1) begin
      add_good(pick_symbol(1), 2);
      queue_frame(port, make_frame(port, 8'h10, $urandom_range(0, 1) ? 5 : 1400, 0));
      return;
    end
    // An 18-byte section, a 17-byte one and a 1-byte remainder end three
    // re-packed words in one parser word.
    if (kind == 19) begin
      add_section(pick_symbol(0), 1, 6, 0, 1, 12'h007, 0, 0, 0);
      add_short(pick_symbol(1));
      area.push_back(8'($urandom));
      queue_frame(port, make_frame(port, 8'h10, area.size(), 0));
      return;
    end
    // Sections of 15 bytes (one block, one position at 6 bits, a 3-byte
    // payload) put their headers at bytes 0, 3, 2 and 1 of a word, or a
    // 17-byte section puts the first at byte 1. One at byte 1 ends its header
    // in byte 0 of a word and its payload with that word. A section, the end
    // of the frame or a remainder below 12 bytes (code 3) follows it.
    if (kind == 20) begin
      bit lead;
      int follow;
      lead   = short_payload_frames[port] % 2 == 1;
      follow = short_payload_frames[port] % 3;
      short_payload_frames[port]++;
      if (lead) add_short(pick_symbol(0));
      for (int s = lead ? 3 : 0; s < 4; s++)
        add_section(pick_symbol($urandom_range(0, 3)), $urandom_range(1, 3), 6, $urandom_range(0, BLOCKS - 1), 1,
                    1 << $urandom_range(0, 11), 0, 0, 0);
      if (follow == 0) begin
        add_good(pick_symbol(1), $urandom_range(1, 3));
        add_section(pick_symbol(0), 1, 6, 0, 1, 12'h800, 0, 0, 0);
      end else if (follow == 2) begin
        for (int i = $urandom_range(1, 11); i > 0; i--) area.push_back(8'($urandom));
      end
      queue_frame(port, make_frame(port, 8'h10, area.size(), 0));
      return;
    end
    sections   = $urandom_range(1, 6);
    bytes_left = 1250;
    for (int s = 0; s < sections; s++) begin
      blocks = $urandom_range(0, 3) == 0 ? $urandom_range(10, 40) : $urandom_range(1, 5);
      if (bytes_left < 12 + blocks * 49) break;
      add_good(pick_symbol($urandom_range(0, 3)), blocks);
      bytes_left = 1250 - area.size();
    end
    code = kind >= 2 && kind <= 11 ? kind + 1 : 0;
    case (code)
      3:  for (int i = $urandom_range(1, 11); i > 0; i--) area.push_back(8'($urandom));
      4:  add_section(300, 1, 9, 0, 1, 1, 0, 0, 0);
      5:  add_section(pick_symbol(0), 0, 9, 0, 1, 1, 0, 0, 0);
      6:  add_section(pick_symbol(0), 1, $urandom_range(0, 1) ? 5 : 17, 0, 1, 1, 0, 0, 0);
      7:  if ($urandom_range(0, 1)) add_section(pick_symbol(0), 1, 9, 0, 0, 1, 0, 0, 0);
          else add_section(pick_symbol(0), 1, 9, 120, 9, 1, 0, 0, 0);
      8:  add_section(pick_symbol(0), 1, 9, 0, 1, 0, 0, 0, 0);
      9:  if ($urandom_range(0, 1)) add_section(pick_symbol(0), 1, 9, 0, 1, 16'h1001, 0, 0, 0);
          else add_section(pick_symbol(0), 1, 9, 0, 1, 1, $urandom_range(1, 3), 0, 0);
      10: add_section(pick_symbol(0), 1, 9, 0, 1, 1, 0, $urandom_range(0, 1) ? 1 : -4, 0);
      11: add_section(pick_symbol(0), 1, 9, 0, 2, 1, 0, 0, -3);
      default: ;
    endcase
    // sections after a malformed one are never decided
    if (code >= 4 && code != 11) add_good(pick_symbol(0), 1);
    id = make_frame(port, 8'h10, area.size(), $urandom_range(0, 3) == 0 ? $urandom_range(1, 40) : 0);
    queue_frame(port, id);
  endfunction

  // Eighty-eight one-block sections fill a frame of 1,500 bytes.
  function automatic void short_frame(input int port, input int kind);
    for (int s = 0; s < 88; s++) add_short(pick_symbol(kind));
    queue_frame(port, make_frame(port, 8'h10, area.size(), 0));
  endfunction

  // Frames are made just before they are sent, so that their symbols follow
  // the context of the time.
  int traffic_left [4] = '{0, 0, 0, 0};
  int traffic_kind [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (core_rst_n && traffic_left[p] > 0 && frame_queue[p].size() < 2) begin
        if (traffic_kind[p] == 0) mixed_frame(p);
        else short_frame(p, traffic_kind[p] - 1);
        traffic_left[p]--;
      end
    end
  end

  function automatic logic traffic_done();
    for (int p = 0; p < 4; p++)
      if (traffic_left[p] != 0 || frame_queue[p].size() != 0 || current_frame[p] >= 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void traffic(input int port, input int kind, input int frames);
    traffic_kind[port] = kind;
    traffic_left[port] = frames;
  endfunction

  // Frame sources, one word a cycle at most
  int   valid_percent = 80;
  logic [3:0] paused = '0;
  int   ready_percent = 90;
  int   current_frame [4] = '{-1, -1, -1, -1};
  int   current_word [4];

  for (genvar p = 0; p < 4; p++) begin : g_source
    always @(posedge core_clk) begin
      if (!core_rst_n) begin
        frm_valid[p]     <= 1'b0;
        current_frame[p] = -1;
      end else begin
        int id, words;
        if (frm_valid[p] && frm_ready[p]) begin
          id    = current_frame[p];
          words = (frame_size[id] + 3) / 4;
          word_cycle[frame_base[id] / 4 + current_word[p]] = cycle;
          current_word[p]++;
          if (current_word[p] == words) current_frame[p] = -1;
        end
        if (current_frame[p] < 0 && frame_queue[p].size() != 0) begin
          current_frame[p] = frame_queue[p].pop_front();
          current_word[p]  = 0;
        end
        id = current_frame[p];
        if (id >= 0 && !paused[p] && $urandom_range(1, 100) <= valid_percent) begin
          words = (frame_size[id] + 3) / 4;
          frm_valid[p]  <= 1'b1;
          frm_data[p]   <= {pool[frame_base[id] + 4 * current_word[p]], pool[frame_base[id] + 4 * current_word[p] + 1],
                            pool[frame_base[id] + 4 * current_word[p] + 2], pool[frame_base[id] + 4 * current_word[p] + 3]};
          frm_first[p]  <= current_word[p] == 0;
          frm_last[p]   <= current_word[p] == words - 1;
          frm_length[p] <= 11'(frame_size[id]);
        end else begin
          frm_valid[p] <= 1'b0;
        end
      end
    end

    always @(posedge core_clk) xp_ready[p] <= $urandom_range(1, 100) <= ready_percent;
  end

  // Strobes and symbol context
  int     strobe_interval = 800;
  logic   strobes_on = 1'b0;
  longint next_strobe = 0;
  longint ctx_changed = 0;
  longint since_strobe = 0;

  always @(posedge core_clk) begin
    strobe_taken <= 1'b0;
    if (!core_rst_n) begin
      ctx_started <= 1'b0;
      ctx_symbol  <= '0;
      ctx_cutoff  <= 1'b0;
      next_strobe = cycle + strobe_interval;
    end else begin
      if (strobes_on && cycle >= next_strobe) begin
        strobe_taken <= 1'b1;
        taken_count  <= taken_count + 1'b1;
        ctx_started  <= 1'b1;
        ctx_symbol   <= ctx_started ? 9'((int'(ctx_symbol) + 1) % SYMBOL_RANGE) : 9'd17;
        ctx_cutoff   <= 1'b0;
        accept_near  <= 4'($urandom);
        accept_far   <= 4'($urandom);
        ctx_changed  = cycle;
        next_strobe  = cycle + strobe_interval + $urandom_range(0, 60);
      end else if (cycle == next_strobe - strobe_interval / 3) begin
        ctx_cutoff  <= 1'b1;
        ctx_changed = cycle;
      end
    end
  end

  // SDRAM write port responder
  // As the controller: a burst is accepted while the pulls of the previous
  // one run, at most two are accepted and not yet pulled, and each is pulled
  // in eight consecutive cycles, the first at least one cycle after its accept.
  typedef struct {
    int     burst;
    int     count;
    longint accepted_at;
  } burst_t;

  logic [31:0] memory [MEMORY];
  int          init_left = INIT;
  int          accept_delay_max = 3;
  int          burst_gap_max = 1;
  burst_t      accepted_bursts [$];
  logic        awaiting = 1'b0;
  logic        just_accepted = 1'b0;
  int          delay_left, pulls_done, pulls_issued, gap_left;
  burst_t      waiting;
  longint      next_address = 0;
  longint      bursts_written = 0;
  longint      sdram_cycle = 0;
  longint      back_to_back = 0;
  longint      last_pull_at = 0;

  always @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      mem_ready <= 1'b0;
      wr_accept <= 1'b0;
      wr_pull   <= 1'b0;
      init_left = INIT;
      awaiting = 1'b0;
      just_accepted = 1'b0;
      accepted_bursts.delete();
      pulls_done = 0;
      pulls_issued = 0;
      gap_left = 0;
      next_address = 0;
      for (int i = 0; i < MEMORY; i++) memory[i] = 32'hDEAD_0000;
    end else begin
      sdram_cycle++;
      wr_accept <= 1'b0;
      wr_pull   <= 1'b0;
      if (init_left > 0) init_left--;
      mem_ready <= init_left == 0;
      if (!mem_ready && wr_request) fail("write request before the SDRAM is ready");

      // take the word of a pull in its cycle
      if (wr_pull) begin
        if (accepted_bursts.size() == 0) fail("pull without a burst");
        else begin
          if (pulls_done == 0 && sdram_cycle - last_pull_at == 1) back_to_back++;
          if (pulls_done < accepted_bursts[0].count)
            memory[(accepted_bursts[0].burst * 8 + pulls_done) % MEMORY] = wr_data;
          pulls_done++;
          if (pulls_done == 8) begin
            void'(accepted_bursts.pop_front());
            pulls_done   = 0;
            pulls_issued = 0;
            gap_left     = $urandom_range(0, burst_gap_max);
            bursts_written++;
          end
        end
        last_pull_at = sdram_cycle;
      end

      // requests, held until accepted
      if (awaiting) begin
        if (!wr_request) fail("write request dropped before its accept");
        if (int'(wr_burst) != waiting.burst || int'(wr_count) != waiting.count) fail("burst changed while requested");
        if (delay_left > 0) delay_left--;
        else if (accepted_bursts.size() < 2) begin
          wr_accept <= 1'b1;
          waiting.accepted_at = sdram_cycle;
          accepted_bursts.push_back(waiting);
          awaiting = 1'b0;
          just_accepted = 1'b1;
        end
      end else if (just_accepted) begin
        just_accepted = 1'b0;
      end else if (wr_request) begin
        waiting.burst = int'(wr_burst);
        waiting.count = int'(wr_count);
        if (wr_count == 0 || wr_count > 8) fail($sformatf("burst of %0d words", wr_count));
        if (wr_burst != 0 && longint'(wr_burst) * 8 != next_address)
          fail($sformatf("burst %0d after word %0d", wr_burst, next_address));
        next_address = longint'(wr_burst) * 8 + wr_count;
        delay_left   = $urandom_range(0, accept_delay_max);
        awaiting     = 1'b1;
      end

      // eight pulls in a row for the oldest accepted burst
      if (accepted_bursts.size() != 0 && pulls_issued < 8 && accepted_bursts[0].accepted_at < sdram_cycle) begin
        if (pulls_issued == 0 && gap_left > 0) gap_left--;
        else begin
          wr_pull <= 1'b1;
          pulls_issued++;
        end
      end
    end
  end

  // Reference records
  // A record begins at its decision or strobe. The expected words follow the
  // specification's tables, and records are listed in the order they begin.
  logic        capture_open = 1'b0;
  longint      start_cycle, stop_cycle;
  int          traced = 0;
  logic [31:0] expect_word [$];
  int          record_first [$];
  int          record_size [$];
  int          window_accepted [4];
  int          window_dropped [4];
  int          records_counted = 0;
  int          drops_counted = 0;
  int          outcome_seen [5];
  int          reason_seen [12];
  longint      since_value;
  logic        enable_last = 1'b0;
  longint      rise_cycle = 0;
  int          decisions_seen = 0;
  int          opened_before = 0;
  longint      idle_since = 0;

  function automatic void begin_record(input logic [31:0] words [$]);
    record_first.push_back(expect_word.size());
    record_size.push_back(words.size());
    foreach (words[i]) expect_word.push_back(words[i]);
  endfunction

  function automatic logic capture_on();
    return capture_open && cycle >= start_cycle && cycle < stop_cycle;
  endfunction

  always @(posedge core_clk) begin
    logic [31:0] words [$];
    if (!core_rst_n) begin
      since_strobe = 0;
      capture_open = 1'b0;
      for (int p = 0; p < 4; p++) plan[p].delete();
      for (int p = 0; p < 4; p++) frame_queue[p].delete();
    end else begin
      since_value  = strobe_taken ? 0 : since_strobe;
      since_strobe = strobe_taken ? 1 : (since_strobe < 65535 ? since_strobe + 1 : 65535);

      // capture start and stop
      if (u_capture.start) begin
        capture_open = 1'b1;
        start_cycle  = cycle;
        stop_cycle   = 64'h7FFF_FFFF_FFFF_FFFF;
        traced       = int'(cfg_trace_port);
        expect_word.delete();
        record_first.delete();
        record_size.delete();
        for (int p = 0; p < 4; p++) begin
          window_accepted[p] = 0;
          window_dropped[p]  = 0;
        end
        records_counted = 0;
        drops_counted   = 0;
      end
      if (capture_open && !cfg_trace_enable && stop_cycle > cycle) stop_cycle = cycle;
      if (cfg_trace_enable && !enable_last) rise_cycle = cycle;
      enable_last = cfg_trace_enable;

      // symbol record first
      if (strobe_taken && capture_on()) begin
        words.delete();
        words.push_back({2'd2, 2'd0, 12'd0, 4'd0, 12'd6});
        words.push_back({taken_count, 15'd0, ctx_symbol});
        for (int p = 0; p < 4; p++) begin
          words.push_back({16'(window_accepted[p]), 16'(window_dropped[p])});
          window_accepted[p] = 0;
          window_dropped[p]  = 0;
        end
        begin_record(words);
      end

      for (int p = 0; p < 4; p++) begin
        if (ev_section[p]) check_decision(p);
      end

      if (ev_trace_record) records_counted++;
      if (ev_trace_dropped) drops_counted++;
    end
  end

  task automatic check_decision(input int p);
    decision_t   d;
    int          outcome, expected;
    logic [31:0] words [$];
    logic [31:0] word;
    decisions_seen++;
    if (plan[p].size() == 0) begin
      fail($sformatf("port %0d decided a section that the reference does not have", p));
      return;
    end
    d = plan[p].pop_front();
    outcome = int'(ev_outcome[p]);
    if (d.reason != 0 && (outcome != 4 || int'(ev_reason[p]) != d.reason))
      fail($sformatf("port %0d frame %0d: outcome %0d reason %0d, expected malformed %0d", p, d.frame,
                     outcome, ev_reason[p], d.reason));
    if (d.reason == 0 && outcome == 4)
      fail($sformatf("port %0d frame %0d: reason %0d for a well-formed section", p, d.frame, ev_reason[p]));

    // outcome of a well-formed section from the context, away from its changes
    if (d.reason == 0 && cycle - ctx_changed > 4) begin
      int distance;
      distance = (d.symbol - int'(ctx_symbol) + SYMBOL_RANGE) % SYMBOL_RANGE;
      if (!ctx_started) expected = 2;
      else if (distance == 1) expected = ctx_cutoff ? 1 : accept_near[p] ? 0 : 3;
      else if (distance == 2) expected = accept_far[p] ? 0 : 3;
      else if (distance >= 3 && distance <= 139) expected = 2;
      else expected = 1;
      if (outcome != expected)
        fail($sformatf("port %0d: outcome %0d, expected %0d at distance %0d", p, outcome, expected, distance));
    end

    if (!capture_on()) return;
    if (outcome == 0) window_accepted[p]++;
    else window_dropped[p]++;
    if (p != traced) return;

    // a section that opened before the start is not part of the capture
    if (word_cycle[frame_base[d.frame] / 4 + d.create_word] < start_cycle) begin
      opened_before++;
      return;
    end

    words.delete();
    words.push_back({2'd1, 2'(p), 12'(d.bytes), 4'd0, 12'(2 + (d.bytes + 3) / 4)});
    for (int i = 0; i < (d.bytes + 3) / 4; i++) begin
      word = '0;
      for (int j = 0; j < 4; j++)
        if (4 * i + j < d.bytes) word[31 - 8 * j -: 8] = 8'(byte_of(d.frame, d.first_byte + 4 * i + j));
      words.push_back(word);
    end
    words.push_back({3'(outcome), outcome == 4 ? 4'(d.reason) : 4'd0, ctx_started ? ctx_symbol : 9'd511,
                     16'(since_value)});
    begin_record(words);
    outcome_seen[outcome]++;
    reason_seen[d.reason]++;
  endtask

  // Internal bounds that the design relies on
  int      deepest_jobs = 0;
  int      deepest_open = 0;
  int      deferrals = 0;
  int      longest_lead = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      int lead;
      if (int'(u_capture.job_count) > deepest_jobs) deepest_jobs = int'(u_capture.job_count);
      if (int'(u_capture.open_count) > deepest_open) deepest_open = int'(u_capture.open_count);
      if (u_capture.job_count > 3'd4) fail("job queue overflow");
      if (u_capture.open_count > 3'd4) fail("section descriptor overflow");
      if (u_capture.deferred_valid && u_capture.out_count != 2'd0) fail("section words lost in the re-packer");
      if (u_capture.deferred_valid) deferrals++;
      if (u_capture.symbol_2 && !u_capture.symbol_loaded_2) fail("symbol record without its words");
      if (u_capture.busy && !u_capture.current_symbol) begin
        lead = int'(6'(u_capture.allocate - u_capture.read_index));
        if (lead > longest_lead) longest_lead = lead;
        if (lead > 32) fail("section words overwritten before they were read");
      end
      if (u_capture.state != 2'd0) idle_since = cycle;
      if ((ev_trace_record || ev_trace_dropped) && cycle - idle_since > 8)
        fail("record counted while no capture is enabled");
    end
  end

  // Checks of one capture
  function automatic int memory_word(input int address);
    return int'(memory[address % MEMORY]);
  endfunction

  function automatic logic record_matches(input int index, input int address);
    for (int i = 0; i < record_size[index]; i++)
      if (memory[(address + i) % MEMORY] != expect_word[record_first[index] + i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Drive stimulus from a task a little after the edge, as a register would.
  task automatic after_edge();
    @(posedge core_clk);
    #1;
  endtask

  task automatic wait_stopped(input string name);
    longint limit;
    limit = cycle + 400000;
    while (u_capture.state != 2'd0 || status_running) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("%s: capture did not stop", name));
        $display("  state %0d running %0d request %0d busy %0d jobs %0d stage2 %0d/%0d fifo_write %0d position %0d length %0d read %0d written %0d store %0d accepted %0d popped %0d total %0d",
                 u_capture.state, status_running, capture_request, u_capture.busy, u_capture.job_count,
                 u_capture.section_2, u_capture.symbol_2, fifo_write, u_capture.position, u_capture.current_length,
                 u_capture.read_index, u_capture.written, u_store.state, u_store.accepted, u_store.popped, u_store.total_held);
        return;
      end
    end
    wait_cycles(8);
  endtask

  // every expected record in order, nothing else
  task automatic check_exact(input string name, input int first_record, input int last_record,
                             input int words_expected);
    int address;
    address = 0;
    for (int r = first_record; r < last_record; r++) begin
      if (!record_matches(r, address)) begin
        for (int i = 0; i < record_size[r]; i++)
          if (memory[(address + i) % MEMORY] != expect_word[record_first[r] + i])
            $display("  record %0d word %0d at %0d: got %08h expected %08h", r, i, address + i,
                     memory[(address + i) % MEMORY], expect_word[record_first[r] + i]);
        fail($sformatf("%s: record %0d of %0d differs", name, r, last_record));
        return;
      end
      address += record_size[r];
    end
    if (address != words_expected)
      fail($sformatf("%s: %0d words expected, %0d listed", name, words_expected, address));
    if (int'(status_words) != address)
      fail($sformatf("%s: TRACE_WORDS %0d, expected %0d", name, status_words, address));
  endtask

  // whole records in order, some of them missing
  task automatic check_whole(input string name, output int present, output int missing);
    int address;
    address = 0;
    present = 0;
    missing = 0;
    for (int r = 0; r < record_size.size(); r++) begin
      if (address < int'(status_words) && record_matches(r, address)) begin
        address += record_size[r];
        present++;
      end else begin
        missing++;
      end
    end
    if (address != int'(status_words))
      fail($sformatf("%s: words %0d to %0d are no whole expected record", name, address, status_words));
  endtask

  // Scenario steps
  task automatic start_capture(input int port);
    wait_stopped("before start");
    after_edge();
    cfg_trace_enable = 1'b1;
    cfg_trace_port   = 2'(port);
    wait_cycles(3);
    if (!capture_open || start_cycle != rise_cycle)
      fail($sformatf("capture started in cycle %0d, enable set in cycle %0d", start_cycle, rise_cycle));
  endtask

  task automatic stop_capture();
    after_edge();
    cfg_trace_enable = 1'b0;
  endtask

  task automatic drain_traffic(input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline && !traffic_done()) @(posedge core_clk);
    if (!traffic_done()) fail("traffic did not drain");
    wait_cycles(64);
  endtask

  function automatic void check_counts(input string name, input int records, input int drops);
    if (records_counted != records || drops_counted != drops)
      fail($sformatf("%s: TRACE_RECORDS %0d and TRACE_DROPPED %0d counted, expected %0d and %0d", name,
                     records_counted, drops_counted, records, drops));
  endfunction

  // TRACE_CONTROL resets with the core
  task automatic reset_core(input int length);
    after_edge();
    core_rst_n       = 1'b0;
    cfg_trace_enable = 1'b0;
    wait_cycles(length);
    after_edge();
    core_rst_n = 1'b1;
  endtask

  // Scenarios
  task automatic scenario_mixed();
    $display("[%0d] mixed traffic on every port, capture of port 1 from the middle of a frame", cycle);
    valid_percent = 80;
    ready_percent = 85;
    for (int p = 0; p < 4; p++) traffic(p, 0, 70);
    wait_cycles(500);
    // hold port 1 while its parser waits inside a section header
    while (!(g_port[1].u_parser.state == 3'd1 && g_port[1].u_parser.words < 3'd2
             && g_port[1].u_parser.section_left >= 11'd12)) begin
      @(posedge core_clk);
      #1;
    end
    paused[1] = 1'b1;
    wait_cycles(4);
    start_capture(1);
    paused[1] = 1'b0;
    while (traffic_left[1] > 2) wait_cycles(50);
    stop_capture();
    drain_traffic(200000);
    wait_stopped("mixed");
    check_exact("mixed", 0, record_size.size(), expect_word.size());
    check_counts("mixed", record_size.size(), 0);
    $display("[%0d] mixed: %0d records, %0d words, TRACE_WORDS %0d", cycle, record_size.size(),
             expect_word.size(), status_words);
    for (int o = 0; o < 5; o++)
      if (outcome_seen[o] == 0) fail($sformatf("mixed: no record with outcome %0d", o));
    for (int c = 1; c < 12; c++)
      if (reason_seen[c] == 0) fail($sformatf("mixed: no record with malformed code %0d", c));
    $display("[%0d] mixed: %0d sections of port 1 opened before the start and were left out, %0d third words held",
             cycle, opened_before, deferrals);
    if (deferrals == 0) fail("mixed: no third re-packed word in one cycle");
    $display("[%0d] mixed: %0d frames of 15-byte sections on port 1", cycle, short_payload_frames[1]);
    if (short_payload_frames[1] < 3) fail("mixed: fewer than three frames of 15-byte sections on port 1");
    if (opened_before == 0) fail("mixed: the capture did not start inside a section");
  endtask

  task automatic scenario_line_rate();
    longint first, last;
    real rate;
    $display("[%0d] one-block sections back to back at full parser speed on port 2", cycle);
    valid_percent = 100;
    ready_percent = 100;
    opened_before = 0;
    traffic(2, 1, 3);
    // start where two short sections are open and the older is undecided
    wait_cycles(150);
    while (u_capture.pending[2] < 3'd2) begin
      @(posedge core_clk);
      #1;
    end
    start_capture(2);
    first = cycle;
    while (!traffic_done()) @(posedge core_clk);
    traffic(2, 3, 3);
    wait_cycles(4);
    while (!traffic_done()) @(posedge core_clk);
    last = cycle;
    wait_cycles(200);
    stop_capture();
    wait_stopped("line rate");
    rate = real'(expect_word.size()) / real'(last - first);
    $display("[%0d] line rate: %0d records, %0d words in %0d cycles, %.3f words a cycle", cycle,
             record_size.size(), expect_word.size(), last - first, rate);
    check_exact("line rate", 0, record_size.size(), expect_word.size());
    check_counts("line rate", record_size.size(), 0);
    if (opened_before < 2) fail($sformatf("line rate: %0d sections left out at the start, expected two", opened_before));
  endtask

  task automatic scenario_overflow();
    int present, missing;
    $display("[%0d] slow drain: the capture FIFO overflows and whole records are dropped", cycle);
    accept_delay_max = 900;
    valid_percent    = 100;
    ready_percent    = 100;
    start_capture(0);
    traffic(0, 3, 12);
    drain_traffic(100000);
    stop_capture();
    accept_delay_max = 3;
    wait_stopped("overflow");
    check_whole("overflow", present, missing);
    $display("[%0d] overflow: %0d records kept, %0d dropped, %0d counted as dropped", cycle, present,
             missing, drops_counted);
    if (missing == 0) fail("overflow: no record was dropped");
    check_counts("overflow", present, missing);
  endtask

  task automatic scenario_full();
    int words, last;
    $display("[%0d] full stop at a capacity of %0d words", cycle, CAPACITY);
    valid_percent = 100;
    ready_percent = 100;
    start_capture(3);
    traffic(3, 1, 16);
    drain_traffic(200000);
    wait_stopped("full");
    words = 0;
    last  = 0;
    while (last < record_size.size() && words + record_size[last] <= CAPACITY) begin
      words += record_size[last];
      last++;
    end
    if (last == record_size.size()) fail("full: the traffic never reached the capacity");
    check_exact("full", 0, last, words);
    check_counts("full", last, 0);
    if (!status_full) fail("full: full bit clear");
    $display("[%0d] full: %0d of %0d records in %0d words", cycle, last, record_size.size(), words);
    stop_capture();
    wait_cycles(20);
  endtask

  task automatic scenario_sdram_reset();
    int first_kept;
    $display("[%0d] sdram reset alone in the middle of a capture", cycle);
    valid_percent = 90;
    ready_percent = 95;
    for (int p = 0; p < 4; p++) traffic(p, 0, 1000);
    start_capture(1);
    wait_cycles(2500);
    @(posedge sdram_clk);
    #1 sdram_rst_n = 1'b0;
    wait_cycles(3);
    if (status_ready) fail("sdram reset: ready stayed set");
    wait_cycles(40);
    if (int'(status_words) != 0) fail("sdram reset: TRACE_WORDS not cleared");
    @(posedge sdram_clk);
    #1 sdram_rst_n = 1'b1;
    while (!status_ready) @(posedge core_clk);
    wait_cycles(3000);
    stop_capture();
    for (int p = 0; p < 4; p++) traffic(p, 0, 0);
    drain_traffic(200000);
    wait_stopped("sdram reset");
    // the records kept are those after the restart, all of them
    first_kept = -1;
    for (int r = 0; r < record_size.size(); r++)
      if (first_kept < 0 && record_matches(r, 0)) first_kept = r;
    if (first_kept <= 0) begin
      fail("sdram reset: no restart at word 0 after some records");
      $display("  %0d records, %0d words, TRACE_WORDS %0d, counted %0d and %0d, memory %08h %08h", record_size.size(),
               expect_word.size(), status_words, records_counted, drops_counted, memory[0], memory[1]);
    end
    else begin
      int words;
      words = 0;
      for (int r = first_kept; r < record_size.size(); r++) words += record_size[r];
      check_exact_from("sdram reset", first_kept, words);
      if (drops_counted == 0) fail("sdram reset: no record counted as dropped");
      if (records_counted + drops_counted != record_size.size())
        fail($sformatf("sdram reset: %0d records and %0d drops counted for %0d records", records_counted,
                       drops_counted, record_size.size()));
      $display("[%0d] sdram reset: restart with record %0d of %0d, %0d dropped", cycle, first_kept,
               record_size.size(), drops_counted);
    end
  endtask

  task automatic check_exact_from(input string name, input int first_record, input int words);
    int address;
    address = 0;
    for (int r = first_record; r < record_size.size(); r++) begin
      if (!record_matches(r, address)) begin
        fail($sformatf("%s: record %0d missing after the restart", name, r));
        return;
      end
      address += record_size[r];
    end
    if (int'(status_words) != words) fail($sformatf("%s: TRACE_WORDS %0d, expected %0d", name, status_words, words));
  endtask

  task automatic scenario_core_reset();
    int words_before, prefix;
    $display("[%0d] core reset alone in the middle of a capture", cycle);
    valid_percent = 90;
    for (int p = 0; p < 4; p++) traffic(p, 0, 30);
    start_capture(2);
    wait_cycles(4000);
    words_before = int'(status_words);
    for (int p = 0; p < 4; p++) traffic(p, 0, 0);
    strobes_on = 1'b0;
    reset_core(6);
    @(posedge core_clk);
    if (int'(status_words) < words_before || words_before == 0)
      fail($sformatf("core reset: TRACE_WORDS %0d after the reset, %0d before", status_words, words_before));
    while (status_running) @(posedge core_clk);
    wait_cycles(20);
    // a prefix of the expected words, possibly cut inside a record
    prefix = 0;
    while (prefix < int'(status_words) && prefix < expect_word.size()
           && memory[prefix] == expect_word[prefix]) prefix++;
    if (prefix != int'(status_words) || prefix == 0)
      fail($sformatf("core reset: %0d words match of %0d in the SDRAM", prefix, status_words));
    if (status_full || !status_ready) fail("core reset: status bits wrong");
    $display("[%0d] core reset: %0d words kept of %0d expected", cycle, status_words, expect_word.size());

    // a capture after the reset that starts before the first strobe
    strobes_on = 1'b1;
    for (int p = 0; p < 4; p++) traffic(p, 0, 15);
    start_capture(0);
    while (traffic_left[0] > 2) wait_cycles(50);
    stop_capture();
    drain_traffic(200000);
    wait_stopped("after core reset");
    check_exact("after core reset", 0, record_size.size(), expect_word.size());
    check_counts("after core reset", record_size.size(), 0);
    $display("[%0d] after the core reset: %0d records, first decision symbol %0d", cycle, record_size.size(),
             record_size.size() > 0 ? int'(expect_word[record_size[0] - 1][24:16]) : -1);
  endtask

  task automatic scenario_quick_restart();
    longint stop_at;
    $display("[%0d] enable cleared and set again while the store drains", cycle);
    for (int p = 0; p < 4; p++) traffic(p, 0, 30);
    accept_delay_max = 200;
    start_capture(3);
    wait_cycles(3000);
    stop_capture();
    stop_at = cycle;
    wait_cycles(2);
    after_edge();
    cfg_trace_enable = 1'b1;
    cfg_trace_port   = 2'd1;
    while (!(capture_open && start_cycle > stop_at)) @(posedge core_clk);
    $display("[%0d] second capture started %0d cycles after the stop", cycle, start_cycle - stop_at);
    accept_delay_max = 3;
    while (traffic_left[1] > 2) wait_cycles(50);
    stop_capture();
    drain_traffic(200000);
    wait_stopped("quick restart");
    check_exact("quick restart", 0, record_size.size(), expect_word.size());
    check_counts("quick restart", record_size.size(), 0);
  endtask

  // Main sequence
  initial begin
    $display("tb: trace capture and store, capacity %0d words", CAPACITY);
    repeat (5) @(posedge core_clk);
    @(posedge sdram_clk);
    #1 sdram_rst_n = 1'b1;
    after_edge();
    core_rst_n = 1'b1;
    core_por_n = 1'b1;
    while (!status_ready) @(posedge core_clk);
    strobes_on = 1'b1;
    scenario_mixed();
    scenario_line_rate();
    scenario_overflow();
    scenario_full();
    scenario_sdram_reset();
    scenario_core_reset();
    scenario_quick_restart();
    $display("tb: %0d decisions, deepest job queue %0d, deepest descriptor queue %0d, longest lead %0d words, %0d third words held",
             decisions_seen, deepest_jobs, deepest_open, longest_lead, deferrals);
    $display("tb: %0d bursts written, %0d of them pulled right after the previous one", bursts_written, back_to_back);
    if (back_to_back == 0) fail("no burst followed the previous one without a gap");
    if (errors == 0) $display("tb: PASS");
    else $display("tb: FAIL with %0d errors", errors);
    $finish;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT) $fatal(1, "tb: FAIL, time-out");
  end

endmodule
