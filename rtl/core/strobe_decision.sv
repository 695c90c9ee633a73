// Symbol strobe decision

module strobe_decision
  import dlrx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       por_n,
  input  logic       strobe_in,

  output logic       honoured,
  output logic       ignored,
  output logic       toggle,
  output logic [7:0] count,
  output logic [7:0] next_count         // the count that the next honoured strobe takes
);

  localparam int IW = $clog2(MIN_INTERVAL_SCLK + 1);

  logic          strobe_sync;
  logic          strobe_last;
  logic          rise;
  logic [IW-1:0] interval;
  logic          interval_met;

  // sample the pin
  dlrx_sync u_strobe_sync (
    .clk(clk), .rst_n(rst_n), .d(strobe_in), .q(strobe_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) strobe_last <= 1'b0;
    else        strobe_last <= strobe_sync;
  end

  assign rise         = strobe_sync && !strobe_last;
  assign interval_met = interval == IW'(MIN_INTERVAL_SCLK);

  // time since the last honoured edge
  // The count starts at the limit after reset, so the first edge is honoured.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= IW'(MIN_INTERVAL_SCLK);
      honoured <= 1'b0;
      ignored  <= 1'b0;
    end else begin
      honoured <= rise && interval_met;
      ignored  <= rise && !interval_met;
      if (rise && interval_met) interval <= IW'(1);
      else if (!interval_met)   interval <= interval + 1'b1;
    end
  end

  // crossing flag and sequence count
  // Both survive an lvds reset, so the core never sees a strobe that was not
  // honoured. That reset clears honoured between two edges, so both are
  // loaded from one copy of it that the reset does not reach. The reset can
  // then only drop a strobe, never make one or change one of the two alone.
  logic honoured_held;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      honoured_held <= 1'b0;
      toggle        <= 1'b0;
      count         <= '0;
      next_count    <= 8'd1;
    end else begin
      honoured_held <= honoured;
      next_count    <= count + 1'b1;
      if (honoured_held) begin
        toggle <= !toggle;
        count  <= count + 1'b1;
      end
    end
  end

endmodule
