// Output mode control of the LVDS framer

module framer_mode (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       strobe_honoured,
  input  logic       counting,
  input  logic       sending,
  input  logic       next_header,
  input  logic       next_data,
  input  logic       upper_shown,

  input  logic [1:0] mode_request,
  input  logic [1:0] mode_request_next,
  input  logic       pairs_settled_next,
  input  logic       trims_pending_next,
  input  logic       codes_landing,
  output logic [1:0] applied_mode,
  output logic       moves_open
);

  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_IDLE   = 2'd1;

  logic mode_boundary;
  logic quiet;
  logic test_requested;
  logic test_ready;
  logic normal_ready;
  logic close_ready;
  logic reopen_ready;
  logic mode_apply;
  logic trims_opened;
  logic test_applied;

  // apply a new mode at a word boundary with no symbol in flight
  // A symbol is in flight from its strobe until its last word has been
  // loaded, so the word after the last one is the first that a new mode can
  // take. A mode other than normal opens the trims. A return to normal takes
  // two boundaries: the first closes the trims once every pair has settled
  // and no code waits, and a later one applies normal once every pair has
  // settled again and still no code waits. A code that lands after the trims
  // have closed opens them again at the next boundary. No pair can start a
  // move at the edge that applies normal, because the trims are closed by
  // then, and pairs_settled lags a move by less than the two cycles between
  // boundaries. The trims close only with no code landing, because the pairs
  // may still move in the cycle after the close.
  //
  // trims_pending lags a load of the codes by two cycles, and codes_landing
  // covers those two cycles, so a code that lands up to the edge before the
  // apply holds it. A code that lands at the edge that applies normal is held
  // like any code written in normal mode.
  //
  // After an lvds reset the framer sends idle with the trims closed, so the
  // reset itself moves no pair. The pending codes and the second opening
  // count only while a test mode that the framer applied is in place
  // (test_applied), so a request for normal after the reset leaves a held
  // code held and waits only for a pair that was moving at the reset. An idle
  // request opens the trims like any other mode.
  //
  // The symbol state is taken a cycle early, so that only the strobe and the
  // word phase of this cycle reach the decision. Nothing starts a symbol
  // between the two cycles but a strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) quiet <= 1'b0;
    else        quiet <= !strobe_honoured && !counting && !sending && !next_header && !next_data;
  end

  assign mode_boundary = quiet && !strobe_honoured && !upper_shown;

  // take the decision terms a cycle ahead
  // Every term but codes_landing is registered, from the values that the
  // request, the settled reduction and the pending flag take in the next
  // cycle, and from the mode state of this one. The mode state changes only
  // at a boundary, and a boundary is never followed by another, so each term
  // equals its unregistered form at every boundary. codes_landing stays
  // outside the flops, because a code that arrives in this cycle or the one
  // before must defer the return to normal at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_requested <= 1'b0;
      test_ready     <= 1'b0;
      normal_ready   <= 1'b0;
      close_ready    <= 1'b0;
      reopen_ready   <= 1'b0;
    end else begin
      test_requested <= mode_request_next != MODE_NORMAL;
      test_ready     <= mode_request_next != applied_mode || !trims_opened;
      normal_ready   <= applied_mode != MODE_NORMAL && !trims_opened && pairs_settled_next
                        && !(test_applied && trims_pending_next);
      close_ready    <= applied_mode != MODE_NORMAL && trims_opened && pairs_settled_next && !trims_pending_next;
      reopen_ready   <= applied_mode != MODE_NORMAL && !trims_opened && test_applied && trims_pending_next;
    end
  end

  assign mode_apply = mode_boundary && (test_requested ? test_ready
                                                       : normal_ready && !(test_applied && codes_landing));

  // At a boundary the trims open for any test mode, close for normal once no
  // code waits, and open again for a code that waits after they closed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_mode <= MODE_IDLE;
      trims_opened <= 1'b0;
      test_applied <= 1'b0;
    end else begin
      if (mode_apply) begin
        applied_mode <= mode_request;
        test_applied <= mode_request != MODE_NORMAL;
      end
      if (mode_boundary)
        trims_opened <= test_requested || (trims_opened ? !close_ready || codes_landing : reopen_ready);
    end
  end

  // let the pairs move two cycles after the trims open
  // The last word of a symbol is still in the pattern stage and the output
  // cells when the next word boundary applies a mode, so the moves wait until
  // it has left the pins.
  //
  // lane_trim takes moves_open through a flop that the lvds reset does not
  // clear. That reset clears this gate between two edges, and the flop keeps
  // it away from the code flops. The gate is taken from flops alone to keep
  // the strobe off that path, so the moves stop a cycle after the edge that
  // closes the trims. No pair can take a code in that cycle, because the
  // trims close only with no code pending and none landing.
  logic opened_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) opened_before <= 1'b0;
    else        opened_before <= trims_opened;
  end

  assign moves_open = trims_opened && opened_before;

endmodule
