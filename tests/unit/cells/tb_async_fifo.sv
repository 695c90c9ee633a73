// Asynchronous FIFO testbench

`timescale 1ns/1ps

module tb_async_fifo;
  logic write_clk = 0, read_clk = 0, write_rst_n = 0, read_rst_n = 0;
  logic write_enable = 0, read_enable;
  logic [15:0] write_data = 0, read_data;
  logic write_full, read_valid;
  logic write_peer_rst_n = 1, read_peer_rst_n = 1, write_cleared, read_cleared;
  logic [4:0] write_level;
  int sent = 0, received = 0, errors = 0;

  always #3.1 write_clk = ~write_clk;
  always #7.7 read_clk = ~read_clk;

  dlrx_async_fifo #(.DEPTH(16), .WIDTH(16)) dut (.*);

  // write side: random bursts, never writes when full
  always @(posedge write_clk) begin
    if (write_rst_n) begin
      if (write_enable && !write_full) begin
        sent <= sent + 1;
      end
    end
  end

  always @(negedge write_clk) begin
    write_enable <= write_rst_n && !write_cleared && sent < 4000 && $urandom_range(0, 3) != 0;
    write_data   <= 16'(sent);
  end

  // read side: random pops, checks order
  assign read_enable = read_rst_n && read_valid && ($urandom_range(0, 4) != 0);

  always @(posedge read_clk) begin
    if (read_enable) begin
      if (read_data !== 16'(received)) begin
        if (errors < 5) $display("FAIL: read %0d, expected %0d", read_data, received);
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    #50 write_rst_n = 1; read_rst_n = 1;
    wait (received == 4000);
    #200;
    if (read_valid) begin $display("FAIL: extra word after the last"); errors++; end
    $display("async_fifo: %0d words sent, %0d received, %0d errors", sent, received, errors);
    if (errors == 0) $display("async_fifo: PASS");
    else $display("async_fifo: FAIL");
    $finish(errors != 0);
  end

  initial begin
    #2000000 $display("async_fifo: FAIL, timeout"); $finish(1);
  end
endmodule
