// Clock loss monitor

// The watched clock toggles a flop every second edge, and the reference clock
// samples it. With no change for LOSS_CYCLES reference cycles the clock counts
// as lost. It counts as running again after RUN_CHANGES changes that each come
// within LOSS_CYCLES of the last. The monitor starts lost, so a clock that has
// never run holds its domain in reset.
module dlrx_clock_monitor #(
  parameter int LOSS_CYCLES = 16,
  parameter int RUN_CHANGES = 4
) (
  input  logic watched_clk,
  input  logic watched_rst_n,
  input  logic clk,
  input  logic rst_n,
  output logic lost
);

  localparam int IDLE_BITS = $clog2(LOSS_CYCLES + 1);
  localparam int RUN_BITS  = $clog2(RUN_CHANGES + 1);

  // divide the watched clock by four
  logic [1:0] divider;

  always_ff @(posedge watched_clk or negedge watched_rst_n) begin
    if (!watched_rst_n) divider <= '0;
    else                divider <= divider + 1'b1;
  end

  // bring the toggle into the reference clock
  logic toggle;
  logic toggle_last;
  logic change;

  dlrx_sync u_toggle_sync (
    .clk(clk), .rst_n(rst_n), .d(divider[1]), .q(toggle)
  );

  assign change = toggle != toggle_last;

  // time the gaps between changes
  logic [IDLE_BITS-1:0] idle_count;
  logic [RUN_BITS-1:0]  run_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      idle_count  <= '0;
      run_count   <= '0;
      lost        <= 1'b1;
    end else begin
      toggle_last <= toggle;
      if (change) begin
        idle_count <= '0;
        if (lost) begin
          run_count <= run_count + 1'b1;
          if (run_count == RUN_BITS'(RUN_CHANGES - 1)) lost <= 1'b0;
        end
      end else if (idle_count != IDLE_BITS'(LOSS_CYCLES)) begin
        idle_count <= idle_count + 1'b1;
      end else begin
        lost      <= 1'b1;
        run_count <= '0;
      end
    end
  end

endmodule
