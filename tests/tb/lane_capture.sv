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
  bit          have_sample = 1'b0;
  logic [12:0] last_sample;
  longint      repeats = 0;
  longint      bit_times = 0;
  longint      lines = 0;
  longint      unknown_times = 0;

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
  logic [12:0] sample;

  always @(lvds_clk) begin
    if (file != 0) begin
      #(BIT_PS / 2.0);
      sample = {lvds_frame, lvds_data};

      // An unknown lane has no place in the format, so it is written as 0 and fails the run
      if ($isunknown(sample)) begin
        unknown_times++;
        for (int i = 0; i < 13; i++) if (sample[i] !== 1'b1) sample[i] = 1'b0;
      end
      bit_times++;

      // fold a bit time equal to the one before into a repeat count
      if (have_sample && sample == last_sample) begin
        repeats++;
      end else begin
        if (repeats > 0) $fwrite(file, "R %0d\n", repeats);
        lines += repeats > 0 ? 2 : 1;
        repeats = 0;
        $fwrite(file, "%04h\n", {3'b000, sample});
        last_sample = sample;
        have_sample = 1'b1;
      end
    end
  end

  final begin
    if (file != 0) begin
      if (repeats > 0) begin
        $fwrite(file, "R %0d\n", repeats);
        lines++;
      end
      $fclose(file);
      $display("tb: lane capture: %0d bit times in %0d lines", bit_times, lines);
      if (unknown_times > 0)
        $display("tb: ERROR lane capture: %0d bit times held an unknown lane, written as 0", unknown_times);
    end
  end

endmodule
