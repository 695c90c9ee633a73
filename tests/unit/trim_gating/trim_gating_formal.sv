// Lane trim gating, formal check

module trim_gating_formal #(
  parameter int BLOCKS = 128
) (
  input logic              clock,
  input logic              board_rst_n,
  input logic              framer_rst_n,
  input logic              fifo_rst_n,
  input logic              fifo_cleared,
  input logic              core_rst_n,
  input logic              strobe_honoured,
  input logic [7:0]        strobe_count,
  input logic              fifo_valid,
  input logic [143:0]      fifo_data,
  input logic              cfg_valid,
  input logic [1:0]        cfg_mode,
  input logic [13:0][6:0]  cfg_codes,
  input logic [13:0][6:0]  reached
);

  localparam logic [1:0] NORMAL = 2'd0;

  logic [1:0]       applied_mode;
  logic             moves_open;
  logic [1:0]       mode_request;
  logic [1:0]       mode_request_next;
  logic             pairs_settled_next;
  logic             trims_pending_next;
  logic             trims_pending;
  logic             codes_landing;
  logic [13:0][6:0] code;

  framer_lvds #(.BLOCKS(BLOCKS)) framer (
    .clk             (clock),
    .rst_n           (framer_rst_n),
    .strobe_honoured (strobe_honoured),
    .strobe_count    (strobe_count),
    .fifo_rst_n      (fifo_rst_n),
    .fifo_cleared    (fifo_cleared),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_read       (),
    .mode_request       (mode_request),
    .mode_request_next  (mode_request_next),
    .pairs_settled_next (pairs_settled_next),
    .trims_pending_next (trims_pending_next),
    .codes_landing      (codes_landing),
    .applied_mode       (applied_mode),
    .moves_open      (moves_open),
    .lane_data       (),
    .lane_frame      (),
    .ev_miss         (),
    .ev_sent         (),
    .ev_not_normal   ()
  );

  // Both sides on one clock, because the core side reaches the lvds side only
  // through the request synchronizer and the held bus, which are cut. The
  // stage of four cycles in place of eight keeps the traces within the base
  // case. The properties concern the loads that the framer's side applies,
  // and a shorter stage only lets those loads follow each other sooner.
  lane_trim #(.PAIRS(14), .STAGE_CYCLES(4)) trim (
    .core_clk            (clock),
    .core_rst_n          (core_rst_n),
    .cfg_valid           (cfg_valid),
    .cfg_mode            (cfg_mode),
    .cfg_codes           (cfg_codes),
    .status_loaded       (),
    .status_applied_mode (),
    .status_idle         (),
    .status_moved        (),
    .status_cell_codes   (),
    .status_reached      (),
    .lvds_sclk           (clock),
    .lvds_por_n          (board_rst_n),
    .applied_mode        (applied_mode),
    .moves_open          (moves_open),
    .mode_request        (mode_request),
    .mode_request_next   (mode_request_next),
    .pairs_settled_next  (pairs_settled_next),
    .trims_pending_next  (trims_pending_next),
    .codes_landing       (codes_landing),
    .cell_code           (code),
    .cell_reached        (reached)
  );

  // the pending flag that the status reports
  assign trims_pending = trim.trims_pending;

  // Board reset in the first cycle only, every other reset free after it
  logic [1:0] age = 2'd0;

  always_ff @(posedge clock) begin
    if (age != 2'd3) age <= age + 1'b1;
  end

  always_comb begin
    if (age == 2'd0) assume (!board_rst_n && !framer_rst_n && !fifo_rst_n && !core_rst_n);
    else             assume (board_rst_n);
  end

  // keep the last two cycles of codes and reached codes
  logic [13:0][6:0] code_1, code_2, reached_1, reached_2, requested_1, requested_2;
  logic [1:0]       applied_1, request_1;
  logic             opened_1;

  always_ff @(posedge clock) begin
    code_1      <= code;
    code_2      <= code_1;
    reached_1   <= reached;
    reached_2   <= reached_1;
    requested_1 <= trim.requested;
    requested_2 <= requested_1;
    applied_1   <= applied_mode;
    request_1   <= mode_request;
    opened_1    <= framer.u_mode.trims_opened;
  end

  // Model each delay cell by its reported code alone. It starts at the base
  // code, and it changes only while the cell's code differs from it.
  always_comb begin
    if (age == 2'd0) assume (reached == {14{7'd64}});
    for (int pair = 0; pair < 14; pair++) begin
      if (age != 2'd0 && code_1[pair] == reached_1[pair]) assume (reached[pair] == reached_1[pair]);
    end
  end

  // Track the codes owed before a return to normal. A request for normal that
  // reaches the framer while the trims are open owes every pair the code that
  // came with it two cycles earlier. The debt ends once the pair's code has
  // equalled its requested code, since then, so a later code replaces it. An
  // lvds reset drops it too, since the codes are then held.
  logic             trims_opened;
  logic             normal_requested;
  logic [13:0]      owed = '0;
  logic [13:0]      owed_next;

  assign trims_opened     = framer.u_mode.trims_opened;
  assign normal_requested = age == 2'd3 && mode_request == NORMAL && request_1 != NORMAL && trims_opened;

  always_comb begin
    for (int pair = 0; pair < 14; pair++) begin
      owed_next[pair] = (normal_requested ? requested_2[pair] != code_2[pair] && requested_1[pair] != code_1[pair]
                                          : owed[pair])
                        && code[pair] != trim.requested[pair];
    end
  end

  always_ff @(posedge clock or negedge framer_rst_n) begin
    if (!framer_rst_n) owed <= '0;
    else               owed <= owed_next;
  end

  // pairs whose code changed without having rested at the last one
  logic [13:0] unrested;

  always_comb begin
    for (int pair = 0; pair < 14; pair++) begin
      unrested[pair] = code[pair] != code_1[pair]
                       && (reached_1[pair] != code_1[pair] || age >= 2'd2 && reached_2[pair] != code_2[pair]);
    end
  end

  logic normal, normal_before;

  assign normal        = applied_mode == NORMAL;
  assign normal_before = age != 2'd0 && applied_1 == NORMAL;

  // Mark a test mode that the framer applied since the last lvds reset. A
  // return to normal from it waits for every code, while the idle after the
  // reset leaves a code held.
  logic trimmed = 1'b0;

  always_ff @(posedge clock or negedge framer_rst_n) begin
    if (!framer_rst_n)     trimmed <= 1'b0;
    else if (trims_opened) trimmed <= 1'b1;
    else if (normal)       trimmed <= 1'b0;
  end

  // Mark the cycles after an lvds reset in which only normal was requested.
  // A pair may still take a code at the edge that ends the reset, from a
  // decision made before it.
  logic reset_hold   = 1'b0;
  logic reset_hold_1 = 1'b0;

  always_ff @(posedge clock) begin
    if (!framer_rst_n)               reset_hold <= 1'b1;
    else if (mode_request != NORMAL) reset_hold <= 1'b0;
    reset_hold_1 <= reset_hold;
  end

  always_comb begin
    if (normal || normal_before) begin
      code_steady:    assert (code == code_1);
      reached_steady: assert (reached == reached_1);
    end
    if (normal) begin
      normal_settled: assert (reached == code);
    end
    if (normal && !normal_before && age != 2'd0) begin
      normal_not_owed: assert (owed == '0);
    end
    if (normal && !normal_before && age != 2'd0 && trimmed) begin
      normal_not_pending: assert (requested_1 == code_1);
    end
    if (reset_hold_1) begin
      held_after_reset: assert (code == code_1);
    end
    if (framer_rst_n && !trims_opened) begin
      moves_closed: assert (trim.update == '0);
    end
    if (age != 2'd0) begin
      code_at_rest: assert (unrested == '0);
    end
    if (age >= 2'd2 && requested_2 != code_2) begin
      pending_seen: assert (trims_pending);
    end
    if (age >= 2'd2 && (trim.requested != requested_1 || requested_1 != requested_2)) begin
      landing_seen: assert (codes_landing);
    end
    if (owed != '0) begin
      owed_open: assert (trims_opened);
    end
    if (trims_opened) begin
      open_not_normal: assert (!normal);
    end
    if (trimmed && !normal) begin
      trimmed_applied: assert (framer.u_mode.test_applied);
    end
    if (reset_hold) begin
      reset_closed: assert (!trims_opened && !framer.u_mode.test_applied && !trim.moves_allowed);
    end
  end

  // Reach a return to normal after a move, after a debt, after an lvds
  // reset during a move, after the trims opened again for a late code and
  // after an lvds reset that met a held code, and a code held in normal mode,
  // so that no property above holds only for want of a case
  logic moved_before    = 1'b0;
  logic owed_before     = 1'b0;
  logic reset_in_move   = 1'b0;
  logic reopened_before = 1'b0;
  logic reset_on_held   = 1'b0;
  logic entering_normal;

  always_ff @(posedge clock) begin
    if (age != 2'd0 && code != code_1)                   moved_before    <= 1'b1;
    if (owed != '0)                                      owed_before     <= 1'b1;
    if (age != 2'd0 && !framer_rst_n && reached != code) reset_in_move   <= 1'b1;
    if (age != 2'd0 && trims_opened && !opened_1 && request_1 == NORMAL) reopened_before <= 1'b1;
    if (age != 2'd0 && !framer_rst_n && trims_pending)   reset_on_held   <= 1'b1;
  end

  assign entering_normal = normal && !normal_before && age != 2'd0;

  always_comb begin
    return_after_move:   cover (entering_normal && moved_before);
    return_after_debt:   cover (entering_normal && owed_before);
    return_after_reset:  cover (entering_normal && reset_in_move);
    return_after_reopen: cover (entering_normal && reopened_before);
    held_in_normal:      cover (normal && trims_pending);
    held_over_reset:     cover (entering_normal && reset_hold && reset_on_held && trims_pending);
  end

endmodule
