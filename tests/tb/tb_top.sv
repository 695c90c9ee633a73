// Receiver top-level testbench

`timescale 1ps / 1fs

// Hierarchical hooks into the design. The four-state and netlist runs define
// TB_PINS_ONLY and use the pins and the PLL model only.
`ifndef TB_PINS_ONLY
`define TB_SCLK       u_top.lvds_sclk
`define TB_CORE_CLK   u_top.core_clk
`define TB_BOARD_RST  u_top.board_rst_n
`define TB_RESET_REQ  u_top.domain_reset_req
`define TB_USB_DRIVE  !(&u_top.usb_data_tristate)
`define TB_MDIO_RST_N u_top.u_core.mdio_rst_n
`define TB_SDRAM_RST_N u_top.sdram_rst_n
`define TB_USB_RST_N  u_top.usb_rst_n
`define TB_TX_RST_N   u_top.tx_rst_n
`define TB_TX_CLK     u_top.osc_clk
`define TB_TX_TAKE    u_top.u_core.u_status_transmit.take
`define TB_RX_CLK     u_top.rx_clk
`define TB_RX_DV      u_top.gmii_rx_dv
`define TB_DECISION_RST_N u_top.u_core.u_output_path.decision_rst_n
`define TB_OVERRUN    u_top.u_core.ev_overrun
`define TB_CHOOSE_WRITE u_top.u_core.u_sdram_controller.choose_write
`define TB_CHOOSE_READ  u_top.u_core.u_sdram_controller.choose_read
`define TB_WRITE_ASKED  u_top.u_core.u_sdram_controller.wr_request
`define TB_APPLIED_MODE u_top.u_core.u_output_path.applied_mode
`define TB_CELL_CODE    u_top.trim_code
`define TB_CELL_REACHED u_top.trim_reached
`define TB_LVDS_REQUEST u_top.domain_reset_req[1]
`else
`define TB_LVDS_REQUEST 1'b0
`endif

// Width of the reset request vector of the top level: bit 0 core, 1 lvds,
// 2 to 5 rx0 to rx3, and where present 6 tx, 7 sdram
`ifndef TB_RESET_BITS
`define TB_RESET_BITS 6
`endif

module tb_top #(
  parameter int BLOCKS = 128
);

  localparam real OSC_PS     = 8000.0;
  localparam real SCLK_PS    = 20000.0 / 3.0;
  localparam real BIT_PS     = SCLK_PS / 4.0;
  localparam real CORE_PS    = 20000.0;
  localparam real USB_PS     = 16666.667;
  localparam real RGMII_PS   = 8000.0;
  localparam int  RES        = 12 * BLOCKS;
  localparam int  SLOT_RES   = 4 * RES;
  localparam int  DATA_WORDS = SLOT_RES / 3;
  localparam int  DEBOUNCE   = 4;

  localparam int KIND_SYMBOL   = 0;
  localparam int KIND_MISS     = 1;
  localparam int KIND_DONTCARE = 2;
  localparam int KIND_DISCARD  = 3;

  localparam int WORD_IDLE   = 0;
  localparam int WORD_HEADER = 1;
  localparam int WORD_DATA   = 2;
  localparam int WORD_BAD    = 3;

  // pins
  logic        clk125_osc = 1'b0;
  logic        strobe_in = 1'b0;
  logic        rst_btn_n = 1'b0;
  logic [1:0]  led;
  logic [3:0]  rgmii_rxc = '0;
  logic [3:0]  rgmii_rx_ctl = '0;
  logic [15:0] rgmii_rxd = '0;
  logic [3:0]  rgmii_txc;
  logic [3:0]  rgmii_tx_ctl;
  logic [15:0] rgmii_txd;
  logic        mdc;
  tri1         mdio;
  logic        phy_rst_n;
  logic [11:0] lvds_data;
  logic        lvds_frame;
  logic        lvds_clk;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0]  sdram_dqm;
  tri1  [31:0] sdram_dq;
  logic        usb_clkout;
  tri1  [7:0]  usb_data;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;

`ifndef TB_PINS_ONLY
  dlrx_top #(
`ifdef TB_TRACE_CAPACITY
    .TRACE_CAPACITY    (`TB_TRACE_CAPACITY),
`endif
`ifdef TB_SDRAM_INIT_CYCLES
    .`TB_SDRAM_INIT_NAME (`TB_SDRAM_INIT_CYCLES),
`endif
    .BLOCKS          (BLOCKS),
    .DEBOUNCE_CYCLES (DEBOUNCE)
  ) u_top (.*);
`else
  // A converted netlist has its parameters applied already.
  dlrx_top u_top (.*);
`endif

  // The PLL model counts reference edges in integers that a four-state
  // simulator starts unknown, and it has no reset in this design, so the
  // counters are deposited here.
  initial begin
    u_top.u_pll.reference_count = 0;
    u_top.u_pll.pfd_count       = 0;
    u_top.u_pll.stable_count    = 0;
    u_top.u_pll.LOCK            = 1'b0;
  end

  // case and run state
  string case_dir;
  int    errors = 0;
  bit    started = 1'b0;
  real   t0 = 0.0;
  real   duration_ns = 0.0;
  int    case_blocks = 0;
  int    latency_sclk = -1;

  // expected symbols, one entry per slot
  int    slot_kind[$];
  int    slot_mode[$];

  // changes of the applied output mode, each within a window in ps from the reset release
  int    mode_to[$];
  real   mode_lo[$];
  real   mode_hi[$];
  int    slot_symbol[$];
  int    slot_sequence[$];
  int    slot_missed[$];
  int    slot_strobe[$];
  int    slot_expected_res[$];
  int    expected_re[$];

  // expected counters
  int    counter_address[$];
  longint counter_value[$];

  // strobes
  int    strobe_cycle[$];
  int    strobe_width[$];
  real   strobe_rise[$];
  real   strobe_sample[$];
  int    strobe_key[$];
  real   strobe_offset[$];
  int    strobe_waiting = -1;

  // events of the case and the host commands that go with the resets
  localparam int ACT_RESET_ON     = 0;
  localparam int ACT_RESET_OFF    = 1;
  localparam int ACT_WRITE        = 2;
  localparam int ACT_READ         = 3;
  localparam int ACT_COMMAND      = 4;
  localparam int ACT_MDIO_WRITE   = 5;
  localparam int ACT_MDIO_READ    = 6;
  localparam int ACT_TRACE_READ   = 7;
  localparam int ACT_PROBE_BEFORE = 8;
  localparam int ACT_PROBE_DURING = 9;
  localparam int ACT_PROBE_AFTER  = 10;
  localparam int ACT_STALL_ON     = 11;
  localparam int ACT_STALL_OFF    = 12;
  localparam int ACT_DOMAIN_RESET = 13;
  localparam int ACT_USB_STOP     = 14;
  localparam int ACT_POLL         = 15;
  localparam int ACT_MOVES        = 16;
  localparam int MAX_RESETS       = 64;

  real    action_time[$];
  int     action_kind[$];
  int     action_arg[$];
  longint action_data[$];
  longint action_mask[$];
  int     action_count[$];
  real    action_start[$];
  real    action_end[$];
  string  action_line[$];
  string  action_bytes[$];
  string  action_responses[$];
  int     action_order[$];
  int     action_key[$];
  real    action_offset[$];
  int     trace_reads = 0;

  // expected trace words: a mask of the exact bits, and the range of bits 15:0 where not exact
  logic [31:0] trace_word[$];
  logic [31:0] trace_exact[$];
  int          trace_low[$];
  int          trace_high[$];
  int          trace_status[$];
  bit          trace_file_read = 1'b0;

  // Behind a write stall the trace holds some whole records of the list, in order
  bit          trace_drops_allowed = 1'b0;
  longint      trace_words_seen = -1;
  int          drop_records_found = -1;
  int          drop_records_listed = 0;
  logic [31:0] drop_stream[$];
  int          trace_capacity_case = -1;
  int          sdram_init_case = -1;

  // Expected status frames: port and bytes from destination to FCS, or "cut".
  // Where the counts are known only as ranges, tx_range gives the first of
  // five low and high bounds.
  int          tx_port[$];
  string       tx_item[$];
  int          tx_range[$];
  int          tx_low[$];
  int          tx_high[$];
  bit          tx_file_read = 1'b0;

  // USB FIFO bridge
  logic usb_drive_hint;

`ifndef TB_PINS_ONLY
  assign usb_drive_hint = `TB_USB_DRIVE;
  localparam bit USB_DRIVE_KNOWN = 1'b1;
`else
  assign usb_drive_hint = 1'b0;
  localparam bit USB_DRIVE_KNOWN = 1'b0;
`endif

  usb_bridge_model #(.DRIVE_KNOWN(USB_DRIVE_KNOWN)) u_usb (
    .usb_clkout (usb_clkout),
    .usb_data   (usb_data),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .drive_hint (usb_drive_hint)
  );

  // Host program in lock step over a pipe, in place of the host commands of the case
  host_pipe u_pipe (.usb_clkout (usb_clkout));

  lane_capture u_lane_capture (.lvds_clk(lvds_clk), .lvds_frame(lvds_frame), .lvds_data(lvds_data));

  // Board models of the other interfaces, where their files are present
  logic mdio_held;
  logic sdram_held;

`ifndef TB_PINS_ONLY
  assign mdio_held  = !`TB_MDIO_RST_N;
  assign sdram_held = !`TB_SDRAM_RST_N;
`else
  assign mdio_held  = !started;
  assign sdram_held = !started;
`endif

`ifdef TB_SDRAM_INIT_CYCLES
  localparam int SDRAM_INIT_CYCLES = `TB_SDRAM_INIT_CYCLES;
`else
  localparam int SDRAM_INIT_CYCLES = 20000;
`endif

`ifdef TB_TX_MONITOR
  for (genvar p = 0; p < 4; p++) begin : g_tx_monitor
    rgmii_tx_monitor #(.PORT(p)) u_monitor (
      .rgmii_txc    (rgmii_txc[p]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p]),
      .rgmii_txd    (rgmii_txd[4*p +: 4])
    );
  end
`endif

`ifdef TB_SDRAM_MODEL
  // Board and pad delays of the SDRAM interface. The clock reaches the SDRAM
  // half the round trip late, and its read data come back the other half late,
  // which the model adds to its access and hold times. A round trip of 4.5 ns
  // lies inside the range that the interface budget allows the rising edge.
  localparam real SDRAM_HALF_TRIP_NS = 2.25;
  logic sdram_clk_at_part;

  assign #(SDRAM_HALF_TRIP_NS * 1000.0) sdram_clk_at_part = sdram_clk;

  sdram_model #(
    .INIT_CYCLES (SDRAM_INIT_CYCLES),
    .T_AC_NS     (5.4 + SDRAM_HALF_TRIP_NS),
    .T_OH_NS     (3.0 + SDRAM_HALF_TRIP_NS),
    .T_LZ_NS     (1.0 + SDRAM_HALF_TRIP_NS),
    .T_HZ_NS     (5.4 + SDRAM_HALF_TRIP_NS)
  ) u_sdram (
    .sdram_clk    (sdram_clk_at_part),
    .sdram_cke    (sdram_cke),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq),
    .domain_reset (sdram_held)
  );
`endif

`ifdef TB_MDIO_PHY_MODEL
  mdio_phy_model u_phy (
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_rst_n     (phy_rst_n),
    .station_reset (mdio_held)
  );
