// Lock-step host pipe

`timescale 1ps / 1fs

module host_pipe (
  input logic usb_clkout
);

  string  in_path = "";
  string  out_path = "";
  bit     active = 1'b0;
  int     errors = 0;
  int     in_fd = 0;
  int     out_fd = 0;
  int     sessions = 0;
  longint bytes_offered = 0;
  longint bytes_returned = 0;
  longint cycles_granted = 0;

  // A response that the testbench breaks on purpose, counted from 1
  int     break_at = 0;
  string  break_kind = "";
  bit     silent = 1'b0;

  // responses as the device sends them
  int         response = 0;
  int         header_position = 8;
  logic [7:0] header [8];
  longint     stream_left = 0;
  longint     stream_length = 0;

  initial begin
    active = $value$plusargs("host_pipe_in=%s", in_path);
    if (active && !$value$plusargs("host_pipe_out=%s", out_path)) begin
      $display("tb: ERROR: +host_pipe_in needs +host_pipe_out");
      errors++;
      active = 1'b0;
    end
    void'($value$plusargs("host_pipe_break=%d", break_at));
    void'($value$plusargs("host_pipe_break_kind=%s", break_kind));
    if (break_at > 0 && !(break_kind == "opcode" || break_kind == "tag" || break_kind == "short"
                          || break_kind == "silent")) begin
      $display("tb: ERROR: +host_pipe_break_kind must be opcode, tag, short or silent, not '%s'", break_kind);
      errors++;
    end
  end

  // Open both pipes in the order that the host program opens them, and greet
  task automatic open_pipes();
    in_fd = $fopen(in_path, "r");
    if (in_fd != 0) out_fd = $fopen(out_path, "w");
    if (in_fd == 0 || out_fd == 0) begin
      $display("tb: ERROR: cannot open the host pipes %s and %s", in_path, out_path);
      errors++;
      out_fd = 0;
      return;
    end
    sessions++;
    $fwrite(out_fd, "dlrx-pipe 1 cycle %0d\n", tb_top.u_usb.edge_count);
    $fflush(out_fd);
    $display("tb: host pipe: program %0d connected at usb_clk cycle %0d", sessions, tb_top.u_usb.edge_count);
  endtask

  task automatic close_pipes();
    $fclose(in_fd);
    $fclose(out_fd);
    in_fd  = 0;
    out_fd = 0;
  endtask

  // Follow the response stream and break the chosen response. Returns the
  // byte to pass on, or -1 to drop it.
  function automatic int pass_on(input logic [7:0] value);
    int     position;
    bit     in_header;
    longint words;
    if (header_position == 8 && stream_left == 0) begin
      response++;
      header_position = 0;
      stream_length   = 0;
    end
    in_header = header_position < 8;
    position  = header_position;
    if (in_header) begin
      header[header_position] = value;
      header_position++;
      if (header_position == 8 && header[0] == 8'hB3 && header[2] == 8'd0) begin
        words         = {header[4], header[5], header[6], header[7]};
        stream_left   = 4 * words + 4;
        stream_length = stream_left;
      end
    end else begin
      stream_left--;
    end
    if (break_at == 0 || response < break_at) return int'(value);
    if (break_kind == "silent") begin
      if (!silent) $display("tb: host pipe: the link stops answering from response %0d", response);
      silent = 1'b1;
      return -1;
    end
    if (response != break_at) return int'(value);
    if (break_kind == "opcode" && in_header && position == 0) begin
      $display("tb: host pipe: response %0d gets response byte 0x%02h in place of 0x%02h", response,
               value == 8'hB1 ? 8'hB2 : 8'hB1, value);
      return value == 8'hB1 ? 32'hB2 : 32'hB1;
    end
    if (break_kind == "tag" && in_header && position == 1) begin
      $display("tb: host pipe: response %0d gets tag %0d in place of %0d", response, value ^ 8'h5A, value);
      return int'(value ^ 8'h5A);
    end
    // A short stream loses its second half and the trailer, a short header its last three bytes
    if (break_kind == "short" && ((in_header && position >= 5 && header[0] != 8'hB3)
                                  || (!in_header && stream_left < stream_length / 2))) begin
      if (in_header ? position == 5 : stream_left == stream_length / 2 - 1)
        $display("tb: host pipe: response %0d is cut short", response);
      return -1;
    end
    return int'(value);
  endfunction

  // Advance exactly the granted edges. The bytes of each edge are taken a
  // picosecond after it, once the bridge model has moved them.
  task automatic run_cycles(input longint count);
    int passed;
    repeat (count) begin
      @(posedge usb_clkout);
      #1;
      while (tb_top.u_usb.from_device.size() > 0) begin
        passed = pass_on(tb_top.u_usb.from_device.pop_front());
        if (passed >= 0) begin
          $fwrite(out_fd, "out %0d %02h\n", tb_top.u_usb.edge_count, passed[7:0]);
          bytes_returned++;
        end
      end
    end
    cycles_granted += count;
    $fwrite(out_fd, "ran %0d\n", tb_top.u_usb.edge_count);
    $fflush(out_fd);
  endtask

  task automatic offer_bytes(input string line);
    int high;
    int low;
    for (int i = 4; i + 1 < line.len(); i++) begin
      high = tb_top.hex_value(line[i]);
      low  = tb_top.hex_value(line[i + 1]);
      if (high >= 0 && low >= 0) begin
        tb_top.u_usb.send_byte(8'(16 * high + low));
        bytes_offered++;
        i++;
      end
    end
  endtask

  // Serve host programs one after another until one sends finish. Simulated
  // time stands still while the testbench waits for a line.
  task automatic serve();
    string  line;
    longint count;
    open_pipes();
    while (out_fd != 0) begin
      if ($fgets(line, in_fd) == 0) begin
        close_pipes();
        open_pipes();
        continue;
      end
      if (line.len() >= 4 && line.substr(0, 3) == "run ") begin
        if ($sscanf(line, "run %d", count) == 1 && count > 0) run_cycles(count);
        else begin
          $fwrite(out_fd, "error bad grant: %s", line);
          $fflush(out_fd);
          errors++;
        end
      end else if (line.len() >= 5 && line.substr(0, 4) == "send ") begin
        offer_bytes(line);
      end else if (line.len() >= 6 && line.substr(0, 5) == "finish") begin
        $fwrite(out_fd, "bye %0d\n", tb_top.u_usb.edge_count);
        $fflush(out_fd);
        close_pipes();
      end else begin
        $display("tb: ERROR: host pipe: unknown message %s", line);
        $fwrite(out_fd, "error unknown message: %s", line);
        $fflush(out_fd);
        errors++;
      end
    end
    $display("tb: host pipe: %0d programs, %0d usb_clk cycles granted, %0d bytes offered, %0d returned, %0d responses",
             sessions, cycles_granted, bytes_offered, bytes_returned, response);
  endtask

endmodule
