// SDRAM controller

module sdram_controller #(
  parameter int    INIT_CYCLES      = 20000,
  parameter string READ_EDGE        = "rise",
  parameter int    REFRESH_INTERVAL = 700,
  parameter int    READ_BATCH       = 8,
  parameter int    WRITE_BATCH      = 32
) (
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  output logic        mem_ready,

  // capture writes
  input  logic        wr_request,
  input  logic [19:0] wr_burst,
  input  logic [3:0]  wr_count,
  output logic        wr_accept,
  output logic        wr_pull,
  input  logic [31:0] wr_data,

  // trace reads
  input  logic        rd_request,
  input  logic [19:0] rd_burst,
  input  logic [7:0]  rd_mask,
  output logic        rd_accept,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  // pins, each through one I/O register in the top level
  output logic        sdram_cke,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in_rise,
  input  logic [31:0] sdram_dq_in_fall
);

  // Cycles from a READ decision to its first word in rd_data: the command
  // stage, the output register, the I/O register, CAS latency 3, the rising
  // edge after the data window, the input register and the fabric register.
  // The falling edge half a cycle into the window saves one.
  localparam int READ_LATENCY = READ_EDGE == "fall" ? 8 : 9;
  localparam int TOKEN_LENGTH = READ_LATENCY + 6;

  localparam int INIT_BITS    = $clog2(INIT_CYCLES + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_INTERVAL + 1);

  // commands as {RAS#, CAS#, WE#}
  localparam logic [2:0] COMMAND_NOP       = 3'b111;
  localparam logic [2:0] COMMAND_ACTIVE    = 3'b011;
  localparam logic [2:0] COMMAND_READ      = 3'b101;
  localparam logic [2:0] COMMAND_WRITE     = 3'b100;
  localparam logic [2:0] COMMAND_PRECHARGE = 3'b010;
  localparam logic [2:0] COMMAND_REFRESH   = 3'b001;
  localparam logic [2:0] COMMAND_MODE      = 3'b000;

  // burst length 8, sequential, CAS latency 3, programmed write bursts
  localparam logic [11:0] MODE_VALUE = 12'h033;

  // Timer loads, two less than the spacing in cycles, because a timer is
  // loaded from the command stage one cycle after the decision. No command
  // is decided in that cycle, so every spacing of 2 holds without a timer
  // (tRP, tRCD, tRRD, tMRD).
  localparam logic [3:0] WAIT_RAS        = 4'd3;   // ACTIVE to PRECHARGE, tRAS 5
  localparam logic [3:0] WAIT_RC         = 4'd5;   // ACTIVE to ACTIVE, tRC 7
  localparam logic [3:0] WAIT_RFC        = 4'd5;   // REFRESH to any, tRFC 7
  localparam logic [3:0] WAIT_BURST      = 4'd6;   // burst of eight on the bus
  localparam logic [3:0] WAIT_WRITE_PRE  = 4'd7;   // last data in plus tWR 2
  localparam logic [3:0] WAIT_READ_PRE   = 4'd6;   // no cut of the read burst
  localparam logic [3:0] WAIT_TURNAROUND = 4'd11;  // READ to WRITE, bus released a cycle early

  typedef enum logic [2:0] {
    CONTROL_POWER_UP,
    CONTROL_INIT_PRECHARGE,
    CONTROL_INIT_REFRESH,
    CONTROL_INIT_MODE,
    CONTROL_IDLE,
    CONTROL_BURST,
    CONTROL_REFRESH_PRECHARGE,
    CONTROL_REFRESH
  } control_state_t;

  function automatic logic [3:0] later(input logic [3:0] running, input logic [3:0] load);
    return running > load ? running : load;
  endfunction

  control_state_t         state;
  logic [INIT_BITS-1:0]   init_count;
  logic [3:0]             init_refreshes;
  logic [REFRESH_BITS-1:0] refresh_timer;
  logic                   refresh_due;

  // bank state and timers
  logic [3:0]             bank_open;
  logic [3:0][11:0]       bank_row;
  logic [3:0][3:0]        precharge_wait;
  logic [3:0][3:0]        activate_wait;
  logic [3:0]             read_wait;
  logic [3:0]             write_wait;
  logic [3:0]             sequence_wait;
  logic [3:0][3:0]        precharge_base;
  logic [3:0][3:0]        activate_base;

  // burst in work
  logic                   burst_write;
  logic [1:0]             burst_bank;
  logic [11:0]            burst_row;
  logic [5:0]             burst_column;
  logic [3:0]             burst_count;
  logic                   last_read;
  logic [5:0]             run_length;
  logic                   choose_read;
  logic                   choose_write;
  logic                   row_hit;

  // Ready flags, each a register that holds what its comment says in every
  // cycle. They are computed a cycle ahead from the next values of the bank
  // state, the timers and the burst, so that the decision starts from flip-
  // flops instead of a bank-indexed compare.
  logic                   hit_ready;        // row_hit
  logic                   open_ready;       // bank_open[burst_bank]
  logic                   precharge_ready;  // precharge_wait[burst_bank] == 0
  logic                   activate_ready;   // activate_wait[burst_bank] == 0
  logic                   all_ready;        // precharge_wait == 0
  logic                   read_ready;       // read_wait == 0
  logic                   write_ready;      // write_wait == 0
  logic                   sequence_ready;   // sequence_wait == 0
  logic                   take;
  logic [1:0]             take_bank;
  logic [11:0]            take_row;
  logic [3:0]             stage_loads_precharge;
  logic [3:0]             stage_loads_activate;
  logic [3:0]             precharge_zero_next;
  logic [3:0]             activate_zero_next;
  logic [3:0]             open_next;
  logic                   read_hit;
  logic                   write_hit;
  logic                   keep_hit;
  logic [1:0]             read_bank;
  logic [1:0]             write_bank;

  // decision of this cycle
  logic [2:0]             command;
  logic [1:0]             command_bank;
  logic [11:0]            command_address;
  logic                   precharge_all;
  logic                   command_allowed;
  control_state_t         state_next;

  // command stage in front of the output registers
  logic [2:0]             stage_command;
  logic [1:0]             stage_bank;
  logic [11:0]            stage_address;
  logic                   stage_all;

  // write data
  logic [2:0]             pull_left;
  logic [7:0]             pull_mask;

  // read data
  logic [TOKEN_LENGTH-1:0] read_token;

  assign refresh_due     = refresh_timer >= REFRESH_BITS'(REFRESH_INTERVAL);
  assign row_hit         = bank_open[burst_bank] && bank_row[burst_bank] == burst_row;
  assign command_allowed = stage_command == COMMAND_NOP;
  assign take            = state == CONTROL_IDLE && !refresh_due && (choose_read || choose_write);
  assign read_bank       = rd_burst[7:6];
  assign write_bank      = wr_burst[7:6];
  assign take_bank       = choose_read ? read_bank : write_bank;
  assign take_row        = choose_read ? rd_burst[19:8] : wr_burst[19:8];

  // Keep a direction for its batch while the other side waits
  always_comb begin
    choose_read  = 1'b0;
    choose_write = 1'b0;
    if (rd_request && wr_request) begin
      if (last_read) choose_read = run_length < 6'(READ_BATCH);
      else           choose_read = run_length >= 6'(WRITE_BATCH);
      choose_write = !choose_read;
    end else begin
      choose_read  = rd_request;
      choose_write = wr_request;
    end
  end

  // Decide one command
  always_comb begin
    state_next      = state;
    command         = COMMAND_NOP;
    command_bank    = burst_bank;
    command_address = '0;
    precharge_all   = 1'b0;

    case (state)
      CONTROL_POWER_UP: begin
        if (init_count == '0) state_next = CONTROL_INIT_PRECHARGE;
      end

      CONTROL_INIT_PRECHARGE, CONTROL_REFRESH_PRECHARGE: begin
        if (command_allowed && all_ready) begin
          command         = COMMAND_PRECHARGE;
          command_address = 12'h400;
          precharge_all   = 1'b1;
          state_next      = state == CONTROL_INIT_PRECHARGE ? CONTROL_INIT_REFRESH : CONTROL_REFRESH;
        end
      end

      CONTROL_INIT_REFRESH: begin
        if (command_allowed && sequence_ready) begin
          command = COMMAND_REFRESH;
          if (init_refreshes == 4'd7) state_next = CONTROL_INIT_MODE;
        end
      end

      CONTROL_INIT_MODE: begin
        if (command_allowed && sequence_ready) begin
          command         = COMMAND_MODE;
          command_bank    = 2'd0;
          command_address = MODE_VALUE;
          state_next      = CONTROL_IDLE;
        end
      end

      // Refresh wins over a new burst, so it waits at most one burst
      CONTROL_IDLE: begin
        if (refresh_due) state_next = CONTROL_REFRESH_PRECHARGE;
        else if (choose_read || choose_write) state_next = CONTROL_BURST;
      end

      CONTROL_BURST: begin
        if (!command_allowed) begin
          command = COMMAND_NOP;
        end else if (hit_ready) begin
          if (burst_write ? write_ready : read_ready) begin
            command         = burst_write ? COMMAND_WRITE : COMMAND_READ;
            command_address = {3'b000, burst_column, 3'b000};
            state_next      = CONTROL_IDLE;
          end
        end else if (open_ready) begin
          if (precharge_ready) command = COMMAND_PRECHARGE;
        end else if (activate_ready) begin
          command         = COMMAND_ACTIVE;
          command_address = burst_row;
        end
      end

      CONTROL_REFRESH: begin
        if (command_allowed && sequence_ready) begin
          command    = COMMAND_REFRESH;
          state_next = CONTROL_IDLE;
        end
      end

      default: state_next = CONTROL_IDLE;
    endcase
  end

  // count every timer down
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      precharge_base[b] = precharge_wait[b] - 4'(precharge_wait[b] != '0);
      activate_base[b]  = activate_wait[b] - 4'(activate_wait[b] != '0);
    end
  end

  // Sequence, banks and timers
  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      state             <= CONTROL_POWER_UP;
      init_count        <= INIT_BITS'(INIT_CYCLES);
      init_refreshes    <= '0;
      refresh_timer     <= '0;
      mem_ready         <= 1'b0;
      bank_open         <= '0;
      bank_row          <= '0;
      precharge_wait    <= '0;
      activate_wait     <= '0;
      read_wait         <= '0;
      write_wait        <= '0;
      sequence_wait     <= '0;
      burst_write       <= 1'b0;
      burst_bank        <= '0;
      burst_row         <= '0;
      burst_column      <= '0;
      burst_count       <= '0;
      last_read         <= 1'b0;
      run_length        <= '0;
      wr_accept         <= 1'b0;
      rd_accept         <= 1'b0;
    end else begin
      state <= state_next;
      if (init_count != '0) init_count <= init_count - 1'b1;

      // Count the refresh spacing from the decision, so that the idle state
      // after a REFRESH never sees it due again
      if (command == COMMAND_REFRESH) refresh_timer <= '0;
      else if (!refresh_due)          refresh_timer <= refresh_timer + 1'b1;
      if (stage_command == COMMAND_REFRESH) init_refreshes <= init_refreshes + 1'b1;
      if (stage_command == COMMAND_MODE)    mem_ready <= 1'b1;

      // take a burst
      wr_accept <= 1'b0;
      rd_accept <= 1'b0;
      if (take) begin
        burst_write  <= !choose_read;
        burst_bank   <= take_bank;
        burst_row    <= take_row;
        burst_column <= choose_read ? rd_burst[5:0] : wr_burst[5:0];
        burst_count  <= choose_read ? 4'd8 : wr_count;
        rd_accept    <= choose_read;
        wr_accept    <= !choose_read;
        last_read    <= choose_read;
        if (choose_read != last_read)  run_length <= 6'd1;
        else if (run_length != 6'h3F) run_length <= run_length + 1'b1;
      end

      // banks and timers, from the command stage
      for (int b = 0; b < 4; b++) begin
        logic this_bank;
        this_bank = stage_bank == 2'(b);
        precharge_wait[b] <= precharge_base[b];
        activate_wait[b]  <= activate_base[b];
        case (stage_command)
          COMMAND_ACTIVE: if (this_bank) begin
            precharge_wait[b] <= later(precharge_base[b], WAIT_RAS);
            activate_wait[b]  <= later(activate_base[b], WAIT_RC);
            bank_open[b]      <= 1'b1;
            bank_row[b]       <= stage_address;
          end
          COMMAND_PRECHARGE: if (this_bank || stage_all) bank_open[b] <= 1'b0;
          COMMAND_WRITE: if (this_bank) precharge_wait[b] <= later(precharge_base[b], WAIT_WRITE_PRE);
          COMMAND_READ:  if (this_bank) precharge_wait[b] <= later(precharge_base[b], WAIT_READ_PRE);
          COMMAND_REFRESH: activate_wait[b] <= later(activate_base[b], WAIT_RFC);
          default: ;
        endcase
      end

      case (stage_command)
        COMMAND_READ: begin
          read_wait  <= WAIT_BURST;
          write_wait <= WAIT_TURNAROUND;
        end
        COMMAND_WRITE: begin
          read_wait  <= WAIT_BURST;
          write_wait <= WAIT_BURST;
        end
        default: begin
          read_wait  <= read_wait - 4'(read_wait != '0);
          write_wait <= write_wait - 4'(write_wait != '0);
        end
      endcase

      if (stage_command == COMMAND_REFRESH) sequence_wait <= WAIT_RFC;
      else                                  sequence_wait <= sequence_wait - 4'(sequence_wait != '0);
    end
  end

  // Next values of the ready flags. A timer reaches zero in the next cycle
  // when it is at one or zero now and the command stage loads nothing into
  // it, since every load is above zero. Only an ACTIVE or a PRECHARGE at the
  // command stage changes the open rows, and neither is ever at the command
  // stage while a burst is taken (both keep the burst state), so a taken
  // burst is compared with the rows as they are.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic this_bank;
      this_bank = stage_bank == 2'(b);
      stage_loads_precharge[b] = this_bank && (stage_command == COMMAND_ACTIVE
                                               || stage_command == COMMAND_WRITE
                                               || stage_command == COMMAND_READ);
      stage_loads_activate[b]  = this_bank && stage_command == COMMAND_ACTIVE
                                 || stage_command == COMMAND_REFRESH;
      precharge_zero_next[b]   = precharge_wait[b] <= 4'd1 && !stage_loads_precharge[b];
      activate_zero_next[b]    = activate_wait[b] <= 4'd1 && !stage_loads_activate[b];
      if (stage_command == COMMAND_ACTIVE && this_bank)
        open_next[b] = 1'b1;
      else if (stage_command == COMMAND_PRECHARGE && (this_bank || stage_all))
        open_next[b] = 1'b0;
      else
        open_next[b] = bank_open[b];
    end

    read_hit  = bank_open[read_bank] && bank_row[read_bank] == rd_burst[19:8];
    write_hit = bank_open[write_bank] && bank_row[write_bank] == wr_burst[19:8];
    if (stage_command == COMMAND_ACTIVE && stage_bank == burst_bank)
      keep_hit = stage_address == burst_row;
    else if (stage_command == COMMAND_PRECHARGE && (stage_bank == burst_bank || stage_all))
      keep_hit = 1'b0;
    else
      keep_hit = hit_ready;
  end

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      hit_ready       <= 1'b0;
      open_ready      <= 1'b0;
      precharge_ready <= 1'b1;
      activate_ready  <= 1'b1;
      all_ready       <= 1'b1;
      read_ready      <= 1'b1;
      write_ready     <= 1'b1;
      sequence_ready  <= 1'b1;
    end else begin
      // Compare both requests, so that the choice between them comes last
      if (take) begin
        hit_ready       <= choose_read ? read_hit : write_hit;
        open_ready      <= choose_read ? open_next[read_bank] : open_next[write_bank];
        precharge_ready <= choose_read ? precharge_zero_next[read_bank] : precharge_zero_next[write_bank];
        activate_ready  <= choose_read ? activate_zero_next[read_bank] : activate_zero_next[write_bank];
      end else begin
        hit_ready       <= keep_hit;
        open_ready      <= open_next[burst_bank];
        precharge_ready <= precharge_zero_next[burst_bank];
        activate_ready  <= activate_zero_next[burst_bank];
      end
      all_ready       <= &precharge_zero_next;
      read_ready      <= read_wait <= 4'd1 && stage_command != COMMAND_READ && stage_command != COMMAND_WRITE;
      write_ready     <= write_wait <= 4'd1 && stage_command != COMMAND_READ && stage_command != COMMAND_WRITE;
      sequence_ready  <= sequence_wait <= 4'd1 && stage_command != COMMAND_REFRESH;
    end
  end

  // Stage the command, then the output registers
  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      stage_command <= COMMAND_NOP;
      stage_bank    <= '0;
      stage_address <= '0;
      stage_all     <= 1'b0;
      sdram_cke     <= 1'b0;
      sdram_ras_n   <= 1'b1;
      sdram_cas_n   <= 1'b1;
      sdram_we_n    <= 1'b1;
      sdram_ba      <= '0;
      sdram_a       <= '0;
    end else begin
      stage_command <= command;
      stage_bank    <= command_bank;
      stage_address <= command_address;
      stage_all     <= precharge_all;
      sdram_cke     <= 1'b1;
      {sdram_ras_n, sdram_cas_n, sdram_we_n} <= stage_command;
      sdram_ba      <= stage_bank;
      sdram_a       <= stage_address;
    end
  end

  // Pull eight words for each WRITE, the first one in step with the WRITE at
  // the output registers. Words past the count are masked. A READ masks the
  // words that its reader does not want, two cycles ahead of each word, so
  // that a read never reaches a word outside the range that was asked for.
  logic [7:0] read_mask;
  logic [8:0] read_dqm;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) read_mask <= '1;
    else if (state == CONTROL_IDLE && !refresh_due && choose_read) read_mask <= rd_mask;
  end

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      wr_pull      <= 1'b0;
      pull_left    <= '0;
      pull_mask    <= '0;
      sdram_dq_out <= '0;
      sdram_dq_oe  <= 1'b0;
      sdram_dqm    <= 4'hF;
      read_dqm     <= '0;
    end else begin
      read_dqm <= command == COMMAND_READ ? {~read_mask, 1'b0} : read_dqm >> 1;
      if (command == COMMAND_WRITE) begin
        wr_pull   <= 1'b1;
        pull_left <= 3'd7;
        for (int i = 0; i < 8; i++) pull_mask[i] <= 4'(i) < burst_count;
      end else if (pull_left != '0) begin
        pull_left <= pull_left - 1'b1;
        pull_mask <= pull_mask >> 1;
      end else begin
        wr_pull <= 1'b0;
      end

      sdram_dq_oe <= wr_pull;
      if (wr_pull) sdram_dq_out <= wr_data;
      if (wr_pull)        sdram_dqm <= pull_mask[0] ? 4'h0 : 4'hF;
      else if (mem_ready) sdram_dqm <= read_dqm[0] ? 4'hF : 4'h0;
      else                sdram_dqm <= 4'hF;
    end
  end

  // Mark the cycles of read data and register the chosen sample
  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      read_token <= '0;
      rd_valid   <= 1'b0;
      rd_data    <= '0;
    end else begin
      read_token <= {read_token[TOKEN_LENGTH-2:0], command == COMMAND_READ};
      rd_valid   <= |read_token[READ_LATENCY-2 +: 8];
      rd_data    <= READ_EDGE == "fall" ? sdram_dq_in_fall : sdram_dq_in_rise;
    end
  end

  if (READ_EDGE != "rise" && READ_EDGE != "fall") begin : g_edge_check
    $error("READ_EDGE must be \"rise\" or \"fall\"");
  end

`ifndef SYNTHESIS
  // Each ready flag equals the expression that it stands for. The formal
  // check of the SDRAM unit proves the same properties for every input.
  logic check_enable;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) check_enable <= 1'b0;
    else              check_enable <= 1'b1;
  end

  always @(posedge sdram_clk) begin
    if (check_enable) begin
      assert (hit_ready == row_hit) else $error("hit_ready differs from row_hit");
      assert (open_ready == bank_open[burst_bank]) else $error("open_ready differs from the open bank");
      assert (precharge_ready == (precharge_wait[burst_bank] == '0)) else $error("precharge_ready differs");
      assert (activate_ready == (activate_wait[burst_bank] == '0)) else $error("activate_ready differs");
      assert (all_ready == (precharge_wait == '0)) else $error("all_ready differs");
      assert (read_ready == (read_wait == '0)) else $error("read_ready differs");
      assert (write_ready == (write_wait == '0)) else $error("write_ready differs");
      assert (sequence_ready == (sequence_wait == '0)) else $error("sequence_ready differs");
    end
  end
`endif

endmodule
