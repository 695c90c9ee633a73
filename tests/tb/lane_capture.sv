// LVDS lane capture

`timescale 1ps / 1fs

module lane_capture (
  input logic        lvds_clk,
  input logic        lvds_frame,
  input logic [11:0] lvds_data
);

  localparam real BIT_PS = 20000.0 / 3.0 / 4.0;

  int          file = 0;
  string       path;
  bit          have_bits = 1'b0;
  logic [12:0] last_bits;
  longint      repeats = 0;
  longint      bit_times = 0;
  longint      lines = 0;
  longint      unknown_bits = 0;

  initial begin
    if ($value$plusargs("lane_capture=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("tb: ERROR lane capture: cannot write %s", path);
      end else begin
        $fwrite(file, "dlrx-capture 1\n");
        $display("tb: lane capture to %s", path);
      end
    end
  end

  // Take every lane half a bit after each edge of the forwarded clock, in the
  // middle of the bit that the edge starts.
  logic [12:0] bits;

  always @(lvds_clk) begin
    if (file != 0) begin
      #(BIT_PS / 2.0);
      bits = {lvds_frame, lvds_data};
      if ($isunknown(bits)) begin
        unknown_bits++;
        for (int i = 0; i < 13; i++) if (bits[i] !== 1'b1) bits[i] = 1'b0;
      end
      bit_times++;
      if (have_bits && bits == last_bits) begin
        repeats++;
      end else begin
        flush_repeats();
        $fwrite(file, "%04h\n", {3'b000, bits});
        lines++;
        last_bits = bits;
        have_bits = 1'b1;
      end
    end
  end

  task automatic flush_repeats();
    if (repeats > 0) begin
      $fwrite(file, "R %0d\n", repeats);
      lines++;
      repeats = 0;
    end
  endtask

  final begin
    if (file != 0) begin
      flush_repeats();
      $fclose(file);
      $display("tb: lane capture: %0d bit times in %0d lines", bit_times, lines);
      if (unknown_bits > 0)
        $display("tb: ERROR lane capture: %0d bit times held an unknown lane, written as 0", unknown_bits);
    end
  end

endmodule
