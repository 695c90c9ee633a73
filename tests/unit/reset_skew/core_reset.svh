// Core clock and core reset of the reset skew testbenches

`include "core_clock.svh"

  logic core_rst_n = 1'b0;

  // Assert the core reset at the planned time, and release it just after the
  // bench's RESET_CYCLES-th rising edge, as its synchronizer would.
  real  assert_time;
  bit   released;
  event reset_planned;

  always @(reset_planned) begin
    #(assert_time - $realtime);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1.0 core_rst_n = 1'b1;
    released = 1'b1;
  end

  task automatic plan_reset(input real at);
    assert_time = at;
    released = 1'b0;
    -> reset_planned;
  endtask
