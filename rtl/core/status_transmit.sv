// RGMII status transmitter

module status_transmit
  import dlrx_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                strobe_taken,
  input  logic [7:0]          taken_count,
  input  logic [8:0]          ctx_symbol,
  input  logic [3:0]          ev_section,
  input  logic [3:0][2:0]     ev_outcome,
  input  logic [47:0]         cfg_unit_address,

  input  logic                tx_clk,
  input  logic                tx_rst_n,
  output logic [3:0][3:0]     tx_data_rise,
  output logic [3:0][3:0]     tx_data_fall,
  output logic [3:0]          tx_enable
);

  localparam int          OUTCOMES     = 5;
  localparam int          IDLE_BYTES   = 12;
  localparam logic [6:0]  LAST_BYTE    = 7'd71;
  localparam int          STAGE_CYCLES = 8;

  typedef struct packed {
    logic [47:0]                              unit_address;
    logic [7:0]                               status_sequence;
    logic [8:0]                               symbol;
    logic [7:0]                               strobe_count;
    logic [NUM_PORTS-1:0][OUTCOMES-1:0][15:0] counts;
  } snapshot_t;

  logic [NUM_PORTS-1:0][OUTCOMES-1:0]       outcome_event;
  logic [NUM_PORTS-1:0][OUTCOMES-1:0][15:0] window_count;
  logic [7:0]  status_sequence;
  logic        request;
  logic        acknowledge_at_core;
  logic        hand_over;
  snapshot_t   held;
  logic        core_up;

  logic        request_at_tx;
  logic        acknowledge;
  logic        take;
  logic        transmit_busy;
  logic        core_up_at_tx;
  logic        staged;
  logic [$clog2(STAGE_CYCLES)-1:0] staged_age;
  logic        stage_apply;
  snapshot_t   snapshot;
  logic        pending;
  logic        sending;
  logic [6:0]  position;
  logic [3:0]  idle_count;

  // decode outcomes, whose codes follow the field order of the frame
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < OUTCOMES; k++) outcome_event[p][k] = ev_section[p] && ev_outcome[p] == 3'(k);
    end
  end

  // count outcomes between strobes
  // An event in the cycle of the strobe opens the next window.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_count <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int k = 0; k < OUTCOMES; k++) begin
          if (strobe_taken) window_count[p][k] <= 16'(outcome_event[p][k]);
          else if (outcome_event[p][k] && window_count[p][k] != 16'hFFFF) window_count[p][k] <= window_count[p][k] + 1'b1;
        end
      end
    end
  end

  // hand the snapshot over, four-phase
  assign hand_over = strobe_taken && !request && !acknowledge_at_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request         <= 1'b0;
      status_sequence <= '0;
    end else begin
      if (strobe_taken) status_sequence <= status_sequence + 1'b1;
      if (hand_over) request <= 1'b1;
      else if (acknowledge_at_core) request <= 1'b0;
    end
  end

  // The held snapshot has no reset, so that a core reset never changes it
  // while the transmit side may be taking it.
  always_ff @(posedge core_clk) begin
    if (hand_over) begin
      held.unit_address    <= cfg_unit_address;
      held.status_sequence <= status_sequence;
      held.symbol          <= ctx_symbol;
      held.strobe_count    <= taken_count;
      held.counts          <= window_count;
    end
  end

  // The handshake flags run outside both resets, so each side takes the
  // current value of the other when it leaves reset and a reset on either side
  // never makes a request. A new request waits while a snapshot is staged or a
  // frame is being sent. In a tx reset it is acknowledged at once and the
  // snapshot is lost.
  dlrx_sync u_request_sync (
    .clk(tx_clk), .rst_n(1'b1), .d(request), .q(request_at_tx)
  );

  assign transmit_busy = staged || sending || pending;
  assign take          = request_at_tx && !acknowledge && !transmit_busy;

  always_ff @(posedge tx_clk) begin
    if (!request_at_tx || !transmit_busy) acknowledge <= request_at_tx;
  end

  dlrx_sync u_acknowledge_sync (
    .clk(core_clk), .rst_n(1'b1), .d(acknowledge), .q(acknowledge_at_core)
  );

  // mark the core out of reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_up <= 1'b0;
    else             core_up <= 1'b1;
  end

  // The core state crosses outside the tx reset too, so that a snapshot taken
  // in the first cycle after a tx reset is checked against the core at once.
  dlrx_sync u_core_state_sync (
    .clk(tx_clk), .rst_n(1'b1), .d(core_up), .q(core_up_at_tx)
  );

  // A core reset clears the sources of the held snapshot one by one, so a
  // snapshot taken as it asserts can mix loaded and cleared fields. Each one
  // therefore waits in a stage for eight tx cycles (64 ns), which starts at
  // least two cycles after the load, and is dropped if the core reset shows.
  // The reset can reach core_up a core cycle (20 ns) after the first source,
  // and core_up_at_tx falls up to three cycles later, one of them for
  // metastability, so the stage covers reset routes up to 48 ns apart.
  assign stage_apply = staged && core_up_at_tx && staged_age == ($clog2(STAGE_CYCLES))'(STAGE_CYCLES - 1);

  // take the snapshot, stage it and pace the frames
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      snapshot   <= '0;
      staged     <= 1'b0;
      staged_age <= '0;
      pending    <= 1'b0;
      sending    <= 1'b0;
      position   <= '0;
      idle_count <= '0;
    end else begin
      if (take) begin
        snapshot   <= held;
        staged     <= 1'b1;
        staged_age <= '0;
      end else if (staged && (!core_up_at_tx || stage_apply)) begin
        staged <= 1'b0;
      end else if (staged) begin
        staged_age <= staged_age + 1'b1;
      end

      if (stage_apply) pending <= 1'b1;

      if (!sending) begin
        position <= '0;
        if (pending && 32'(idle_count) >= IDLE_BYTES - 1) begin
          sending <= 1'b1;
          pending <= 1'b0;
        end else if (32'(idle_count) < IDLE_BYTES - 1) begin
          idle_count <= idle_count + 1'b1;
        end
      end else begin
        position <= position + 1'b1;
        if (position == LAST_BYTE) begin
          sending    <= 1'b0;
          idle_count <= '0;
        end
      end
    end
  end

  // frame builders
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    status_frame #(.PORT(p)) u_frame (
      .clk             (tx_clk),
      .rst_n           (tx_rst_n),
      .sending         (sending),
      .position        (position),
      .unit_address    (snapshot.unit_address),
      .status_sequence (snapshot.status_sequence),
      .symbol          (snapshot.symbol),
      .strobe_count    (snapshot.strobe_count),
      .counts          (snapshot.counts[p]),
      .tx_data_rise    (tx_data_rise[p]),
      .tx_data_fall    (tx_data_fall[p]),
      .tx_enable       (tx_enable[p])
    );
  end

endmodule
