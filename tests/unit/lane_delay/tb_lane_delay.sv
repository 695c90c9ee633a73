// Lane delay cell testbench

`timescale 1ps / 1ps

module tb_lane_delay #(
  parameter int SETTLE_CYCLES = 8,
  parameter int SEED          = 1,
  parameter int MOVES         = 200
);

  localparam int BASE_CODE = 64;
  localparam int PERIOD    = 6668;
  localparam int EARLY     = 200;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [6:0] code = 7'(BASE_CODE);
  logic [6:0] reached;
  logic       lane_in = 1'b0;
  logic       lane_out;

  always #(PERIOD / 2) clk = ~clk;

  dlrx_lane_delay #(.BASE_CODE(BASE_CODE), .SETTLE_CYCLES(SETTLE_CYCLES)) dut (
    .clk(clk), .rst_n(rst_n), .code(code), .reached(reached), .lane_in(lane_in), .lane_out(lane_out)
  );

  int    errors = 0;
  int    cycle = 0;
  string phase = "reset";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("lane_delay: FAIL %s, cycle %0d: %s", phase, cycle, message);
  endtask

  // random numbers, the same in both simulators
  int unsigned random_state = 32'h1234_5678 ^ SEED;

  function automatic int unsigned next_random(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  function automatic int distance(input logic [6:0] a, input logic [6:0] b);
    return a > b ? int'(a) - int'(b) : int'(b) - int'(a);
  endfunction

  function automatic bit between(input logic [6:0] value, input logic [6:0] from, input logic [6:0] to);
    return from <= to ? (value >= from && value <= to) : (value <= from && value >= to);
  endfunction

  // The cell may break its lane while it moves, inverted in a two-state
  // simulator and unknown in a four-state one.
  function automatic bit lane_broken();
`ifdef VERILATOR
    return lane_out === ~lane_in;
`else
    return lane_out === 1'bx;
`endif
  endfunction

