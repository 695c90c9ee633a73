// SDRAM model with timing checks, for the unit test

`timescale 1ps/1ps

module sdram_check_model #(
  parameter int INIT_CYCLES = 20000
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  input  logic        dq_in_driven,
  output logic [31:0] dq_out,
  output logic        dq_out_driven
);

  // part figures at 100 MHz, in cycles, and output timing in ps
  localparam int     T_RCD = 2, T_RP = 2, T_RAS = 5, T_RC = 7, T_RFC = 7;
  localparam int     T_WR = 2, T_MRD = 2, T_RRD = 2, REFRESH_LIMIT = 750, RAS_LIMIT = 10000;
  localparam int     CAS_LATENCY = 3;
  localparam longint T_LZ = 1000, T_OH = 3000, T_AC = 5400;
  localparam longint NEVER = -1000000;
  localparam logic [31:0] INVALID = 32'h0BAD_F00D;

  localparam logic [2:0] NOP = 3'b111, ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100;
  localparam logic [2:0] PRECHARGE = 3'b010, REFRESH = 3'b001, MODE = 3'b000;

  typedef enum int { POWER_UP, INIT_REFRESH, OPERATING } phase_t;

  // set by the testbench once the controller's reset has reached the pins
  bit          checking;
  int          errors;
  longint      cycle;
  phase_t      phase = POWER_UP;
  int          cke_high_cycles;
  int          init_refreshes;
  int          refresh_gap_max;
  longint      refreshes;
  longint      words_written;
  longint      words_read;
  longint      busy_cycles;
  bit          refresh_late_seen;

  logic [31:0] memory [int];
  bit          open_row [4];
  logic [11:0] row [4];
  longint      last_activate [4];
  longint      last_precharge [4];
  longint      last_write_data [4];
  longint      last_read_bank [4];
  longint      last_activate_any;
  longint      last_refresh;
  longint      last_mode;
  longint      last_column;
  longint      last_read;

  int          write_left;
  int          write_address;
  logic [31:0] due_word [longint];

  // Contents of a word never written
  function automatic logic [31:0] default_word(int address);
    return (32'(address) * 32'h9E37_79B1 ^ 32'h2545_F491) & 32'h7FFF_FFFF | 32'h0000_0001;
  endfunction

  function automatic logic [31:0] read_word(int address);
    return memory.exists(address) ? memory[address] : default_word(address);
  endfunction

  function automatic bit operating();
    return phase == OPERATING;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("sdram model: ERROR at %t, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // An sdram reset loses the contents, as far as the design is concerned
  function automatic void reset_state();
    memory.delete();
    phase           = POWER_UP;
    cke_high_cycles = 0;
    init_refreshes  = 0;
    write_left      = 0;
    due_word.delete();
    for (int b = 0; b < 4; b++) begin
      open_row[b]        = 1'b0;
      last_activate[b]   = NEVER;
      last_precharge[b]  = NEVER;
      last_write_data[b] = NEVER;
      last_read_bank[b]  = NEVER;
    end
    last_activate_any = NEVER;
    last_refresh      = NEVER;
    last_mode         = NEVER;
    last_column       = NEVER;
    last_read         = NEVER;
  endfunction

  initial begin
    dq_out        = INVALID;
    dq_out_driven = 1'b0;
    reset_state();
  end

  function automatic void precharge_bank(int b);
    if (open_row[b]) begin
      if (cycle - last_activate[b] < T_RAS) fail($sformatf("tRAS: bank %0d closed %0d cycles after ACTIVE", b, cycle - last_activate[b]));
      if (cycle - last_activate[b] > RAS_LIMIT) fail($sformatf("tRAS max: bank %0d open %0d cycles", b, cycle - last_activate[b]));
      if (cycle - last_write_data[b] < T_WR) fail($sformatf("tWR: bank %0d closed %0d cycles after its last write data", b, cycle - last_write_data[b]));
      if (cycle - last_read_bank[b] < 8) fail($sformatf("bank %0d closed %0d cycles after READ, which cuts the burst", b, cycle - last_read_bank[b]));
    end
    open_row[b]       = 1'b0;
    last_precharge[b] = cycle;
  endfunction

  function automatic void check_quiet(string name, int spacing_mode, int spacing_refresh);
    if (cycle - last_mode < spacing_mode) fail($sformatf("tMRD: %s %0d cycles after LOAD MODE", name, cycle - last_mode));
    if (cycle - last_refresh < spacing_refresh) fail($sformatf("tRFC: %s %0d cycles after REFRESH", name, cycle - last_refresh));
  endfunction

  function automatic void refresh_command();
    for (int b = 0; b < 4; b++) begin
      if (open_row[b]) fail($sformatf("REFRESH with bank %0d open", b));
      if (cycle - last_precharge[b] < T_RP) fail($sformatf("tRP: REFRESH %0d cycles after PRECHARGE", cycle - last_precharge[b]));
    end
    check_quiet("REFRESH", T_MRD, T_RFC);
    if (phase == OPERATING) begin
      if (int'(cycle - last_refresh) > refresh_gap_max) refresh_gap_max = int'(cycle - last_refresh);
      refreshes++;
    end
    last_refresh = cycle;
  endfunction

  // Decode one command at a rising edge
  function automatic void command(logic [2:0] code);
    int b;
    int column;
    b = int'(ba);
    column = int'(a[8:0]);
    case (code)
      NOP: ;

      ACTIVE: begin
        if (open_row[b]) fail($sformatf("ACTIVE to open bank %0d", b));
        if (cycle - last_precharge[b] < T_RP) fail($sformatf("tRP: bank %0d ACTIVE %0d cycles after PRECHARGE", b, cycle - last_precharge[b]));
        if (cycle - last_activate[b] < T_RC) fail($sformatf("tRC: bank %0d ACTIVE %0d cycles after ACTIVE", b, cycle - last_activate[b]));
        if (cycle - last_activate_any < T_RRD) fail($sformatf("tRRD: ACTIVE %0d cycles after ACTIVE", cycle - last_activate_any));
        check_quiet("ACTIVE", T_MRD, T_RFC);
        open_row[b]       = 1'b1;
        row[b]            = a;
        last_activate[b]  = cycle;
        last_activate_any = cycle;
      end

      READ, WRITE: begin
        if (!open_row[b]) fail($sformatf("%s to closed bank %0d", code == READ ? "READ" : "WRITE", b));
        if (cycle - last_activate[b] < T_RCD) fail($sformatf("tRCD: bank %0d column %0d cycles after ACTIVE", b, cycle - last_activate[b]));
        if (a[10]) fail("auto-precharge not expected");
        if (a[2:0] != 3'd0) fail($sformatf("burst not aligned to eight, column %0d", column));
        if (cycle - last_column < 8) fail($sformatf("column command %0d cycles after the last one cuts its burst", cycle - last_column));
        if (code == WRITE && cycle - last_read < CAS_LATENCY + 8) fail($sformatf("WRITE %0d cycles after READ, inside its data", cycle - last_read));
        last_column = cycle;
        if (code == WRITE) begin
          write_left      = 8;
          write_address   = {row[b], b[1:0], column[8:0]};
          last_write_data[b] = cycle + 7;
        end else begin
          for (int i = 0; i < 8; i++)
            due_word[cycle + CAS_LATENCY + i] = read_word({row[b], b[1:0], column[8:0]} + i);
          last_read         = cycle;
          last_read_bank[b] = cycle;
          words_read  += 8;
          busy_cycles += 8;
        end
      end

      PRECHARGE: begin
        if (a[10]) for (int i = 0; i < 4; i++) precharge_bank(i);
        else precharge_bank(b);
      end

      REFRESH: refresh_command();

      MODE: begin
        for (int i = 0; i < 4; i++) if (open_row[i]) fail("LOAD MODE with a bank open");
        check_quiet("LOAD MODE", T_MRD, T_RFC);
        if (a != 12'h033 || ba != 2'd0) fail($sformatf("mode value %03h bank %0d, expected 033", a, ba));
        last_mode = cycle;
      end

      default: fail($sformatf("unknown command %03b", code));
    endcase
  endfunction

  // Schedule the output after this edge as transport delays: the old word
  // holds for tOH, then the bus is invalid until tAC. Invalid shows as a
  // fixed pattern, since the simulator has no unknown state.
  task automatic drive_after_edge(longint this_cycle);
    if (due_word.exists(this_cycle + 1)) begin
      if (!dq_out_driven) begin
        dq_out_driven <= #(T_LZ) 1'b1;
        dq_out        <= #(T_LZ) INVALID;
      end else begin
        dq_out        <= #(T_OH) INVALID;
      end
      dq_out <= #(T_AC) due_word[this_cycle + 1];
      due_word.delete(this_cycle + 1);
    end else if (dq_out_driven) begin
      dq_out        <= #(T_OH) INVALID;
      dq_out_driven <= #(T_AC) 1'b0;
    end
  endtask

  always @(posedge clk) if (checking) begin
    logic [2:0] code;
    code = {ras_n, cas_n, we_n};
    cycle++;
    if ($isunknown({cke, ras_n, cas_n, we_n})) fail("unknown command pin");

    if (!cke) begin
      if (code != NOP) fail("command with CKE low");
      if (phase != POWER_UP || cke_high_cycles != 0) reset_state();
    end else begin
      case (phase)
        POWER_UP: begin
          if (code == NOP) begin
            cke_high_cycles++;
          end else if (code == PRECHARGE && a[10]) begin
            if (cke_high_cycles < INIT_CYCLES)
              fail($sformatf("first PRECHARGE ALL after %0d cycles with CKE high, expected %0d", cke_high_cycles, INIT_CYCLES));
            command(code);
            phase = INIT_REFRESH;
          end else begin
            fail($sformatf("command %03b before PRECHARGE ALL of the power-up", code));
          end
        end

        INIT_REFRESH: begin
          if (code == REFRESH) begin
            command(code);
            init_refreshes++;
          end else if (code == MODE) begin
            if (init_refreshes < 8) fail($sformatf("LOAD MODE after %0d refreshes", init_refreshes));
            command(code);
            phase = OPERATING;
          end else if (code != NOP) begin
            fail($sformatf("command %03b during the power-up", code));
          end
        end

        OPERATING: command(code);

        default: ;
      endcase

      if (phase == OPERATING && cycle - last_refresh > REFRESH_LIMIT && !refresh_late_seen) begin
        refresh_late_seen = 1'b1;
        fail($sformatf("no REFRESH for %0d cycles", cycle - last_refresh));
      end
    end

    // Write data is taken at the WRITE edge and the seven after it
    if (write_left != 0) begin
      if (!dq_in_driven) fail("write data not driven");
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (!dqm[byte_index]) begin
          logic [31:0] word;
          if ($isunknown(dq_in[8*byte_index +: 8])) fail("unknown write data");
          word = read_word(write_address);
          word[8*byte_index +: 8] = dq_in[8*byte_index +: 8];
          memory[write_address] = word;
        end
      end
      if (dqm != 4'hF) words_written++;
      write_address++;
      write_left--;
      busy_cycles++;
    end else if (dq_in_driven) begin
      fail("sdram_dq driven outside write data");
    end

    // Reads may be masked. The controller masks the words of a burst outside
    // the range read, and the stream check finds any word in the range that
    // it masked by mistake.
    if (!cke) begin
      dq_out_driven <= 1'b0;
    end else begin
      drive_after_edge(cycle);
    end
  end

  // Both ends driving the bus at once
  always @(dq_in_driven or dq_out_driven) begin
    if (dq_in_driven && dq_out_driven) fail("bus contention on sdram_dq");
  end

endmodule
