// Section parser and mask expander

module section_parser
  import dlrx_pkg::*;
#(
  parameter int PORT   = 0,
  parameter int BLOCKS = 128
) (
  input  logic           clk,             // core_clk
  input  logic           rst_n,

  input  logic           frm_valid,
  output logic           frm_ready,
  input  logic [31:0]    frm_data,
  input  logic           frm_first,
  input  logic           frm_last,
  input  logic [10:0]    frm_length,

  input  logic           ctx_started,     // an honoured strobe has been taken since reset
  input  logic [8:0]     ctx_symbol,      // symbol under readout
  input  logic [1:0]     ctx_buffer,      // buffer under readout
  input  logic           ctx_cutoff,      // distance-1 cutoff has passed
  input  logic           accept_near,
  input  logic           accept_far,
  input  logic [3:0][31:0] cfg_gain,      // per layer, {gi, gq}

  output logic [1:0]     xp_valid,        // lane 1 is valid only with lane 0; both lanes differ in bank
  input  logic           xp_ready,        // both lanes are taken when valid and ready
  output re_code_t [1:0] xp_code,
  output logic [31:0]    xp_gain,         // layer gain of the section that both lanes belong to
  input  logic [1:0]     re_written,      // per lane, REs of this port entering their queues

  output logic           ev_section,      // one pulse per section or frame-level decision
  output logic [2:0]     ev_outcome,      // OUTCOME_*
  output logic [3:0]     ev_reason,       // malformed code 1..11 with OUTCOME_MALFORMED
  output logic           ev_sequence_gap
);

  localparam int STRIDE = (BLOCKS + 15) / 16;

  typedef enum logic [2:0] {
    FRAME, HEAD1, HEAD2, CHECK1, CHECK2, DATA, SKIP, DRAIN
  } state_t;

  function automatic logic [11:0] lowest_bit(input logic [11:0] mask);
    return mask & (~mask + 12'd1);
  endfunction

  function automatic logic [3:0] bit_index(input logic [11:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int k = 0; k < 12; k++) begin
      if (one_hot[k]) index = index | 4'(k);
    end
    return index;
  endfunction

  function automatic logic [3:0] popcount(input logic [11:0] mask);
    logic [3:0] count;
    count = '0;
    for (int k = 0; k < 12; k++) count = count + 4'(mask[k]);
    return count;
  endfunction

  function automatic logic [8:0] layer_base(input logic [1:0] layer);
    case (layer)
      2'd0:    return 9'd0;
      2'd1:    return 9'(12 * STRIDE);
      2'd2:    return 9'(24 * STRIDE);
      default: return 9'(36 * STRIDE);
    endcase
  endfunction

  // Multiply by the constant stride with adders so that no multiplier is used.
  function automatic logic [8:0] stride_times(input logic [3:0] k);
    logic [8:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (STRIDE[i]) product = product + (9'(k) << i);
    end
    return product;
  endfunction

  function automatic logic [12:0] times_width(input logic [7:0] count, input logic [4:0] width);
    logic [12:0] product;
    product = '0;
    for (int i = 0; i < 5; i++) begin
      if (width[i]) product = product + (13'(count) << i);
    end
    return product;
  endfunction

  function automatic logic [17:0] times_carried(input logic [12:0] value, input logic [3:0] carried);
    logic [17:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (carried[i]) product = product + (18'(value) << i);
    end
    return product;
  endfunction

  function automatic logic [6:0] byte_round(input logic [6:0] position);
    return (position + 7'd7) & ~7'd7;
  endfunction

  // Take the w-bit field that starts slot times w bits into the window and
  // leave it in the top bits of a 16-bit code, zero below. Each width's term
  // is masked by a constant so that unused bits drop out of the selection.
  function automatic logic [15:0] field(input logic [63:0] window, input logic [4:0] width,
                                        input int slot);
    logic [15:0] code;
    code = '0;
    for (int v = 6; v <= 16; v++) begin
      if (width == 5'(v)) code = code | (window[63 - slot * v -: 16] & ~(16'hFFFF >> v));
    end
    return code;
  endfunction

  state_t       state;

  // word queue in four slots, read from slot head
  logic [3:0][31:0] slots;
  logic [1:0]   head;
  logic [127:0] queue;
  logic [2:0]   words;
  logic [4:0]   point;
  logic         first;
  logic         last_taken;
  logic [10:0]  frame_length;

  // transport and section state
  logic [7:0]   last_sequence;
  logic         sequence_known;
  logic [10:0]  section_left;
  logic [10:0]  skip_left;

  // section header
  logic [15:0]  symbol;
  logic [1:0]   layer;
  logic [1:0]   priority_level;
  logic [1:0]   method;
  logic [1:0]   head_reserved;
  logic [7:0]   width;
  logic [7:0]   start;
  logic [7:0]   count;
  logic [15:0]  mask;
  logic [15:0]  payload_length;

  // header check
  logic [3:0]   carried;
  logic [12:0]  count_width;
  logic [17:0]  length_sum;
  logic [17:0]  length_pad;
  logic [3:0]   header_reason;
  logic         past_end;
  logic [8:0]   distance;
  logic         seen_started;
  logic         seen_cutoff;
  logic         seen_near;
  logic         seen_far;
  logic [1:0]   seen_buffer;
  logic [1:0]   buffer;
  logic [31:0]  section_gain;

  // expansion
  logic [11:0]  rest_mask;
  logic [3:0]   rest_count;
  logic [7:0]   block;
  logic [7:0]   blocks_left;
  logic [7:0]   param;

  // output pipeline
  logic [4:0]   in_flight;
  logic         settled;
  logic         enable;
  logic [1:0]   r1_valid;
  logic [63:0]  r1_window;
  logic [3:0]   r1_k0;
  logic [3:0]   r1_k1;
  logic [7:0]   r1_block;
  logic [7:0]   r1_param;
  logic [4:0]   r1_width;
  logic [1:0]   r1_method;
  logic [1:0]   r1_layer;
  logic [1:0]   r1_buffer;
  logic [1:0]   r1_priority;
  logic [31:0]  r1_gain;

  assign enable = !xp_valid[0] || xp_ready;

  // refuse frame words during reset
  logic live;
  logic push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) live <= 1'b0;
    else live <= 1'b1;
  end

  // accept frame words while the queue has room or the frame is being dropped
  assign frm_ready = live && !last_taken && (state == DRAIN || words != 3'd4);
  assign push      = frm_valid && frm_ready;

  // window on the queue at the next unread bit
  logic [5:0]   window_start;
  logic [63:0]  window;
  logic [7:0]   fill;

  assign window_start = {1'b0, point} + {2'b00, first, 3'b000};
  assign fill         = {words, 5'b00000};

  assign window = queue[7'd127 - 7'(window_start) -: 64];

  // transport header fields
  logic [3:0]  transport_version;
  logic [3:0]  transport_reserved;
  logic [7:0]  transport_sequence;
  logic [15:0] transport_bytes;
  logic        transport_bad;
  logic        transport_short;

  assign transport_version  = queue[127:124];
  assign transport_reserved = queue[123:120];
  assign transport_sequence = queue[119:112];
  assign transport_bytes    = queue[111:96];
  assign transport_bad      = transport_version != 4'd1 || transport_reserved != 4'd0;
  assign transport_short    = transport_bytes < 16'd12
                           || transport_bytes > 16'(frame_length - 11'd4);

  // carried positions of this cycle
  logic [11:0] low0, rest1, low1, rest2;
  logic        one_left, two_left;
  logic [6:0]  end_one, end_two;
  logic        fits_one, fits_two;

  assign low0     = lowest_bit(rest_mask);
  assign rest1    = rest_mask & ~low0;
  assign low1     = lowest_bit(rest1);
  assign rest2    = rest1 & ~low1;
  assign one_left = rest_count == 4'd1;
  assign two_left = rest_count == 4'd2;

  logic [6:0] raw_one, raw_two;

  assign raw_one  = 7'(window_start) + {1'b0, width[4:0], 1'b0};
  assign raw_two  = 7'(window_start) + {width[4:0], 2'b00};
  assign end_one  = one_left ? byte_round(raw_one) : raw_one;
  assign end_two  = two_left ? byte_round(raw_two) : raw_two;
  assign fits_one = 8'(end_one) <= fill;
  assign fits_two = !one_left && 8'(end_two) <= fill;

  // bytes that can be skipped in this cycle
  logic [7:0] held_bytes;
  logic [3:0] held;
  logic [3:0] skip_bytes;

  assign held_bytes = (fill - 8'(point)) >> 3;
  assign held       = held_bytes > 8'd8 ? 4'd8 : held_bytes[3:0];
  assign skip_bytes = skip_left < 11'(held) ? skip_left[3:0] : held;

  // header checks, payload length compared at four times its value
  logic [3:0] reason;
  logic [2:0] outcome;

  always_comb begin
    if (header_reason != 4'd0)                              reason = header_reason;
    else if (length_sum + length_pad != {payload_length, 2'b00}) reason = 4'd10;
    else if (past_end)                                      reason = 4'd11;
    else                                                    reason = 4'd0;
  end

  // Take timing first and port state second, so a distance-1 section after
  // the cutoff is late even on a port that is not accepting.
  always_comb begin
    if (!seen_started)                          outcome = OUTCOME_EARLY;
    else if (distance == 9'd1)                  outcome = seen_cutoff ? OUTCOME_LATE
                                                        : seen_near ? OUTCOME_ACCEPTED
                                                        : OUTCOME_NOT_ACCEPTING;
    else if (distance == 9'd2)                  outcome = seen_far ? OUTCOME_ACCEPTED
                                                        : OUTCOME_NOT_ACCEPTING;
    else if (distance >= 9'd3 && distance <= 9'd139) outcome = OUTCOME_EARLY;
    else                                        outcome = OUTCOME_LATE;
  end

  // state machine and queue
  logic       advance;
  logic [6:0] target;
  logic       issue;
  logic       issue_two;

  always_comb begin
    advance   = 1'b0;
    target    = 7'(point);
    issue     = 1'b0;
    issue_two = 1'b0;
    case (state)
      FRAME: begin
        advance = words != 3'd0;
        target  = 7'd32;
      end
      HEAD1: begin
        advance = section_left >= 11'd12 && 8'(point) + 8'd64 <= fill;
        target  = 7'(point) + 7'd64;
      end
      HEAD2: begin
        advance = 8'(point) + 8'd32 <= fill;
        target  = 7'(point) + 7'd32;
      end
      DATA: begin
        issue     = enable && fits_one;
        issue_two = enable && fits_two;
        advance   = issue;
        target    = issue_two ? end_two : end_one;
      end
      SKIP: begin
        advance = skip_bytes != 4'd0;
        target  = 7'(point) + {skip_bytes, 3'b000};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= FRAME;
      head           <= '0;
      words          <= '0;
      point          <= '0;
      first          <= 1'b0;
      last_taken     <= 1'b0;
      sequence_known <= 1'b0;
      last_sequence  <= '0;
      ev_section     <= 1'b0;
      ev_outcome     <= '0;
      ev_reason      <= '0;
      ev_sequence_gap <= 1'b0;
    end else begin
      ev_section      <= 1'b0;
      ev_sequence_gap <= 1'b0;

      // move the queue
      if (state == DRAIN) begin
        words <= '0;
        point <= '0;
      end else begin
        words <= words - (advance ? 3'(target[6:5]) : 3'd0) + 3'(push);
        if (advance) begin
          head  <= head + target[6:5];
          point <= target[4:0];
        end
      end

      // note the frame end
      if (state == DRAIN) begin
        if (last_taken || (push && frm_last)) begin
          state      <= FRAME;
          last_taken <= 1'b0;
        end
      end else if (push && frm_last) begin
        last_taken <= 1'b1;
      end

      case (state)
        // check the transport header
        FRAME: if (advance) begin
          sequence_known  <= 1'b1;
          last_sequence   <= transport_sequence;
          ev_sequence_gap <= sequence_known && transport_sequence != last_sequence + 8'd1;
          if (transport_bad || transport_short) begin
            ev_section <= 1'b1;
            ev_outcome <= OUTCOME_MALFORMED;
            ev_reason  <= transport_bad ? 4'd1 : 4'd2;
            state      <= DRAIN;
          end else begin
            state <= HEAD1;
          end
        end

        // read the first eight header bytes
        HEAD1: begin
          if (section_left == 11'd0) begin
            state <= DRAIN;
          end else if (section_left < 11'd12) begin
            ev_section <= 1'b1;
            ev_outcome <= OUTCOME_MALFORMED;
            ev_reason  <= 4'd3;
            state      <= DRAIN;
          end else if (advance) begin
            state <= HEAD2;
          end
        end

        // read the last four header bytes
        HEAD2: if (advance) state <= CHECK1;

        // Check a header only when at most eight REs of earlier sections are
        // still on their way to the queues, which the guard time assumes.
        CHECK1: if (settled) state <= CHECK2;

        // decide the section
        CHECK2: begin
          ev_section <= 1'b1;
          if (reason != 4'd0) begin
            ev_outcome <= OUTCOME_MALFORMED;
            ev_reason  <= reason;
            state      <= DRAIN;
          end else begin
            ev_outcome <= outcome;
            ev_reason  <= 4'd0;
            if (outcome == OUTCOME_ACCEPTED) begin
              first <= 1'b1;
              state <= DATA;
            end else begin
              state <= SKIP;
            end
          end
        end

        // expand the accepted section
        DATA: if (issue) begin
          if (issue_two ? two_left : one_left) begin
            first <= blocks_left != 8'd1;
            if (blocks_left == 8'd1) state <= HEAD1;
          end else begin
            first <= 1'b0;
          end
        end

        // pass over a refused section
        SKIP: if (advance && skip_left == 11'(skip_bytes)) state <= HEAD1;

        DRAIN: first <= 1'b0;

        default: state <= DRAIN;
      endcase
    end
  end

  // queue contents
  always_ff @(posedge clk) begin
    if (push && state != DRAIN) slots[2'(head + words[1:0])] <= frm_data;
    if (push && frm_first) frame_length <= frm_length;
  end

  // Rotate the slots so that the oldest word is on top. Words are written in
  // place, which is cheaper than shifting the queue as it drains.
  assign queue = head == 2'd0 ? {slots[0], slots[1], slots[2], slots[3]}
               : head == 2'd1 ? {slots[1], slots[2], slots[3], slots[0]}
               : head == 2'd2 ? {slots[2], slots[3], slots[0], slots[1]}
               :                {slots[3], slots[0], slots[1], slots[2]};

  // section registers
  always_ff @(posedge clk) begin
    case (state)
      FRAME: section_left <= transport_bytes[10:0];

      HEAD1: if (advance) begin
        symbol        <= window[47:32];
        layer         <= window[31:30];
        priority_level <= window[29:28];
        method        <= window[27:26];
        head_reserved <= window[25:24];
        width         <= window[23:16];
        start         <= window[15:8];
        count         <= window[7:0];
      end

      HEAD2: if (advance) begin
        mask           <= window[63:48];
        payload_length <= window[47:32];
        section_left   <= section_left - 11'd12;
        carried        <= popcount(window[59:48]);
        count_width    <= times_width(count, width[4:0]);
      end

      // Each block record takes 1 + ceil(w m / 4) bytes, so four times the
      // payload is 4 count + count w m + count r, where r pads w m to a
      // multiple of four.
      CHECK1: if (settled) begin
        logic [1:0] pad;
        logic [9:0] difference;
        pad = 2'd0 - {(width[1] & carried[0]) ^ (width[0] & carried[1]), width[0] & carried[0]};
        length_sum <= times_carried(count_width, carried);
        length_pad <= {8'd0, count, 2'b00} + (pad[0] ? 18'(count) : 18'd0)
                                           + (pad[1] ? 18'(count) << 1 : 18'd0);

        if (symbol >= 16'(SYMBOL_RANGE))                                header_reason <= 4'd4;
        else if (method == 2'd0)                                        header_reason <= 4'd5;
        else if (width < 8'd6 || width > 8'd16)                         header_reason <= 4'd6;
        else if (count == 8'd0 || 9'(start) + 9'(count) > 9'(BLOCKS))   header_reason <= 4'd7;
        else if (mask[11:0] == 12'd0)                                   header_reason <= 4'd8;
        else if (head_reserved != 2'd0 || mask[15:12] != 4'd0)          header_reason <= 4'd9;
        else                                                            header_reason <= 4'd0;
        past_end <= payload_length > 16'(section_left);

        difference   = {1'b0, symbol[8:0]} - {1'b0, ctx_symbol};
        distance     <= difference[9] ? 9'(difference + 10'(SYMBOL_RANGE)) : difference[8:0];
        seen_started <= ctx_started;
        seen_cutoff  <= ctx_cutoff;
        seen_near    <= accept_near;
        seen_far     <= accept_far;
        seen_buffer  <= ctx_buffer;
      end

      // Take the layer gain once, so that a GAIN write during the section
      // applies from the next section.
      CHECK2: begin
        logic [2:0] sum;
        sum    = 3'(seen_buffer) + 3'(distance[1:0]);
        buffer <= sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
        section_gain <= cfg_gain[layer];
        section_left <= section_left - payload_length[10:0];
        skip_left    <= payload_length[10:0];
        rest_mask    <= mask[11:0];
        rest_count   <= carried;
        block        <= start;
        blocks_left  <= count;
      end

      DATA: if (issue) begin
        if (first) param <= queue[127 - 8 * int'(point[4:3]) -: 8];
        if (issue_two ? two_left : one_left) begin
          rest_mask   <= mask[11:0];
          rest_count  <= carried;
          block       <= block + 8'd1;
          blocks_left <= blocks_left - 8'd1;
        end else begin
          rest_mask  <= issue_two ? rest2 : rest1;
          rest_count <= rest_count - (issue_two ? 4'd2 : 4'd1);
        end
      end

      SKIP: if (advance) skip_left <= skip_left - 11'(skip_bytes);

      default: ;
    endcase
  end

  // count REs between the expander and the queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_flight <= '0;
    else in_flight <= in_flight + 5'(issue) + 5'(issue_two) - 5'(re_written[0]) - 5'(re_written[1]);
  end

  assign settled = in_flight <= 5'd8;

  // first output stage, raw bits of one or two REs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) r1_valid <= '0;
    else if (enable) r1_valid <= {issue_two, issue};
  end

  always_ff @(posedge clk) begin
    if (enable && issue) begin
      r1_window   <= window;
      r1_k0       <= bit_index(low0);
      r1_k1       <= bit_index(low1);
      r1_block    <= block;
      r1_param    <= first ? queue[127 - 8 * int'(point[4:3]) -: 8] : param;
      r1_width    <= width[4:0];
      r1_method   <= method;
      r1_layer    <= layer;
      r1_buffer   <= buffer;
      r1_priority <= priority_level;
      r1_gain     <= section_gain;
    end
  end

  // second output stage, codes and grid position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) xp_valid <= '0;
    else if (enable) xp_valid <= r1_valid;
  end

  re_code_t [1:0] next_code;

  logic [3:0]  block_low, block_high;
  logic [15:0] first_code;

  assign first_code = r1_window[63:48] & ~(16'hFFFF >> r1_width);

  assign block_low  = r1_block[3:0];
  assign block_high = r1_block[7:4];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [3:0] k;
    assign k = lane == 0 ? r1_k0 : r1_k1;

    always_comb begin
      next_code[lane].bank    = block_low + k + {r1_layer, 2'b00};
      next_code[lane].address = layer_base(r1_layer) + stride_times(k) + 9'(block_high);
      next_code[lane].buffer  = r1_buffer;
      next_code[lane].rank    = {r1_priority, 2'(3 - PORT)};
      next_code[lane].method  = r1_method;
      next_code[lane].width   = r1_width;
      next_code[lane].param   = r1_param;
      next_code[lane].code_i  = lane == 0 ? first_code : field(r1_window, r1_width, 2);
      next_code[lane].code_q  = field(r1_window, r1_width, 2 * lane + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (enable && r1_valid[0]) begin
      xp_code <= next_code;
      xp_gain <= r1_gain;
    end
  end

endmodule