`endif

  // clocks
  always #(OSC_PS / 2.0) clk125_osc = !clk125_osc;

  // error count with a message
  task automatic fail(input string message);
    errors++;
    $display("tb: ERROR at %0.3f us: %s", ($realtime - t0) / 1e6, message);
  endtask

  // last part of the case folder
  function automatic string case_name();
    int last;
    last = -1;
    for (int i = 0; i < case_dir.len(); i++)
      if (case_dir[i] == "/" && i + 1 < case_dir.len()) last = i;
    return case_dir.substr(last + 1, case_dir.len() - 1);
  endfunction

  function automatic int hex_value(input int c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  function automatic string strip(input string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " "))
      last--;
    return line.substr(0, last);
  endfunction

  function automatic bit is_blank(input string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t")
        return 1'b0;
    return 1'b1;
  endfunction

  // read meta.json, which json.dump writes with one key per line
  task automatic read_meta();
    int    fd;
    string line;
    int    value;
    real   number;
    int    slot;

    fd = $fopen({case_dir, "/meta.json"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/meta.json"});
      return;
    end
    slot = -1;
    while ($fgets(line, fd)) begin
      if ($sscanf(line, " \"duration_ns\": %f", number) == 1) duration_ns = number;
      else if ($sscanf(line, " \"blocks\": %d", value) == 1) case_blocks = value;
      else if ($sscanf(line, " \"trace_capacity\": %d", value) == 1) trace_capacity_case = value;
      else if ($sscanf(line, " \"sdram_init_cycles\": %d", value) == 1) sdram_init_case = value;
      else if ($sscanf(line, " \"slot\": %d", value) == 1) slot = value;
      else if (slot >= 0 && slot < slot_kind.size()) begin
        if ($sscanf(line, " \"strobe_sclk\": %d", value) == 1) slot_strobe[slot] = value;
        else if ($sscanf(line, " \"header_missed\": %d", value) == 1) slot_missed[slot] = value;
      end
    end
    $fclose(fd);

    for (int k = 0; k < slot_kind.size(); k++)
      if (slot_strobe[k] < 0) fail($sformatf("meta.json gives no strobe for slot %0d", k));
  endtask

  // read expected.txt
  task automatic read_expected();
    int    fd;
    string line;
    string word;
    int    a, b, c, d;
    int    slot;
    int    base;
    longint value;
    real   lo, hi;

    fd = $fopen({case_dir, "/expected.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/expected.txt"});
      return;
    end
    slot = -1;
    while ($fgets(line, fd)) begin
      if ($sscanf(line, "RE %d %d %d %d", a, b, c, d) == 4) begin
        if (slot < 0 || a >= RES || b > 3) begin
          fail({"bad RE line: ", strip(line)});
        end else begin
          expected_re[slot * SLOT_RES + a * 4 + b] = {c[15:0], d[15:0]};
          slot_expected_res[slot]++;
        end
      end else if ($sscanf(line, "SYMBOL %d %d %d", a, b, c) == 3) begin
        slot = a;
        if (slot != slot_kind.size()) fail({"slots out of order: ", strip(line)});
        slot_kind.push_back(KIND_SYMBOL);
        slot_mode.push_back(0);
        slot_symbol.push_back(b);
        slot_sequence.push_back(c);
        slot_expected_res.push_back(0);
        slot_missed.push_back(-1);
        slot_strobe.push_back(-1);
        base = expected_re.size();
        for (int i = 0; i < SLOT_RES; i++) expected_re.push_back(0);
      end else if ($sscanf(line, "MISS %d", a) == 1 || $sscanf(line, "DONTCARE %d", a) == 1) begin
        slot = a;
        if (slot != slot_kind.size()) fail({"slots out of order: ", strip(line)});
        slot_kind.push_back(line.substr(0, 0) == "M" ? KIND_MISS : KIND_DONTCARE);
        slot_mode.push_back(0);
        slot_symbol.push_back(-1);
        slot_sequence.push_back(-1);
        slot_expected_res.push_back(0);
        slot_missed.push_back(-1);
        slot_strobe.push_back(-1);
        for (int i = 0; i < SLOT_RES; i++) expected_re.push_back(0);
      end else if ($sscanf(line, "DISCARD %d %d", a, b) == 2) begin
        // honoured while the applied mode is not normal, so no symbol leaves
        slot = a;
        if (slot != slot_kind.size()) fail({"slots out of order: ", strip(line)});
        if (b < 1 || b > 3) fail({"bad mode in expected.txt: ", strip(line)});
        slot_kind.push_back(KIND_DISCARD);
        slot_mode.push_back(b);
        slot_symbol.push_back(-1);
        slot_sequence.push_back(-1);
        slot_expected_res.push_back(0);
        slot_missed.push_back(-1);
        slot_strobe.push_back(-1);
        for (int i = 0; i < SLOT_RES; i++) expected_re.push_back(0);
      end else if ($sscanf(line, "MODE %d %f %f", a, lo, hi) == 3) begin
        if (a < 0 || a > 3 || hi < lo || (mode_hi.size() > 0 && lo * 1000.0 <= mode_hi[mode_hi.size() - 1]))
          fail({"bad or overlapping MODE line in expected.txt: ", strip(line)});
        mode_to.push_back(a);
        mode_lo.push_back(lo * 1000.0);
        mode_hi.push_back(hi * 1000.0);
      end else if ($sscanf(line, "COUNTER %h %d", a, value) == 2) begin
        counter_address.push_back(a);
        counter_value.push_back(value);
      end else if ($sscanf(line, "LATENCY %d", a) == 1) begin
        latency_sclk = a;
      end else if ($sscanf(line, "%s", word) == 1 && word != "END") begin
        fail({"unknown line in expected.txt: ", strip(line)});
      end
    end
    $fclose(fd);
    if (latency_sclk < 0) fail("expected.txt has no LATENCY line");
    if (slot_kind.size() == 0) fail("expected.txt has no slots");
  endtask

  // read strobes.txt
  task automatic read_strobes();
    int    fd;
    string line;
    int    cycle, width, key;
    real   offset;

    fd = $fopen({case_dir, "/strobes.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/strobes.txt"});
      return;
    end
    while ($fgets(line, fd)) begin
      key    = -1;
      offset = 0.0;
      if ($sscanf(line, "S %d %d %d %f", cycle, width, key, offset) == 4 && (key < 0 || key >= MAX_RESETS)) begin
        fail({"bad reset number in strobes.txt: ", strip(line)});
      end else if ($sscanf(line, "S %d %d", cycle, width) == 2) begin
        strobe_key.push_back(key);
        strobe_offset.push_back(offset);
        strobe_cycle.push_back(cycle);
        strobe_width.push_back(width);
        strobe_rise.push_back(-1.0);
        strobe_sample.push_back(-1.0);
      end else if (!is_blank(line)) begin
        fail({"unknown line in strobes.txt: ", strip(line)});
      end
    end
    $fclose(fd);
  endtask

  // Split a line into words. Icarus passes no queue as an argument, so the
  // words go to one shared queue.
  string words[$];

  task automatic split_words(input string line);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endtask

  // Field parsers. Each clears parse_ok on a bad field, because Icarus
  // allows no output arguments on a function.
  bit parse_ok;

  // A number with 0x is hex. Without it, it is hex where hex_default is set.
  function automatic longint number(input string text, input bit hex_default);
    int     first;
    int     digit;
    bit     hex;
    longint value;
    first = 0;
    hex   = hex_default;
    value = 0;
    if (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X")) begin
      first = 2;
      hex   = 1'b1;
    end
    if (text.len() <= first) parse_ok = 1'b0;
    for (int i = first; i < text.len(); i++) begin
      digit = hex_value(text[i]);
      if (digit < 0 || (!hex && digit > 9)) parse_ok = 1'b0;
      value = hex ? (value << 4) | longint'(digit) : value * 10 + longint'(digit);
    end
    return value;
  endfunction

  function automatic real time_value(input string text);
    real value;
    value = 0.0;
    if ($sscanf(text, "%f", value) != 1) parse_ok = 1'b0;
    return value;
  endfunction

  function automatic string lower(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++)
      result = $sformatf("%s%c", result, text[i] >= "A" && text[i] <= "Z" ? text[i] + 8'd32 : text[i]);
    return result;
  endfunction

  // one of two texts, as a string rather than a padded literal
  function automatic string pick(input bit condition, input string first, input string second);
    return condition ? first : second;
  endfunction

  function automatic bit is_hex(input string text);
    for (int i = 0; i < text.len(); i++)
      if (hex_value(text[i]) < 0) return 1'b0;
    return text.len() > 0;
  endfunction

  // bytes in hex, in one word or several
  function automatic string hex_text(input int first);
    string text;
    text = "";
    for (int i = first; i < words.size(); i++) text = {text, words[i]};
    text = lower(text);
    if (text.len() % 2 != 0 || !is_hex(text)) parse_ok = 1'b0;
    return text;
  endfunction

  function automatic logic [7:0] hex_byte(input string text, input int index);
    return 8'(hex_value(text[2 * index]) * 16 + hex_value(text[2 * index + 1]));
  endfunction

  task automatic add_action(input real t, input int kind, input int arg, input longint data, input longint mask,
                            input int count, input real start, input real finish, input string line);
    action_time.push_back(t);
    action_kind.push_back(kind);
    action_arg.push_back(arg);
    action_data.push_back(data);
    action_mask.push_back(mask);
    action_count.push_back(count);
    action_start.push_back(start);
    action_end.push_back(finish);
    action_line.push_back(line);
    action_bytes.push_back("");
    action_responses.push_back("");
    action_key.push_back(-1);
    action_offset.push_back(0.0);
  endtask

  // Time an action from the release of the reset with the given number
  task automatic key_last_action(input int key, input real offset);
    action_key[action_key.size() - 1]       = key;
    action_offset[action_offset.size() - 1] = offset;
  endtask

  // Resets made by DOMAIN_RESET writes and usb_clkout stops, by the number
  // that the case gives each reset. An access that the case places after one
  // of them is timed from its release as seen here, in ps, -1 until then.
  real reset_release [MAX_RESETS];
  real pulse_rise_lo [MAX_RESETS];
  real pulse_rise_hi [MAX_RESETS];

  // The register that the read in the first cycle after a core reset takes,
  // where the case names one, with its value under a mask
  int          first_read_address [MAX_RESETS];
  logic [31:0] first_read_value [MAX_RESETS];
  logic [31:0] first_read_mask [MAX_RESETS];

  initial for (int i = 0; i < MAX_RESETS; i++) begin
    reset_release[i]      = -1.0;
    first_read_address[i] = -1;
  end

  // Per port, the reset whose release the MAC must see and the reset that a
  // frame of the case follows
  int rx_watch [4] = '{-1, -1, -1, -1};
  int rx_frame_follows [4] = '{-1, -1, -1, -1};

  // A time is "<t>", or "<t>@<n>+<offset>" for an access placed <offset> ns
  // after the release of reset n, which the model expects near t
  int  time_key;
  real time_offset;

  function automatic real event_time(input string text);
    int at, plus;
    real value;
    at   = -1;
    plus = -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "@") at = i;
      else if (text[i] == "+" && at >= 0 && plus < 0) plus = i;
    end
    time_key    = -1;
    time_offset = 0.0;
    if (at < 0) return time_value(text);
    if (plus < at + 2 || plus + 1 >= text.len()) begin
      parse_ok = 1'b0;
      return 0.0;
    end
    value       = time_value(text.substr(0, at - 1));
    time_key    = int'(number(text.substr(at + 1, plus - 1), 1'b0));
    time_offset = time_value(text.substr(plus + 1, text.len() - 1));
    if (time_key < 0 || time_key >= MAX_RESETS) parse_ok = 1'b0;
    return value;
  endfunction

  function automatic int reset_bit(input string domain);
    string names [9];
    names = '{"core", "lvds", "rx0", "rx1", "rx2", "rx3", "tx", "sdram", "usb"};
    for (int i = 0; i < 9; i++)
      if (domain == names[i]) return i;
    return -1;
  endfunction

  // read events.txt into time-ordered actions
  task automatic read_events();
    int          fd;
    string       line, text;
    real         start, length;
    longint      a, b, c;
    string       hex, answers;
    string       keyword, word;
    bit          good;
    int          index;
    int          k;
    bit          ok;

    fd = $fopen({case_dir, "/events.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/events.txt"});
      return;
    end
    while ($fgets(line, fd)) begin
      text = strip(line);
      split_words(line);
      if (words.size() == 0) continue;
      ok = 1'b0;
      parse_ok = 1'b1;
      keyword = words[0];
      if (keyword == "RESET") begin
        parse_ok = words.size() == 4;
        if (parse_ok) begin
          start  = time_value(words[2]);
          length = time_value(words[3]);
          index  = reset_bit(words[1]);
        end
        ok = parse_ok;
        if (!parse_ok) begin
        end else if (index < 0) begin
          fail({"unknown reset domain: ", text});
        end else if (index >= `TB_RESET_BITS) begin
          fail({"this design has no reset request for the domain of ", text});
        end else begin
          // Commands around core resets: one in flight at the assertion, one
          // while the core is held, one in the first cycle after the release
          if (index == 0)
            add_action(start - 10.0 * USB_PS / 1000.0, ACT_PROBE_BEFORE, index, 0, 0, 0, start, start + length, text);
          add_action(start, ACT_RESET_ON, index, 0, 0, 0, start, start + length, text);
          if (index == 0 && length >= 800.0)
            add_action(start + 150.0, ACT_PROBE_DURING, index, 0, 0, 0, start, start + length, text);
          add_action(start + length, ACT_RESET_OFF, index, 0, 0, 0, start, start + length, text);
          if (index == 0)
            add_action(start + length, ACT_PROBE_AFTER, index, 0, 0, 0, start, start + length, text);
        end
      end else if (keyword == "DOMAIN_RESET") begin
        // DOMAIN_RESET <n> <t> <bits> <earliest rise> <latest rise> [<first read> <value> <mask>]
        parse_ok = words.size() == 6 || words.size() == 9;
        if (parse_ok) begin
          index  = int'(number(words[1], 1'b0));
          start  = time_value(words[2]);
          a      = number(words[3], 1'b1);
          b      = longint'(time_value(words[4]) * 1000.0);
          c      = longint'(time_value(words[5]) * 1000.0);
        end
        ok = parse_ok && index >= 0 && index < MAX_RESETS && a > 0 && a < 512 && c >= b;
        if (ok && words.size() == 9) begin
          first_read_address[index] = int'(number(words[6], 1'b1));
          first_read_value[index]   = 32'(number(words[7], 1'b1));
          first_read_mask[index]    = 32'(number(words[8], 1'b1));
          ok = parse_ok && a[8] && first_read_address[index] < 'h1000;
        end
        if (ok) begin
          pulse_rise_lo[index] = real'(b) / 1000.0;
          pulse_rise_hi[index] = real'(c) / 1000.0;
          add_action(start, ACT_DOMAIN_RESET, index, a, 0, 0, pulse_rise_lo[index], pulse_rise_hi[index] + 1280.0,
                     text);

          // Commands around a core reset, as for a RESET line, except the one
          // in flight at the assertion: the write itself holds the bus then
          if (a[8]) begin
            add_action(pulse_rise_hi[index] + 150.0, ACT_PROBE_DURING, 0, 0, 0, 0, pulse_rise_lo[index],
                       pulse_rise_lo[index] + 1280.0, text);
            add_action(pulse_rise_lo[index] + 1280.0, ACT_PROBE_AFTER, 0, 0, 0, 0, pulse_rise_lo[index],
                       pulse_rise_lo[index] + 1280.0, text);
            key_last_action(index, 0.0);
          end
        end
      end else if (keyword == "USB_STOP") begin
        // USB_STOP <n> <t> <length>: usb_clkout stops, which resets the usb domain
        parse_ok = words.size() == 4;
        if (parse_ok) begin
          index  = int'(number(words[1], 1'b0));
          start  = time_value(words[2]);
          length = time_value(words[3]);
        end
        ok = parse_ok && index >= 0 && index < MAX_RESETS && length > 0.0;
        if (ok) begin
          add_action(start - 4.0 * USB_PS / 1000.0, ACT_PROBE_BEFORE, 8, 0, 0, 0, start, start + length, text);
          add_action(start, ACT_USB_STOP, index, 0, 0, 0, start, start + length, text);
          add_action(start + length, ACT_PROBE_AFTER, 8, 0, 0, 0, start, start + length, text);
        end
      end else if (keyword == "STALL_WRITES") begin
        parse_ok = words.size() == 3;
        if (parse_ok) begin
          start  = time_value(words[1]);
          length = time_value(words[2]);
        end
        ok = parse_ok && length > 0.0;
        if (ok) begin
          add_action(start, ACT_STALL_ON, 0, 0, 0, 0, start, start + length, text);
          add_action(start + length, ACT_STALL_OFF, 0, 0, 0, 0, start, start + length, text);
        end
      end else if (keyword == "WRITE") begin
        parse_ok = words.size() == 4;
        if (parse_ok) begin
          start = event_time(words[1]);
          a     = number(words[2], 1'b1);
          b     = number(words[3], 1'b1);
        end
        ok = parse_ok;
        if (ok) begin
          add_action(start, ACT_WRITE, int'(a), b, 0, 0, 0.0, 0.0, text);
          key_last_action(time_key, time_offset);
        end
      end else if (keyword == "READ" || keyword == "POLL") begin
        // POLL <t> <address> <expected> <mask> <limit in us> reads until the value is there
        parse_ok = words.size() == (keyword == "POLL" ? 6 : 5);
        length   = 1.0;
        if (parse_ok) begin
          start = event_time(words[1]);
          a     = number(words[2], 1'b1);
          b     = number(words[3], 1'b1);
          c     = number(words[4], 1'b1);
          if (keyword == "POLL") length = time_value(words[5]);
        end
        ok = parse_ok && length > 0.0;
        if (ok) begin
          add_action(start, keyword == "POLL" ? ACT_POLL : ACT_READ, int'(a), b, c, 0, 0.0, length, text);
          key_last_action(time_key, time_offset);
        end
      end else if (keyword == "MOVES") begin
        // MOVES <t> <mask of pairs>
        parse_ok = words.size() == 3;
        if (parse_ok) begin
          start = time_value(words[1]);
          a     = number(words[2], 1'b1);
        end
        ok = parse_ok && a > 0 && a < (1 << 14);
        if (ok) add_action(start, ACT_MOVES, 0, a, 0, 0, 0.0, 0.0, text);
      end else if (keyword == "MDIO_WRITE" || keyword == "MDIO_READ") begin
        parse_ok = words.size() == 5;
        if (parse_ok) begin
          start = time_value(words[1]);
          a     = number(words[2], 1'b0);
          b     = number(words[3], 1'b0);
          c     = number(words[4], 1'b1);
        end
        ok = parse_ok && a < 32 && b < 32 && c < 65536;
        if (ok)
          add_action(start, keyword == "MDIO_WRITE" ? ACT_MDIO_WRITE : ACT_MDIO_READ, int'(a), c, 0, int'(b),
                     0.0, 0.0, text);
      end else if (keyword == "TRACE_READ") begin
        parse_ok = words.size() == 5;
        if (parse_ok) begin
          start = event_time(words[1]);
          a     = number(words[2], 1'b0);
          b     = number(words[3], 1'b0);
          c     = number(words[4], 1'b0);
        end
        ok = parse_ok && a < (1 << 24) && b < (1 << 24) && c < 256;
        if (ok) begin
          add_action(start, ACT_TRACE_READ, int'(c), a, 0, int'(b), 0.0, 0.0, text);
          key_last_action(time_key, time_offset);
          trace_reads++;
        end
      end else if (keyword == "COMMAND") begin
        parse_ok = words.size() >= 3;
        if (parse_ok) begin
          start = event_time(words[1]);
          index = time_key;
          length = time_offset;
          hex   = hex_text(2);
        end
        ok = parse_ok;
        if (!ok) begin
        end else if (!$fgets(line, fd)) begin
          fail({"no RESPONSE line after ", text});
        end else begin
          // RESPONSE NONE, or one or more headers of which any one may come
          split_words(line);
          answers = "";
          keyword = "";
          if (words.size() > 0) keyword = words[0];
          good = words.size() >= 2 && keyword == "RESPONSE";
          for (int i = 1; good && i < words.size(); i++) begin
            word = words[i];
            if (word == "NONE" && words.size() == 2) answers = "none";
            else if (word.len() != 16 || !is_hex(word)) good = 1'b0;
            else answers = {answers, pick(answers == "", "", " "), lower(word)};
          end
          if (!good) begin
            fail({"bad RESPONSE line after ", text, ": ", strip(line)});
          end else begin
            add_action(start, ACT_COMMAND, 0, 0, 0, 0, 0.0, 0.0, text);
            key_last_action(index, length);
            action_bytes[action_bytes.size() - 1] = hex;
            action_responses[action_responses.size() - 1] = answers;
          end
        end
      end
      if (!ok) fail({"bad line in events.txt: ", text});
    end
    $fclose(fd);

    // order by time, keeping the file order of equal times
    for (int i = 0; i < action_time.size(); i++) begin
      k = action_order.size();
      action_order.push_back(i);
      while (k > 0 && action_time[action_order[k - 1]] > action_time[i]) begin
        action_order[k] = action_order[k - 1];
        k--;
      end
      action_order[k] = i;
    end
  endtask

  // read expected_trace.txt
  task automatic read_trace_file();
    int     fd;
    string  line;
    string  keyword;
    longint value, low, high;
    bit     ok;

    fd = $fopen({case_dir, "/expected_trace.txt"}, "r");
    if (fd == 0) begin
      if (trace_reads > 0) fail({"the case reads the trace, but ", case_dir, "/expected_trace.txt cannot be opened"});
      return;
    end
    trace_file_read = 1'b1;
    while ($fgets(line, fd)) begin
      split_words(line);
      if (words.size() == 0) continue;
      ok       = 1'b0;
      parse_ok = 1'b1;
      keyword = words[0];
      if (keyword == "W" && words.size() == 2) begin
        value = number(words[1], 1'b1);
        ok    = parse_ok && value < 64'h1_0000_0000;
        trace_word.push_back(value[31:0]);
        trace_exact.push_back(32'hFFFF_FFFF);
        trace_low.push_back(0);
        trace_high.push_back(0);
      end else if (keyword == "D" && words.size() == 4) begin
        value = number(words[1], 1'b1);
        low   = number(words[2], 1'b0);
        high  = number(words[3], 1'b0);
        ok    = parse_ok && value < 64'h1_0000_0000 && value[15:0] == 16'd0 && low <= high && high < 65536;
        trace_word.push_back(value[31:0]);
        trace_exact.push_back(32'hFFFF_0000);
        trace_low.push_back(int'(low));
        trace_high.push_back(int'(high));
      end else if (keyword == "STATUS" && words.size() == 2) begin
        value = number(words[1], 1'b0);
        ok    = parse_ok && value < 256;
        trace_status.push_back(int'(value));
      end else if (keyword == "DROPS_ALLOWED" && words.size() == 1) begin
        trace_drops_allowed = 1'b1;
        ok = 1'b1;
      end
      if (!ok) fail({"bad line in expected_trace.txt: ", strip(line)});
    end
    $fclose(fd);
    if (trace_status.size() > trace_reads)
      fail($sformatf("expected_trace.txt has %0d STATUS lines for %0d trace reads", trace_status.size(), trace_reads));
  endtask

  // read expected_tx.txt
  task automatic read_tx_file();
    int     fd;
    string  line;
    string  keyword;
    longint port;
    string  hex;
    bit     ok;

    fd = $fopen({case_dir, "/expected_tx.txt"}, "r");
    if (fd == 0) begin
`ifdef TB_TX_MONITOR
      fail({"cannot open ", case_dir, "/expected_tx.txt"});
`endif
      return;
    end
    tx_file_read = 1'b1;
    while ($fgets(line, fd)) begin
      split_words(line);
      if (words.size() == 0) continue;
      ok       = 1'b0;
      parse_ok = 1'b1;
      keyword = words[0];
      if (keyword == "FRAME" && words.size() >= 3) begin
        port = number(words[1], 1'b0);
        hex  = hex_text(2);
        ok   = parse_ok && port < 4;
        tx_port.push_back(int'(port));
        tx_item.push_back(hex);
        tx_range.push_back(-1);
      end else if (keyword == "FRAMERANGE" && words.size() == 13) begin
        // five count fields given as low and high bounds
        port = number(words[1], 1'b0);
        hex  = lower(words[2]);
        ok   = parse_ok && port < 4 && hex.len() == 128 && is_hex(hex);
        tx_port.push_back(int'(port));
        tx_item.push_back(hex);
        tx_range.push_back(tx_low.size());
        for (int i = 0; i < 5; i++) begin
          tx_low.push_back(int'(number(words[3 + 2 * i], 1'b0)));
          tx_high.push_back(int'(number(words[4 + 2 * i], 1'b0)));
        end
        ok = ok && parse_ok;
      end else if (keyword == "TXCUT" && words.size() == 2) begin
        port = number(words[1], 1'b0);
        ok   = parse_ok && port < 4;
        tx_port.push_back(int'(port));
        tx_item.push_back("cut");
        tx_range.push_back(-1);
      end
      if (!ok) fail({"bad line in expected_tx.txt: ", strip(line)});
    end
    $fclose(fd);
  endtask

  // A sent frame against expected line i. Under FRAMERANGE the five count
  // fields (bytes 22 to 31) lie in their ranges and the FCS, which depends on
  // them, is only required to be valid.
  function automatic bit frame_matches(input string got, input int i);
    string expected;
    int    first;
    int    value;
    expected = tx_item[i];
    if (tx_range[i] < 0) return got == expected;
    if (got.len() != expected.len() || got.len() != 128) return 1'b0;
    if (got.substr(0, 43) != expected.substr(0, 43) || got.substr(64, 119) != expected.substr(64, 119))
      return 1'b0;
    first = tx_range[i];
    for (int field = 0; field < 5; field++) begin
      value = hex_value(got[44 + 4 * field]) * 4096 + hex_value(got[45 + 4 * field]) * 256
              + hex_value(got[46 + 4 * field]) * 16 + hex_value(got[47 + 4 * field]);
      if (value < tx_low[first + field] || value > tx_high[first + field]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Compare the frames of each transmit monitor with expected_tx.txt. At a
  // TXCUT one frame without a valid FCS, or none, is taken.
  task automatic check_tx_frames();
`ifdef TB_TX_MONITOR
    string   got_hex[$];
    bit      got_good[$];
    string   hex;
    string   item;
    bit      good;
    realtime ended;
    int      next;
    int      expected;
    int      mismatches;

    for (int p = 0; p < 4; p++) begin
      got_hex.delete();
      got_good.delete();
      for (int guard = 0; guard < 100000; guard++) begin
        case (p)
          0: if (g_tx_monitor[0].u_monitor.frames_pending() > 0) g_tx_monitor[0].u_monitor.pop_frame(hex, good, ended);
             else break;
          1: if (g_tx_monitor[1].u_monitor.frames_pending() > 0) g_tx_monitor[1].u_monitor.pop_frame(hex, good, ended);
             else break;
          2: if (g_tx_monitor[2].u_monitor.frames_pending() > 0) g_tx_monitor[2].u_monitor.pop_frame(hex, good, ended);
             else break;
          default: if (g_tx_monitor[3].u_monitor.frames_pending() > 0) g_tx_monitor[3].u_monitor.pop_frame(hex, good, ended);
                   else break;
        endcase
        got_hex.push_back(lower(hex));
        got_good.push_back(good);
      end

      next       = 0;
      expected   = 0;
      mismatches = 0;
      for (int i = 0; i < tx_item.size(); i++) begin
        if (tx_port[i] != p) continue;
        item = tx_item[i];
        if (item == "cut") begin
          if (next < got_hex.size() && !got_good[next]) next++;
          continue;
        end
        expected++;
        if (next >= got_hex.size()) begin
          mismatches++;
          if (mismatches <= 3) fail($sformatf("port %0d: status frame %0d never sent", p, expected));
        end else if (!got_good[next] || !frame_matches(got_hex[next], i)) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("port %0d: status frame %0d is %s%s, expected %s", p, expected,
                           pick(got_good[next], "", "a cut frame "), got_hex[next], tx_item[i]));
          next++;
        end else begin
          next++;
        end
      end
      for (int j = next; j < got_hex.size(); j++) begin
        mismatches++;
        if (mismatches <= 3) fail($sformatf("port %0d: unexpected status frame %s", p, got_hex[j]));
      end
      if (mismatches > 3) errors += mismatches - 3;
      $display("tb: port %0d: %0d status frames expected, %0d sent, %0d mismatches", p, expected, got_hex.size(),
               mismatches);
    end
`else
    if (tx_file_read) fail("expected_tx.txt is given, but this build has no RGMII transmit monitor");
`endif
  endtask

  // Errors of the board models, with their last checks and summaries
  task automatic finish_models();
`ifdef TB_TX_MONITOR
    g_tx_monitor[0].u_monitor.check_end();
    g_tx_monitor[1].u_monitor.check_end();
    g_tx_monitor[2].u_monitor.check_end();
    g_tx_monitor[3].u_monitor.check_end();
    g_tx_monitor[0].u_monitor.report();
    g_tx_monitor[1].u_monitor.report();
    g_tx_monitor[2].u_monitor.report();
    g_tx_monitor[3].u_monitor.report();
    errors += g_tx_monitor[0].u_monitor.errors + g_tx_monitor[1].u_monitor.errors
              + g_tx_monitor[2].u_monitor.errors + g_tx_monitor[3].u_monitor.errors;
`endif
`ifdef TB_SDRAM_MODEL
    u_sdram.report();
    errors += u_sdram.errors;
`endif
`ifdef TB_MDIO_PHY_MODEL
    u_phy.check_end();
    u_phy.report();
    errors += u_phy.errors;
`endif
  endtask

  // The case relies on the SDRAM: trace reads, sdram resets, trace registers
  function automatic bit case_uses_sdram();
    string bytes;
    for (int i = 0; i < action_kind.size(); i++) begin
      if (action_kind[i] == ACT_TRACE_READ) return 1'b1;
      if (action_kind[i] == ACT_RESET_ON && action_arg[i] == 7) return 1'b1;
      if (action_kind[i] == ACT_DOMAIN_RESET && (action_data[i] & 'h040) != 0) return 1'b1;
      if ((action_kind[i] == ACT_WRITE || action_kind[i] == ACT_READ) && action_arg[i] >= 'h024 && action_arg[i] <= 'h02C)
        return 1'b1;
      if (action_kind[i] == ACT_COMMAND) begin
        bytes = action_bytes[i];
        if (bytes.len() >= 2 && bytes.substr(0, 1) == "a3") return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // wait until an absolute time in ps
  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // Domain reset requests. They are forced only while a RESET line holds one,
  // so that DOMAIN_RESET writes reach the design at other times.
  logic [15:0] tb_reset_req = '0;
  int          reset_holds [16];
  bit          core_in_reset = 1'b0;

  // A released variable keeps its forced value until the design next assigns
  // it, so the requests are forced to zero first and handed back to the design
  // after its next core clock edge.
  task automatic drive_reset_requests();
`ifndef TB_PINS_ONLY
    force `TB_RESET_REQ = tb_reset_req[`TB_RESET_BITS-1:0];
    if (tb_reset_req == '0) begin
      fork
        begin
          @(posedge `TB_CORE_CLK);
          #(1.0);
          if (tb_reset_req == '0) release `TB_RESET_REQ;
        end
      join_none
    end
`endif
  endtask

  // Host commands over the USB FIFO pins
  localparam int  DONE      = 0;
  localparam int  TIMED_OUT = 1;
  localparam int  CUT       = 2;
  localparam int  BAD       = 3;

  // Bound from the edge that takes the last command byte to the first edge
  // with usb_wr_n low: the 32 cycles of the specification, plus the cycle in
  // which the first byte is presented ahead of usb_wr_n.
  localparam int  RESPONSE_CYCLES = 33;

  // Command time of the specification, from the host offering the first
  // command byte to the last response byte. Zero padding ahead of a command
  // adds up to 7 cycles a byte.
  localparam int  COMMAND_CYCLES = 120;
  localparam real COMMAND_PS = COMMAND_CYCLES * USB_PS;
  localparam real PADDED_COMMAND_PS = COMMAND_PS + 2 * 7 * USB_PS;

  localparam real COMMAND_TIMEOUT_PS = 5.0e6;
  localparam real EVENT_LAG_PS = 2.0e6;
  localparam longint TRACE_WORDS_MAX = 64'd8388608;

  logic [7:0]  host_tag = 8'h01;
  int          host_ticket_next = 0;
  int          host_ticket_serving = 0;
  int unsigned host_random = 32'h2545_F491;
  longint      response_cycles_worst = 0;
  real         command_time_worst = 0.0;
  string       command_worst = "none";
  int          host_commands = 0;
  real         host_sent_at = 0.0;

  function automatic int unsigned host_next_random();
    host_random ^= host_random << 13;
    host_random ^= host_random >> 17;
    host_random ^= host_random << 5;
    return host_random;
  endfunction

  // Commands go out one at a time, in the order in which they were asked for
  task automatic host_lock();
    int ticket;
    ticket = host_ticket_next;
    host_ticket_next++;
    wait (host_ticket_serving == ticket);
    host_sent_at = $realtime;
  endtask

  task automatic host_unlock();
    host_ticket_serving++;
  endtask

  // Take bytes from the bridge model into usb_reply. Icarus passes no queue
  // as a task argument, so the bytes are copied here.
  logic [7:0] usb_reply[$];

  task automatic usb_receive(input int count, input real timeout_ps, output int outcome);
    u_usb.receive(count, timeout_ps, outcome);
    usb_reply.delete();
    for (int i = 0; i < u_usb.received.size(); i++) usb_reply.push_back(u_usb.received[i]);
  endtask

  // Check the time from the last command byte to the response
  task automatic check_response_time(input string what);
    longint cycles;
    cycles = u_usb.response_edge - u_usb.last_read_edge;
    if (cycles > response_cycles_worst) response_cycles_worst = cycles;
    if (cycles > RESPONSE_CYCLES || cycles < 1)
      fail($sformatf("%s: the response starts %0d usb_clk cycles after the last command byte, more than %0d",
                     what, cycles, RESPONSE_CYCLES));
  endtask

  // Check the time from the first command byte offered to the last response byte
  task automatic check_command_time(input string what);
    real elapsed;
    elapsed = u_usb.last_out_time - u_usb.command_offered;
    if (elapsed > command_time_worst) begin
      command_time_worst = elapsed;
      command_worst      = what;
    end
    if (elapsed > COMMAND_PS + 1.0)
      fail($sformatf("case %s: %s took %0.3f us (%0.1f usb_clk cycles) from its first byte offered to its last response byte, more than the command time of %0d cycles (%0.3f us)",
                     case_name(), what, elapsed / 1e6, elapsed / USB_PS, COMMAND_CYCLES, COMMAND_PS / 1e6));
  endtask

  // Send one register command and check its response header. When the
  // outcome is DONE the status is 0 or 1.
  task automatic register_command(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input bit placed, output logic [7:0] status, output logic [31:0] read_data,
                                  output int outcome);
    logic [63:0] command;
    logic [7:0]  tag;
    logic [7:0]  opcode;
    string       what;

    host_lock();
    tag = host_tag;
    host_tag++;
    opcode  = write ? 8'hA2 : 8'hA1;
    command = {opcode, tag, address, write ? data : host_next_random()};
    what    = $sformatf("%s of 0x%03h (tag %0d)", pick(write, "write", "read"), address, tag);

    // Pad with zero bytes now and then, which the device skips. Commands of
    // the case are not padded, because their answer is due within
    // EVENT_LAG_PS, and nor is a command that could still run when one is due.
    if (!placed && host_next_random() % 8 == 0 && !case_command_near($realtime, EVENT_LAG_PS, PADDED_COMMAND_PS))
      repeat (1 + host_next_random() % 2) u_usb.send_byte(8'h00);
    u_usb.send_command(command, placed);
    usb_receive(8, COMMAND_TIMEOUT_PS, outcome);
    host_commands++;
    status    = 8'hFF;
    read_data = '0;
    if (outcome == TIMED_OUT) begin
      fail({what, ": no response"});
      u_usb.purge();
    end else if (outcome == DONE) begin
      status    = usb_reply[2];
      read_data = {usb_reply[4], usb_reply[5], usb_reply[6], usb_reply[7]};
      if (usb_reply[0] !== opcode + 8'h10 || usb_reply[1] !== tag || usb_reply[3] !== 8'h00 || status > 8'd1
          || ((write || status != 0) && read_data !== 32'd0)) begin
        fail($sformatf("%s: response %02h %02h %02h %02h %08h, expected %02h %02h, status 0 or 1, 00, %s",
                       what, usb_reply[0], usb_reply[1], usb_reply[2], usb_reply[3], read_data, opcode + 8'h10, tag,
                       pick(write, "data 0", "data 0 with status 1")));
        outcome = BAD;
        u_usb.purge();
      end
      check_response_time(what);
      check_command_time(what);
    end
    host_unlock();
  endtask

  // Read a register, which must answer with status 0
  task automatic register_read(input logic [15:0] address, input string name, output logic [31:0] value,
                               output bit ok);
    logic [7:0] status;
    int         outcome;
    register_command(1'b0, address, '0, 1'b0, status, value, outcome);
    ok = outcome == DONE && status == 8'd0;
    if (outcome == DONE && status != 8'd0)
      fail($sformatf("%s (0x%03h): read status %0d", name, address, status));
    else if (outcome == CUT)
      fail($sformatf("%s (0x%03h): the read was cut by a usb reset", name, address));
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data, input string name,
                                output bit ok);
    logic [7:0]  status;
    logic [31:0] value;
    int          outcome;
    register_command(1'b1, address, data, 1'b0, status, value, outcome);
    ok = outcome == DONE && status == 8'd0;
    if (outcome == DONE && status != 8'd0)
      fail($sformatf("%s (0x%03h): write status %0d", name, address, status));
    else if (outcome == CUT)
      fail($sformatf("%s (0x%03h): the write was cut by a usb reset", name, address));
  endtask

  // read one register and compare it
  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit          ok;
    register_read(address, name, value, ok);
    if (ok && value !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  // Watch the store overrun event as well, because a core reset clears its counter.
`ifndef TB_PINS_ONLY
  always @(posedge `TB_CORE_CLK) begin
    if (started && `TB_OVERRUN === 1'b1) fail("STORE_OVERRUN event in the core");
  end
`endif

  // No pair may take a new code, or still be moving, while the framer's
  // applied mode is normal. The codes at the cells' inputs and the applied
  // mode are sampled on falling sclk edges, where both are stable, and a
  // change between two samples counts if either sample was in normal mode.
`ifndef TB_PINS_ONLY
  logic [13:0][6:0] watched_code;
  logic [1:0]       watched_mode;
  bit               watch_ready = 1'b0;
  int               trim_violations = 0;

  task automatic trim_violation(input string message);
    trim_violations++;
    if (trim_violations <= 5) fail(message);
    else errors++;
  endtask

  always @(negedge `TB_SCLK) begin
    logic [13:0][6:0] code, reached;
    logic [1:0]       mode;
    code    = `TB_CELL_CODE;
    reached = `TB_CELL_REACHED;
    mode    = `TB_APPLIED_MODE;
    if (started) begin
      for (int pair = 0; pair < 14; pair++) begin
        if (watch_ready && code[pair] !== watched_code[pair] && (mode == 2'd0 || watched_mode == 2'd0))
          trim_violation($sformatf("pair %0d takes code %0d from %0d at %0.3f us while the applied mode is normal",
                                   pair, code[pair], watched_code[pair], ($realtime - t0) / 1e6));
        else if (watch_ready && mode == 2'd0 && watched_mode == 2'd0 && reached[pair] !== code[pair])
          trim_violation($sformatf("pair %0d is moving from %0d to %0d at %0.3f us while the applied mode is normal",
                                   pair, reached[pair], code[pair], ($realtime - t0) / 1e6));
      end
      watched_code = code;
      watched_mode = mode;
      watch_ready  = 1'b1;
    end
  end
`endif

  // With the FPGA map of the delay cell, each DELAYF model's tap count must
  // stay within a step of what its sequencer reports, and end at the code
  // that its pair was given.
`ifdef TB_MAP_DLRX_LANE_DELAY
  int delay_taps [14];
  int delay_mismatches = 0;

  // The cells start compared once their reset has been applied and released
  bit cells_reset = 1'b0;

  always @(negedge u_top.trim_cell_por_n) cells_reset = 1'b1;

  for (genvar pair = 0; pair < 14; pair++) begin : g_delay_watch
    always @(negedge `TB_SCLK) begin
      int reached;
      delay_taps[pair] = u_top.g_pair_delay[pair].u_delay.u_delay.taps;
      reached          = int'(u_top.g_pair_delay[pair].u_delay.reached);
      if (cells_reset && u_top.trim_cell_por_n === 1'b1 && (delay_taps[pair] > reached + 1 || delay_taps[pair] < reached - 1)) begin
        delay_mismatches++;
        if (delay_mismatches <= 3)
          fail($sformatf("pair %0d: the DELAYF holds %0d taps while its sequencer reports %0d", pair,
                         delay_taps[pair], reached));
        else
          errors++;
      end
    end
  end

  task automatic check_delay_taps();
    logic [13:0][6:0] code;
    code = `TB_CELL_CODE;
    for (int pair = 0; pair < 14; pair++)
      if (delay_taps[pair] != int'(code[pair]))
        fail($sformatf("pair %0d: the DELAYF ends at %0d taps, its code is %0d", pair, delay_taps[pair], code[pair]));
    $display("tb: DELAYF taps at the end:%s", taps_text());
  endtask

  function automatic string taps_text();
    string text;
    text = "";
    for (int pair = 0; pair < 14; pair++) text = {text, $sformatf(" %0d", delay_taps[pair])};
    return text;
  endfunction
`endif

  // sclk edges, for strobe placement
  real last_sclk_fall = -1.0e30;

`ifndef TB_PINS_ONLY
  always @(negedge `TB_SCLK) last_sclk_fall = $realtime;

  always @(posedge `TB_SCLK) begin
    if (strobe_waiting >= 0 && strobe_in) begin
      strobe_sample[strobe_waiting] = $realtime;
      note_strobe_sample(strobe_waiting, $realtime);
      strobe_waiting = -1;
    end
  end
`else
  // Without the sclk net, strobes rise on falling edges of the forwarded
  // clock, a quarter sclk period from any sclk edge.
  always @(negedge lvds_clk) last_sclk_fall = $realtime;
`endif

  function automatic real next_sclk_fall(input real t);
    real period;
`ifndef TB_PINS_ONLY
    period = SCLK_PS;
`else
    period = SCLK_PS / 2.0;
`endif
    if (t - last_sclk_fall > 1.5 * period) return -1.0;
    return last_sclk_fall + period * $ceil((t - last_sclk_fall) / period - 1.0e-6);
  endfunction

  // drive the strobe pin
  initial begin : strobe_driver
    real nominal, rise, fall;
    wait (started);
    for (int k = 0; k < strobe_cycle.size(); k++) begin
      nominal = t0 + strobe_cycle[k] * SCLK_PS;
      wait_until(nominal);

      // A strobe placed after a reset follows its release
      if (strobe_key[k] >= 0) begin
        wait (reset_release[strobe_key[k]] >= 0.0);
        nominal = reset_release[strobe_key[k]] + strobe_offset[k] * 1000.0;
        wait_until(nominal);
        $display("tb: strobe %0d placed %0.3f ns after the release of reset %0d, %0.3f ns from sclk %0d", k,
                 strobe_offset[k], strobe_key[k], (nominal - t0) / 1000.0 - strobe_cycle[k] * SCLK_PS / 1000.0,
                 strobe_cycle[k]);
      end
      rise = next_sclk_fall(nominal);
      if (rise < 0.0) begin
        $display("tb: strobe %0d at sclk %0d finds lvds_sclk stopped", k, strobe_cycle[k]);
        rise = nominal + SCLK_PS / 2.0;
      end
      wait_until(rise);
      strobe_in = 1'b1;
      strobe_rise[k] = $realtime;
      strobe_waiting = k;
      fall = rise + strobe_width[k] * SCLK_PS;
      wait_until(fall);
      strobe_in = 1'b0;
`ifdef TB_PINS_ONLY
      strobe_waiting = -1;
`endif
    end
  end

  // Configuration registers as the writes of the case leave them. SYMBOL_NEXT
  // reads the running number, so it is left out.
  localparam int CONFIGURATION_REGISTERS = 52;

  logic [31:0] shadow_control;
  logic [31:0] shadow_t_guard;
  logic [31:0] shadow_unit_high;
  logic [31:0] shadow_unit_low;
  logic [31:0] shadow_trace_control;
  logic [31:0] shadow_mdio_command;
  logic [31:0] shadow_phy_control;
  logic [31:0] shadow_output_mode;
  logic [31:0] shadow_gain [16];
  logic [31:0] shadow_phase [28];

  task automatic shadow_reset();
    shadow_control       = 32'h0000_000F;
    shadow_t_guard       = 32'd1000;
    shadow_unit_high     = 32'h0000_0244;
    shadow_unit_low      = 32'h4C52_5800;
    shadow_trace_control = 32'd0;
    shadow_mdio_command  = 32'd0;
    shadow_phy_control   = 32'd0;
    shadow_output_mode   = 32'd0;
    for (int i = 0; i < 16; i++) shadow_gain[i] = 32'h4000_0000;
    for (int i = 0; i < 28; i++) shadow_phase[i] = 32'h4000_0000;
  endtask

  task automatic shadow_write(input logic [15:0] address, input logic [31:0] data);
    if (address == 16'h008) shadow_control = {28'd0, data[3:0]};
    else if (address == 16'h010) shadow_t_guard = data < 1000 ? 32'd1000 : data > 1700 ? 32'd1700 : data;
    else if (address == 16'h018) shadow_unit_high = {16'd0, data[15:0]};
    else if (address == 16'h01C) shadow_unit_low = data;
    else if (address == 16'h020 && data[8]) shadow_reset();
    else if (address == 16'h024) shadow_trace_control = data & 32'h0000_0031;
    else if (address == 16'h030) shadow_mdio_command = data & 32'h13FF_FFFF;
    else if (address == 16'h038) shadow_phy_control = data & 32'h0000_0001;
    else if (address == 16'h03C) shadow_output_mode = data & 32'h0000_0003;
    else if (address >= 16'h040 && address < 16'h080 && address[1:0] == 2'd0) shadow_gain[address[5:2]] = data;
    else if (address >= 16'h100 && address < 16'h170 && address[1:0] == 2'd0) shadow_phase[address[6:2]] = data;
  endtask

  task automatic check_configuration(input string when);
    check_register(16'h008, shadow_control, "CONTROL");
    check_register(16'h010, shadow_t_guard, "T_GUARD");
    check_register(16'h018, shadow_unit_high, "UNIT_ADDRESS_HIGH");
    check_register(16'h01C, shadow_unit_low, "UNIT_ADDRESS_LOW");
    check_register(16'h024, shadow_trace_control, "TRACE_CONTROL");
    check_register(16'h030, shadow_mdio_command, "MDIO_COMMAND");
    check_register(16'h038, shadow_phy_control, "PHY_CONTROL");
    check_register(16'h03C, shadow_output_mode, "OUTPUT_MODE");
    for (int i = 0; i < 16; i++)
      check_register(16'h040 + 16'(4 * i), shadow_gain[i], $sformatf("GAIN[%0d][%0d]", i / 4, i % 4));
    for (int i = 0; i < 28; i++)
      check_register(16'h100 + 16'(4 * i), shadow_phase[i], $sformatf("PHASE[%0d]", i));
    $display("tb: %s: %0d configuration registers read", when, CONFIGURATION_REGISTERS);
  endtask

  // A command of the case must be answered within EVENT_LAG_PS of its time, or
  // of the answer to the case command before it when that comes later, because
  // the model lets a register write land anywhere in that time.
  real last_case_answer = 0.0;

  task automatic check_lag(input int k);
    real due;
    due = t0 + action_time[k] * 1000.0;
    if (last_case_answer > due) due = last_case_answer;
    if ($realtime - due > EVENT_LAG_PS)
      fail($sformatf("%s: answered %0.3f us after it was due, later than the %0.1f us the model allows",
                     action_line[k], ($realtime - due) / 1e6, EVENT_LAG_PS / 1e6));
    last_case_answer = $realtime;
  endtask

  // MDIO frames that the testbench started and has not yet seen end
  int mdio_running = 0;

  task automatic case_write(input int k);
    logic [15:0] address;
    logic [31:0] data;
    bit          ok;
    address = 16'(action_arg[k]);
    data    = 32'(action_data[k]);
    register_write(address, data, action_line[k], ok);
    $display("tb: write 0x%03h = 0x%08h at %0.3f us, answered %0.3f us later", address, data,
             action_time[k] / 1000.0, ($realtime - t0) / 1e6 - action_time[k] / 1000.0);
    check_lag(k);

    // A write to MDIO_COMMAND while a frame runs is ignored
    if (ok && !(address == 16'h030 && mdio_running > 0)) shadow_write(address, data);
  endtask

  task automatic case_read(input int k);
    logic [15:0] address;
    logic [31:0] value, expected, mask;
    bit          ok;
    address  = 16'(action_arg[k]);
    expected = 32'(action_data[k]);
    mask     = 32'(action_mask[k]);
    register_read(address, action_line[k], value, ok);
    check_lag(k);
    if (ok && trace_drops_allowed && address == 16'h02C) begin
      trace_words_seen = longint'(value);
      $display("tb: TRACE_WORDS reads %0d, compared with the records found by the trace read", value);
    end else if (ok && (value & mask) !== (expected & mask))
      fail($sformatf("%s: reads 0x%08h, expected 0x%08h under mask 0x%08h", action_line[k], value, expected, mask));
    $display("tb: read 0x%03h at %0.3f us: 0x%08h", address, action_time[k] / 1000.0, value);
  endtask

  // Read a register until its value under the mask is the expected one. A
  // poll that sees every pair settled ends the moves open before it.
  localparam real POLL_GAP_PS = 500000.0;

  task automatic case_poll(input int k);
    logic [15:0] address;
    logic [31:0] value, expected, mask;
    bit          ok, done;
    int          polls;
    real         started_at, issued;
    address    = 16'(action_arg[k]);
    expected   = 32'(action_data[k]);
    mask       = 32'(action_mask[k]);
    started_at = $realtime;
    polls      = 0;
    done       = 1'b0;
    forever begin
      issued = $realtime;
      register_read(address, action_line[k], value, ok);
      polls++;
      if (polls == 1) check_lag(k);
      if (!ok) break;
      if ((value & mask) === (expected & mask)) begin
        done = 1'b1;
        break;
      end
      if ($realtime - started_at > action_end[k] * 1.0e6) break;
      #(POLL_GAP_PS);
    end
    last_case_answer = $realtime;
    if (ok && !done)
      fail($sformatf("%s: still 0x%08h after %0d reads in %0.3f us, expected 0x%08h under mask 0x%08h",
                     action_line[k], value, polls, ($realtime - started_at) / 1e6, expected, mask));
    if (done && address == 16'h080 && mask[4] && expected[4]) close_moves(issued);
    $display("tb: poll of 0x%03h from %0.3f us: 0x%08h after %0d reads, %0.3f us", address,
             (started_at - t0) / 1e6, value, polls, ($realtime - started_at) / 1e6);
  endtask

  // One management frame: write MDIO_COMMAND, and watch MDIO_STATUS in the
  // background so that other commands of the case can go on meanwhile
  task automatic mdio_access(input int k);
    bit          read;
    bit          ok;
    logic [4:0]  phy, register;
    logic [15:0] data;
    logic [31:0] command;

    read     = action_kind[k] == ACT_MDIO_READ;
    phy      = 5'(action_arg[k]);
    register = 5'(action_count[k]);
    data     = read ? 16'd0 : 16'(action_data[k]);
    command  = {3'd0, read, 2'd0, phy, register, data};
    register_write(16'h030, command, "MDIO_COMMAND", ok);
    check_lag(k);
    if (!ok) return;
    shadow_write(16'h030, command);
    mdio_running++;
    fork
      mdio_finish(k, command, $realtime);
    join_none
  endtask

  // Poll MDIO_STATUS once at once, then from the end of the frame (64 MDC
  // periods of 480 ns) until it is no longer busy
  task automatic mdio_finish(input int k, input logic [31:0] command, input real written);
    bit          read;
    bit          ok;
    logic [31:0] value;
    logic [15:0] expected;
    int          polls;

    read     = command[28];
    expected = 16'(action_data[k]);
    register_read(16'h034, "MDIO_STATUS", value, ok);
    if (ok && value[31] !== 1'b1)
      fail($sformatf("%s: MDIO_STATUS reads 0x%08h right after the command, not busy", action_line[k], value));
    polls = 1;
    wait_until(written + 64 * 480.0e3);
    while (ok) begin
      register_read(16'h034, "MDIO_STATUS", value, ok);
      polls++;
      if (!ok || value[31] !== 1'b1 || $realtime > written + 33.0e6) break;
      #(1.0e6);
    end

    if (!ok) begin
      // reported by the read
    end else if (value[31] !== 1'b0) begin
      fail($sformatf("%s: MDIO_STATUS still busy 33 us after the command", action_line[k]));
    end else if (value[30] !== read || value[29:16] !== 14'd0) begin
      fail($sformatf("%s: MDIO_STATUS reads 0x%08h, expected bit 30 %0d and bits 29:16 clear", action_line[k],
                     value, read));
    end else if (read && value[15:0] !== expected) begin
      fail($sformatf("%s: read data 0x%04h, expected 0x%04h", action_line[k], value[15:0], expected));
    end
    mdio_running--;
    check_register(16'h030, shadow_mdio_command, "MDIO_COMMAND");
    $display("tb: %s done at %0.3f us after %0d polls, MDIO_STATUS 0x%08h", action_line[k],
             ($realtime - t0) / 1e6, polls, value);
  endtask

  // Read the trace and compare it with expected_trace.txt
  task automatic trace_read(input int k, input int index);
    logic [7:0]  tag;
    logic [7:0]  header [8];
    logic [7:0]  stream[$];
    logic [31:0] word;
    longint      first, count, announced;
    int          status_expected, stream_expected;
    int          outcome;
    int          mismatches;
    int          cut;
    string       what;
    real         stream_began;

    tag   = 8'(action_arg[k]);
    first = action_data[k];
    count = longint'(action_count[k]);
    what  = action_line[k];
    status_expected = first + count > TRACE_WORDS_MAX ? 3 : 0;
    stream_expected = index < trace_status.size() ? trace_status[index] : 0;
    if (!trace_file_read) begin
      fail({what, ": no expected_trace.txt"});
      return;
    end
    if (trace_drops_allowed) begin
      if (trace_words_seen < 0 || first != 0) begin
        fail({what, ": a trace with dropped records is read from word 0 after a TRACE_WORDS read"});
        return;
      end
      count = trace_words_seen;
    end

    host_lock();
    u_usb.send_command({8'hA3, tag, first[23:0], count[23:0]}, 1'b0);
    usb_receive(8, COMMAND_TIMEOUT_PS, outcome);
    for (int i = 0; i < 8 && i < usb_reply.size(); i++) header[i] = usb_reply[i];
    host_commands++;
    if (outcome != DONE) begin
      fail({what, pick(outcome == CUT, ": cut by a usb reset", ": no response header")});
      if (outcome == TIMED_OUT) u_usb.purge();
      host_unlock();
      return;
    end
    check_lag(k);
    announced = {header[4], header[5], header[6], header[7]};
    if (header[0] !== 8'hB3 || header[1] !== tag || header[2] !== 8'(status_expected) || header[3] !== 8'h00
        || announced != (status_expected == 0 ? count : 0)) begin
      fail($sformatf("%s: response %02h %02h %02h %02h %08h, expected b3 %02h %02h 00 %08h", what, header[0],
                     header[1], header[2], header[3], announced, tag, status_expected,
                     status_expected == 0 ? count : 0));
      if (header[0] === 8'hB3 && header[2] === 8'h00) count = announced;
      else begin
        host_unlock();
        return;
      end
    end else if (status_expected != 0) begin
      $display("tb: %s: status %0d", what, status_expected);
      host_unlock();
      return;
    end

    // words at up to eight cycles a byte, then the trailer
    stream_began = $realtime;
    usb_receive(4 * int'(count), 10.0e6 + 32.0 * real'(count) * USB_PS, outcome);
    stream.delete();
    for (int i = 0; i < usb_reply.size(); i++) stream.push_back(usb_reply[i]);
    if (outcome == DONE) usb_receive(4, COMMAND_TIMEOUT_PS, outcome);
    if (outcome == DONE && count != 0)
      $display("tb: %s: %0d bytes after the header in %0.3f us, %0.2f MB/s", what, 4 * count + 4,
               ($realtime - stream_began) / 1.0e6, real'(4 * count + 4) / (($realtime - stream_began) / 1.0e6));
    if (outcome != DONE) begin
      fail({what, pick(outcome == CUT, ": stream cut by a usb reset", ": stream ended early")});
      if (outcome == TIMED_OUT) u_usb.purge();
      host_unlock();
      return;
    end
    if (usb_reply[0] !== 8'hBF || usb_reply[1] !== tag || usb_reply[2] !== 8'(stream_expected) || usb_reply[3] !== 8'h00)
      fail($sformatf("%s: trailer %02h %02h %02h %02h, expected bf %02h %02h 00", what, usb_reply[0], usb_reply[1],
                     usb_reply[2], usb_reply[3], tag, stream_expected));

    // After an sdram reset the rest of the stream is zero
    cut = int'(count);
    if (usb_reply[2] === 8'h01)
      while (cut > 0 && {stream[4 * cut - 4], stream[4 * cut - 3], stream[4 * cut - 2], stream[4 * cut - 1]} == 0)
        cut--;

    if (trace_drops_allowed) begin
`ifndef TB_PINS_ONLY
      drop_stream.delete();
      for (int i = 0; i < cut; i++) drop_stream.push_back({stream[4 * i], stream[4 * i + 1], stream[4 * i + 2], stream[4 * i + 3]});
      match_dropped_records(what);
`else
      fail({what, ": a pins-only build does not check dropped records"});
`endif
      last_case_answer = $realtime;
      host_unlock();
      return;
    end

    mismatches = 0;
    for (int i = 0; i < int'(count); i++) begin
      longint position;
      string  problem;
      position = first + i;
      word     = {stream[4 * i], stream[4 * i + 1], stream[4 * i + 2], stream[4 * i + 3]};
      problem  = "";
      if (i >= cut) begin
        // zero after the cut
      end else if (position >= trace_word.size()) begin
        problem = "expected_trace.txt has no line for it";
      end else if ((word & trace_exact[position]) !== (trace_word[position] & trace_exact[position])) begin
        problem = $sformatf("expected 0x%08h under mask 0x%08h", trace_word[position], trace_exact[position]);
      end else if (trace_exact[position] != 32'hFFFF_FFFF
                   && (int'(word[15:0]) < trace_low[position] || int'(word[15:0]) > trace_high[position])) begin
        problem = $sformatf("bits 15:0 outside %0d to %0d", trace_low[position], trace_high[position]);
      end
      if (problem != "") begin
        mismatches++;
        if (mismatches <= 10) fail($sformatf("%s: word %0d is 0x%08h, %s", what, position, word, problem));
        else errors++;
      end
    end
    $display("tb: %s: %0d words, stream status %0d, %0d mismatches", what, count, usb_reply[2], mismatches);
    last_case_answer = $realtime;
    host_unlock();
  endtask

`ifndef TB_PINS_ONLY
  // One record of the stream against the listed words from position on
  function automatic bit drop_record_matches(input int at, input int position, input int length);
    logic [31:0] word;
    if (position + length > trace_word.size()) return 1'b0;
    for (int i = 0; i < length; i++) begin
      word = drop_stream[at + i];
      if ((word & trace_exact[position + i]) !== (trace_word[position + i] & trace_exact[position + i])) return 1'b0;
      if (trace_exact[position + i] != 32'hFFFF_FFFF
          && (int'(word[15:0]) < trace_low[position + i] || int'(word[15:0]) > trace_high[position + i]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Split the stream into whole records, each the next matching record of the list
  task automatic match_dropped_records(input string what);
    int starts[$];
    int position, length, at, next, found;
    bit matched;
    logic [31:0] word;

    // split the list by the length in each first word
    position = 0;
    while (position < trace_word.size()) begin
      // Icarus takes no part-select of a queue element, so copy it first
      word   = trace_word[position];
      length = int'(word[11:0]);
      if (length == 0 || position + length > trace_word.size()) begin
        fail($sformatf("%s: expected_trace.txt has no whole record at word %0d", what, position));
        return;
      end
      starts.push_back(position);
      position += length;
    end
    drop_records_listed = starts.size();

    // earliest match first, which finds an in-order subsequence whenever one exists
    at    = 0;
    next  = 0;
    found = 0;
    while (at < drop_stream.size()) begin
      word    = drop_stream[at];
      length  = int'(word[11:0]);
      matched = 1'b0;
      if (length > 0 && at + length <= drop_stream.size())
        for (int j = next; j < starts.size() && !matched; j++) begin
          word = trace_word[starts[j]];
          if (int'(word[11:0]) == length && drop_record_matches(at, starts[j], length)) begin
            matched = 1'b1;
            next    = j + 1;
          end
        end
      if (!matched) begin
        fail($sformatf("%s: words %0d to %0d (first 0x%08h) are no whole listed record after the %0d found", what,
                       at, at + length - 1, drop_stream[at], found));
        break;
      end
      found++;
      at += length;
    end
    drop_records_found = found;
    $display("tb: %s: %0d words hold %0d of the %0d listed records, in order", what, at, found, starts.size());
  endtask

  // Record counters behind a write stall
  task automatic check_drop_counters(input longint records, input longint dropped, input longint model_dropped);
    if (drop_records_found < 0) fail("a trace with dropped records was never read back");
    else if (records != longint'(drop_records_found))
      fail($sformatf("TRACE_RECORDS is %0d, the trace read found %0d records", records, drop_records_found));
    if (records + dropped != longint'(drop_records_listed) + model_dropped)
      fail($sformatf("TRACE_RECORDS + TRACE_DROPPED is %0d, the model has %0d records and %0d dropped", records + dropped,
                     drop_records_listed, model_dropped));
    if (dropped < 1) fail("TRACE_DROPPED is 0, but the write stall must fill the capture FIFO");
    $display("tb: TRACE_RECORDS %0d, TRACE_DROPPED %0d, %0d records listed", records, dropped, drop_records_listed);
  endtask
`endif

  // A raw command. Its response must be one of those given, or none at all.
  bit device_partial = 1'b0;

  task automatic raw_command(input int k);
    string      hex, answers, got, listed;
    int         outcome;
    bit         matched;
    bit         marked;

    hex     = action_bytes[k];
    answers = action_responses[k];
    marked  = 1'b0;
    host_lock();
    if (action_key[k] >= 0)
      $display("tb: %s: sent %0.3f ns after the release of reset %0d", action_line[k],
               ($realtime - reset_release[action_key[k]]) / 1000.0, action_key[k]);
    for (int i = 0; i < hex.len() / 2; i++) begin
      if (!marked && hex_byte(hex, i) != 8'h00) begin
        u_usb.mark_command();
        marked = 1'b1;
      end
      u_usb.send_byte(hex_byte(hex, i));
    end
    if (action_key[k] >= 0) u_usb.place_queued();
    host_commands++;

    // A command cut short stays in the device until a usb reset
    if (answers == "none") begin
      device_partial = 1'b1;
      #(64 * USB_PS);
      if (u_usb.from_device.size() != 0)
        fail($sformatf("%s: %0d bytes came back, expected none", action_line[k], u_usb.from_device.size()));
      check_lag(k);
      $display("tb: %s: no response, as expected", action_line[k]);
      host_unlock();
      return;
    end

    usb_receive(8, COMMAND_TIMEOUT_PS, outcome);
    check_lag(k);
    if (outcome != DONE) begin
      fail({action_line[k], pick(outcome == CUT, ": cut by a usb reset", ": no response")});
      if (outcome == TIMED_OUT) u_usb.purge();
      host_unlock();
      return;
    end
    got = "";
    for (int i = 0; i < 8; i++) got = {got, $sformatf("%02h", usb_reply[i])};
    matched = 1'b0;
    for (int i = 0; i + 16 <= answers.len(); i += 17)
      if (answers.substr(i, i + 15) == got) matched = 1'b1;
    if (!matched) begin
      fail($sformatf("%s: response %s, expected %s", action_line[k], got, answers));
      u_usb.purge();
    end
    check_command_time(action_line[k]);
    $display("tb: %s: response %s", action_line[k], got);
    host_unlock();
  endtask

  // A command of the case due between t - earlier and t + later
  localparam real PROBE_CLEAR_PS = 3.0e6;

  function automatic bit case_command_near(input real t, input real earlier, input real later);
    for (int i = 0; i < action_kind.size(); i++)
      if ((action_kind[i] >= ACT_WRITE && action_kind[i] <= ACT_TRACE_READ || action_kind[i] == ACT_DOMAIN_RESET
           || action_kind[i] == ACT_POLL)
          && t0 + action_time[i] * 1000.0 > t - earlier && t0 + action_time[i] * 1000.0 < t + later)
        return 1'b1;
    return 1'b0;
  endfunction

  // Commands around core and usb resets. The one in the first usb_clk cycle
  // after the release always goes out. The ones before and during a core reset
  // go out only where they meet no command of the case, which they would
  // delay. The one that a usb reset cuts holds the bus only until the reset.
  task automatic probe(input int k);
    int          domain;
    int          kind;
    int          outcome;
    logic [7:0]  status;
    logic [31:0] value;
    real         release_ps;
    longint      bytes_before;
    string       name;
    string       register_name;
    logic [15:0] address;
    logic [31:0] expected, mask;

    domain       = action_arg[k];
    kind         = action_kind[k];
    release_ps   = t0 + action_end[k] * 1000.0;
    name          = pick(domain == 0, "core", "usb");
    register_name = pick(domain == 0, "T_GUARD", "ID");
    bytes_before = u_usb.bytes_in;

    // Leave out a read that another command kept from its time, as the
    // model does, because it would push back the read after the release
    if (kind != ACT_PROBE_AFTER) begin
      if (host_ticket_next != host_ticket_serving || device_partial || $realtime > t0 + action_time[k] * 1000.0 + 1.0
          || case_command_near($realtime, 0.0, domain == 8 ? 5.0 * USB_PS : PROBE_CLEAR_PS)) begin
        $display("tb: no read of ID %s the %s reset at %0.3f us, because %s", pick(kind == ACT_PROBE_BEFORE, "before",
                 "during"), name, action_start[k] / 1000.0,
                 pick(case_command_near($realtime, 0.0, domain == 8 ? 5.0 * USB_PS : PROBE_CLEAR_PS),
                      "commands of the case are near", "a command was in progress at its time"));
        return;
      end
    end

    // A read of ID, in flight when the reset starts
    if (kind == ACT_PROBE_BEFORE) begin
      register_command(1'b0, 16'h000, '0, 1'b0, status, value, outcome);
      if (domain == 8) begin
        if (outcome == CUT)
          $display("tb: usb reset at %0.3f us cut a read of ID after %0d of its bytes", action_start[k] / 1000.0,
                   u_usb.bytes_in - bytes_before);
        else if (outcome == DONE && (status != 0 || value !== 32'h444C_5258))
          fail($sformatf("read of ID before the usb reset: status %0d, data 0x%08h", status, value));
      end else if (outcome == DONE) begin
        if (status == 0 && value !== 32'h444C_5258)
          fail($sformatf("read of ID in flight at the core reset: status 0 with data 0x%08h", value));
        $display("tb: read of ID in flight at the core reset of %0.3f us: status %0d", action_start[k] / 1000.0,
                 status);
      end else if (outcome == CUT) begin
        fail("read of ID in flight at the core reset was cut by a usb reset");
      end
    end

    // A read of ID while the core is held. A command whose whole exchange
    // lies inside the reset gets status 1.
    if (kind == ACT_PROBE_DURING) begin
      register_command(1'b0, 16'h000, '0, 1'b0, status, value, outcome);
      if (outcome == DONE) begin
        if ($realtime < release_ps && status != 1)
          fail($sformatf("read of ID during the core reset: status %0d, expected 1", status));
        else if (status == 0 && value !== 32'h444C_5258)
          fail($sformatf("read of ID near the end of the core reset: status 0 with data 0x%08h", value));
        $display("tb: read of ID during the core reset, answered at %0.3f us: status %0d",
                 ($realtime - t0) / 1e6, status);
      end else if (outcome == CUT) begin
        fail("read of ID during the core reset was cut by a usb reset");
      end
    end

    // A command placed in the first usb_clk cycle after the release. After a
    // core reset T_GUARD reads its reset value, and after a usb reset ID is
    // read with status 0.
    if (kind == ACT_PROBE_AFTER) begin
      // A core reset written to DOMAIN_RESET can name the register to read
      address  = domain == 0 ? 16'h010 : 16'h000;
      expected = domain == 0 ? 32'd1000 : 32'h444C_5258;
      mask     = 32'hFFFF_FFFF;
      if (domain == 0 && action_key[k] >= 0 && first_read_address[action_key[k]] >= 0) begin
        address       = 16'(first_read_address[action_key[k]]);
        expected      = first_read_value[action_key[k]];
        mask          = first_read_mask[action_key[k]];
        register_name = $sformatf("0x%03h", address);
      end
      register_command(1'b0, address, '0, 1'b1, status, value, outcome);
      if (host_sent_at > release_ps)
        $display("tb: the read after the %s reset waited %0.3f us for an earlier command", name,
                 (host_sent_at - release_ps) / 1e6);
      if (outcome == DONE) begin
        if (domain == 0 && status == 0 && (value & mask) !== (expected & mask))
          fail($sformatf("%s read in the first cycle after the core reset: 0x%08h, expected 0x%08h under mask 0x%08h",
                         register_name, value, expected, mask));
        if (domain == 8 && (status == 1 ? !core_in_reset : value !== 32'h444C_5258))
          fail($sformatf("ID read in the first cycle after the usb reset: status %0d, data 0x%08h", status, value));
        $display("tb: read of %s placed in the first usb_clk cycle after the %s reset: status %0d, data 0x%08h",
                 register_name, name, status, value);
      end else if (outcome == CUT) begin
        fail($sformatf("read after the %s reset was cut by a usb reset", name));
      end
    end
  endtask

  // A DOMAIN_RESET write, placed, which must go out at its time and get status 0
  task automatic domain_reset_write(input int k);
    logic [7:0]  status;
    logic [31:0] value;
    int          outcome;
    real         due;
    due = t0 + action_time[k] * 1000.0;
    register_command(1'b1, 16'h020, 32'(action_data[k]), 1'b1, status, value, outcome);
    if (host_sent_at > due + 1.0)
      fail($sformatf("%s: sent %0.3f us late, behind another command", action_line[k], (host_sent_at - due) / 1e6));
    if (outcome != DONE || status != 8'd0)
      fail($sformatf("%s: outcome %0d, status %0d", action_line[k], outcome, status));
    $display("tb: DOMAIN_RESET write of 0x%03h at %0.3f us, answered %0.3f us later", action_data[k],
             action_time[k] / 1000.0, ($realtime - due) / 1e6);
    check_lag(k);
  endtask

`ifndef TB_PINS_ONLY
  // Watch the pulse of a DOMAIN_RESET write on the request vector: every bit
  // written rises in one core cycle within the window of the case, and falls
  // 64 cycles later. Its release times the accesses placed after it.
  localparam real PULSE_WAIT_PS = 5.0e6;

  function automatic logic [`TB_RESET_BITS-1:0] request_mask(input logic [8:0] written);
    logic [8:0] mask;
    mask = {1'b0, written[6], written[4], written[3:0], written[5], written[8]};
    return mask[`TB_RESET_BITS-1:0];
  endfunction

  task automatic watch_pulse(input int k);
    int  index;
    int  cycles;
    real rise;
    real deadline;
    logic [`TB_RESET_BITS-1:0] mask;
    logic [`TB_RESET_BITS-1:0] request_seen;
    logic [`TB_RESET_BITS-1:0] request_bits;
    index    = action_arg[k];
    mask     = request_mask(9'(action_data[k]));
    deadline = $realtime + PULSE_WAIT_PS;
    request_seen = '0;
    while (request_seen == '0 && $realtime < deadline) begin
      @(posedge `TB_CORE_CLK);
      #(1.0);
      request_seen = `TB_RESET_REQ;
    end
    rise = $realtime - 1.0;
    if (request_seen == '0) begin
      fail($sformatf("%s: no reset pulse within %0.1f us", action_line[k], PULSE_WAIT_PS / 1e6));
      return;
    end
    if (request_seen != mask)
      fail($sformatf("%s: request bits %b rose, expected %b", action_line[k], request_seen, mask));
    if ((rise - t0) / 1000.0 < pulse_rise_lo[index] || (rise - t0) / 1000.0 > pulse_rise_hi[index])
      fail($sformatf("%s: the pulse rose at %0.3f ns, outside %0.3f to %0.3f ns", action_line[k],
                     (rise - t0) / 1000.0, pulse_rise_lo[index], pulse_rise_hi[index]));
    if (mask[0]) begin
      shadow_reset();
      core_in_reset = 1'b1;
    end
    $display("tb: DOMAIN_RESET pulse %0d rose at %0.3f us, %0.3f ns after its write was due", index,
             (rise - t0) / 1e6, (rise - t0) / 1000.0 - action_time[k]);

    // The pulse lasts 64 core cycles, which is checked below, so an access
    // can be timed from the release before it comes.
    reset_release[index] = rise + 64 * CORE_PS;
    if (mask[6]) fork watch_tx_access(index); join_none
    if (mask[1]) fork watch_lvds_access(index); join_none
    for (int p = 0; p < 4; p++) if (mask[2 + p]) rx_watch[p] = index;

    cycles = 0;
    do begin
      @(posedge `TB_CORE_CLK);
      #(1.0);
      cycles++;
      request_bits = `TB_RESET_REQ;
      if (request_bits != '0 && request_bits != mask)
        fail($sformatf("%s: request bits %b during the pulse", action_line[k], request_bits));
    end while (request_bits != '0 && cycles < 1000);
    if (cycles != 64)
      fail($sformatf("%s: the pulse lasted %0d core cycles, expected 64", action_line[k], cycles));
    if (mask[0]) core_in_reset = 1'b0;
    $display("tb: DOMAIN_RESET pulse %0d released at %0.3f us after %0d core cycles", index,
             ($realtime - 1.0 - t0) / 1e6, cycles);
  endtask

  // The first access after a reset, in cycles of the domain's clock counted
  // from the first edge at which its logic is out of reset. A strobe that the
  // case places after a tx reset must have its snapshot taken in cycle 1.
  function automatic bit strobe_follows(input int index);
    for (int k = 0; k < strobe_key.size(); k++) if (strobe_key[k] == index) return 1'b1;
    return 1'b0;
  endfunction

  task automatic watch_tx_access(input int index);
    int cycles;
    @(posedge `TB_TX_RST_N);
    cycles = 0;
    do begin
      @(posedge `TB_TX_CLK);
      cycles++;
    end while (`TB_TX_TAKE !== 1'b1 && cycles < 100000);
    $display("tb: tx reset %0d: first status snapshot taken in tx cycle %0d after the release", index, cycles);
    if (strobe_follows(index) && cycles != 1)
      fail($sformatf("tx reset %0d: the snapshot of the strobe placed after it was taken in tx cycle %0d, not 1",
                     index, cycles));
  endtask

  // rx: the first cycle in which the MAC sees RX_DV

  for (genvar p = 0; p < 4; p++) begin : g_rx_access
    initial begin
      int cycles;
      forever begin
        @(negedge u_top.u_core.g_port[p].u_rx_port.mac_clear);
        if (rx_watch[p] >= 0) begin
          cycles = 0;
          do begin
            @(posedge `TB_RX_CLK[p]);
            cycles++;
          end while (`TB_RX_DV[p] !== 1'b1 && cycles < 100000);
          $display("tb: rx%0d reset %0d: the MAC first sees RX_DV in rx cycle %0d after the release", p,
                   rx_watch[p], cycles);
          if (rx_frame_follows[p] == rx_watch[p] && cycles != 1)
            fail($sformatf("rx%0d reset %0d: the MAC first sees the frame placed after it in rx cycle %0d, not 1", p,
                           rx_watch[p], cycles));
          rx_watch[p] = -1;
        end
      end
    end
  end

  // lvds: the first cycle in which the strobe decision samples the strobe
  // pin high. A strobe that the case places after the reset must rise after
  // the release and be sampled in cycle 1.
  task automatic watch_lvds_access(input int index);
    int cycles;
    bit high_at_release;
    @(posedge `TB_DECISION_RST_N);
    high_at_release = strobe_in === 1'b1;
    cycles = 0;
    do begin
      @(posedge `TB_SCLK);
      cycles++;
    end while (strobe_in !== 1'b1 && cycles < 100000);
    $display("tb: lvds reset %0d: the strobe decision first samples the strobe high in sclk cycle %0d after the release%s",
             index, cycles, pick(high_at_release, ", and it was high at the release", ""));
    if (strobe_follows(index) && (cycles != 1 || high_at_release))
      fail($sformatf("lvds reset %0d: the strobe placed after it is first sampled in sclk cycle %0d%s, not in cycle 1",
                     index, cycles, pick(high_at_release, " and was high at the release", "")));
  endtask

  // Stop usb_clkout. The usb domain must go into reset while the clock is
  // missing, within the detection time after its last edge, and leave it
  // within the release time after the clock restarts.
  localparam real USB_DETECT_MAX_PS  = 180000.0;
  localparam real USB_RELEASE_MAX_PS = 200000.0;

  task automatic usb_clock_stop(input int k);
    int  index;
    int  cycles;
    bit  offered;
    real last_edge;
    real restart;
    real held;
    real released;
    index = action_arg[k];
    u_usb.reset_asserted();
    u_usb.stop_clock((action_end[k] - action_start[k]) * 1000.0);
    u_usb.purge();
    device_partial = 1'b0;
    wait (u_usb.clock_stopped);
    last_edge = u_usb.rise_time;
    $display("tb: usb_clkout stopped at %0.3f us", ($realtime - t0) / 1e6);

    wait (`TB_USB_RST_N === 1'b0 || !u_usb.clock_stopped);
    held = $realtime;
    if (`TB_USB_RST_N !== 1'b0)
      fail("the usb domain did not go into reset while usb_clkout was stopped");
    else if (held - last_edge > USB_DETECT_MAX_PS)
      fail($sformatf("the usb domain went into reset %0.3f ns after the last usb_clkout edge, more than %0.1f ns",
                     (held - last_edge) / 1000.0, USB_DETECT_MAX_PS / 1000.0));
    $display("tb: usb domain in reset %0.3f ns after the last usb_clkout edge", (held - last_edge) / 1000.0);

    wait (!u_usb.clock_stopped);
    restart = $realtime;
    if (`TB_USB_RST_N !== 1'b0) fail("the usb domain left reset before usb_clkout restarted");
    $display("tb: usb_clkout restarted at %0.3f us", (restart - t0) / 1e6);
    wait (`TB_USB_RST_N === 1'b1);
    released = $realtime;
    u_usb.reset_released();
    reset_release[index] = released;
    if (released - restart > USB_RELEASE_MAX_PS)
      fail($sformatf("the usb domain left reset %0.3f ns after usb_clkout restarted, more than %0.1f ns",
                     (released - restart) / 1000.0, USB_RELEASE_MAX_PS / 1000.0));
    $display("tb: usb domain out of reset %0.3f ns after usb_clkout restarted", (released - restart) / 1000.0);

    // The command offered from the restart is read from the first cycles out of reset
    offered = usb_rxf_n === 1'b0;
    cycles  = 0;
    do begin
      @(posedge usb_clkout);
      cycles++;
    end while (usb_rd_n !== 1'b0 && cycles < 1000);
    $display("tb: usb reset %0d: a command %s offered at the release, first byte read in usb_clk cycle %0d after it",
             index, pick(offered, "was", "was not"), cycles);
    if (!offered) fail("no command was offered when the usb domain left reset");
  endtask
`endif

  // Host driver: runs the commands of the case in time order
  int host_queue[$];
  int host_queued = 0;
  int host_finished = 0;
  bit events_done = 1'b0;

  initial begin : host_driver
    int k;
    int trace_index;
    trace_index = 0;
    forever begin
      wait (host_queued > host_finished);
      k = host_queue.pop_front();
      case (action_kind[k])
        ACT_WRITE:      case_write(k);
        ACT_READ:       case_read(k);
        ACT_COMMAND:    raw_command(k);
        ACT_MDIO_WRITE, ACT_MDIO_READ: mdio_access(k);
        ACT_TRACE_READ: begin
          trace_read(k, trace_index);
          trace_index++;
        end
        ACT_DOMAIN_RESET: domain_reset_write(k);
        ACT_POLL:       case_poll(k);
        default:        probe(k);
      endcase
      host_finished++;
    end
  end

  // Event driver: resets at their times, commands to the host driver
  bit write_stall = 1'b0;
  bit write_stall_forced = 1'b0;

  initial begin : event_driver
    int    k;
    int    domain;
    string names [9];
    names = '{"core", "lvds", "rx0", "rx1", "rx2", "rx3", "tx", "sdram", "usb"};
    shadow_reset();
    wait (started);

`ifdef TB_PINS_ONLY
    for (int i = 0; i < action_kind.size(); i++)
      if (action_kind[i] == ACT_RESET_ON) fail({"a pins-only build cannot apply ", action_line[i]});
`endif

    for (int n = 0; n < action_order.size(); n++) begin
      k = action_order[n];
      domain = action_arg[k];
      wait_until(t0 + action_time[k] * 1000.0);

      // Wait for the release that a placed access is timed from
      if (action_key[k] >= 0) begin
        wait (reset_release[action_key[k]] >= 0.0);
        wait_until(reset_release[action_key[k]] + action_offset[k] * 1000.0);
        action_time[k] = ($realtime - t0) / 1000.0;
        if (action_kind[k] == ACT_PROBE_AFTER) action_end[k] = (reset_release[action_key[k]] - t0) / 1000.0;
      end

      case (action_kind[k])
        ACT_RESET_ON: begin
`ifndef TB_PINS_ONLY
          if (domain == 0) begin
            shadow_reset();
            core_in_reset = 1'b1;
          end
          reset_holds[domain]++;
          tb_reset_req[domain] = 1'b1;
          drive_reset_requests();
          $display("tb: %s reset asserted at %0.3f us", names[domain], ($realtime - t0) / 1e6);
`endif
        end
        ACT_RESET_OFF: begin
`ifndef TB_PINS_ONLY
          reset_holds[domain]--;
          if (reset_holds[domain] == 0) begin
            tb_reset_req[domain] = 1'b0;
            drive_reset_requests();
            if (domain == 0) core_in_reset = 1'b0;
          end
          $display("tb: %s reset released at %0.3f us", names[domain], ($realtime - t0) / 1e6);
`endif
        end
        ACT_DOMAIN_RESET: begin
`ifndef TB_PINS_ONLY
          fork
            automatic int pulse_action = k;
            watch_pulse(pulse_action);
          join_none
          host_queue.push_back(k);
          host_queued++;
`else
          fail({"a pins-only build cannot observe ", action_line[k]});
`endif
        end
        ACT_USB_STOP: begin
`ifndef TB_PINS_ONLY
          fork
            automatic int stop_action = k;
            usb_clock_stop(stop_action);
          join_none
`else
          fail({"a pins-only build cannot observe ", action_line[k]});
`endif
        end
        ACT_MOVES: begin
          open_moves(t0 + action_time[k] * 1000.0, 14'(action_data[k]));
          $display("tb: pairs %b may move from %0.3f us", 14'(action_data[k]), action_time[k] / 1000.0);
        end
        ACT_STALL_ON, ACT_STALL_OFF: begin
`ifndef TB_PINS_ONLY
          // Hold the controller's write choice, which always equals a write request
          // that the read choice leaves free. It stays forced to that expression,
          // because a released variable keeps its forced value until the design
          // assigns it again, and the request port cannot be forced alone.
          if (!write_stall_forced) force `TB_CHOOSE_WRITE = `TB_WRITE_ASKED && !`TB_CHOOSE_READ && !write_stall;
          write_stall_forced = 1'b1;
          write_stall = action_kind[k] == ACT_STALL_ON;
          $display("tb: SDRAM writes %s at %0.3f us", write_stall ? "held" : "free", ($realtime - t0) / 1e6);
`else
          fail({"a pins-only build cannot apply ", action_line[k]});
`endif
        end
        default: begin
          host_queue.push_back(k);
          host_queued++;
        end
      endcase
    end
    events_done = 1'b1;
  end

  // Reset values, read while no event of the case can meet them
  initial begin : reset_values
    real  next_event;
    int   read;
    bit   ok;
    logic [31:0] value;
    wait (started && !u_pipe.active);
    next_event = 1.0e30;
    if (action_order.size() > 0) next_event = t0 + action_time[action_order[0]] * 1000.0;
    wait_until(t0 + 1000000.0);

    // Stop while a read, padded or not, still ends before the first event
    read = 0;
    for (int i = 0; i < 3 + CONFIGURATION_REGISTERS + 15; i++) begin
      logic [15:0] address;
      logic [31:0] expected;
      string       name;
      if ($realtime + PADDED_COMMAND_PS > next_event) break;
      case (i)
        0: begin address = 16'h000; expected = 32'h444C_5258; name = "ID"; end
        1: begin address = 16'h004; expected = 32'(BLOCKS); name = "CONFIG"; end
        2: begin address = 16'h014; expected = 32'd0; name = "SYMBOL_NEXT"; end
        3: begin address = 16'h008; expected = 32'h0000_000F; name = "CONTROL"; end
        4: begin address = 16'h010; expected = 32'd1000; name = "T_GUARD"; end
        5: begin address = 16'h018; expected = 32'h0000_0244; name = "UNIT_ADDRESS_HIGH"; end
        6: begin address = 16'h01C; expected = 32'h4C52_5800; name = "UNIT_ADDRESS_LOW"; end
        7: begin address = 16'h024; expected = 32'd0; name = "TRACE_CONTROL"; end
        8: begin address = 16'h030; expected = 32'd0; name = "MDIO_COMMAND"; end
        9: begin address = 16'h038; expected = 32'd0; name = "PHY_CONTROL"; end
        default: begin
          if (i < 26) begin
            address  = 16'h040 + 16'(4 * (i - 10));
            name     = $sformatf("GAIN[%0d][%0d]", (i - 10) / 4, (i - 10) % 4);
            expected = 32'h4000_0000;
          end else if (i < 54) begin
            address  = 16'h100 + 16'(4 * (i - 26));
            name     = $sformatf("PHASE[%0d]", i - 26);
            expected = 32'h4000_0000;
          end else if (i == 54) begin
            address  = 16'h03C;
            name     = "OUTPUT_MODE";
            expected = 32'd0;
          end else if (i == 55) begin
            // every pair settled at the base code 64, none moved
            address  = 16'h080;
            name     = "LANE_STATUS";
            expected = 32'h0000_0010;
          end else begin
            address  = 16'h0C0 + 16'(4 * (i - 56));
            name     = $sformatf("TRIM[%0d]", i - 56);
            expected = 32'h0040_0040;
          end
        end
      endcase
      check_register(address, expected, name);
      read++;
    end
    $display("tb: reset values: %0d of %0d registers read before the first event", read,
             3 + CONFIGURATION_REGISTERS + 15);
  end


  // RGMII sources, one per port
  for (genvar p = 0; p < 4; p++) begin : g_port
    int     line_kind[$];
    real    line_time[$];
    string  line_hex[$];
    int     line_arg[$];
    int     line_key[$];
    real    line_offset[$];
    real    ppm_start = 0.0;
    real    ppm_end = 0.0;

    // line occupancy, over the WINDOW of the port file or else from the first frame to the last
    real    window_lo = 0.0;
    real    window_hi = -1.0;
    longint window_cycles = 0;
    longint window_valid = 0;
    longint valid_cycles = 0;
    longint first_valid = -1;
    longint last_valid = -1;
    int     frames = 0;

    task automatic report_occupancy();
      if (window_hi > window_lo)
        $display("tb: port %0d: %0d frames, RX_DV high in %0d of %0d RXC cycles from %0.3f to %0.3f us, occupancy %0.2f%%",
                 p, frames, window_valid, window_cycles, window_lo / 1000.0, window_hi / 1000.0,
                 100.0 * window_valid / (window_cycles > 0 ? window_cycles : 1));
      else if (first_valid >= 0)
        $display("tb: port %0d: %0d frames, RX_DV high in %0d of %0d RXC cycles from the first frame to the last, occupancy %0.2f%%",
                 p, frames, valid_cycles, last_valid - first_valid + 1,
                 100.0 * valid_cycles / (last_valid - first_valid + 1));
      else
        $display("tb: port %0d: no frames", p);
    endtask

    // rising edge n of RXC, in ps after t0
    function automatic real edge_time(input longint n);
      real offset, slope, x;
      offset = ppm_start * 1.0e-6;
      slope  = (ppm_end - ppm_start) * 1.0e-6 / duration_ns;
      if (slope == 0.0) return RGMII_PS * (1.0 + offset) * n;
      x = 8.0 * slope * n;
      return 1000.0 * (1.0 + offset) * (x + x * x / 2.0 + x * x * x / 6.0 + x * x * x * x / 24.0) / slope;
    endfunction

    task automatic read_port();
      int    fd;
      string line;
      string hex;
      real   t, a, b;
      int    value;
      int    key;

      fd = $fopen($sformatf("%s/port%0d.txt", case_dir, p), "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s/port%0d.txt", case_dir, p));
        return;
      end
      while ($fgets(line, fd)) begin
        if ($sscanf(line, "PPM %f %f", a, b) == 2) begin
          ppm_start = a;
          ppm_end   = b;
        end else if ($sscanf(line, "WINDOW %f %f", a, b) == 2) begin
          window_lo = a;
          window_hi = b;
        end else if ($sscanf(line, "FR %d %f %f %s", key, a, t, hex) == 4) begin
          if (key < 0 || key >= MAX_RESETS) fail($sformatf("bad reset number in port%0d.txt: %s", p, strip(line)));
          line_kind.push_back(0);
          line_time.push_back(t);
          line_hex.push_back(hex);
          line_arg.push_back(-1);
          line_key.push_back(key);
          line_offset.push_back(a);
          rx_frame_follows[p] = key;
        end else if ($sscanf(line, "F %f %s", t, hex) == 2) begin
          line_kind.push_back(0);
          line_time.push_back(t);
          line_hex.push_back(hex);
          line_arg.push_back(-1);
          line_key.push_back(-1);
          line_offset.push_back(0.0);
        end else if ($sscanf(line, "E %f %s %d", t, hex, value) == 3) begin
          line_kind.push_back(0);
          line_time.push_back(t);
          line_hex.push_back(hex);
          line_arg.push_back(value);
          line_key.push_back(-1);
          line_offset.push_back(0.0);
        end else if ($sscanf(line, "STOP %f", t) == 1) begin
          line_kind.push_back(1);
          line_time.push_back(t);
          line_hex.push_back("");
          line_arg.push_back(0);
          line_key.push_back(-1);
          line_offset.push_back(0.0);
        end else if ($sscanf(line, "START %f", t) == 1) begin
          line_kind.push_back(2);
          line_time.push_back(t);
          line_hex.push_back("");
          line_arg.push_back(0);
          line_key.push_back(-1);
          line_offset.push_back(0.0);
        end else if ($sscanf(line, "LINK %f %d", t, value) == 2) begin
          line_kind.push_back(3);
          line_time.push_back(t);
          line_hex.push_back("");
          line_arg.push_back(value);
          line_key.push_back(-1);
          line_offset.push_back(0.0);
        end else if (!is_blank(line)) begin
          fail($sformatf("unknown line in port%0d.txt: %s", p, strip(line)));
        end
      end
      $fclose(fd);
    endtask

    initial begin : source
      byte    frame[$];
      string  hex;
      int     error_byte;
      int     index;
      int     next;
      bit     stopped;
      bit     link;
      longint n;
      real    rise, period, t_ns;
      logic [7:0] data;
      logic       valid, error;

      wait (started);
      next       = 0;
      stopped    = 1'b0;
      link       = 1'b1;
      frames     = 0;
      index      = 0;
      error_byte = -1;

      n = 0;
      forever begin
        rise   = t0 + edge_time(n);
        period = edge_time(n + 1) - edge_time(n);
        t_ns   = edge_time(n) / 1000.0;

        // Take the lines that fall on this edge. A frame placed after a reset
        // starts on the first edge at its offset from the release.
        while (next < line_kind.size()
               && (line_key[next] < 0 ? line_time[next] < t_ns + 4.0
                   : reset_release[line_key[next]] >= 0.0
                     && rise >= reset_release[line_key[next]] + line_offset[next] * 1000.0)) begin
          if (line_key[next] >= 0)
            $display("tb: port %0d: frame placed %0.3f ns after the release of reset %0d, %0.3f ns from %0.3f ns", p,
                     (rise - reset_release[line_key[next]]) / 1000.0, line_key[next], t_ns - line_time[next],
                     line_time[next]);
          else if (line_time[next] < t_ns - 0.01 || line_time[next] > t_ns + 0.01)
            fail($sformatf("port %0d: line at %0.3f ns is not on an RXC edge (edge %0d at %0.3f ns)",
                           p, line_time[next], n, t_ns));
          case (line_kind[next])
            0: begin
              if (index < frame.size()) fail($sformatf("port %0d: frames overlap at %0.3f ns", p, t_ns));
              frame.delete();
              hex = line_hex[next];
              for (int i = 0; i + 1 < hex.len(); i += 2)
                frame.push_back(8'(hex_value(hex[i]) * 16 + hex_value(hex[i + 1])));
              error_byte = line_arg[next];
              index = 0;
              frames++;
            end
            1: stopped = 1'b1;
            2: stopped = 1'b0;
            default: link = line_arg[next] != 0;
          endcase
          next++;
        end

        // bytes of this cycle
        if (index < frame.size()) begin
          data  = frame[index];
          valid = 1'b1;
          error = index == error_byte;
          index++;
        end else begin
          data  = link ? 8'hDD : 8'hCC;
          valid = 1'b0;
          error = 1'b0;
        end

        // count the cycles of the running clock
        if (!stopped) begin
          if (valid) begin
            if (first_valid < 0) first_valid = n;
            last_valid = n;
            valid_cycles++;
          end
          if (t_ns >= window_lo && t_ns < window_hi) begin
            window_cycles++;
            if (valid) window_valid++;
          end
        end

        // Change the data a quarter period before each edge.
        wait_until(rise - period / 4.0);
        rgmii_rxd[4*p +: 4] = data[3:0];
        rgmii_rx_ctl[p]     = valid;
        wait_until(rise);
        if (!stopped) rgmii_rxc[p] = 1'b1;
        wait_until(rise + period / 4.0);
        rgmii_rxd[4*p +: 4] = data[7:4];
        rgmii_rx_ctl[p]     = valid ^ error;
        wait_until(rise + period / 2.0);
        rgmii_rxc[p] = 1'b0;
        n++;
      end
    end
  end

  // LVDS receiver
  logic [7:0]  frame_bits;
  logic [95:0] word_bits;
  int          bit_count = -1;
  logic        previous_frame_bit = 1'b0;
  real         word_start = 0.0;
  string       bad_detail = "";
  int          idle_data_words = 0;
  int          gap_bits = -1;
  real         gap_after = 0.0;
  int          word_gaps = 0;

  // An lvds reset stops the lanes at once and the clock a little later, so
  // words may stop short from its request until the clock restarts.
  bit          lanes_held = 1'b0;

`ifndef TB_PINS_ONLY
  always @(`TB_RESET_REQ) if (`TB_RESET_REQ[1] === 1'b1) lanes_held = 1'b1;
`endif

  // check the forwarded clock for short pulses
  real last_clock_edge = -1.0e30;
  int  short_pulses = 0;
  int  excused_pulses = 0;

  always @(lvds_clk) begin
    if (started && last_clock_edge >= t0 && $realtime - last_clock_edge > 100000.0)
      $display("tb: lvds_clk stopped at %0.3f us for %0.1f ns", (last_clock_edge - t0) / 1e6,
               ($realtime - last_clock_edge) / 1000.0);
    if (started && !u_pipe.active && $realtime - last_clock_edge < BIT_PS - 1.0) begin
      // A moving delay cell on the clock pair breaks its pulses
      if (pair_excused(13, $realtime)) begin
        excused_pulses++;
      end else begin
        short_pulses++;
        if (short_pulses <= 3)
          fail($sformatf("lvds_clk pulse of %0.3f ps", $realtime - last_clock_edge));
      end
    end
    last_clock_edge = $realtime;
  end

  // Sample every lane and the forwarded clock in the middle of each bit. The
  // bit phase follows the edges of the forwarded clock, and a bit whose edge
  // is missing, as when a moving delay cell inverts the clock pair, is taken
  // half a bit after the place of that edge. A bit with an edge neither at
  // its start nor at its end comes after the clock has stopped and is dropped.
  initial begin : bit_sampler
    real         center;
    real         held_at;
    bit          held, held_real, this_real;
    logic        held_clock;
    logic [12:0] held_lanes;
    wait (started);
    forever begin
      @(lvds_clk);
      center   = $realtime + BIT_PS / 2.0;
      held     = 1'b0;
      gap_bits = -1;
      if (lanes_held && `TB_LVDS_REQUEST !== 1'b1) lanes_held = 1'b0;
      forever begin
        wait_until(center);
        this_real = last_clock_edge > center - 0.75 * BIT_PS;
        if (held && !held_real && !this_real) break;
        if (held) take_bit(held_at, held_clock, held_lanes);
        held       = 1'b1;
        held_real  = this_real;
        held_at    = this_real ? last_clock_edge : center - BIT_PS / 2.0;
        held_clock = lvds_clk;
        held_lanes = {lvds_frame, lvds_data};
        center     = held_at + 1.5 * BIT_PS;
      end
    end
  end

  // Word decoder of normal output. Words follow each other without a gap,
  // except where the clock has stopped, and the only short word is an idle
  // word cut after four bits by a strobe.
  task automatic decoder_bit(input real edge_at, input logic frame_bit, input logic [11:0] data_bits);
    if (lanes_held) gap_bits = -1;
    if (gap_bits >= 0 && !(frame_bit === 1'b1 && previous_frame_bit !== 1'b1)) begin
      word_gaps++;
      if (word_gaps <= 3)
        fail($sformatf("no word starts at %0.3f us, right after the word of %0.3f us: frame lane %b", (edge_at - t0) / 1e6,
                       (gap_after - t0) / 1e6, frame_bit));
      else
        errors++;
      gap_bits = -1;
    end
    if (frame_bit === 1'b1 && previous_frame_bit !== 1'b1) begin
      gap_bits = -1;
      // An idle word cut after four bits is the only legal short word.
      if (bit_count > 0 && !(bit_count == 4 && frame_bits[3:0] == 4'b1000)) begin
        bad_detail = $sformatf("frame lane %b cut after %0d bits", frame_bits[3:0], bit_count);
        check_word(WORD_BAD, '0, word_start);
      end
      bit_count  = 0;
      word_start = edge_at;
      note_word_start(edge_at);
    end
    if (bit_count >= 0) begin
      frame_bits = {frame_bits[6:0], frame_bit};
      for (int i = 0; i < 12; i++) word_bits[95 - 8 * i - bit_count] = data_bits[i];
      bit_count++;
      if (bit_count == 8) begin
        case (frame_bits)
          8'b1000_0000: begin
            if (word_bits !== '0) begin
              idle_data_words++;
              if (idle_data_words <= 3)
                fail($sformatf("idle word at %0.3f us carries data lanes %h", (word_start - t0) / 1e6, word_bits));
              else
                errors++;
            end
            check_word(WORD_IDLE, word_bits, word_start);
          end
          8'b1110_0000: check_word(WORD_HEADER, word_bits, word_start);
          8'b1100_0000: check_word(WORD_DATA, word_bits, word_start);
          default: begin
            bad_detail = $sformatf("frame lane %b", frame_bits);
            check_word(WORD_BAD, word_bits, word_start);
          end
        endcase
        bit_count = -1;
        gap_bits  = 0;
        gap_after = word_start;
      end
    end
    previous_frame_bit = frame_bit;
  endtask

  // symbol checker state
  int  current = -1;
  int  state = 0;
  int  data_words = 0;
  int  slot_errors = 0;
  int  slot_res = 0;
  int  slot_decoded = 0;
  bit  slot_reported = 1'b0;
  bit  slot_broken = 1'b0;
  bit  outside_reported = 1'b0;
  real last_word = 0.0;
  real slot_latency = 0.0;
  int  slots_checked = 0;

  function automatic real sample_time(input int slot);
    int k;
    k = -1;
    for (int i = 0; i < strobe_cycle.size(); i++)
      if (strobe_cycle[i] == slot_strobe[slot]) k = i;
    if (k < 0) return -1.0;
`ifndef TB_PINS_ONLY
    return strobe_sample[k];
`else
    return strobe_rise[k];
`endif
  endfunction

  function automatic real expected_start(input int slot);
    real sample;
    sample = sample_time(slot);
    if (sample < 0.0) return -1.0;
`ifndef TB_PINS_ONLY
    return sample + latency_sclk * SCLK_PS;
`else
    // the sampling edge lies between a quarter and three quarters of a period after the rise
    return sample + SCLK_PS / 4.0 + latency_sclk * SCLK_PS;
`endif
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      WORD_IDLE:   return "idle word";
      WORD_HEADER: return "header word";
      WORD_DATA:   return "data word";
      default:     return {"malformed word, ", bad_detail, ","};
    endcase
  endfunction

  task automatic slot_error(input string message);
    slot_errors++;
    if (slot_errors <= 10) fail($sformatf("slot %0d: %s", current, message));
    else errors++;
  endtask

  // close the current slot and report it
  task automatic finish_slot();
    if (current < 0) return;
    case (slot_kind[current])
      KIND_SYMBOL: begin
        if (state == 0 && !slot_broken) slot_error("no symbol header");
        else if (state == 1 && !slot_broken)
          slot_error($sformatf("symbol ends after %0d of %0d data words", data_words, DATA_WORDS));
        $display("tb: slot %0d symbol %0d sequence %0d: %0d REs decoded, %0d not zero (%0d expected), latency %0.3f sclk, %0d mismatches",
                 current, slot_symbol[current], slot_sequence[current], slot_decoded, slot_res,
                 slot_expected_res[current], slot_latency, slot_errors);
      end
      KIND_MISS:
        $display("tb: slot %0d missed as expected: %0s", current, slot_errors == 0 ? "idle" : "NOT IDLE");
      KIND_DISCARD:
        $display("tb: slot %0d honoured in %s mode, its symbol discarded: %0s", current, mode_name(slot_mode[current]),
                 pick(slot_errors == 0, "no symbol on the lanes", "A SYMBOL ON THE LANES"));
      default:
        $display("tb: slot %0d not compared", current);
    endcase
    slots_checked++;
  endtask

  task automatic check_header(input logic [95:0] word);
    if (word[95:80] !== 16'hA55A) slot_error($sformatf("header sync 0x%04h", word[95:80]));
    if (word[79:64] !== 16'(slot_symbol[current]))
      slot_error($sformatf("header symbol %0d, expected %0d", word[79:64], slot_symbol[current]));
    if (word[63:56] !== 8'(slot_sequence[current]))
      slot_error($sformatf("header sequence %0d, expected %0d", word[63:56], slot_sequence[current] % 256));
    if (word[55:48] !== 8'd0) slot_error($sformatf("header bits 55:48 are 0x%02h", word[55:48]));
    if (word[47:32] !== 16'(RES)) slot_error($sformatf("header REs per layer %0d, expected %0d", word[47:32], RES));
    if (slot_missed[current] >= 0 && word[31:16] !== 16'(slot_missed[current]))
      slot_error($sformatf("header missed count %0d, expected %0d", word[31:16], slot_missed[current]));
    if (word[15:0] !== 16'd0) slot_error($sformatf("header bits 15:0 are 0x%04h", word[15:0]));
  endtask

  task automatic check_data(input logic [95:0] word);
    int          stream;
    logic [31:0] got, expected;
    for (int r = 0; r < 3; r++) begin
      stream   = 3 * data_words + r;
      got      = word[95 - 32 * r -: 32];
      expected = expected_re[current * SLOT_RES + stream];
      slot_decoded++;
      if (got != 0) slot_res++;
      if (got !== expected)
        slot_error($sformatf("RE %0d layer %0d is (%0d, %0d), expected (%0d, %0d)", stream / 4, stream % 4,
                             $signed(got[31:16]), $signed(got[15:0]),
                             $signed(expected[31:16]), $signed(expected[15:0])));
    end
  endtask

  task automatic check_word(input int kind, input logic [95:0] word, input real at);
    real start;
    real fraction;
    int  next;

    // move to the slot whose window holds this word
    while (current + 1 < slot_kind.size()) begin
      start = expected_start(current + 1);
      if (start < 0.0) begin
        // skip a slot whose strobe was never sampled once a later one opens
        next = current + 2;
        while (next < slot_kind.size() && expected_start(next) < 0.0) next++;
        if (next >= slot_kind.size() || at < expected_start(next) - SCLK_PS / 4.0) break;
      end else if (at < start - SCLK_PS / 4.0) begin
        break;
      end
      finish_slot();
      current++;
      state         = 0;
      data_words    = 0;
      slot_errors   = 0;
      slot_res      = 0;
      slot_decoded  = 0;
      slot_broken   = 1'b0;
      slot_reported = 1'b0;
      slot_latency  = 0.0;
      if (start < 0.0) begin
        slot_error($sformatf("strobe at sclk %0d was never sampled by lvds_sclk", slot_strobe[current]));
        slot_broken = 1'b1;
      end
    end

    if (current < 0) begin
      if (kind != WORD_IDLE && !outside_reported) begin
        fail($sformatf("%s at %0.3f us before the first symbol", kind_name(kind), (at - t0) / 1e6));
        outside_reported = 1'b1;
      end
      return;
    end

    case (slot_kind[current])
      KIND_DONTCARE: ;
      KIND_MISS, KIND_DISCARD: begin
        if (kind != WORD_IDLE && !slot_reported) begin
          slot_error($sformatf("%s at %0.3f us in a %s symbol", kind_name(kind), (at - t0) / 1e6,
                               pick(slot_kind[current] == KIND_MISS, "missed", "discarded")));
          slot_reported = 1'b1;
        end
      end
      default: begin
        if (slot_broken) return;
        case (state)
          0: begin
            if (kind == WORD_HEADER) begin
              slot_latency = (at - sample_time(current)) / SCLK_PS;
`ifndef TB_PINS_ONLY
              if (slot_latency > latency_sclk + 0.125 || slot_latency < latency_sclk - 0.125)
                slot_error($sformatf("latency %0.3f sclk, expected %0d", slot_latency, latency_sclk));
`else
              // the sampling edge is a quarter or three quarters of a period after the rise
              fraction = slot_latency - $floor(slot_latency);
              if ($floor(slot_latency) != latency_sclk
                  || !((fraction > 0.2 && fraction < 0.3) || (fraction > 0.7 && fraction < 0.8)))
                slot_error($sformatf("latency %0.3f sclk after the strobe rise, expected %0d and a quarter or three quarters",
                                     slot_latency, latency_sclk));
              slot_latency = $floor(slot_latency);
`endif
              check_header(word);
              state     = 1;
              last_word = at;
            end else if (kind != WORD_IDLE) begin
              slot_error($sformatf("%s at %0.3f us before the header", kind_name(kind), (at - t0) / 1e6));
              slot_broken = 1'b1;
            end
          end
          1: begin
            if (kind != WORD_DATA) begin
              slot_error($sformatf("%s at %0.3f us after %0d of %0d data words", kind_name(kind), (at - t0) / 1e6,
                                   data_words, DATA_WORDS));
              slot_broken = 1'b1;
            end else if (at - last_word > 2.0 * SCLK_PS + 1.0 || at - last_word < 2.0 * SCLK_PS - 1.0) begin
              slot_error($sformatf("gap of %0.3f ns before data word %0d", (at - last_word) / 1000.0, data_words));
              slot_broken = 1'b1;
            end else begin
              check_data(word);
              data_words++;
              last_word = at;
              if (data_words == DATA_WORDS) state = 2;
            end
          end
          default: begin
            if (kind != WORD_IDLE && !slot_reported) begin
              if (kind == WORD_HEADER)
                slot_error($sformatf("header of symbol %0d sequence %0d at %0.3f us after the symbol", word[79:64],
                                     word[63:56], (at - t0) / 1e6));
              else
                slot_error($sformatf("%s at %0.3f us after the symbol", kind_name(kind), (at - t0) / 1e6));
              slot_reported = 1'b1;
            end
          end
        endcase
      end
    endcase
  endtask

  // Output modes: the mode changes of expected.txt, as the pins must show them
  localparam int MODE_NORMAL = 0;
  localparam int MODE_IDLE   = 1;
  localparam int MODE_CLOCK  = 2;
  localparam int MODE_PRBS   = 3;

  int  mode_next = 0;
  int  current_mode = MODE_NORMAL;

  function automatic string mode_name(input int mode);
    case (mode)
      MODE_NORMAL: return "normal";
      MODE_IDLE:   return "idle";
      MODE_CLOCK:  return "clock pattern";
      default:     return "PRBS7";
    endcase
  endfunction

  // Pairs that may move, each from the time of its MOVES line until the next
  // LANE_STATUS poll that sees every pair settled. The plusarg moves_late_ns
  // opens every window late, which must make a case with a move fail.
  int  move_pair[$];
  real move_open[$];
  real move_close[$];
  real moves_late_ns = 0.0;

  initial begin
    if ($value$plusargs("moves_late_ns=%f", moves_late_ns))
      $display("tb: every MOVES window opens %0.1f ns late, so a move must fail the case", moves_late_ns);
  end

  task automatic open_moves(input real at, input logic [13:0] pairs);
    for (int pair = 0; pair < 14; pair++)
      if (pairs[pair]) begin
        move_pair.push_back(pair);
        move_open.push_back(at + moves_late_ns * 1000.0);
        move_close.push_back(1.0e30);
      end
  endtask

  task automatic close_moves(input real at);
    int closed;
    closed = 0;
    for (int i = 0; i < move_pair.size(); i++)
      if (move_close[i] > 1.0e29 && move_open[i] <= at) begin
        move_close[i] = at;
        closed++;
      end
    if (closed > 0) $display("tb: %0d pair moves closed at %0.3f us, LANE_STATUS shows every pair settled", closed,
                             (at - t0) / 1e6);
  endtask

  function automatic bit pair_excused(input int pair, input real at);
    for (int i = 0; i < move_pair.size(); i++)
      if (move_pair[i] == pair && move_open[i] <= at && at <= move_close[i]) return 1'b1;
    return 1'b0;
  endfunction

  // Word phase. It restarts at every honoured strobe, so it is taken from the
  // sampling edge of the latest strobe, or from a word start that the lanes
  // show well after it.
  real phase_ref = -1.0e30;
  real strobe_ref_at = -1.0e30;

  // A strobe that a slot belongs to is honoured and restarts the word phase
  task automatic note_strobe_sample(input int k, input real at);
    for (int slot = 0; slot < slot_strobe.size(); slot++)
      if (slot_strobe[slot] == strobe_cycle[k]) begin
        phase_ref     = at;
        strobe_ref_at = at;
      end
  endtask

  task automatic note_word_start(input real at);
    if (at > strobe_ref_at + 20.0 * SCLK_PS) phase_ref = at;
  endtask

  function automatic bit word_boundary(input real at);
    real words;
    if (phase_ref < -1.0e29) return 1'b0;
    words = (at - phase_ref) / (2.0 * SCLK_PS);
    return words - $floor(words + 0.5) < 0.0625 && words - $floor(words + 0.5) > -0.0625;
  endfunction

  // pattern checkers, lane 12 being the frame lane
  int          pattern_errors [13];
  int          excused_errors [13];
  int          lockstep_errors = 0;
  longint      mode_bits [4];
  int          idle_position = 0;
  logic [6:0]  prbs_history = 7'h7F;
  longint      prbs_count = 0;
  int          mode_changes_seen = 0;

  initial for (int i = 0; i < 13; i++) begin
    pattern_errors[i] = 0;
    excused_errors[i] = 0;
  end
  initial for (int i = 0; i < 4; i++) mode_bits[i] = 0;

  function automatic string lane_name(input int lane);
    if (lane == 12) return "lvds_frame";
    return $sformatf("lvds_data[%0d]", lane);
  endfunction

  task automatic pattern_error(input int lane, input real at, input logic expected, input logic got, input int mode);
    if (pair_excused(lane, at)) begin
      excused_errors[lane]++;
      return;
    end
    pattern_errors[lane]++;
    if (pattern_errors[lane] <= 3)
      fail($sformatf("%s mode: %s at %0.3f us carries %b, expected %b", mode_name(mode), lane_name(lane),
                     (at - t0) / 1e6, got, expected));
    else
      errors++;
  endtask

  // Idle words: frame lane 1000 0000 and data lanes 0. A strobe restarts the
  // word phase, which cuts an idle word after its first four bits.
  //
  // A strobe can also come while the frame pair moves and its bits are
  // excused, so the word phase is taken again from the first frame bit within
  // a word after its move.
  bit frame_moving = 1'b0;
  int frame_search = 0;

  task automatic idle_bit(input real at, input logic [12:0] lanes);
    if (frame_moving && !pair_excused(12, at)) frame_search = 8;
    frame_moving = pair_excused(12, at);
    if (frame_search > 0 && lanes[12] === 1'b1) begin
      idle_position = 0;
      frame_search  = 0;
    end
    if (idle_position == 4 && lanes[12] === 1'b1 && !pair_excused(12, at)) idle_position = 0;
    if (idle_position == 0) note_word_start(at);
    for (int lane = 0; lane < 12; lane++)
      if (lanes[lane] !== 1'b0) pattern_error(lane, at, 1'b0, lanes[lane], MODE_IDLE);
    if (frame_search > 0) frame_search--;
    else if (lanes[12] !== (idle_position == 0)) pattern_error(12, at, idle_position == 0, lanes[12], MODE_IDLE);
    idle_position = (idle_position + 1) % 8;
  endtask

  // Clock pattern: each lane is 1 in the bit that follows a rising edge of the
  // forwarded clock and 0 in the bit after a falling one. While the clock pair
  // moves, the lanes are held to 1010 from the word boundary of the change.
  int clock_position = 0;

  task automatic clock_pattern_bit(input real at, input logic clock_bit, input logic [12:0] lanes);
    logic expected;
    expected = pair_excused(13, at) ? clock_position % 2 == 0 : clock_bit;
    for (int lane = 0; lane < 13; lane++)
      if (lanes[lane] !== expected) pattern_error(lane, at, expected, lanes[lane], MODE_CLOCK);
    clock_position++;
  endtask

  // PRBS7: b[n] = b[n-6] xor b[n-7] on every lane in the same bit time
  task automatic prbs_bit(input real at, input logic [12:0] lanes);
    logic expected;
    bit   seen_one, seen_zero;
    expected  = prbs_history[5] ^ prbs_history[6];
    seen_one  = 1'b0;
    seen_zero = 1'b0;
    for (int lane = 0; lane < 13; lane++) begin
      if (lanes[lane] !== expected) pattern_error(lane, at, expected, lanes[lane], MODE_PRBS);
      if (!pair_excused(lane, at)) begin
        if (lanes[lane] === 1'b1) seen_one = 1'b1;
        else seen_zero = 1'b1;
      end
    end
    if (seen_one && seen_zero) begin
      lockstep_errors++;
      if (lockstep_errors <= 3)
        fail($sformatf("PRBS7 mode: lanes %b differ at %0.3f us, bit %0d of the sequence", lanes, (at - t0) / 1e6,
                       prbs_count));
      else
        errors++;
    end
    prbs_history = {prbs_history[5:0], expected};
    prbs_count++;
  endtask

  task automatic dispatch(input int mode, input real at, input logic clock_bit, input logic [12:0] lanes);
    mode_bits[mode]++;
    case (mode)
      MODE_NORMAL: decoder_bit(at, lanes[12], lanes[11:0]);
      MODE_IDLE:   idle_bit(at, lanes);
      MODE_CLOCK:  clock_pattern_bit(at, clock_bit, lanes);
      default:     prbs_bit(at, lanes);
    endcase
  endtask

  // bits kept while a mode change is due
  real         window_time[$];
  logic        window_clock[$];
  logic [12:0] window_lanes[$];

  // Whether the kept bits from index first on are the given mode, started at
  // a word boundary there. Normal output carries only idle words in a window,
  // since a symbol is never in flight while a mode is applied. It excuses no
  // moving pair, because a return to normal waits for every pair to settle.
  function automatic bit pattern_holds(input int mode, input int first);
    bit          holds;
    logic [6:0]  history;
    logic        expected;
    logic [12:0] lanes;
    real         at;
    // A return from inside these loops crashes vvp, so the loops end on a flag.
    history = 7'h7F;
    holds   = 1'b1;
    for (int j = first; j < window_time.size() && holds; j++) begin
      lanes = window_lanes[j];
      at    = window_time[j];
      if (mode == MODE_CLOCK && !pair_excused(13, at) && window_clock[j] !== ((j - first) % 2 == 0)) holds = 1'b0;
      for (int lane = 0; lane < 13 && holds; lane++)
        if (mode == MODE_NORMAL || !pair_excused(lane, at)) begin
          case (mode)
            MODE_NORMAL, MODE_IDLE: expected = lane == 12 ? (j - first) % 8 == 0 : 1'b0;
            MODE_CLOCK:             expected = (j - first) % 2 == 0;
            default:                expected = history[5] ^ history[6];
          endcase
          if (lanes[lane] !== expected) holds = 1'b0;
        end
      history = {history[5:0], history[5] ^ history[6]};
    end
    return holds;
  endfunction

  // Find the word boundary at which the mode changed, check the bits before
  // it against the old mode and the bits from it against the new one
  task automatic resolve_window();
    int  from, to, chosen, first;
    real lo, hi;
    from   = current_mode;
    to     = mode_to[mode_next];
    lo     = t0 + mode_lo[mode_next];
    hi     = t0 + mode_hi[mode_next];
    chosen = -1;

    // A change never cuts a symbol. Look for it after the rest of the symbol
    // in flight, so that a moving frame pair cannot hide the end of the symbol.
    first = 0;
    if (from == MODE_NORMAL && current >= 0 && slot_kind[current] == KIND_SYMBOL && state == 1 && !slot_broken)
      first = (DATA_WORDS - data_words) * 8 - (bit_count > 0 ? bit_count : 0);
    for (int k = first; k < window_time.size() && chosen < 0; k++)
      if (window_time[k] >= lo - SCLK_PS && window_time[k] <= hi + SCLK_PS && word_boundary(window_time[k])
          && pattern_holds(to, k))
        chosen = k;
    if (chosen < 0) begin
      fail($sformatf("no change from %s to %s output at a word boundary between %0.3f and %0.3f us", mode_name(from),
                     mode_name(to), (lo - t0) / 1e6, (hi - t0) / 1e6));
      chosen = window_time.size();
    end
    for (int k = 0; k < chosen; k++) dispatch(from, window_time[k], window_clock[k], window_lanes[k]);

    // leave the old mode at a word boundary, never inside a word or symbol
    if (from == MODE_NORMAL && bit_count > 0)
      fail($sformatf("the change to %s output at %0.3f us cuts a word after %0d bits", mode_name(to),
                     (chosen < window_time.size() ? window_time[chosen] - t0 : hi - t0) / 1e6, bit_count));
    if (from == MODE_NORMAL && current >= 0 && slot_kind[current] == KIND_SYMBOL && state == 1)
      fail($sformatf("the change to %s output cuts the symbol of slot %0d after %0d of %0d data words",
                     mode_name(to), current, data_words, DATA_WORDS));

    // start the new mode at the boundary
    bit_count          = -1;
    gap_bits           = -1;
    previous_frame_bit = 1'b0;
    idle_position      = 0;
    clock_position     = 0;
    prbs_history       = 7'h7F;
    prbs_count         = 0;
    if (chosen < window_time.size()) begin
      mode_changes_seen++;
      $display("tb: output mode %s from %0.3f us, a word boundary %0.1f sclk after the window of %0.3f to %0.3f us opens",
               mode_name(to), (window_time[chosen] - t0) / 1e6, (window_time[chosen] - lo) / SCLK_PS, (lo - t0) / 1e6,
               (hi - t0) / 1e6);
    end
    for (int k = chosen; k < window_time.size(); k++) dispatch(to, window_time[k], window_clock[k], window_lanes[k]);
    current_mode = to;
    mode_next++;
    window_time.delete();
    window_clock.delete();
    window_lanes.delete();
  endtask

  // Every sampled bit goes to the checker of the applied mode, and is kept
  // while a mode change is due
  real dump_from_ns = 1.0e30;
  real dump_to_ns = -1.0;

  initial begin
    void'($value$plusargs("dump_bits_from=%f", dump_from_ns));
    void'($value$plusargs("dump_bits_to=%f", dump_to_ns));
  end

  // An lvds reset in a test mode gives the framer idle mode, and it applies
  // the requested mode again after the release. The bits from the request
  // until the first idle word after the clock restarts are not checked, and
  // that word restarts the word phase and the idle checker.
  bit     pattern_restart = 1'b0;
  logic   restart_frame = 1'b1;
  longint restart_bits = 0;
  int     restart_mode = MODE_NORMAL;

`ifndef TB_PINS_ONLY
  always @(posedge `TB_LVDS_REQUEST) begin
    if (current_mode != MODE_NORMAL && !pattern_restart) begin
      if (window_time.size() > 0) resolve_window();
      pattern_restart = 1'b1;
      restart_frame   = 1'b1;
      restart_bits    = 0;
      restart_mode    = current_mode;
    end
  end
`endif

  task automatic take_bit(input real at, input logic clock_bit, input logic [12:0] lanes);
    // The host program sets the output mode, which the case cannot foresee
    if (u_pipe.active) return;
    if ((at - t0) / 1000.0 >= dump_from_ns && (at - t0) / 1000.0 <= dump_to_ns)
      $display("tb: bit at %0.3f ns: clock %b frame %b data %b", (at - t0) / 1000.0, clock_bit, lanes[12], lanes[11:0]);

    // wait for the first idle word after an lvds reset in a test mode
    if (pattern_restart) begin
      if (lanes_held || lanes[12] !== 1'b1 || restart_frame === 1'b1) begin
        restart_frame = lanes[12];
        restart_bits++;
        return;
      end
      pattern_restart = 1'b0;
      current_mode    = MODE_IDLE;
      idle_position   = 0;
      phase_ref       = at;
      $display("tb: lvds reset in %s mode: idle words from %0.3f us, %0d bits before them not checked",
               mode_name(restart_mode), (at - t0) / 1e6, restart_bits);
    end
    if (mode_next < mode_to.size() && at >= t0 + mode_lo[mode_next] - BIT_PS) begin
      window_time.push_back(at);
      window_clock.push_back(clock_bit);
      window_lanes.push_back(lanes);
      if (at > t0 + mode_hi[mode_next] + 2.0 * SCLK_PS) resolve_window();
      return;
    end
    dispatch(current_mode, at, clock_bit, lanes);
  endtask

  // close what is still due at the end of the case
  task automatic finish_patterns();
    string counts;
    if (window_time.size() > 0) resolve_window();
    if (pattern_restart)
      fail($sformatf("no idle word on the lanes after the lvds reset in %s mode", mode_name(restart_mode)));
    for (int i = mode_next; i < mode_to.size(); i++)
      fail($sformatf("the change to %s output due between %0.3f and %0.3f us was never seen", mode_name(mode_to[i]),
                     mode_lo[i] / 1e6, mode_hi[i] / 1e6));
    for (int i = 0; i < move_pair.size(); i++)
      if (move_close[i] > 1.0e29)
        fail($sformatf("pair %0d may move from %0.3f us, but no LANE_STATUS poll saw every pair settled after it",
                       move_pair[i], (move_open[i] - t0) / 1e6));
    if (mode_to.size() > 0 || move_pair.size() > 0) begin
      counts = "";
      for (int lane = 0; lane < 13; lane++)
        counts = {counts, $sformatf(" %0d/%0d", pattern_errors[lane], excused_errors[lane])};
      $display("tb: output modes: %0d of %0d changes seen, bits checked %0d normal, %0d idle, %0d clock pattern, %0d PRBS7",
               mode_changes_seen, mode_to.size(), mode_bits[MODE_NORMAL], mode_bits[MODE_IDLE], mode_bits[MODE_CLOCK],
               mode_bits[MODE_PRBS]);
      $display("tb: pattern errors per lane 0 to 11 and frame, counted/excused during moves:%s, PRBS7 lock-step errors %0d, %0d clock pulses excused",
               counts, lockstep_errors, excused_pulses);
    end
  endtask

  // pins that must never be unknown after reset. An LVDS pair may be unknown
  // inside its move windows, because the delay cell breaks its lane while it
  // settles.
  function automatic string unknown_pins();
    string       names;
    logic [13:0] pairs;
    logic [13:0] moving;
    pairs  = {lvds_clk, lvds_frame, lvds_data};
    moving = moving_pairs($realtime);
    names  = "";
    if ($isunknown(led))          names = {names, $sformatf(" led=%b", led)};
    if ($isunknown(rgmii_txc))    names = {names, $sformatf(" rgmii_txc=%b", rgmii_txc)};
    if ($isunknown(rgmii_tx_ctl)) names = {names, $sformatf(" rgmii_tx_ctl=%b", rgmii_tx_ctl)};
    if ($isunknown(rgmii_txd))    names = {names, $sformatf(" rgmii_txd=%b", rgmii_txd)};
    if ($isunknown(mdc))          names = {names, $sformatf(" mdc=%b", mdc)};
    if ($isunknown(phy_rst_n))    names = {names, $sformatf(" phy_rst_n=%b", phy_rst_n)};
    for (int pair = 0; pair < 14; pair++)
      if ($isunknown(pairs[pair]) && !moving[pair])
        names = {names, $sformatf(" %s=%b", pair_pin_name(pair), pairs[pair])};
    if ($isunknown({sdram_clk, sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n}))
      names = {names, $sformatf(" sdram_clk,cke,ras_n,cas_n,we_n=%b",
                                {sdram_clk, sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n})};
    if ($isunknown(sdram_ba))     names = {names, $sformatf(" sdram_ba=%b", sdram_ba)};
    if ($isunknown(sdram_a))      names = {names, $sformatf(" sdram_a=%b", sdram_a)};
    if ($isunknown(sdram_dqm))    names = {names, $sformatf(" sdram_dqm=%b", sdram_dqm)};
    if ($isunknown({usb_rd_n, usb_wr_n, usb_oe_n}))
      names = {names, $sformatf(" usb_rd_n,wr_n,oe_n=%b", {usb_rd_n, usb_wr_n, usb_oe_n})};
    if ($isunknown(mdio))         names = {names, $sformatf(" mdio=%b", mdio)};
    if ($isunknown(sdram_dq))     names = {names, $sformatf(" sdram_dq=%b", sdram_dq)};
    if ($isunknown(usb_data))     names = {names, $sformatf(" usb_data=%b", usb_data)};
    return names;
  endfunction

  // Pairs inside a move window. Icarus gets $isunknown of a function result
  // or of an expression wrong, and crashes on a return from inside a loop, so
  // the pins are copied to a vector and checked bit by bit against this mask.
  function automatic logic [13:0] moving_pairs(input real at);
    logic [13:0] mask;
    mask = '0;
    for (int i = 0; i < move_pair.size(); i++)
      if (move_open[i] <= at && at <= move_close[i]) mask[move_pair[i]] = 1'b1;
    return mask;
  endfunction

  function automatic string pair_pin_name(input int pair);
    if (pair == 13) return "lvds_clk";
    return lane_name(pair);
  endfunction

  bit  xcheck_active = 1'b0;
  int  lvds_clk_edges = 0;
  int  sdram_clk_edges = 0;
  int  lvds_frame_edges = 0;

  always @(lvds_clk) if (xcheck_active) lvds_clk_edges++;
  always @(sdram_clk) if (xcheck_active) sdram_clk_edges++;
  always @(lvds_frame) if (xcheck_active) lvds_frame_edges++;
  int  xcheck_events = 0;
  int  xcheck_changes = 0;
  int  xcheck_excused = 0;

  always @(led or rgmii_txc or rgmii_tx_ctl or rgmii_txd or mdc or phy_rst_n or lvds_data or lvds_frame
           or lvds_clk or sdram_clk or sdram_cke or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba
           or sdram_a or sdram_dqm or usb_rd_n or usb_wr_n or usb_oe_n or mdio or sdram_dq or usb_data) begin
    string       names;
    logic [13:0] moving_unknown;
    if (xcheck_active) begin
      xcheck_changes++;
      moving_unknown = {lvds_clk, lvds_frame, lvds_data} & moving_pairs($realtime);
      if ($isunknown(moving_unknown)) xcheck_excused++;
      names = unknown_pins();
      if (names != "") begin
        xcheck_events++;
        if (xcheck_events <= 10) fail({"unknown output pins:", names});
      end
    end
  end

  task automatic report_xcheck();
    $display("tb: checked 69 output pins and 41 bidirectional pins (pulled up) from the reset release to %0.3f us after it",
             ($realtime - t0) / 1e6);
    $display("tb: %0d pin changes, %0d with an unknown pin, %0d lvds_clk edges, %0d sdram_clk edges, %0d lvds_frame edges",
             xcheck_changes, xcheck_events, lvds_clk_edges, sdram_clk_edges, lvds_frame_edges);
    $display("tb: %0d pin changes with an unknown on a pair inside its move window, %0d move windows", xcheck_excused,
             move_pair.size());
    if (lvds_clk_edges == 0) fail("lvds_clk never toggled");
  endtask

  // Planted unknown on one pair, a quarter bit long from a clock edge. It
  // ends before the middle of the bit, where the lanes are sampled, so only
  // the unknown check can see it. The whole bus is forced, because Icarus
  // cannot force one bit of a variable, and the other lanes keep the value
  // that they took at the edge.
  int  plant_pair = -1;
  real plant_us = -1.0;

  initial begin : plant_unknown
    logic [11:0] data;
    if ($value$plusargs("plant_unknown_pair=%d", plant_pair)) begin
      if (!$value$plusargs("plant_unknown_us=%f", plant_us) || plant_pair < 0 || plant_pair > 13)
        fail("a planted unknown needs +plant_unknown_pair=0..13 and +plant_unknown_us");
`ifdef VERILATOR
      fail("a two-state build cannot plant an unknown");
`else
      else begin
        wait (started);
        wait_until(t0 + plant_us * 1.0e6);
        @(lvds_clk);
        #1;
        $display("tb: unknown planted on %s at %0.3f us", pair_pin_name(plant_pair), ($realtime - t0) / 1e6);
        data = lvds_data;
        case (plant_pair)
          12: force lvds_frame = 1'bx;
          13: force lvds_clk = 1'bx;
          default: begin
            data[plant_pair] = 1'bx;
            force lvds_data = data;
          end
        endcase
        #(BIT_PS / 4.0);
        case (plant_pair)
          12:      release lvds_frame;
          13:      release lvds_clk;
          default: release lvds_data;
        endcase
      end
`endif
    end
  end

  // Keep the resets and write stalls of the case, and leave every host
  // command and usb_clkout stop to the pipe
  // The queue stays out of the task, because vvp crashes at time 0 on the
  // size of a queue that an automatic task declares.
  int kept_actions[$];

  task automatic keep_stimulus();
    int kind;
    for (int n = 0; n < action_order.size(); n++) begin
      kind = action_kind[action_order[n]];
      if (kind == ACT_RESET_ON || kind == ACT_RESET_OFF || kind == ACT_STALL_ON || kind == ACT_STALL_OFF)
        kept_actions.push_back(action_order[n]);
    end
    $display("tb: host pipe: %0d of %0d events of the case kept, the host commands come from %s",
             kept_actions.size(), action_order.size(), u_pipe.in_path);
    action_order = kept_actions;
  endtask

  // Merge store bins
  // Counted from the design's own signals in Verilator builds only, because
  // the four-state and netlist runs have no hierarchy to reach into. A bank
  // takes at most one write from each of its four port queues in a cycle.
`ifdef VERILATOR
`ifndef TB_PINS_ONLY
  longint store_writes [5];
  longint queue_full_cycles [4];
  longint queue_full_stalls [4];
  longint bypasses_taken;
  longint bypasses_deciding;
  logic [3:0] queue_full_before = '0;

  logic [3:0][15:0] bin_queue_push;
  logic [3:0]       bin_stalled;
  logic [15:0]      bin_bypass;
  logic [15:0]      bin_deciding;

  assign bin_queue_push = u_top.u_core.u_merge_store.queue_push;

  for (genvar p = 0; p < 4; p++) begin : g_stall_bin
    assign bin_stalled[p] = !u_top.u_core.g_port[p].u_decompressor.advance;
  end

  // A bypass decides when the write would go the other way on the word that
  // the memory returned, which is the stored word before the bypassed write.
  for (genvar bank = 0; bank < 16; bank++) begin : g_bypass_bin
    logic [35:0] memory_word;
    logic [35:0] incoming;

    assign incoming    = u_top.u_core.u_merge_store.bank_gen[bank].pipeline.merge_word;
    assign memory_word = (u_top.u_core.u_merge_store.bank_gen[bank].pipeline.merge_select[0]
                            ? u_top.u_core.u_merge_store.bank_gen[bank].pipeline.memory_data[0] : '0)
                       | (u_top.u_core.u_merge_store.bank_gen[bank].pipeline.merge_select[1]
                            ? u_top.u_core.u_merge_store.bank_gen[bank].pipeline.memory_data[1] : '0)
                       | (u_top.u_core.u_merge_store.bank_gen[bank].pipeline.merge_select[2]
                            ? u_top.u_core.u_merge_store.bank_gen[bank].pipeline.memory_data[2] : '0);
    assign bin_bypass[bank] = u_top.u_core.u_merge_store.bank_gen[bank].pipeline.merge_valid
                           && u_top.u_core.u_merge_store.bank_gen[bank].pipeline.bypass_select;
    assign bin_deciding[bank] = bin_bypass[bank] && !u_top.u_core.u_merge_store.bank_gen[bank].pipeline.dropped
                             && ((incoming > memory_word)
                                 != (incoming > u_top.u_core.u_merge_store.bank_gen[bank].pipeline.last_word));
  end

  initial begin
    foreach (store_writes[n]) store_writes[n] = 0;
    foreach (queue_full_cycles[p]) begin
      queue_full_cycles[p] = 0;
      queue_full_stalls[p] = 0;
    end
    bypasses_taken = 0;
    bypasses_deciding = 0;
  end

  // count every core cycle out of the merge store's reset
  always @(posedge `TB_CORE_CLK) begin
    int writes;
    if (u_top.u_core.merge_rst_n) begin
      for (int bank = 0; bank < 16; bank++) begin
        writes = 0;
        for (int p = 0; p < 4; p++) writes += int'(bin_queue_push[p][bank]);
        store_writes[writes]++;
      end
      for (int p = 0; p < 4; p++) begin
        if (bin_stalled[p]) queue_full_cycles[p]++;
        if (bin_stalled[p] && !queue_full_before[p]) queue_full_stalls[p]++;
      end
      bypasses_taken += $countones(bin_bypass);
      bypasses_deciding += $countones(bin_deciding);
      queue_full_before <= bin_stalled;
    end else begin
      queue_full_before <= '0;
    end
  end

  // print one line per bin for the regression
  task automatic report_store_bins();
    for (int n = 0; n < 5; n++) $display("tb: bin store_writes_%0d %0d", n, store_writes[n]);
    for (int p = 0; p < 4; p++) $display("tb: bin queue_full_cycles_p%0d %0d", p, queue_full_cycles[p]);
    for (int p = 0; p < 4; p++) $display("tb: bin queue_full_stalls_p%0d %0d", p, queue_full_stalls[p]);
    $display("tb: bin bypasses_taken %0d", bypasses_taken);
    $display("tb: bin bypasses_deciding %0d", bypasses_deciding);
  endtask
`endif
`endif

  // Print the verdict and stop. A coverage run ends a failing case with
  // $finish too, because the simulator writes coverage only then.
  task automatic finish_run();
    u_usb.report();
`ifdef VERILATOR
`ifndef TB_PINS_ONLY
    report_store_bins();
`endif
`endif
    $display("tb: %0d host commands, responses at most %0d usb_clk cycles after the last command byte, register commands at most %0.3f us (%0.1f cycles, limit %0d), longest %s",
             host_commands, response_cycles_worst, command_time_worst / 1e6, command_time_worst / USB_PS,
             COMMAND_CYCLES, command_worst);
    errors += u_usb.errors;
    if (errors == 0) begin
      $display("tb: PASS");
      $finish;
    end else begin
      $display("tb: FAIL %0d mismatches", errors);
      if ($test$plusargs("finish_on_fail")) $finish;
      else $fatal(1);
    end
  endtask

  // main sequence
  initial begin : main
    string names;
    real end_time;
    real symbol_ps;
    real last_start;
    logic [31:0] read_data;
    bit ok;
    int unsigned seed;
    longint drop_records, drop_dropped, drop_model_dropped;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("tb: no +case=DIR given");
      $display("tb: FAIL 1 mismatches");
      $fatal(1);
    end
    $display("tb: case %s, BLOCKS=%0d, %0d REs per layer, %0d data words a symbol", case_dir, BLOCKS, RES,
             DATA_WORDS);

    read_expected();
    read_meta();
    read_strobes();
    read_events();
    if (u_pipe.active) keep_stimulus();
    read_trace_file();
    read_tx_file();
    for (int p = 0; p < 4; p++) begin
      case (p)
        0: g_port[0].read_port();
        1: g_port[1].read_port();
        2: g_port[2].read_port();
        default: g_port[3].read_port();
      endcase
    end
    if (case_blocks != BLOCKS) fail($sformatf("case has %0d blocks, this build %0d", case_blocks, BLOCKS));
`ifdef TB_TRACE_CAPACITY
    if (trace_capacity_case != `TB_TRACE_CAPACITY)
      fail($sformatf("this build has TRACE_CAPACITY=%0d, the case asks for %0d", `TB_TRACE_CAPACITY,
                     trace_capacity_case));
`else
    if (trace_capacity_case >= 0 && trace_capacity_case != int'(TRACE_WORDS_MAX))
      fail($sformatf("the case asks for TRACE_CAPACITY=%0d, this build has the default", trace_capacity_case));
`endif
    if (sdram_init_case >= 0 && sdram_init_case != SDRAM_INIT_CYCLES) begin
      if (case_uses_sdram())
        fail($sformatf("the case expects %0d SDRAM initialization cycles, this build has %0d", sdram_init_case,
                       SDRAM_INIT_CYCLES));
      else
        $display("tb: the case expects %0d SDRAM initialization cycles, this build has %0d, which it does not use",
                 sdram_init_case, SDRAM_INIT_CYCLES);
    end
    // Seed the bridge from the case name, so that a case runs alike in any folder
    seed = 32'h5EED;
    for (int i = 0; i < case_dir.len(); i++) seed = case_dir[i] == "/" ? 32'h5EED : seed * 31 + 32'(case_dir[i]);
    void'($value$plusargs("usb_seed=%d", seed));
    u_usb.seed(seed);
    host_random = seed ^ 32'h2545_F491;
    $display("tb: usb bridge seed %0d", seed);
    $display("tb: %0d slots, %0d strobes, %0d events, %0d counters, %0.1f us", slot_kind.size(),
             strobe_cycle.size(), action_time.size(), counter_address.size(), duration_ns / 1000.0);

    // board reset
    #(1000000.0);
    rst_btn_n = 1'b1;
`ifndef TB_PINS_ONLY
    @(posedge `TB_BOARD_RST);
`else
    #((DEBOUNCE + 3) * OSC_PS);
`endif
    t0 = $realtime;
    started = 1'b1;
    u_usb.start_checks();
    $display("tb: board reset released at %0.3f us", t0 / 1e6);

    // four-state run: outputs checked from here to the end of the case
    if ($test$plusargs("xcheck")) begin
      xcheck_active = 1'b1;
      names = unknown_pins();
      if (names != "") fail({"unknown output pins:", names});
    end

    // host program session: no output, counter or configuration checks,
    // because the program drives the registers
    if (u_pipe.active) begin
      wait_until(t0 + 1000000.0);
      u_pipe.serve();
      errors += u_pipe.errors;
      finish_models();
      finish_run();
    end

    // run past the case and the last symbol
    symbol_ps  = (DATA_WORDS + 1) * 2.0 * SCLK_PS;
    last_start = 0.0;
    for (int k = 0; k < strobe_cycle.size(); k++)
      if (strobe_cycle[k] * SCLK_PS + latency_sclk * SCLK_PS > last_start)
        last_start = strobe_cycle[k] * SCLK_PS + latency_sclk * SCLK_PS;
    end_time = duration_ns * 1000.0;
    if (last_start + symbol_ps + 2.0 * SCLK_PS > end_time) end_time = last_start + symbol_ps + 2.0 * SCLK_PS;
    wait_until(t0 + end_time);

    // counters, read 300 core cycles after the last event and the last command of the case
    #(300 * CORE_PS);
    wait (events_done && host_finished == host_queued && mdio_running == 0);
    drop_records       = -1;
    drop_dropped       = -1;
    drop_model_dropped = 0;
    for (int i = 0; i < counter_address.size(); i++) begin
      register_read(16'(counter_address[i]), $sformatf("counter 0x%03h", counter_address[i]), read_data, ok);
      if (trace_drops_allowed && counter_address[i] == 'h418) drop_records = ok ? longint'(read_data) : -1;
      else if (trace_drops_allowed && counter_address[i] == 'h41C) begin
        drop_dropped = ok ? longint'(read_data) : -1;
        drop_model_dropped = counter_value[i];
      end else if (ok && longint'(read_data) != counter_value[i])
        fail($sformatf("counter 0x%03h is %0d, expected %0d", counter_address[i], read_data, counter_value[i]));
    end
`ifndef TB_PINS_ONLY
    if (trace_drops_allowed) begin
      if (drop_records < 0 || drop_dropped < 0) fail("TRACE_RECORDS and TRACE_DROPPED must both be read");
      else check_drop_counters(drop_records, drop_dropped, drop_model_dropped);
    end
`endif
    register_read(16'h410, "STORE_OVERRUN", read_data, ok);
    if (ok) $display("tb: STORE_OVERRUN reads %0d", read_data);
    if (ok && read_data != 0) fail($sformatf("STORE_OVERRUN is %0d", read_data));
    $display("tb: %0d counters and STORE_OVERRUN read at %0.3f us", counter_address.size(), ($realtime - t0) / 1e6);

    // configuration and store state at the end
    check_configuration("end of case");
    register_read(16'h00C, "STATUS", read_data, ok);
    if (ok && (read_data[8] !== 1'b1 || read_data[31:9] !== '0 || read_data[7:4] !== '0))
      fail($sformatf("STATUS reads 0x%08h, expected bit 8 set and bits 31:9 and 7:4 clear", read_data));

    g_port[0].report_occupancy();
    g_port[1].report_occupancy();
    g_port[2].report_occupancy();
    g_port[3].report_occupancy();

    // status frames and the board models
    check_tx_frames();
    finish_models();

    // close the open mode changes, moves and slots
    finish_patterns();
`ifndef TB_PINS_ONLY
    $display("tb: %0d trim code changes or moves seen while the applied mode is normal", trim_violations);
`endif
`ifdef TB_MAP_DLRX_LANE_DELAY
    check_delay_taps();
`endif
    check_word(WORD_IDLE, '0, $realtime);
    finish_slot();
    if (slots_checked != slot_kind.size())
      fail($sformatf("only %0d of %0d slots were seen", slots_checked, slot_kind.size()));
    for (int k = 0; k < strobe_cycle.size(); k++) begin
      if (strobe_rise[k] < 0.0) fail($sformatf("strobe %0d was never driven", k));
`ifndef TB_PINS_ONLY
      else if (strobe_sample[k] < 0.0)
        $display("tb: strobe %0d at sclk %0d was never sampled by lvds_sclk", k, strobe_cycle[k]);
`endif
    end
    if (xcheck_active) report_xcheck();

    finish_run();
  end

endmodule
