// ECP5 dynamic delay, behavioural model

`timescale 1ps / 1fs

// The model keeps the tap count in taps, so that a testbench can compare it
// with the sequencer. Only DEL_MODE "USER_DEFINED" is modelled. A step is
// taken at the falling edge of MOVE, DIRECTION high stepping down, and stops
// at 0 and 127. LOADN low holds the count at DEL_VALUE. Z follows A except
// while a step is under way, from the rise of MOVE until the step has
// settled, when Z is the inverse of A in Verilator and unknown in a
// four-state simulator, like the chip model of the cell during a move.
//
// The spacing limits are assumed, because no device figure for them was at
// hand. MOVE is high for 10 ns, DIRECTION holds from 10 ns before MOVE rises
// until 10 ns after it falls, a step settles 40 ns after MOVE falls, LOADN is
// low for 20 ns and MOVE rises 40 ns after LOADN at the earliest. A control
// pin that breaks a limit is reported with $error.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter time MOVE_HIGH_PS       = 10000,
  parameter time STEP_SETTLE_PS     = 40000,
  parameter time DIRECTION_SETUP_PS = 10000,
  parameter time DIRECTION_HOLD_PS  = 10000,
  parameter time LOADN_LOW_PS       = 20000,
  parameter time LOADN_RECOVERY_PS  = 40000
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output wire CFLAG
);

  integer taps;
  time    move_rise;
  time    move_fall;
  time    direction_change;
  time    loadn_fall;
  time    loadn_rise;
  reg     moved;
  reg     loaded;
  reg     move_level;
  reg     loadn_level;
  reg     direction_level;
  reg     stepping;
  time    settle_end;

  initial begin
    if (DEL_MODE != "USER_DEFINED") $fatal(1, "DELAYF %m: only DEL_MODE \"USER_DEFINED\" is modelled");
    if (DEL_VALUE < 0 || DEL_VALUE > 127) $fatal(1, "DELAYF %m: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);
    taps             = DEL_VALUE;
    move_rise        = 0;
    move_fall        = 0;
    direction_change = 0;
    loadn_fall       = 0;
    loadn_rise       = 0;
    moved            = 1'b0;
    loaded           = 1'b0;
    move_level       = 1'b0;
    loadn_level      = 1'b0;
    direction_level  = 1'b0;
    stepping         = 1'b0;
    settle_end       = 0;
  end

  // Break the lane while a step is under way
`ifdef VERILATOR
  assign Z     = stepping ? !A : A;
`else
  assign Z     = stepping ? 1'bx : A;
`endif
  assign CFLAG = DIRECTION ? taps == 0 : taps == 127;

  // Follow the control pins, each change checked against the last edges
  always @(MOVE or DIRECTION or LOADN) begin

    // return to DEL_VALUE while LOADN is low
    if (LOADN !== loadn_level) begin
      if (LOADN === 1'b0) begin
        taps = DEL_VALUE;
        if (loadn_level === 1'b1) loadn_fall = $time;
        if (MOVE === 1'b1) $error("DELAYF %m: LOADN falls while MOVE is high");
      end else if (LOADN === 1'b1 && loadn_level === 1'b0) begin
        if ($time - loadn_fall < LOADN_LOW_PS)
          $error("DELAYF %m: LOADN low for %0d ps, less than %0d ps", $time - loadn_fall, LOADN_LOW_PS);
        loadn_rise = $time;
        loaded     = 1'b1;
      end else if (loaded) begin
        $error("DELAYF %m: LOADN is %b", LOADN);
      end
      loadn_level = LOADN;
    end

    // DIRECTION stays put while a step is taken
    if (DIRECTION !== direction_level) begin
      if (MOVE === 1'b1 && move_level === 1'b1)
        $error("DELAYF %m: DIRECTION changes while MOVE is high");
      else if (moved && $time - move_fall < DIRECTION_HOLD_PS)
        $error("DELAYF %m: DIRECTION changes %0d ps after MOVE fell, less than %0d ps",
               $time - move_fall, DIRECTION_HOLD_PS);
      direction_change = $time;
      direction_level  = DIRECTION;
    end

    // take a step at the falling edge of MOVE
    if (MOVE !== move_level) begin
      if (MOVE === 1'b1 && move_level === 1'b0) begin
        if (LOADN !== 1'b1)
          $error("DELAYF %m: MOVE rises while LOADN is %b", LOADN);
        else if (loaded && $time - loadn_rise < LOADN_RECOVERY_PS)
          $error("DELAYF %m: MOVE rises %0d ps after LOADN, less than %0d ps", $time - loadn_rise, LOADN_RECOVERY_PS);
        if (moved && $time - move_fall < STEP_SETTLE_PS)
          $error("DELAYF %m: MOVE rises %0d ps after the last step, before it settled (%0d ps)",
                 $time - move_fall, STEP_SETTLE_PS);
        if ($time - direction_change < DIRECTION_SETUP_PS)
          $error("DELAYF %m: DIRECTION changed %0d ps before MOVE rose, less than %0d ps",
                 $time - direction_change, DIRECTION_SETUP_PS);
        move_rise = $time;
        stepping  = 1'b1;
      end else if (MOVE === 1'b0 && move_level === 1'b1) begin
        if ($time - move_rise < MOVE_HIGH_PS)
          $error("DELAYF %m: MOVE high for %0d ps, less than %0d ps", $time - move_rise, MOVE_HIGH_PS);
        if ($time - direction_change < DIRECTION_SETUP_PS)
          $error("DELAYF %m: DIRECTION changed %0d ps before MOVE fell, less than %0d ps",
                 $time - direction_change, DIRECTION_SETUP_PS);
        if (DIRECTION !== 1'b0 && DIRECTION !== 1'b1)
          $error("DELAYF %m: DIRECTION is %b at the falling edge of MOVE", DIRECTION);
        else if (LOADN === 1'b1 && DIRECTION)
          taps = taps > 0 ? taps - 1 : 0;
        else if (LOADN === 1'b1)
          taps = taps < 127 ? taps + 1 : 127;
        move_fall  = $time;
        moved      = 1'b1;
        settle_end = $time + STEP_SETTLE_PS;
      end else if (loaded) begin
        $error("DELAYF %m: MOVE is %b", MOVE);
      end
      move_level = MOVE;
    end
  end

  // end the break once the last step has settled
  always @(negedge MOVE) begin
    #(STEP_SETTLE_PS);
    if ($time >= settle_end && MOVE !== 1'b1) stepping = 1'b0;
  end

endmodule
