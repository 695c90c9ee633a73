// Delay cell contract, formal check

module cell_contract_formal (
  input logic       clock,
  input logic       rst_n,
  input logic       lane_in,
  input logic [6:0] code
);

  logic [6:0] reached;

  dlrx_lane_delay delay (
    .clk      (clock),
    .rst_n    (rst_n),
    .code     (code),
    .reached  (reached),
    .lane_in  (lane_in),
    .lane_out ()
  );

  // Board reset in the first cycle only, with the base code
  logic [1:0] age = 2'd0;

  always_ff @(posedge clock) begin
    if (age != 2'd3) age <= age + 1'b1;
  end

  always_comb begin
    if (age == 2'd0) assume (!rst_n && code == 7'd64);
    else             assume (rst_n);
  end

  logic [6:0] code_1, code_2, reached_1, reached_2;

  always_ff @(posedge clock) begin
    code_1    <= code;
    code_2    <= code_1;
    reached_1 <= reached;
    reached_2 <= reached_1;
  end

  // Change the code only as lane_trim does, after the cell has reported the
  // last one for two cycles
  always_comb begin
    if (age != 2'd0 && code != code_1) assume (reached_1 == code_1 && (age < 2'd2 || reached_2 == code_2));
  end

  // The reported code is the base code in reset and then changes only while
  // it differs from the code. The reset value is checked a cycle later, where
  // a counterexample names its step.
  always_comb begin
    if (age == 2'd1) begin
      cell_base: assert (reached_1 == 7'd64);
    end
    if (age != 2'd0 && code_1 == reached_1) begin
      cell_steady: assert (reached == reached_1);
    end
  end

`ifdef FPGA_MAP
  // Tie the map's sequencer to the code it steps towards, so that induction
  // starts only from states in which a step under way has a code to reach.
  // Steps 3 to 5 are DIRECTING, PULSING and SETTLING.
  always_comb begin
    if (age != 2'd0) begin
      map_code_held: assert (delay.code_held == code_1);
    end
    if (age >= 2'd2) begin
      map_compare: assert (delay.step_up == (code_2 > reached_1) && delay.step_down == (code_2 < reached_1));
    end
    if (delay.step >= 3'd3 && delay.step <= 3'd5) begin
      map_stepping: assert (code != reached && delay.direction == (code < reached));
    end
  end
`endif

endmodule
