// Trace store

module trace_store (
  // capture FIFO write side, capture control and status, core_clk
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_por_n,       // board reset only, for the status kept through a core reset
  input  logic [1:0]       fifo_write,       // lane 1 only with lane 0
  input  logic [1:0][31:0] fifo_data,
  output logic [12:0]      fifo_level,
  input  logic             capture_request,
  input  logic             capture_full,     // with the total, held while the request is low
  input  logic [23:0]      capture_total,
  output logic             store_running,
  output logic             store_full,
  output logic             store_ready,
  output logic [23:0]      store_words,

  // SDRAM controller write port, sdram_clk
  input  logic             sdram_clk,
  input  logic             sdram_rst_n,
  input  logic             mem_ready,
  output logic             wr_request,
  output logic [19:0]      wr_burst,
  output logic [3:0]       wr_count,
  input  logic             wr_accept,
  input  logic             wr_pull,
  output logic [31:0]      wr_data
);

  typedef enum logic [1:0] {IDLE, RUN, DRAIN} state_t;

  function automatic logic [23:0] to_gray(input logic [23:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [23:0] from_gray(input logic [23:0] gray);
    logic [23:0] value;
    // each bit is the parity of those above it, as a tree rather than a chain
    for (int i = 0; i < 24; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // Capture FIFO in two banks by word parity, so that each bank takes at
  // most one word a cycle and its pointers cross as ordinary Gray counts
  logic             write_parity;
  logic             write_cleared;
  logic [1:0]       bank_write;
  logic [1:0][31:0] bank_write_data;
  logic [1:0][11:0] bank_level;
  logic [1:0]       bank_full;
  logic             read_parity;
  logic             read_cleared;
  logic [1:0]       bank_pop;
  logic [1:0]       bank_valid;
  logic [1:0][31:0] bank_head;
  logic             pop;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b]      = write_parity == 1'(b) ? fifo_write[0] : fifo_write[1];
      bank_write_data[b] = write_parity == 1'(b) ? fifo_data[0] : fifo_data[1];
      bank_pop[b]        = pop && read_parity == 1'(b);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) write_parity <= 1'b0;
    else if (write_cleared) write_parity <= 1'b0;
    else write_parity <= write_parity ^ fifo_write[0] ^ fifo_write[1];
  end

  assign fifo_level = 13'(bank_level[0]) + 13'(bank_level[1]);

  // Each side of a bank takes its own domain's reset, and the other domain's
  // reset clears it on its own edges. The sdram reset crosses from a flop that
  // it clears, and not from its own net, which the top level also takes as the
  // asynchronous reset of the SDRAM clock pin.
  logic       sdram_up;
  logic [1:0] bank_write_cleared;
  logic [1:0] bank_read_cleared;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) sdram_up <= 1'b0;
    else              sdram_up <= 1'b1;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    dlrx_async_fifo #(.DEPTH(2048), .WIDTH(32)) u_fifo (
      .write_clk        (core_clk),
      .write_rst_n      (core_rst_n),
      .write_peer_rst_n (sdram_up),
      .write_cleared    (bank_write_cleared[b]),
      .write_enable     (bank_write[b]),
      .write_data       (bank_write_data[b]),
      .write_full       (bank_full[b]),
      .write_level      (bank_level[b]),
      .read_clk         (sdram_clk),
      .read_rst_n       (sdram_rst_n),
      .read_peer_rst_n  (core_rst_n),
      .read_cleared     (bank_read_cleared[b]),
      .read_enable      (bank_pop[b]),
      .read_data        (bank_head[b]),
      .read_valid       (bank_valid[b])
    );
  end

  // The two banks can leave their clear an edge apart, so the parity and the
  // store follow either one.
  assign write_cleared = |bank_write_cleared;
  assign read_cleared  = |bank_read_cleared;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) read_parity <= 1'b0;
    else if (read_cleared) read_parity <= 1'b0;
    else read_parity <= read_parity ^ pop;
  end

  // Capture request and the total that comes with its fall
  // A core reset can clear the total and the full flag while the store takes
  // them. The store therefore uses them only TOTAL_WAIT cycles later, by which
  // time such a reset has shown in read_cleared and abandoned the capture.
  localparam logic [2:0] TOTAL_WAIT = 3'd6;

  logic        request_seen;
  logic        request_last;
  logic [23:0] total_held;
  logic [23:0] total_less_one;
  logic [2:0]  total_wait;
  logic        total_settled;
  logic        full_held;

  dlrx_sync u_request_sync (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .d(capture_request), .q(request_seen)
  );

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      request_last   <= 1'b0;
      total_held     <= '0;
      total_less_one <= '0;
      total_wait     <= '0;
      full_held      <= 1'b0;
    end else begin
      request_last <= request_seen;
      if (request_last && !request_seen) begin
        total_held     <= capture_total;
        total_less_one <= capture_total == '0 ? '0 : capture_total - 1'b1;
        total_wait     <= TOTAL_WAIT;
        full_held      <= capture_full;
      end else if (total_wait != '0) begin
        total_wait <= total_wait - 1'b1;
      end
    end
  end

  assign total_settled = total_wait == '0;

  // Store
  // Words leave the FIFO into a staging memory of two bursts, so that a
  // burst is whole before it is requested. The next burst is requested while
  // the controller pulls the last one, which keeps the bursts back to back.
  state_t      state;
  logic        acknowledge;
  logic        full_flag;
  logic        ready_flag;
  logic        abandon;
  logic        starting;
  logic [23:0] popped;
  logic [23:0] issued;
  logic [23:0] written;
  logic [23:0] shown;
  logic [23:0] shown_gray;
  logic [4:0]  staged;
  logic [4:0]  ahead;
  logic [1:0]  accepted;
  logic [3:0]  count_pulled;
  logic [3:0]  count_waiting;
  logic [2:0]  pulls;
  logic        finishing;
  logic        ask;
  logic        last_pull;
  logic [3:0]  stage_read_address;
  logic [31:0] stage_read_data;

  // Whether every word of a stopping capture has left the FIFO, taken a cycle
  // ahead so that the 24-bit compare stays off the request logic. It is wrong
  // only in the cycle after the total is loaded, which total_settled covers.
  logic popped_all;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) popped_all <= 1'b0;
    else              popped_all <= pop ? popped >= total_less_one : popped >= total_held;
  end

  assign starting  = state == IDLE && request_seen && ready_flag && !read_cleared;
  assign staged    = 5'(popped[4:0] - written[4:0]);
  assign ahead     = 5'(popped[4:0] - issued[4:0]);
  assign finishing = state == DRAIN && (abandon || total_settled && popped_all);
  assign last_pull = wr_pull && accepted != '0 && pulls == 3'd7;
  assign ask       = !wr_request && 3'(accepted) + 3'(wr_accept) < 3'd2
                  && (ahead >= 5'd8 || (finishing && ahead != '0));
  assign pop       = bank_valid[read_parity] && staged < 5'd16 && !read_cleared
                  && (state == RUN || (state == DRAIN && !abandon && total_settled && !popped_all));

  dlrx_ram_lut #(.DEPTH(16), .WIDTH(32)) u_stage (
    .clk           (sdram_clk),
    .write_enable  (pop),
    .write_address (popped[3:0]),
    .write_data    (bank_head[read_parity]),
    .read_address  (stage_read_address),
    .read_data     (stage_read_data)
  );

  // the word that the next pull takes
  assign stage_read_address = written[3:0] + 4'(pulls) + 4'(wr_pull && accepted != '0);

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      full_flag   <= 1'b0;
      ready_flag  <= 1'b0;
      abandon     <= 1'b0;
      popped      <= '0;
      issued      <= '0;
      written     <= '0;
      shown       <= '0;
      shown_gray  <= '0;
      accepted    <= '0;
      count_pulled  <= '0;
      count_waiting <= '0;
      pulls       <= '0;
      wr_request  <= 1'b0;
      wr_burst    <= '0;
      wr_count    <= '0;
      wr_data     <= '0;
    end else begin
      ready_flag <= mem_ready;
      wr_data    <= stage_read_data;
      if (pop) popped <= popped + 1'b1;

      // capture
      case (state)
        IDLE: if (starting) begin
          state       <= RUN;
          acknowledge <= 1'b1;
          full_flag   <= 1'b0;
          abandon     <= 1'b0;
          popped      <= '0;
          issued      <= '0;
          written     <= '0;
        end
        RUN: begin
          if (read_cleared) abandon <= 1'b1;
          if (read_cleared || !request_seen) state <= DRAIN;
        end
        default: begin
          if (read_cleared) abandon <= 1'b1;
          if (finishing && staged == '0 && !wr_request && accepted == '0) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
            full_flag   <= !abandon && full_held;
          end
        end
      endcase

      // bursts of eight from word 0, the last of a capture partly masked
      if (ask) begin
        wr_request <= 1'b1;
        wr_burst   <= issued[22:3];
        wr_count   <= ahead >= 5'd8 ? 4'd8 : 4'(ahead);
        issued     <= issued + (ahead >= 5'd8 ? 24'd8 : 24'(ahead));
      end else if (wr_accept) begin
        wr_request <= 1'b0;
      end

      // pulls come in the order of the accepts, eight to a burst
      if (wr_pull && accepted != '0) pulls <= pulls + 1'b1;
      if (last_pull) written <= written + 24'(count_pulled);
      accepted <= accepted + 2'(wr_accept && wr_request) - 2'(last_pull);
      if (wr_accept && wr_request) begin
        if (accepted == '0 || (accepted == 2'd1 && last_pull)) count_pulled <= wr_count;
        else count_waiting <= wr_count;
      end
      if (last_pull && accepted == 2'd2) count_pulled <= count_waiting;

      // The word count seen in core_clk steps by one, so that its Gray code
      // changes one bit at a time. It restarts at zero with a capture.
      if (starting) shown <= '0;
      else if (shown != written) shown <= shown + 1'b1;
      shown_gray <= to_gray(starting ? '0 : shown != written ? shown + 1'b1 : shown);
    end
  end

  // Status to core_clk
  // The status is kept through a core reset. An sdram reset reaches it through
  // two flops and clears the word count on core_clk edges. The count
  // takes a third flop, one more than the clear, so that a count which that
  // reset splits is cleared before it shows. The single bits need no clear.
  logic        status_cleared;
  logic [23:0] words_gray_at_core;
  logic [23:0] words_gray_held;

  dlrx_sync #(.RESET_VALUE(1'b1)) u_status_clear_sync (
    .clk(core_clk), .rst_n(core_por_n), .d(!sdram_up), .q(status_cleared)
  );

  dlrx_sync u_running_sync (
    .clk(core_clk), .rst_n(core_por_n), .d(acknowledge), .q(store_running)
  );

  dlrx_sync u_full_sync (
    .clk(core_clk), .rst_n(core_por_n), .d(full_flag), .q(store_full)
  );

  dlrx_sync u_ready_sync (
    .clk(core_clk), .rst_n(core_por_n), .d(ready_flag), .q(store_ready)
  );

  dlrx_sync #(.WIDTH(24)) u_words_sync (
    .clk(core_clk), .rst_n(core_por_n), .d(shown_gray), .q(words_gray_at_core)
  );

  always_ff @(posedge core_clk or negedge core_por_n) begin
    if (!core_por_n) begin
      words_gray_held <= '0;
      store_words     <= '0;
    end else if (status_cleared) begin
      words_gray_held <= '0;
      store_words     <= '0;
    end else begin
      words_gray_held <= words_gray_at_core;
      store_words     <= from_gray(words_gray_held);
    end
  end

  logic unused;
  assign unused = ^bank_full;

endmodule
