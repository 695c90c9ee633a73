// Host bridge

module host_bridge (
  // USB FIFO bridge, synchronous FIFO mode
  input  logic        usb_clk,
  input  logic        usb_por_n,
  input  logic        usb_rst_n,
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic [7:0]  usb_data_tristate,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        order_fault,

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
    BUS_WRITE
  } bus_state_t;

  // pins as the input registers sampled them at the last edge
  logic [7:0]  data_sampled;
  logic        rxf_sampled_n;
  logic        txe_sampled_n;

  // strobes presented to the next edge, and those the last edge saw
  logic        read_active;
  logic        read_seen;
  logic        write_active;
  logic        write_seen;
  logic [4:0]  active_index;
  logic [4:0]  seen_index;

  // command
  bus_state_t  state;
  bus_state_t  state_next;
  logic [3:0]  byte_count;
  logic [3:0]  byte_count_next;
  logic [63:0] command;
  logic        byte_taken;
  logic        byte_accepted;
  logic        oe_next;
  logic        drive_next;
  logic        sent_all;
  logic        read_next;

  // response bytes: four words of send buffer, with byte pointers that wrap
  // at twice its size
  logic [3:0][31:0] send_words;
  logic [4:0]  fill;
  logic [4:0]  base;
  logic [4:0]  next;
  logic        header_load;
  logic [63:0] header;
  logic        chunk_load;
  logic        room;
  logic        byte_moved;
  logic        byte_refused;
  logic        in_order;
  logic        step_base;
  logic        out_of_order;
  logic        go_back;
  logic        present;
  logic [4:0]  present_index;
  logic [7:0]  present_byte;
  logic        sending;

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
  logic        stream_fault;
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
  assign byte_moved    = write_seen && !txe_sampled_n;
  assign byte_refused  = write_seen && txe_sampled_n;
  assign in_order      = seen_index == base;
  assign step_base     = byte_moved && in_order;
  assign out_of_order  = byte_moved && !in_order;
  assign go_back       = byte_refused && in_order;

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
      chunk_word    = {TRAILER, tag, 6'd0, stream_fault, stream_cut_now, 8'd0};
    end else if (stream_cut_now) begin
      chunk_ready = 1'b1;
    end else if (stream_valid && !stream_pop) begin
      chunk_ready = 1'b1;
      chunk_pop   = 1'b1;
      chunk_word  = stream_data;
    end
  end

  // A word fits once the bytes that it overwrites have moved
  assign room = 5'(fill - base) <= 5'd12;

  // Choose the byte for the next edge. Whether a byte moved is known two
  // edges after it was presented, when the byte behind it is already on the
  // pins. A refusal lasts two edges at least, so that byte is refused as well
  // if the first one opened the refusal. A byte therefore follows another on
  // the next edge only when TXE# was low at the edge before the other one.
  // The first byte still owed is presented again once its refusal is known.
  always_comb begin
    present_index = next;
    present       = 1'b0;
    if (go_back) begin
      present_index = base;
      present       = 1'b1;
    end else if (!(write_active && txe_sampled_n)) begin
      present = sending && next != fill;
    end
  end

  assign present_byte = send_words[present_index[3:2]][{~present_index[1:0], 3'd0} +: 8];

  // Step the bus
  always_comb begin
    state_next   = state;
    oe_next      = 1'b0;
    read_next    = 1'b0;
    issue_next   = 1'b0;
    header_load  = 1'b0;
    header       = {opcode + RESPONSE_OFFSET, tag, STATUS_IN_RESET, 8'd0, 32'd0};
    chunk_load   = 1'b0;
    stream_start = 1'b0;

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
        header_load = 1'b1;
        state_next  = BUS_WRITE;
        if (register_command) begin
          header[47:40] = STATUS_DONE;
          if (!core_running) begin
            header[47:40] = STATUS_IN_RESET;
          end else if (address[15:12] == 4'd0) begin
            header_load = 1'b0;
            state_next  = state;
            if (request_idle) begin
              issue_next = 1'b1;
              state_next = BUS_WAIT;
            end
          end
        end else if (opcode == COMMAND_TRACE) begin
          if (!sdram_ready) begin
            header[47:40] = STATUS_IN_RESET;
          end else if (trace_end > TRACE_WORDS) begin
            header[47:40] = STATUS_RANGE;
          end else if (stream_idle) begin
            header       = {opcode + RESPONSE_OFFSET, tag, STATUS_DONE, 8'd0, 8'd0, command[23:0]};
            stream_start = 1'b1;
          end else begin
            header_load = 1'b0;
            state_next  = state;
          end
        end else begin
          header = {RESPONSE_UNKNOWN, tag, STATUS_UNKNOWN, opcode, 32'd0};
        end
      end

      // Take the core's answer, or give status 1 at once on a core reset
      BUS_WAIT: begin
        if (acknowledge_seen != issued_phase) begin
          header_load = 1'b1;
          state_next  = BUS_WRITE;
          if (response_served) begin
            header[47:40] = STATUS_DONE;
            if (opcode == COMMAND_READ) header[31:0] = response_data;
          end
        end else if (!core_running) begin
          header_load = 1'b1;
          state_next  = BUS_WRITE;
        end
      end

      // Stream the buffer out and fill it behind. The bus is released a
      // cycle before OE# goes low again, once every byte has moved.
      BUS_WRITE: begin
        chunk_load = stream_active && room && chunk_ready;
        if (sent_all) state_next = BUS_OPEN;
      end

      default: state_next = BUS_OPEN;
    endcase
  end

  assign sending  = state == BUS_WRITE;
  assign sent_all = base == fill && (!stream_active || trailer_loaded);

  // The bus is driven in the next cycle when a header loads or the buffer
  // still holds bytes. This is state_next == BUS_WRITE, written out so that
  // the enable does not pass through the command byte logic, which would
  // take a path from the data pins' input registers back to their tristate
  // registers through logic placed near the control pins.
  assign drive_next = header_load || sending && !sent_all;

  // Pad registers. The I/O registers of the FPGA take their place, so every
  // output comes straight from one with no logic behind it, and each data pin
  // has its own register for the output enable.
  dlrx_input_register #(.RESET_VALUE(1'b1)) u_rxf_register (
    .clk(usb_clk), .rst_n(usb_rst_n), .pad(usb_rxf_n), .q(rxf_sampled_n)
  );

  dlrx_input_register #(.RESET_VALUE(1'b1)) u_txe_register (
    .clk(usb_clk), .rst_n(usb_rst_n), .pad(usb_txe_n), .q(txe_sampled_n)
  );

  dlrx_output_register #(.RESET_VALUE(1'b1)) u_oe_register (
    .clk(usb_clk), .rst_n(usb_rst_n), .d(!oe_next), .pad(usb_oe_n)
  );

  dlrx_output_register #(.RESET_VALUE(1'b1)) u_rd_register (
    .clk(usb_clk), .rst_n(usb_rst_n), .d(!read_next), .pad(usb_rd_n)
  );

  dlrx_output_register #(.RESET_VALUE(1'b1)) u_wr_register (
    .clk(usb_clk), .rst_n(usb_rst_n), .d(!present), .pad(usb_wr_n)
  );

  for (genvar i = 0; i < 8; i++) begin : g_data
    dlrx_input_register u_in_register (
      .clk(usb_clk), .rst_n(usb_rst_n), .pad(usb_data_in[i]), .q(data_sampled[i])
    );

    dlrx_output_register u_out_register (
      .clk(usb_clk), .rst_n(usb_rst_n), .d(present_byte[i]), .pad(usb_data_out[i])
    );

    dlrx_output_register #(.RESET_VALUE(1'b1)) u_tristate_register (
      .clk(usb_clk), .rst_n(usb_rst_n), .d(!drive_next), .pad(usb_data_tristate[i])
    );
  end

  // Bus state
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      read_active  <= 1'b0;
      read_seen    <= 1'b0;
      write_active <= 1'b0;
      write_seen   <= 1'b0;
      active_index <= '0;
      seen_index   <= '0;
      state        <= BUS_OPEN;
      byte_count   <= '0;
      send_words   <= '0;
      fill         <= '0;
      base         <= '0;
      next         <= '0;
      issue        <= 1'b0;
      issued_phase <= 1'b0;
    end else begin
      read_seen    <= read_active;
      read_active  <= read_next;
      write_seen   <= write_active;
      write_active <= present;
      seen_index   <= active_index;
      active_index <= present_index;

      state <= state_next;
      issue <= issue_next;
      if (issue_next) issued_phase <= acknowledge_seen;

      // count command bytes
      if (state == BUS_READ) byte_count <= byte_count_next;
      else                   byte_count <= '0;

      // load the header into the empty buffer, then words behind it
      if (header_load) begin
        send_words[0] <= header[63:32];
        send_words[1] <= header[31:0];
        fill          <= 5'd8;
        base          <= '0;
        next          <= '0;
      end else begin
        if (chunk_load) begin
          send_words[fill[3:2]] <= chunk_word;
          fill                  <= fill + 5'd4;
        end
        base  <= base + {4'd0, step_base};
        if (present) next <= present_index + 5'd1;
      end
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
      stream_fault   <= 1'b0;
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
        stream_fault   <= 1'b0;
        trailer_loaded <= 1'b0;
        words_left     <= command[23:0];
      end else begin
        if (stream_cut_now) begin
          stream_cut    <= 1'b1;
          trace_request <= 1'b0;
        end
        if (out_of_order) stream_fault <= 1'b1;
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
      order_fault     <= 1'b0;
    end else begin
      if (byte_accepted) command <= {command[55:0], data_sampled};

      // A byte moved while an earlier one was still refused, so the host got
      // them out of order. Only a board reset clears the flag.
      if (out_of_order) order_fault <= 1'b1;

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
