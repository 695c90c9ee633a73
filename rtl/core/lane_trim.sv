// Lane trim and output mode control

module lane_trim #(
  parameter int PAIRS        = 14,
  parameter int BASE_CODE    = 64,
  parameter int STAGE_CYCLES = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_valid,
  input  logic [1:0]             cfg_mode,
  input  logic [PAIRS-1:0][6:0]  cfg_codes,
  output logic                   status_loaded,
  output logic [1:0]             status_applied_mode,
  output logic                   status_idle,
  output logic                   status_moved,
  output logic [PAIRS-1:0][6:0]  status_cell_codes,
  output logic [PAIRS-1:0][6:0]  status_reached,

  input  logic                   lvds_sclk,
  input  logic                   lvds_por_n,
  input  logic [1:0]             applied_mode,
  input  logic                   moves_open,
  output logic [1:0]             mode_request,
  output logic [1:0]             mode_request_next,
  output logic                   pairs_settled_next,
  output logic                   trims_pending_next,
  output logic                   codes_landing,
  output logic [PAIRS-1:0][6:0]  cell_code,
  input  logic [PAIRS-1:0][6:0]  cell_reached
);

  localparam int CONTROL_BITS = 3 + 7 * PAIRS;
  localparam int STATUS_BITS  = 4 + 14 * PAIRS;

  // mode and codes into lvds_sclk
  // The core side holds the bus while a request is open and reloads it when
  // the acknowledge returns. The lvds side runs from the board reset alone, so
  // that neither an lvds nor a core reset changes what the cells are given.
  // After a core reset the bus is marked invalid until the registers have
  // taken the cells' codes, and the lvds side then only acknowledges.
  logic                    control_request, control_request_at_lvds;
  logic                    control_acknowledge, control_acknowledge_at_core;
  logic [CONTROL_BITS-1:0] control_held;
  logic                    control_valid;
  logic [1:0]              control_mode;
  logic [PAIRS-1:0][6:0]   control_codes;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_request <= 1'b0;
      control_held    <= '0;
    end else if (control_acknowledge_at_core == control_request) begin
      control_request <= ~control_request;
      control_held    <= {cfg_valid, cfg_mode, cfg_codes};
    end
  end

  dlrx_sync u_control_acknowledge_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(control_acknowledge), .q(control_acknowledge_at_core)
  );

  dlrx_sync u_control_request_sync (
    .clk(lvds_sclk), .rst_n(lvds_por_n), .d(control_request), .q(control_request_at_lvds)
  );

  assign {control_valid, control_mode, control_codes} = control_held;

  // requested mode and codes in lvds_sclk
  // A core reset clears the held bus between two lvds edges, so a load may
  // take some bits cleared and others not. Each load therefore waits in a
  // stage for eight cycles and is dropped if the core reset shows in that
  // time. Each flop takes the reset through its own route, so it may reach
  // core_running well after the held bus, and its state then takes up to three
  // cycles through the synchronizer. Eight cycles cover routes that differ by
  // up to a core cycle. The acknowledge waits for the stage, so that
  // loads never overlap. The mode reaches the framer two cycles after the
  // codes, when the pending flags already count the codes that came with it.
  // Every applied load raises codes_landing for the two cycles until
  // trims_pending shows any code that it changed, so that the framer never
  // applies normal past a code that it cannot yet see. The flag leaves out a
  // compare of the codes, because a wide compare ahead of the framer's mode
  // decision missed lvds_sclk.
  logic [PAIRS-1:0][6:0] requested, staged_codes;
  logic [1:0]            mode_received, mode_delayed, staged_mode;
  logic                  control_open, control_load, control_apply;
  logic                  core_up_at_lvds;
  logic                  staged;
  logic [$clog2(STAGE_CYCLES)-1:0] staged_age;
  logic                  landed;
  logic                  landed_before;

  logic core_running;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_running <= 1'b0;
    else             core_running <= 1'b1;
  end

  dlrx_sync u_core_state_sync (
    .clk(lvds_sclk), .rst_n(lvds_por_n), .d(core_running), .q(core_up_at_lvds)
  );

  assign control_open  = control_request_at_lvds != control_acknowledge;
  assign control_load  = control_open && !staged && control_valid;
  assign control_apply = staged && core_up_at_lvds && staged_age == ($clog2(STAGE_CYCLES))'(STAGE_CYCLES - 1);

  always_ff @(posedge lvds_sclk or negedge lvds_por_n) begin
    if (!lvds_por_n) begin
      control_acknowledge <= 1'b0;
      staged              <= 1'b0;
      staged_age          <= '0;
      staged_mode         <= '0;
      staged_codes        <= {PAIRS{7'(BASE_CODE)}};
      mode_received       <= '0;
      mode_delayed        <= '0;
      mode_request        <= '0;
      requested           <= {PAIRS{7'(BASE_CODE)}};
      landed              <= 1'b0;
      landed_before       <= 1'b0;
    end else begin
      // stage each load, and drop it when the core reset shows
      if (control_load) begin
        staged       <= 1'b1;
        staged_age   <= '0;
        staged_mode  <= control_mode;
        staged_codes <= control_codes;
      end else if (staged && (!core_up_at_lvds || control_apply)) begin
        staged <= 1'b0;
      end else if (staged) begin
        staged_age <= staged_age + 1'b1;
      end

      // acknowledge an invalid bus at once, and a load when its stage ends
      if (control_open && !staged && !control_valid) control_acknowledge <= control_request_at_lvds;
      if (staged && (!core_up_at_lvds || control_apply)) control_acknowledge <= control_request_at_lvds;

      if (control_apply) begin
        mode_received <= staged_mode;
        requested     <= staged_codes;
      end
      mode_delayed  <= mode_received;
      mode_request  <= mode_delayed;
      landed        <= control_apply;
      landed_before <= landed;
    end
  end

  assign codes_landing     = landed || landed_before;
  assign mode_request_next = mode_delayed;

  // move the cells only while the framer has opened the trims
  // The framer opens them when it applies a mode other than normal. A pair
  // takes a new code only once it has settled at its last one, so a cell
  // never sees its code change during a move. The flags are registered and
  // lag the cells: settled falls at the edge that gives a pair a new code and
  // rises a cycle after the pair reports it, and pending follows the codes a
  // cycle late. A stale pending flag cannot move a pair twice, because settled
  // is already low then. The moved flag follows settled a cycle after the
  // update, because the wide OR of the updates missed lvds_sclk.
  //
  // The lvds reset clears moves_open at any time between two edges, while
  // lvds_sclk still runs and these flops are out of that reset. moves_open
  // therefore reaches the update only through moves_allowed, so that every
  // code flop sees the same decision.
  localparam int GROUP_PAIRS = 4;
  localparam int GROUPS      = (PAIRS + GROUP_PAIRS - 1) / GROUP_PAIRS;

  logic [PAIRS-1:0][6:0] cell_code_next;
  logic [PAIRS-1:0]      settled, settled_next;
  logic [PAIRS-1:0]      pending, pending_next;
  logic [GROUPS-1:0]     settled_groups, settled_groups_next;
  logic [GROUPS-1:0]     pending_groups, pending_groups_next;
  logic [PAIRS-1:0]      update;
  logic                  moves_allowed;
  logic                  moved;
  logic                  pairs_settled;
  logic                  trims_pending;

  // reduce the flags in groups of four pairs
  // Each group flop loads from the next values of its pairs' flags, so it
  // always equals their AND or OR. The framer's decision then reduces four
  // flops, where a reduction of fourteen flags put it six LUT levels behind
  // the pending flags and missed lvds_sclk.
  always_comb begin
    settled_groups_next = '1;
    pending_groups_next = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      update[pair]         = moves_allowed && settled[pair] && pending[pair];
      cell_code_next[pair] = update[pair] ? requested[pair] : cell_code[pair];
      settled_next[pair]   = !update[pair] && cell_reached[pair] == cell_code[pair];
      pending_next[pair]   = requested[pair] != cell_code[pair];
      settled_groups_next[pair / GROUP_PAIRS] &= settled_next[pair];
      pending_groups_next[pair / GROUP_PAIRS] |= pending_next[pair];
    end
  end

  // The framer registers its decision from the next values of both flags.
  assign pairs_settled_next = &settled_groups;
  assign trims_pending_next = |pending_groups;

  always_ff @(posedge lvds_sclk or negedge lvds_por_n) begin
    if (!lvds_por_n) begin
      cell_code      <= {PAIRS{7'(BASE_CODE)}};
      settled        <= '1;
      pending        <= '0;
      settled_groups <= '1;
      pending_groups <= '0;
      pairs_settled  <= 1'b1;
      trims_pending  <= 1'b0;
      moves_allowed  <= 1'b0;
      moved          <= 1'b0;
    end else begin
      moves_allowed  <= moves_open;
      cell_code      <= cell_code_next;
      settled        <= settled_next;
      pending        <= pending_next;
      settled_groups <= settled_groups_next;
      pending_groups <= pending_groups_next;
      pairs_settled  <= pairs_settled_next;
      trims_pending  <= trims_pending_next;
      if (!pairs_settled_next) moved <= 1'b1;
    end
  end

  // status back into core_clk
  logic                   status_request, status_request_at_core;
  logic                   status_acknowledge, status_acknowledge_at_lvds;
  logic [STATUS_BITS-1:0] status_held;
  logic [1:0]             snapshots;

  always_ff @(posedge lvds_sclk or negedge lvds_por_n) begin
    if (!lvds_por_n) begin
      status_request <= 1'b0;
      status_held    <= '0;
    end else if (status_acknowledge_at_lvds == status_request) begin
      status_request <= ~status_request;
      status_held    <= {applied_mode, pairs_settled && !trims_pending, moved, cell_code, cell_reached};
    end
  end

  dlrx_sync u_status_request_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(status_request), .q(status_request_at_core)
  );

  dlrx_sync u_status_acknowledge_sync (
    .clk(lvds_sclk), .rst_n(lvds_por_n), .d(status_acknowledge), .q(status_acknowledge_at_lvds)
  );

  // The first snapshot after a core reset may have been taken before it, so
  // the registers load from the second.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_acknowledge  <= 1'b0;
      snapshots           <= '0;
      status_loaded       <= 1'b0;
      status_applied_mode <= '0;
      status_idle         <= 1'b0;
      status_moved        <= 1'b0;
      status_cell_codes   <= '0;
      status_reached      <= '0;
    end else if (status_request_at_core != status_acknowledge) begin
      status_acknowledge <= status_request_at_core;
      if (snapshots != 2'd2) snapshots <= snapshots + 1'b1;
      status_loaded <= snapshots != 2'd0;
      {status_applied_mode, status_idle, status_moved, status_cell_codes, status_reached} <= status_held;
    end
  end

`ifndef SYNTHESIS
  logic check_enable;

  always_ff @(posedge lvds_sclk or negedge lvds_por_n) begin
    if (!lvds_por_n) check_enable <= 1'b0;
    else             check_enable <= 1'b1;
  end

  // no pair moves while the framer sends normal output
  always @(posedge lvds_sclk) begin
    if (check_enable && applied_mode == 2'd0) begin
      assert (update == '0)
        else $error("lane trim: a trim code changes while the applied mode is normal");
      assert (cell_reached == cell_code)
        else $error("lane trim: a pair is moving while the applied mode is normal");
    end
  end
`endif

endmodule
