// LVDS framer

module framer_lvds
  import dlrx_pkg::*;
#(
  parameter int BLOCKS      = 128,
  parameter int PIN_LATENCY = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             strobe_honoured,
  input  logic [7:0]       strobe_count,

  input  logic             fifo_rst_n,
  input  logic             fifo_cleared,
  input  logic             fifo_valid,
  input  logic [143:0]     fifo_data,
  output logic             fifo_read,

  input  logic [1:0]       mode_request,
  input  logic [1:0]       mode_request_next,
  input  logic             pairs_settled_next,
  input  logic             trims_pending_next,
  input  logic             codes_landing,
  output logic [1:0]       applied_mode,
  output logic             moves_open,

  output logic [11:0][3:0] lane_data,
  output logic [3:0]       lane_frame,

  output logic             ev_miss,
  output logic             ev_sent,
  output logic             ev_not_normal
);

  localparam int RES_PER_LAYER = 12 * BLOCKS;
  localparam int DATA_WORDS    = 16 * BLOCKS;
  localparam int DW            = $clog2(DATA_WORDS);

  // Five cycles pass between the first synchronizer flop seeing the strobe and
  // the header reaching lane_data (two to detect the edge, one to load the
  // countdown, one to load the symbol lanes, one for the pattern stage), and
  // the pins add PIN_LATENCY more, so the countdown covers the rest of
  // LATENCY_SCLK.
  localparam int  LEAD         = LATENCY_SCLK - PIN_LATENCY - 5;
  localparam int  CW           = $clog2(LEAD + 1);
  localparam bit  START_ON_HIT = (LEAD + 1) % 2 == 0;

  localparam logic [3:0] FRAME_IDLE   = 4'b1000;
  localparam logic [3:0] FRAME_HEADER = 4'b1110;
  localparam logic [3:0] FRAME_DATA   = 4'b1100;

  localparam logic [1:0] MODE_NORMAL  = 2'd0;
  localparam logic [1:0] MODE_IDLE    = 2'd1;
  localparam logic [1:0] MODE_CLOCK   = 2'd2;
  localparam logic [1:0] MODE_PRBS    = 2'd3;

  // landing and head registers in front of the FIFO
  logic [143:0]      landing;
  logic              landing_valid;
  logic              take;
  logic              advance;
  logic              release_head;
  logic              consume;
  logic [143:0]      head;
  logic              head_valid;
  logic              head_first;
  logic [8:0]        head_symbol;
  logic [5:0]        head_sequence;

  // symbol state
  logic          counting;
  logic [CW-1:0] countdown;
  logic          header_next;
  logic          want;
  logic [7:0]    expected;
  logic          sending;
  logic          first_pending;
  logic [1:0]    gear;
  logic [DW-1:0] data_index;
  logic [95:0]   residual;
  logic [15:0]   missed;

  // lane state
  logic             upper_shown;
  logic [95:0]      header_word;
  logic [95:0]      data_word;
  logic             next_header;
  logic             next_data;
  logic [11:0][3:0] lower_data;
  logic [11:0][3:0] symbol_data;
  logic [3:0]       symbol_frame;

  // output mode
  logic [6:0]       prbs_state;
  logic [6:0]       prbs_next;
  logic [3:0]       prbs_bits;

  // decisions of this cycle
  logic         word_start;
  logic         header_prep;
  logic         data_prep;
  logic         head_match;
  logic         need_head;
  logic         broken;
  logic         last_word;
  logic         miss;
  logic [95:0]  gear_word;
  logic [95:0]  residual_next;

  // fill the head register through a landing register
  // The FIFO is read only into an empty landing register. This keeps the
  // framer's decisions off the FIFO read enable and gives every RAM output a
  // single flop, at the cost of one word every two cycles, which is still
  // faster than the framer's demand.
  assign fifo_read     = !landing_valid;
  assign take          = fifo_read && fifo_valid;
  assign advance       = landing_valid && (!head_valid || consume);
  assign head_first    = head[143];
  assign head_symbol   = head[142:134];
  assign head_sequence = head[133:128];

  // Clear with the FIFO's read side on its own edges, so that a core reset
  // never reaches these registers between two edges.
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      landing       <= '0;
      landing_valid <= 1'b0;
      head          <= '0;
      head_valid    <= 1'b0;
    end else if (fifo_cleared) begin
      landing       <= '0;
      landing_valid <= 1'b0;
      head          <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (take) landing <= fifo_data;
      if (advance) head <= landing;
      landing_valid <= take || (landing_valid && !advance);
      head_valid    <= advance || (head_valid && !consume);
    end
  end

  // Compare the sequence counts a cycle ahead, on the values that head and
  // expected take at the next edge, to keep the compare off the decision path.
  // A reset of either side clears head_valid or want, which covers the cycle
  // in which the registered compare is stale.
  logic       sequence_equal;
  logic [5:0] expected_next;
  logic       landing_equal;
  logic       head_equal;

  assign expected_next = strobe_honoured ? strobe_count[5:0] : expected[5:0];
  assign landing_equal = landing[133:128] == expected_next;
  assign head_equal    = head_sequence == expected_next;

  always_ff @(posedge clk) begin
    sequence_equal <= advance ? landing_equal : head_equal;
  end

  // match the head against the expected symbol
  assign head_match = head_valid && head_first && want && sequence_equal;

  // word timing
  // A word is prepared in the cycle before it starts, while the lanes show the
  // upper half of the previous word. When the countdown starts the words in
  // the cycle after the strobe, a word due at the strobe still starts, so the
  // idle word in progress is cut after four bits and never stretched.
  always_comb begin
    if (strobe_honoured) word_start = START_ON_HIT || !upper_shown;
    else if (counting)   word_start = !countdown[0];
    else                 word_start = !upper_shown;
  end

  // While sending, the lanes alternate between halves, so a data word is
  // prepared whenever the upper half is shown. No strobe is honoured while a
  // symbol is sent, because a symbol ends well inside the minimum strobe
  // interval (asserted below), so data_prep leaves the strobe out.
  assign header_prep = header_next && !strobe_honoured;
  assign data_prep   = sending && upper_shown;

  // gearbox
  assign need_head = gear != 2'd3;
  assign broken    = need_head && (!head_valid || (head_first && !first_pending));
  assign last_word = data_index == DW'(DATA_WORDS - 1);
  assign miss      = (header_prep && !head_match) || (data_prep && broken);

  always_comb begin
    residual_next = residual;
    case (gear)
      2'd0: begin
        gear_word     = head[127:32];
        residual_next = {head[31:0], 64'd0};
      end
      2'd1: begin
        gear_word     = {residual[95:64], head[127:64]};
        residual_next = {head[63:0], 32'd0};
      end
      2'd2: begin
        gear_word     = {residual[95:32], head[127:96]};
        residual_next = head[95:0];
      end
      default: gear_word = residual;
    endcase
  end

  // release the head a cycle after its last use
  // Words are used at most every other cycle, so the registered release is in
  // time for the next use. Every word that does not start the expected symbol
  // is dropped.
  assign release_head = sending ? data_prep && need_head && !broken
                                : head_valid && !head_match && !consume;

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n)       consume <= 1'b0;
    else if (fifo_cleared) consume <= 1'b0;
    else                   consume <= release_head;
  end

  // prepare the next word
  always_ff @(posedge clk) begin
    if (data_prep)   data_word   <= gear_word;
    if (header_prep) header_word <= {16'hA55A, 7'd0, head_symbol, expected, 8'd0, 16'(RES_PER_LAYER), missed, 16'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_header <= 1'b0;
      next_data   <= 1'b0;
    end else if (header_prep) begin
      next_header <= head_match;
      next_data   <= 1'b0;
    end else if (data_prep) begin
      next_header <= 1'b0;
      next_data   <= !broken;
    end else if (word_start) begin
      next_header <= 1'b0;
      next_data   <= 1'b0;
    end
  end

  // symbol lane registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_data  <= '0;
      symbol_frame <= '0;
      lower_data   <= '0;
      upper_shown  <= 1'b0;
    end else begin
      upper_shown <= word_start;
      if (word_start) begin
        symbol_frame <= next_header ? FRAME_HEADER : next_data ? FRAME_DATA : FRAME_IDLE;
        for (int lane = 0; lane < 12; lane++) begin
          if (next_header) begin
            symbol_data[lane] <= header_word[95 - 8*lane -: 4];
            lower_data[lane]  <= header_word[91 - 8*lane -: 4];
          end else if (next_data) begin
            symbol_data[lane] <= data_word[95 - 8*lane -: 4];
            lower_data[lane]  <= data_word[91 - 8*lane -: 4];
          end else begin
            symbol_data[lane] <= '0;
            lower_data[lane]  <= '0;
          end
        end
      end else begin
        symbol_frame <= '0;
        symbol_data  <= lower_data;
        lower_data   <= '0;
      end
    end
  end

  // output mode control
  framer_mode u_mode (
    .clk                (clk),
    .rst_n              (rst_n),
    .strobe_honoured    (strobe_honoured),
    .counting           (counting),
    .sending            (sending),
    .next_header        (next_header),
    .next_data          (next_data),
    .upper_shown        (upper_shown),
    .mode_request       (mode_request),
    .mode_request_next  (mode_request_next),
    .pairs_settled_next (pairs_settled_next),
    .trims_pending_next (trims_pending_next),
    .codes_landing      (codes_landing),
    .applied_mode       (applied_mode),
    .moves_open         (moves_open)
  );

  // PRBS7, x^7 + x^6 + 1, four bits a cycle
  // prbs_state holds the last seven bits sent, the latest in bit 0. It waits
  // at all ones in every other mode, so the first word of PRBS7 mode starts
  // the sequence.
  always_comb begin
    prbs_next = prbs_state;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      prbs_bits[3 - bit_index] = prbs_next[5] ^ prbs_next[6];
      prbs_next                = {prbs_next[5:0], prbs_bits[3 - bit_index]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                          prbs_state <= 7'h7F;
    else if (applied_mode == MODE_PRBS) prbs_state <= prbs_next;
    else                                 prbs_state <= 7'h7F;
  end

  // pattern stage in front of the pins
  // The symbol lanes run on in every mode, so the readout and the FIFO keep
  // their pace. Only this stage chooses what the pins see.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data  <= '0;
      lane_frame <= '0;
    end else begin
      case (applied_mode)
        MODE_NORMAL: begin
          lane_data  <= symbol_data;
          lane_frame <= symbol_frame;
        end
        MODE_IDLE: begin
          lane_data  <= '0;
          lane_frame <= symbol_frame == '0 ? 4'b0000 : FRAME_IDLE;
        end
        MODE_CLOCK: begin
          lane_data  <= {12{4'b1010}};
          lane_frame <= 4'b1010;
        end
        default: begin
          lane_data  <= {12{prbs_bits}};
          lane_frame <= prbs_bits;
        end
      endcase
    end
  end

  // symbol state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting      <= 1'b0;
      countdown     <= '0;
      header_next   <= 1'b0;
      want          <= 1'b0;
      expected      <= '0;
      sending       <= 1'b0;
      first_pending <= 1'b0;
      gear          <= '0;
      data_index    <= '0;
      residual      <= '0;
      missed        <= '0;
      ev_miss       <= 1'b0;
      ev_sent       <= 1'b0;
      ev_not_normal <= 1'b0;
    end else begin
      ev_miss       <= miss;
      ev_sent       <= data_prep && !broken && last_word && applied_mode == MODE_NORMAL;
      ev_not_normal <= strobe_honoured && applied_mode != MODE_NORMAL;

      // Count a miss a cycle late, off the critical decision path. The next
      // header is at least a symbol away.
      if (ev_miss && missed != '1) missed <= missed + 1'b1;
      header_next <= counting && !strobe_honoured && countdown == CW'(2);

      if (strobe_honoured) begin
        counting  <= 1'b1;
        countdown <= CW'(LEAD);
        want      <= 1'b1;
        expected  <= strobe_count;
        sending   <= 1'b0;
      end else if (counting) begin
        countdown <= countdown - 1'b1;
        if (countdown == '0) counting <= 1'b0;
        if (header_prep) begin
          sending       <= head_match;
          want          <= head_match;
          first_pending <= 1'b1;
          gear          <= '0;
          data_index    <= '0;
        end
      end else if (data_prep) begin
        if (broken || last_word) begin
          sending <= 1'b0;
          want    <= 1'b0;
        end
        if (!broken) begin
          first_pending <= 1'b0;
          gear          <= gear + 1'b1;
          data_index    <= data_index + 1'b1;
          residual      <= residual_next;
        end
      end
    end
  end

`ifndef SYNTHESIS
  logic check_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) check_enable <= 1'b0;
    else        check_enable <= 1'b1;
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(strobe_honoured && sending))
        else $error("strobe honoured while a symbol is still being sent");
    end
  end
`endif

endmodule
