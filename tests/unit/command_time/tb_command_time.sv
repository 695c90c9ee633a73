// Command time replay

`timescale 1ps/1ps

module tb_command_time;

  // Edges fall at 8,333 ps + n x 16,667 ps, as the script's core phase assumes
  logic usb_clk  = 1'b0;
  logic core_clk = 1'b0;
  int   core_phase = -1;

  initial begin
    forever begin
      #8333 usb_clk = 1'b1;
      #8334 usb_clk = 1'b0;
    end
  end

  // A script may move the phase between two commands. The core clock then
  // stays low until the first edge of the new phase.
  initial begin
    longint next_edge;
    wait (core_phase >= 0);
    forever begin
      next_edge = $time - $time % 20000 + core_phase;
      if (next_edge < $time) next_edge += 20000;
      #(next_edge - $time) core_clk = 1'b1;
      #10000 core_clk = 1'b0;
      #10000;
    end
  end

  // Device under test
  logic        usb_por_n  = 1'b0;
  logic        usb_rst_n  = 1'b0;
  logic        core_por_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [7:0]  usb_data_out;
  logic [7:0]  usb_data_tristate;
  logic        order_fault;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_ready = 1'b0;
  logic        trace_request;
  logic [23:0] trace_first;
  logic [23:0] trace_count;
  logic        trace_busy = 1'b0;
  logic        stream_pop;
  logic [7:0]  bridge_data = 8'h00;
  logic        rxf_n = 1'b1;
  logic        txe_n = 1'b1;
  int          fifo_words = 0;

  host_bridge u_dut (
    .usb_clk           (usb_clk),
    .usb_por_n         (usb_por_n),
    .usb_rst_n         (usb_rst_n),
    .usb_data_in       (bridge_data),
    .usb_data_out      (usb_data_out),
    .usb_data_tristate (usb_data_tristate),
    .usb_rxf_n         (rxf_n),
    .usb_txe_n         (txe_n),
    .usb_rd_n          (usb_rd_n),
    .usb_wr_n          (usb_wr_n),
    .usb_oe_n          (usb_oe_n),
    .order_fault       (order_fault),
    .core_clk          (core_clk),
    .core_por_n        (core_por_n),
    .core_rst_n        (core_rst_n),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_ready         (reg_ready),
    .reg_read_data     (32'h1234_5678),
    .trace_ready       (1'b1),
    .trace_request     (trace_request),
    .trace_first       (trace_first),
    .trace_count       (trace_count),
    .trace_busy        (trace_busy),
    .stream_data       (32'hA5A5_5A5A),
    .stream_valid      (fifo_words != 0),
    .stream_pop        (stream_pop)
  );

  // Answer two core_clk edges after the access, as a counter read does
  logic ready_next = 1'b0;

  always @(posedge core_clk) begin
    ready_next <= reg_valid;
    reg_ready  <= ready_next;
  end

  // The stream FIFO holds every word of a trace read as soon as it is asked for
  bit stream_loaded = 1'b0;

  always @(posedge usb_clk) begin
    trace_busy <= trace_request;
    if (stream_pop) fifo_words <= fifo_words - 1;
    if (trace_request && !stream_loaded) begin
      fifo_words    <= int'(trace_count);
      stream_loaded = 1'b1;
    end else if (!trace_request) begin
      stream_loaded = 1'b0;
    end
  end

  // Script and results
  int          script_edge[$];
  int          script_operation[$];
  int          script_value[$];
  int          last_edge = 0;
  int          moves_file;
  int          errors = 0;

  localparam int PHASE = 0;
  localparam int RXF   = 1;
  localparam int TXE   = 2;
  localparam int ZEROS = 3;
  localparam int READ  = 4;
  localparam int TRACE = 5;
  localparam int STOP  = 6;

  initial begin
    string script_name;
    string moves_name;
    int    script_file;
    int    number, operation, value;
    if (!$value$plusargs("script=%s", script_name) || !$value$plusargs("moves=%s", moves_name)) begin
      $display("tb: FAIL: give +script= and +moves=");
      $finish;
    end
    script_file = $fopen(script_name, "r");
    if (script_file == 0) begin
      $display("tb: FAIL: cannot open %s", script_name);
      $finish;
    end
    while ($fscanf(script_file, "%d %d %d", number, operation, value) == 3) begin
      if (operation == PHASE && number == 0) core_phase = value;
      else if (operation == STOP) last_edge = number;
      else begin
        script_edge.push_back(number);
        script_operation.push_back(operation);
        script_value.push_back(value);
      end
    end
    $fclose(script_file);
    moves_file = $fopen(moves_name, "w");
    if (core_phase < 0 || last_edge == 0) begin
      $display("tb: FAIL: %s has no phase or no end", script_name);
      $finish;
    end
    #1000;
    usb_por_n  = 1'b1;
    usb_rst_n  = 1'b1;
    core_por_n = 1'b1;
    core_rst_n = 1'b1;
  end

  // Bridge chip: stretch machines as the testbench's bridge model steps them,
  // with the stretch that the script gives wherever one may start
  logic [7:0] to_device[$];
  int         edge_count = 0;
  int         rxf_stall = 0, rxf_gap = 0;
  int         txe_stall = 0, txe_gap = 0;
  int         response_left = 0;
  bit         finished = 1'b1;
  int         pending_kind[$];
  int         pending_value[$];
  int         pending_zeros[$];
  int         zeros_next = 0;
  int         next_action = 0;
  logic [7:0] tag = 8'h01;
  bit         order_seen = 1'b0;

  function automatic logic [63:0] stretch_step(input int stall, input int gap, input int choice);
    if (stall > 0) begin
      stall--;
      if (stall == 0) gap = 1;
    end else if (gap > 0) begin
      gap--;
    end else begin
      stall = choice;
    end
    return {stall, gap};
  endfunction

  always @(posedge usb_clk) begin
    int rxf_choice, txe_choice;
    edge_count++;

    // move bytes
    if (!usb_rd_n && !usb_oe_n && !rxf_n && to_device.size() > 0) begin
      void'(to_device.pop_front());
      $fdisplay(moves_file, "in %0d", edge_count);
    end
    if (!usb_wr_n && !txe_n) begin
      $fdisplay(moves_file, "out %0d", edge_count);
      if (response_left == 0) begin
        $display("tb: ERROR: byte moved at edge %0d with no response due", edge_count);
        errors++;
      end else begin
        response_left--;
      end
    end

    // take the script's actions for this edge
    rxf_choice = 0;
    txe_choice = 0;
    while (next_action < script_edge.size() && script_edge[next_action] == edge_count) begin
      case (script_operation[next_action])
        RXF:   rxf_choice = script_value[next_action];
        TXE:   txe_choice = script_value[next_action];
        ZEROS: zeros_next += script_value[next_action];
        PHASE: core_phase = script_value[next_action];
        default: begin
          pending_kind.push_back(script_operation[next_action]);
          pending_value.push_back(script_value[next_action]);
          pending_zeros.push_back(zeros_next);
          zeros_next = 0;
        end
      endcase
      next_action++;
    end
    {rxf_stall, rxf_gap} = stretch_step(rxf_stall, rxf_gap, rxf_choice);
    {txe_stall, txe_gap} = stretch_step(txe_stall, txe_gap, txe_choice);

    // Queue the next command at the first edge after the last response byte
    if (pending_kind.size() > 0 && finished) begin
      int          kind, value, zeros;
      logic [63:0] command;
      kind  = pending_kind.pop_front();
      value = pending_value.pop_front();
      zeros = pending_zeros.pop_front();
      command = kind == READ ? {8'hA1, tag, 16'h0200, 32'hC0DE_0001} : {8'hA3, tag, 24'd0, 24'(value)};
      tag++;
      repeat (zeros) to_device.push_back(8'h00);
      for (int i = 7; i >= 0; i--) to_device.push_back(command[8*i +: 8]);
      response_left = kind == READ ? 8 : 12 + 4 * value;
      $fdisplay(moves_file, "queued %0d %0d %0d", edge_count, response_left, zeros);
    end
    finished = response_left == 0;

    if (order_fault && !order_seen) begin
      $display("tb: ERROR: byte taken out of order at edge %0d", edge_count);
      errors++;
      order_seen = 1'b1;
    end
    if (edge_count == last_edge) begin
      if (response_left != 0 || pending_kind.size() != 0) begin
        $display("tb: ERROR: %0d response bytes and %0d commands still due at the end", response_left,
                 pending_kind.size());
        errors++;
      end
      $fclose(moves_file);
      $display("tb: %s after %0d edges", errors == 0 ? "PASS" : "FAIL", edge_count);
      $finish;
    end

    // flags and data for the next edge, after the chip's output delay
    #2000;
    rxf_n       = !(to_device.size() > 0 && rxf_stall == 0);
    txe_n       = txe_stall > 0;
    bridge_data = to_device.size() > 0 ? to_device[0] : 8'hFF;
  end

  // Time each crossing from the request toggle to the first edge that samples the acknowledge
  int toggle_edge;

  always @(u_dut.request_toggle) begin
    if (edge_count > 0) toggle_edge = edge_count;
  end

  always @(u_dut.acknowledge_seen) begin
    if (edge_count > 0) $fdisplay(moves_file, "crossing %0d %0d", toggle_edge, edge_count - 1 - toggle_edge);
  end

endmodule