`ifdef LANE_DELAY_MAP
  // tap count of the DELAYF model
  function automatic int taps();
    return dut.u_delay.taps;
  endfunction
`endif

  // Checks of every cycle. A reported code must lie between the last one and
  // a code written since the cell last settled, and no sooner than the settle
  // time of each tap between them. With codes given as the core gives them, a
  // settled cell passes its lane and holds the DELAYF at its code.
  logic [127:0] written;
  logic [6:0]   last_reached = 7'(BASE_CODE);
  int           last_change = 0;
  bit           core_order = 1'b1;
  bit           reported;

  task automatic watch();
    written[code] = 1'b1;
    if ($isunknown(reached)) begin
      fail("reached is unknown");
    end else if (!rst_n) begin
      if (reached != 7'(BASE_CODE)) fail($sformatf("reached %0d in reset, not %0d", reached, BASE_CODE));
      last_reached = reached;
      last_change = cycle;
      written = '0;
      written[code] = 1'b1;
    end else if (reached != last_reached) begin
      reported = 1'b0;
      for (int value = 0; value < 128; value++)
        if (written[value] && between(reached, last_reached, 7'(value))) reported = 1'b1;
      if (!reported) fail($sformatf("reached went from %0d to %0d, which no written code lies beyond", last_reached, reached));
      if (cycle - last_change < SETTLE_CYCLES * distance(reached, last_reached))
        fail($sformatf("reached went from %0d to %0d in %0d cycles", last_reached, reached, cycle - last_change));
`ifdef LANE_DELAY_MAP
      if (taps() != int'(reached)) fail($sformatf("reached %0d while the DELAYF is at %0d taps", reached, taps()));
`endif
      last_reached = reached;
      last_change = cycle;
    end
    if (core_order && rst_n && reached == code) begin
      if (lane_out !== lane_in) fail($sformatf("lane_out %b, lane_in %b while settled at %0d", lane_out, lane_in, reached));
`ifdef LANE_DELAY_MAP
      if (taps() != int'(reached)) fail($sformatf("DELAYF at %0d taps while settled at %0d", taps(), reached));
`endif
      written = '0;
      written[code] = 1'b1;
    end
  endtask

  // Change the lane just after each edge and sample late in the cycle, so
  // that the callers see the sampled values until the next edge.
  task automatic tick();
    @(posedge clk);
    #(EARLY);
    lane_in = 1'(next_random(2));
    #(PERIOD - 2 * EARLY);
    cycle++;
    watch();
  endtask

  // follow one move as the core gives it
  int moves = 0;
  int taps_moved = 0;
  int move_cycles = 0;
  int broken_cycles = 0;

  task automatic follow_move(input logic [6:0] from, input logic [6:0] target);
    int steps = distance(from, target);
    int limit = (SETTLE_CYCLES + 16) * steps + 64;
    int cycles = 0;
    int broken = 0;
    logic [6:0] previous = from;

    while (reached != target && cycles <= limit) begin
      tick();
      if (!between(reached, previous, target)) begin
        fail($sformatf("reached %0d is outside %0d to %0d on a move from %0d", reached, previous, target, from));
        break;
      end
      previous = reached;
      if (reached != target) begin
        cycles++;
        if (lane_broken()) broken++;
`ifndef LANE_DELAY_MAP
        else fail($sformatf("lane_out %b, lane_in %b while moving", lane_out, lane_in));
`endif
      end
    end

    if (reached != target) begin
      fail($sformatf("reached %0d, not %0d, %0d cycles after the code was written", reached, target, cycles));
      return;
    end
`ifdef LANE_DELAY_MAP
    if (cycles < SETTLE_CYCLES * steps)
      fail($sformatf("%0d taps in %0d cycles, under %0d per tap", steps, cycles, SETTLE_CYCLES));

    // The DELAYF model breaks the lane for longer than a cycle on every step
    if (broken < steps)
      fail($sformatf("lane broken in %0d cycles of a move of %0d taps", broken, steps));
`else
    if (cycles != SETTLE_CYCLES * steps)
      fail($sformatf("%0d taps in %0d cycles, not %0d per tap", steps, cycles, SETTLE_CYCLES));
`endif
    moves++;
    taps_moved += steps;
    move_cycles += cycles;
    broken_cycles += broken;
  endtask

  // Write a code once the last one is reached, a cycle or more after the
  // cell reports it, as the core does, and hold a code equal to the last one.
  task automatic move_to(input logic [6:0] target, input int gap);
    logic [6:0] from;
    repeat (gap) tick();
    from = reached;
    code = target;
    if (target == from) begin
      repeat (SETTLE_CYCLES + 2) begin
        tick();
        if (reached != target) fail($sformatf("reached %0d with code %0d equal to the last", reached, target));
      end
    end else begin
      follow_move(from, target);
    end
  endtask

`ifdef LANE_DELAY_MAP
  localparam int STABLE_CYCLES = 32;
`else
  localparam int STABLE_CYCLES = 0;
`endif

  // Write codes back to back, a fixed number of cycles apart or one to three,
  // and record what the cell reports until it settles at the last. The codes
  // after the first two are random.
  task automatic burst(input string name, input logic [6:0] first, input logic [6:0] second,
                       input int count, input int spacing);
    int cycles = 0;
    int limit;
    string trail;
    logic [6:0] shown;
    int shown_count = 0;
    int stable;

    phase = $sformatf("back to back, %s", name);
    core_order = 1'b0;
    trail = $sformatf("%0d", reached);
    shown = reached;
    code = first;
    for (int index = 1; index <= count; index++) begin
      repeat (spacing == 0 ? 1 + next_random(3) : spacing) begin
        tick();
        cycles++;
        if (reached != shown) begin
          shown = reached;
          shown_count++;
          if (trail.len() < 60) trail = {trail, $sformatf(" %0d", reached)};
        end
      end
      if (index == 1) code = second;
      else if (index < count) code = 7'(next_random(128));
    end

    // The map finishes a step that it began towards an earlier code, so it
    // has settled only once reached has stayed at the code for a whole step.
    limit = cycles + (SETTLE_CYCLES + 16) * 127 * (count + 1) + 64;
    stable = 0;
    while ((reached != code || stable < STABLE_CYCLES) && cycles <= limit) begin
      tick();
      cycles++;
      stable = reached == code ? stable + 1 : 0;
      if (reached != shown) begin
        shown = reached;
        shown_count++;
        if (trail.len() < 60) trail = {trail, $sformatf(" %0d", reached)};
      end
    end
    if (trail.len() >= 60) trail = {trail, " ..."};
    $display("lane_delay: %s: %0d codes, last %0d, reached changed %0d times (%s), settled after %0d cycles",
             name, count, code, shown_count, trail, cycles);
    if (reached != code) fail($sformatf("reached %0d, not the last code %0d", reached, code));

    // Hold the last code, then time a move from it, which fails if the cell
    // reports a code other than the one where it stands.
    core_order = 1'b1;
    repeat (2 * SETTLE_CYCLES + 4) tick();
    if (reached != code) fail($sformatf("reached %0d after holding %0d", reached, code));
    move_to(7'(next_random(128)), 1);
  endtask

  // Reset the cell for a few cycles, settled or in a move, and check that it
  // comes back at the base code without a move.
  task automatic reset_cell(input string name, input logic [6:0] held);
    phase = $sformatf("reset, %s", name);
    rst_n = 1'b0;
    code = held;
    repeat (4) tick();
`ifdef LANE_DELAY_MAP
    if (taps() != BASE_CODE) fail($sformatf("DELAYF at %0d taps in reset", taps()));
`endif
    rst_n = 1'b1;
    if (held == 7'(BASE_CODE)) begin
      repeat (2 * SETTLE_CYCLES + 4) begin
        tick();
        if (reached != 7'(BASE_CODE)) fail($sformatf("reached %0d after the release", reached));
        if (lane_out !== lane_in) fail("lane broken after the release at the base code");
      end
    end else begin
      follow_move(7'(BASE_CODE), held);
    end
  endtask

  logic [6:0] edge_codes[] = '{7'd0, 7'd127, 7'd64, 7'd63, 7'd64, 7'd65, 7'd64, 7'd127, 7'd0, 7'd0,
                               7'd1, 7'd0, 7'd126, 7'd127, 7'd127, 7'd126, 7'd64};
  logic [6:0] target;

  initial begin
    // start from the board reset
    repeat (4) tick();
    rst_n = 1'b1;
    phase = "after the reset";
    repeat (SETTLE_CYCLES + 4) tick();
    if (reached != 7'(BASE_CODE)) fail($sformatf("reached %0d after the reset, not %0d", reached, BASE_CODE));

    // edge codes, single steps and full swings
    phase = "edge codes";
    foreach (edge_codes[index]) move_to(edge_codes[index], 1);
    $display("lane_delay: edge codes done, %0d moves, %0d taps", moves, taps_moved);

    // random codes with the core's spacing and longer
    phase = "random codes";
    for (int index = 0; index < MOVES; index++) begin
      case (next_random(10))
        0, 1:    target = next_random(2) == 0 ? 7'd0 : 7'd127;
        2:       target = 7'(BASE_CODE);
        3, 4:    target = reached == 7'd0 ? 7'd1 : reached == 7'd127 ? 7'd126
                          : next_random(2) == 0 ? reached - 7'd1 : reached + 7'd1;
        5:       target = reached;
        default: target = 7'(next_random(128));
      endcase
      move_to(target, 1 + next_random(4));
    end
    $display("lane_delay: random codes done, %0d moves, %0d taps", moves, taps_moved);

    // back-to-back codes, which the core never gives
    move_to(7'd64, 2);
    burst("a second code one cycle after the first", 7'd0, 7'd127, 2, 1);
    move_to(7'd64, 2);
    burst("reversal in a move", 7'd100, 7'd0, 2, 3 * SETTLE_CYCLES);
    burst("a code every cycle", 7'd30, 7'd31, 40, 1);
    burst("a code every one to three cycles", 7'd90, 7'd10, 40, 0);

    // board reset settled, in a move, and released with a code away from the base
    phase = "before the resets";
    move_to(7'd20, 1);
    reset_cell("settled at 20", 7'(BASE_CODE));
    move_to(7'd127, 1);
    phase = "reset in a move";
    code = 7'd0;
    repeat (3 * SETTLE_CYCLES + 1) tick();
    reset_cell("in a move from 127 to 0", 7'(BASE_CODE));
    reset_cell("released with code 30", 7'd30);
    move_to(7'(BASE_CODE), 1);

    phase = "end";
    repeat (4) tick();
    $display("lane_delay: %0d moves, %0d taps, %0d cycles, settle %0d cycles per tap", moves, taps_moved, cycle, SETTLE_CYCLES);
    $display("lane_delay: lane broken in %0d of the %0d cycles of timed moves", broken_cycles, move_cycles);
    if (errors == 0) $display("lane_delay: PASS");
    else             $display("lane_delay: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
