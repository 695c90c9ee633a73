// Host bridge

module host_bridge (
  // USB FIFO bridge, synchronous FIFO mode
  input  logic        usb_clk,
  input  logic        usb_por_n,
  input  logic        usb_rst_n,
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  // register bus
  input  logic        core_clk,
  input  logic        core_por_n,
  input  logic        core_rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_ready,
  input  logic [31:0] reg_read_data,

  // trace stream: command and state in sdram_clk, words through the FIFO
  input  logic        trace_ready,
  output logic        trace_request,
  output logic [23:0] trace_first,
  output logic [23:0] trace_count,
  input  logic        trace_busy,
  input  logic [31:0] stream_data,
  input  logic        stream_valid,
  output logic        stream_pop
);

  localparam logic [7:0] COMMAND_READ     = 8'hA1;
  localparam logic [7:0] COMMAND_WRITE    = 8'hA2;
  localparam logic [7:0] COMMAND_TRACE    = 8'hA3;
  localparam logic [7:0] RESPONSE_OFFSET  = 8'h10;
  localparam logic [7:0] RESPONSE_UNKNOWN = 8'hB0;
  localparam logic [7:0] STATUS_DONE      = 8'd0;
  localparam logic [7:0] STATUS_IN_RESET  = 8'd1;
  localparam logic [7:0] STATUS_UNKNOWN   = 8'd2;
  localparam logic [7:0] STATUS_RANGE     = 8'd3;
  localparam logic [7:0] TRAILER          = 8'hBF;
  localparam logic [24:0] TRACE_WORDS     = 25'h80_0000;
  localparam logic [3:0] QUIET_CYCLES     = 4'd8;

  typedef enum logic [2:0] {
    BUS_OPEN,
    BUS_READ,
    BUS_EXECUTE,
    BUS_WAIT,
    BUS_WRITE,
    BUS_STREAM
  } bus_state_t;

  // pins as sampled at the last edge
  logic [7:0]  data_sampled;
  logic        rxf_sampled_n;
  logic        txe_sampled_n;

  // strobes presented to the next edge, and those the last edge saw
  logic        read_active;
  logic        write_active;
  logic        read_seen;
  logic        write_seen;

  // command and response
  bus_state_t  state;
  bus_state_t  state_next;
  logic [3:0]  byte_count;
  logic [3:0]  byte_count_next;
  logic [63:0] command;
  logic [63:0] response;
  logic [63:0] response_next;
  logic        response_load;
  logic [2:0]  sent_count;
  logic [2:0]  chunk_last;
  logic [2:0]  chunk_last_next;
  logic        chunk_load;
  logic        byte_taken;
  logic        byte_accepted;
  logic        byte_sent;
  logic        oe_next;
  logic        read_next;
  logic        write_next;

  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] address;
  logic        register_command;
  logic [24:0] trace_end;

  // trace stream
  logic        sdram_ready;
  logic        reader_busy;
  logic        stream_active;
  logic        stream_start;
  logic        stream_cut;
  logic        stream_cut_now;
  logic        trailer_loaded;
  logic [23:0] words_left;
  logic [3:0]  quiet_count;
  logic        stream_idle;
  logic        chunk_ready;
  logic        chunk_trailer;
  logic        chunk_pop;
  logic [31:0] chunk_word;

  // crossing to core_clk and back
  logic        issue;
  logic        issue_next;
  logic        issue_seen;
  logic        issued_phase;
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        acknowledge_seen;
  logic        response_served;
  logic [31:0] response_data;
  logic        core_up;
  logic        core_running;
  logic        request_idle;

  assign opcode           = command[63:56];
  assign tag              = command[55:48];
  assign address          = command[47:32];
  assign register_command = opcode == COMMAND_READ || opcode == COMMAND_WRITE;
  assign trace_end        = {1'b0, command[47:24]} + {1'b0, command[23:0]};

  // Classify the last edge
  assign byte_taken    = read_seen && !rxf_sampled_n;
  assign byte_accepted = byte_taken && !(byte_count == 4'd0 && data_sampled == 8'h00);
  assign byte_sent     = write_seen && !txe_sampled_n;

  assign byte_count_next = byte_count + {3'd0, byte_accepted};
  assign request_idle    = request_toggle == acknowledge_seen && !issue && !issue_seen;

  // A new stream starts only once the reader has let go of the last one and
  // every word that it wrote has been thrown away.
  assign stream_idle    = !trace_request && quiet_count == QUIET_CYCLES;
  assign stream_cut_now = stream_cut || words_left != '0 && !sdram_ready;

  // Next four bytes of a stream: a word, a zero after an sdram reset, or the trailer
  always_comb begin
    chunk_ready   = 1'b0;
    chunk_trailer = 1'b0;
    chunk_pop     = 1'b0;
    chunk_word    = '0;
    if (words_left == '0) begin
      chunk_ready   = !trailer_loaded;
      chunk_trailer = 1'b1;
      chunk_word    = {TRAILER, tag, 7'd0, stream_cut_now, 8'd0};
    end else if (stream_cut_now) begin
      chunk_ready = 1'b1;
    end else if (stream_valid && !stream_pop) begin
      chunk_ready = 1'b1;
      chunk_pop   = 1'b1;
      chunk_word  = stream_data;
    end
  end

  // Step the bus
  always_comb begin
    state_next    = state;
    oe_next       = 1'b0;
    read_next     = 1'b0;
    write_next    = 1'b0;
    issue_next    = 1'b0;
    response_load = 1'b0;
    response_next = response;
    chunk_load      = 1'b0;
    chunk_last_next = chunk_last;
    stream_start    = 1'b0;

    case (state)
      BUS_OPEN: begin
        oe_next    = 1'b1;
        state_next = BUS_READ;
      end

      // Keep RD# low while the bytes already asked for still fit the command.
      // A byte is known one cycle after its edge, so the request in flight
      // counts as well.
      BUS_READ: begin
        if (byte_count_next == 4'd8) begin
          state_next = BUS_EXECUTE;
        end else begin
          oe_next   = 1'b1;
          read_next = byte_count_next + {3'd0, read_active} < 4'd8;
        end
      end

      // Answer at once, or open a request once an access left open by a
      // usb reset has completed
      BUS_EXECUTE: begin
        response_load   = 1'b1;
        chunk_last_next = 3'd7;
        state_next      = BUS_WRITE;
        if (register_command) begin
          response_next = {opcode + RESPONSE_OFFSET, tag, STATUS_DONE, 8'd0, 32'd0};
          if (!core_running) begin
            response_next[47:40] = STATUS_IN_RESET;
          end else if (address[15:12] == 4'd0) begin
            response_load = 1'b0;
            state_next    = state;
            if (request_idle) begin
              issue_next = 1'b1;
              state_next = BUS_WAIT;
            end
          end
        end else if (opcode == COMMAND_TRACE) begin
          response_next = {opcode + RESPONSE_OFFSET, tag, STATUS_IN_RESET, 8'd0, 32'd0};
          if (!sdram_ready) begin
            response_next[47:40] = STATUS_IN_RESET;
          end else if (trace_end > TRACE_WORDS) begin
            response_next[47:40] = STATUS_RANGE;
          end else if (stream_idle) begin
            response_next = {opcode + RESPONSE_OFFSET, tag, STATUS_DONE, 8'd0, 8'd0, command[23:0]};
            stream_start  = 1'b1;
          end else begin
            response_load = 1'b0;
            state_next    = state;
          end
        end else begin
          response_next = {RESPONSE_UNKNOWN, tag, STATUS_UNKNOWN, opcode, 32'd0};
        end
      end

      // Take the core's answer, or give status 1 at once on a core reset
      BUS_WAIT: begin
        response_next   = {opcode + RESPONSE_OFFSET, tag, STATUS_IN_RESET, 8'd0, 32'd0};
        chunk_last_next = 3'd7;
        if (acknowledge_seen != issued_phase) begin
          response_load = 1'b1;
          state_next    = BUS_WRITE;
          if (response_served) begin
            response_next[47:40] = STATUS_DONE;
            if (opcode == COMMAND_READ) response_next[31:0] = response_data;
          end
        end else if (!core_running) begin
          response_load = 1'b1;
          state_next    = BUS_WRITE;
        end
      end

      // Drive the first byte a cycle ahead of WR#. Then hold WR# low for one
      // edge and learn from TXE# whether the byte moved, since the next
      // edge is already committed by the time TXE# is known. The bus is
      // released a cycle before OE# goes low again.
      BUS_WRITE: begin
        if (write_active) begin
          write_next = 1'b0;
        end else if (!write_seen) begin
          write_next = 1'b1;
        end else if (!byte_sent) begin
          write_next = 1'b1;
        end else if (sent_count != chunk_last) begin
          write_next    = 1'b1;
          response_load = 1'b1;
          response_next = {response[55:0], 8'd0};
        end else if (!stream_active || trailer_loaded) begin
          state_next = BUS_OPEN;
        end else if (chunk_ready) begin
          write_next      = 1'b1;
          response_load   = 1'b1;
          response_next   = {chunk_word, 32'd0};
          chunk_load      = 1'b1;
          chunk_last_next = 3'd3;
        end else begin
          state_next = BUS_STREAM;
        end
      end

      // Wait for the next word of a stream with the bus still driven
      BUS_STREAM: begin
        if (chunk_ready) begin
          write_next      = 1'b1;
          response_load   = 1'b1;
          response_next   = {chunk_word, 32'd0};
          chunk_load      = 1'b1;
          chunk_last_next = 3'd3;
          state_next      = BUS_WRITE;
        end
      end

      default: state_next = BUS_OPEN;
    endcase
  end

  // Bus registers. Every output comes straight from a flop with no logic
  // behind it, and the pins are sampled once before any logic, so that the
  // top level can place both in the I/O registers.
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      data_sampled  <= '0;
      rxf_sampled_n <= 1'b1;
      txe_sampled_n <= 1'b1;
      usb_oe_n      <= 1'b1;
      usb_rd_n      <= 1'b1;
      usb_wr_n      <= 1'b1;
      usb_data_oe   <= 1'b0;
      usb_data_out  <= '0;
      read_active   <= 1'b0;
      write_active  <= 1'b0;
      read_seen     <= 1'b0;
      write_seen    <= 1'b0;
      state         <= BUS_OPEN;
      byte_count    <= '0;
      response      <= '0;
      sent_count    <= '0;
      chunk_last    <= 3'd7;
      issue         <= 1'b0;
      issued_phase  <= 1'b0;
    end else begin
      data_sampled  <= usb_data_in;
      rxf_sampled_n <= usb_rxf_n;
      txe_sampled_n <= usb_txe_n;

      read_seen    <= read_active;
      write_seen   <= write_active;
      read_active  <= read_next;
      write_active <= write_next;
      usb_oe_n     <= !oe_next;
      usb_rd_n     <= !read_next;
      usb_wr_n     <= !write_next;

      state <= state_next;
      issue <= issue_next;
      if (issue_next) issued_phase <= acknowledge_seen;

      // count command bytes
      if (state == BUS_READ) byte_count <= byte_count_next;
      else                   byte_count <= '0;

      // load the response and present its bytes
      if (response_load) begin
        response     <= response_next;
        usb_data_out <= response_next[63:56];
        chunk_last   <= chunk_last_next;
      end
      usb_data_oe <= state_next == BUS_WRITE || state_next == BUS_STREAM;

      if (state != BUS_WRITE || chunk_load) sent_count <= '0;
      else if (byte_sent)                   sent_count <= sent_count + 1'b1;
    end
  end

  // Trace stream. A usb reset drops the request, so the reader stops, and
  // the words that it still writes are thrown away before the next stream.
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      trace_request  <= 1'b0;
      trace_first    <= '0;
      trace_count    <= '0;
      stream_active  <= 1'b0;
      stream_cut     <= 1'b0;
      trailer_loaded <= 1'b0;
      words_left     <= '0;
      quiet_count    <= '0;
      stream_pop     <= 1'b0;
    end else begin
      if (stream_start) begin
        trace_request  <= command[23:0] != '0;
        trace_first    <= command[47:24];
        trace_count    <= command[23:0];
        stream_active  <= 1'b1;
        stream_cut     <= 1'b0;
        trailer_loaded <= 1'b0;
        words_left     <= command[23:0];
      end else begin
        if (stream_cut_now) begin
          stream_cut    <= 1'b1;
          trace_request <= 1'b0;
        end
        if (chunk_load && chunk_trailer) begin
          trailer_loaded <= 1'b1;
          trace_request  <= 1'b0;
        end else if (chunk_load) begin
          words_left <= words_left - 1'b1;
        end
        if (state == BUS_WRITE && state_next == BUS_OPEN) stream_active <= 1'b0;
      end

      // take the words of a stream, and discard any outside one
      stream_pop <= chunk_load && chunk_pop || !stream_active && stream_valid && !stream_pop;

      if (trace_request || reader_busy || stream_valid || stream_pop) quiet_count <= '0;
      else if (quiet_count != QUIET_CYCLES)                           quiet_count <= quiet_count + 1'b1;
    end
  end

  // Collect command bytes. The command and the request registers are kept
  // through a usb reset, because an access issued just before it may still
  // read them.
  always_ff @(posedge usb_clk or negedge usb_por_n) begin
    if (!usb_por_n) begin
      command         <= '0;
      issue_seen      <= 1'b0;
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      if (byte_accepted) command <= {command[55:0], data_sampled};

      // Open the request one cycle after the decision, from a single flop
      // that samples it, so that a usb reset never opens half a request.
      issue_seen <= issue;
      if (issue_seen) begin
        request_toggle  <= ~request_toggle;
        request_write   <= opcode == COMMAND_WRITE;
        request_address <= address[11:0];
        request_data    <= command[31:0];
      end
    end
  end

  // Synchronize the acknowledge and the core reset state
  dlrx_sync u_acknowledge_sync (
    .clk(usb_clk), .rst_n(usb_por_n), .d(acknowledge_toggle), .q(acknowledge_seen)
  );

  dlrx_sync u_core_state_sync (
    .clk(usb_clk), .rst_n(usb_por_n), .d(core_up), .q(core_running)
  );

  // Synchronize the sdram ready state and the reader's busy flag
  dlrx_sync u_sdram_state_sync (
    .clk(usb_clk), .rst_n(usb_por_n), .d(trace_ready), .q(sdram_ready)
  );

  dlrx_sync u_reader_busy_sync (
    .clk(usb_clk), .rst_n(usb_por_n), .d(trace_busy), .q(reader_busy)
  );

  host_register_port u_register_port (
    .core_clk           (core_clk),
    .core_por_n         (core_por_n),
    .core_rst_n         (core_rst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .core_up            (core_up),
    .acknowledge_toggle (acknowledge_toggle),
    .response_served    (response_served),
    .response_data      (response_data),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_ready          (reg_ready),
    .reg_read_data      (reg_read_data)
  );

endmodule
