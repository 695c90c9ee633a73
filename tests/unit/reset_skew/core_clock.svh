// Core clock of the reset skew testbenches

  // A core period just short of 20 ns moves the phase of the core clock
  // against the other clock from one sweep point to the next.
  localparam real CORE_HIGH   = 10.0;
  localparam real CORE_LOW    = 9.993;
  localparam real CORE_PERIOD = CORE_HIGH + CORE_LOW;

  logic core_clk = 1'b0;

  always begin
    #CORE_LOW core_clk = 1'b1;
    #CORE_HIGH core_clk = 1'b0;
  end
