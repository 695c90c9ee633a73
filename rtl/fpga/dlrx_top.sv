// Receiver FPGA top level

module dlrx_top #(
  parameter int BLOCKS          = 128,
  parameter int DEBOUNCE_CYCLES = 65536,
  parameter int TRACE_CAPACITY  = 8388608,
  parameter int INIT_CYCLES     = 20000
) (
  input  logic        clk125_osc,
  input  logic        strobe_in,
  input  logic        rst_btn_n,
  output logic [1:0]  led,

  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,

  output logic [11:0] lvds_data,
  output logic        lvds_frame,
  output logic        lvds_clk,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n
);

  localparam int DEBOUNCE_BITS = $clog2(DEBOUNCE_CYCLES + 1);

  // Osc cycles per step of the edge clock start sequence. ECLKSYNCB needs a
  // few edge clock cycles to stop or start, far less than one step.
  localparam int SEQUENCE_STEP = 8;

  // clocks
  logic       osc_clk;
  logic       pll_clkop;
  logic       pll_feedback;
  logic       pll_lock;
  logic       pll_clkos3;
  logic       pll_intlock;
  logic       pll_refclk;
  logic       core_clk;
  logic       sdram_clk_pll;
  logic       eclk_bridged;
  logic       lvds_eclk;
  logic       lvds_sclk;
  logic [3:0] rx_clk;

  // resets
  logic       button_n;
  logic       board_rst_n;
  logic       pll_lock_sync;
  logic       system_ok;
  logic [7:0] domain_reset_req;
  logic       lvds_req_sync;
  logic       lvds_request;
  logic       lvds_ready;
  logic       eclk_stop;
  logic       divider_reset;
  logic       core_arst_n;
  logic       core_rst_n;
  logic       lvds_arst_n;
  logic       lvds_rst_n;
  logic       lvds_por_n;
  logic       sdram_rst_n;
  logic       tx_rst_n;
  logic [3:0] rx_rst_n;

  // status transmit and PHY management
  logic [3:0][3:0]  tx_data_rise;
  logic [3:0][3:0]  tx_data_fall;
  logic [3:0]       tx_enable;
  logic             mdc_out;
  logic             mdio_out;
  logic             mdio_oe;
  logic             phy_reset_n;

  // core streams and status
  logic [3:0][7:0]  gmii_rxd;
  logic [3:0]       gmii_rx_dv;
  logic [3:0]       gmii_rx_er;
  logic             strobe;
  logic [11:0][3:0] lane_data;
  logic [3:0]       lane_frame;
  logic [13:0][6:0] trim_code;
  logic [13:0][6:0] trim_reached;
  logic [13:0]      pair_ddr;
  logic [13:0]      pair_out;
  logic             trim_cell_por_n;
  logic [3:0]       status_port_up;
  logic             status_store_ready;

  // register bus from the host bridge
  logic             core_por_n;
  logic             usb_rst_n;
  logic             usb_por_n;
  logic             usb_clock_lost;
  logic             domain_reset_write;
  logic [8:0]       domain_reset_bits;
  logic [6:0]       domain_reset_count;
  logic [7:0]       domain_reset_hold;
  logic [7:0]       usb_data_out;
  logic [7:0]       usb_data_tristate;
  logic             usb_rd_out_n;
  logic             usb_wr_out_n;
  logic             usb_oe_out_n;

  // SDRAM
  logic             sdram_cke_out;
  logic             sdram_ras_out_n;
  logic             sdram_cas_out_n;
  logic             sdram_we_out_n;
  logic [1:0]       sdram_ba_out;
  logic [11:0]      sdram_a_out;
  logic [3:0]       sdram_dqm_out;
  logic [31:0]      sdram_dq_out;
  logic             sdram_dq_oe;
  logic             sdram_dq_drive;
  logic [31:0]      sdram_dq_pad;
  logic [31:0]      sdram_dq_rise;
  logic [31:0]      sdram_dq_fall;
  logic [31:0]      sdram_dq_in;

  // pads
  logic             mdio_in;
  logic [7:0]       usb_data_in;
  logic             usb_clk;
  logic             usb_rxf_in_n;
  logic             usb_txe_in_n;

  // Oscillator and PLL. The oscillator pin is the dedicated input of the
  // lower-right PLL and also clocks the RGMII transmit side.
  IB u_osc_pad (.I(clk125_osc), .O(osc_clk));

  // The VCO runs at 125 / 5 x 12 x 2 = 600 MHz, and CLKOP, CLKOS and CLKOS2
  // divide it by 2, 6 and 12. The BEL pins the PLL to the lower-right corner,
  // the only one that U16 reaches on dedicated routing.
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (12),
    .CLKOP_DIV     (2),
    .CLKOS_DIV     (6),
    .CLKOS2_DIV    (12),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOP_CPHASE  (1),
    .CLKOS_CPHASE  (5),
    .CLKOS2_CPHASE (11),
    .FEEDBK_PATH   ("INT_OP")
  ) u_pll (
    .CLKI         (osc_clk),
    .CLKFB        (pll_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_clkop),
    .CLKOS        (sdram_clk_pll),
    .CLKOS2       (core_clk),
    .CLKOS3       (pll_clkos3),
    .LOCK         (pll_lock),
    .INTLOCK      (pll_intlock),
    .REFCLK       (pll_refclk),
    .CLKINTFB     (pll_feedback)
  );

  // Edge clock of banks 2 and 3 and its divider. CLK1 of the bridge stays
  // open, because no dedicated route reaches it from a constant.
  /* verilator lint_off PINCONNECTEMPTY */
  ECLKBRIDGECS u_eclk_bridge (
    .CLK0   (pll_clkop),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (eclk_bridged)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ECLKSYNCB u_eclk_sync (
    .ECLKI (eclk_bridged),
    .STOP  (eclk_stop),
    .ECLKO (lvds_eclk)
  );

  dlrx_clock_divider u_sclk_divider (
    .clk_in  (lvds_eclk),
    .reset   (divider_reset),
    .clk_out (lvds_sclk)
  );

  // Board reset, asserted at once and released after the button has been
  // high for DEBOUNCE_CYCLES oscillator cycles
  IB u_button_pad (.I(rst_btn_n), .O(button_n));

  logic [1:0]               button_sync;
  logic [DEBOUNCE_BITS-1:0] debounce_count;

  always_ff @(posedge osc_clk or negedge button_n) begin
    if (!button_n) begin
      button_sync    <= 2'b00;
      debounce_count <= '0;
      board_rst_n    <= 1'b0;
    end else begin
      button_sync <= {button_sync[0], 1'b1};
      if (!button_sync[1]) begin
        debounce_count <= '0;
      end else if (debounce_count != DEBOUNCE_BITS'(DEBOUNCE_CYCLES)) begin
        debounce_count <= debounce_count + 1'b1;
      end else begin
        board_rst_n <= 1'b1;
      end
    end
  end

  // Domain resets from DOMAIN_RESET: 16 core cycles after the write, the
  // selected domains are held for 64 cycles. The generator is reset by the
  // board only, so it survives the core reset that it makes. The testbench
  // may force domain_reset_req (bit 0 core, 1 lvds, 2 to 5 rx0 to rx3, 6 tx,
  // 7 sdram). The usb domain has no bit, see the usb clock monitor.
  dlrx_reset_sync u_core_por (
    .clk(core_clk), .arst_n(board_rst_n), .rst_n(core_por_n)
  );

  always_ff @(posedge core_clk or negedge core_por_n) begin
    if (!core_por_n) begin
      domain_reset_count <= '0;
      domain_reset_hold  <= '0;
      domain_reset_req   <= '0;
    end else begin
      if (domain_reset_write && domain_reset_count == 7'd0) begin
        domain_reset_count <= 7'd1;
        domain_reset_hold  <= {domain_reset_bits[6], domain_reset_bits[4], domain_reset_bits[3:0],
                               domain_reset_bits[5], domain_reset_bits[8]};
      end else if (domain_reset_count != 7'd0) begin
        domain_reset_count <= domain_reset_count == 7'd80 ? 7'd0 : domain_reset_count + 1'b1;
      end
      domain_reset_req <= domain_reset_count >= 7'd16 && domain_reset_count < 7'd80
                          ? domain_reset_hold : 8'd0;
    end
  end

  // Wait for the PLL
  dlrx_sync u_lock_sync (
    .clk(osc_clk), .rst_n(board_rst_n), .d(pll_lock), .q(pll_lock_sync)
  );

  always_ff @(posedge osc_clk or negedge board_rst_n) begin
    if (!board_rst_n) system_ok <= 1'b0;
    else              system_ok <= pll_lock_sync;
  end

  // Core and receive domains
  assign core_arst_n = system_ok && !domain_reset_req[0];

  dlrx_reset_sync u_core_reset (
    .clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n)
  );

  // Each receive port takes its own reset through a synchronizer, and the core reset covers the PLL lock.
  assign rx_rst_n = ~domain_reset_req[5:2];

  dlrx_reset_sync u_sdram_reset (
    .clk(sdram_clk_pll), .arst_n(system_ok && !domain_reset_req[7]), .rst_n(sdram_rst_n)
  );

  // Transmit domain on the oscillator, which runs without the PLL
  dlrx_reset_sync u_tx_reset (
    .clk(osc_clk), .arst_n(board_rst_n && !domain_reset_req[6]), .rst_n(tx_rst_n)
  );

  // LVDS domain. Every lvds reset stops the edge clock, resets the divider
  // and the serializers, and restarts the edge clock, so that every lane
  // starts on the same word phase. The divider and serializer resets change
  // only while the edge clock is stopped, so they cross from the oscillator
  // domain without a synchronizer.
  dlrx_sync u_lvds_req_sync (
    .clk(osc_clk), .rst_n(board_rst_n), .d(domain_reset_req[1]), .q(lvds_req_sync)
  );

  assign lvds_request = lvds_req_sync || !system_ok;

  typedef enum logic [2:0] {
    SEQ_RUN,
    SEQ_STOP,
    SEQ_RESET,
    SEQ_RELEASE,
    SEQ_START
  } sequence_state_t;

  sequence_state_t                     sequence_state;
  logic [$clog2(SEQUENCE_STEP+1)-1:0] sequence_count;
  logic                                step_done;

  assign step_done = sequence_count == ($clog2(SEQUENCE_STEP+1))'(SEQUENCE_STEP);

  always_ff @(posedge osc_clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      sequence_state <= SEQ_RESET;
      sequence_count <= '0;
      eclk_stop      <= 1'b1;
      divider_reset  <= 1'b1;
      lvds_ready     <= 1'b0;
    end else begin
      sequence_count <= step_done ? sequence_count : sequence_count + 1'b1;
      case (sequence_state)
        SEQ_RUN: begin
          if (lvds_request) begin
            sequence_state <= SEQ_STOP;
            sequence_count <= '0;
            eclk_stop      <= 1'b1;
            lvds_ready     <= 1'b0;
          end
        end
        SEQ_STOP: begin
          if (step_done) begin
            sequence_state <= SEQ_RESET;
            sequence_count <= '0;
            divider_reset  <= 1'b1;
          end
        end
        SEQ_RESET: begin
          if (lvds_request) begin
            sequence_count <= '0;
          end else if (step_done) begin
            sequence_state <= SEQ_RELEASE;
            sequence_count <= '0;
            divider_reset  <= 1'b0;
          end
        end
        SEQ_RELEASE: begin
          if (step_done) begin
            sequence_state <= SEQ_START;
            sequence_count <= '0;
            eclk_stop      <= 1'b0;
          end
        end
        SEQ_START: begin
          if (step_done) begin
            sequence_state <= SEQ_RUN;
            lvds_ready     <= 1'b1;
          end
        end
        default: begin
          sequence_state <= SEQ_STOP;
          sequence_count <= '0;
        end
      endcase
    end
  end

  // Release the lvds domain on sclk once the edge clock runs again
  // One flop drives the asynchronous input of every lvds reset stage, because
  // the input reached the synchronizer 7.1 ns after the oscillator edge on one
  // seed with two logic levels in front, more than an lvds_sclk period. The
  // reset still comes two oscillator edges before STOP.
  always_ff @(posedge osc_clk or negedge board_rst_n) begin
    if (!board_rst_n) lvds_arst_n <= 1'b0;
    else              lvds_arst_n <= lvds_ready && !lvds_request && !domain_reset_req[1];
  end

  dlrx_reset_sync u_lvds_reset (
    .clk(lvds_sclk), .arst_n(lvds_arst_n), .rst_n(lvds_rst_n)
  );

  dlrx_reset_sync u_lvds_por (
    .clk(lvds_sclk), .arst_n(board_rst_n), .rst_n(lvds_por_n)
  );

  // RGMII receive, rising-edge nibble in bits 3:0
  for (genvar p = 0; p < 4; p++) begin : g_rgmii_rx
    logic [3:0] rxd_rise;
    logic [3:0] rxd_fall;
    logic       ctl_rise;
    logic       ctl_fall;

    IB u_rxc_pad (.I(rgmii_rxc[p]), .O(rx_clk[p]));

    // Delay each input by the clock insertion, since the PHY centres the data on RXC.
    logic [3:0] rxd_delayed;
    logic       ctl_delayed;

    for (genvar b = 0; b < 4; b++) begin : g_rxd
      DELAYG #(.DEL_MODE("SCLK_CENTERED")) u_rxd_delay (.A(rgmii_rxd[4*p+b]), .Z(rxd_delayed[b]));
      IDDRX1F u_rxd (
        .D(rxd_delayed[b]), .SCLK(rx_clk[p]), .RST(1'b0), .Q0(rxd_rise[b]), .Q1(rxd_fall[b])
      );
    end

    DELAYG #(.DEL_MODE("SCLK_CENTERED")) u_rx_ctl_delay (.A(rgmii_rx_ctl[p]), .Z(ctl_delayed));
    IDDRX1F u_rx_ctl (
      .D(ctl_delayed), .SCLK(rx_clk[p]), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall)
    );

    logic [7:0] rxd;
    logic       rx_dv;
    logic       rx_er;

    // RX_CTL carries RX_DV on the rising edge and RX_DV xor RX_ER on the
    // falling edge. These registers have no reset, because the status sampler
    // must watch the in-band link status while the receive side is held.
    always_ff @(posedge rx_clk[p]) begin
      rxd   <= {rxd_fall, rxd_rise};
      rx_dv <= ctl_rise;
      rx_er <= ctl_rise ^ ctl_fall;
    end

    assign gmii_rxd[p]   = rxd;
    assign gmii_rx_dv[p] = rx_dv;
    assign gmii_rx_er[p] = rx_er;
  end

  // RGMII transmit on the oscillator, clock and data edge aligned. TXC keeps
  // running through a tx reset.
  for (genvar p = 0; p < 4; p++) begin : g_rgmii_tx
    ODDRX1F u_txc (
      .SCLK(osc_clk), .RST(!board_rst_n), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc[p])
    );

    ODDRX1F u_tx_ctl (
      .SCLK(osc_clk), .RST(!board_rst_n), .D0(tx_enable[p]), .D1(tx_enable[p]), .Q(rgmii_tx_ctl[p])
    );

    for (genvar b = 0; b < 4; b++) begin : g_txd
      ODDRX1F u_txd (
        .SCLK(osc_clk), .RST(!board_rst_n), .D0(tx_data_rise[p][b]), .D1(tx_data_fall[p][b]),
        .Q(rgmii_txd[4*p+b])
      );
    end
  end

  // PHY management
  OB u_mdc_pad (.I(mdc_out), .O(mdc));
  BB u_mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(mdio));
  OB u_phy_reset_pad (.I(board_rst_n && phy_reset_n), .O(phy_rst_n));

  // Symbol strobe, sampled in the core
  IB u_strobe_pad (.I(strobe_in), .O(strobe));

  // LVDS lanes, first bit of each sclk cycle from bit 3
  for (genvar i = 0; i < 12; i++) begin : g_lane
    ODDRX2F u_lane (
      .SCLK (lvds_sclk),
      .ECLK (lvds_eclk),
      .RST  (divider_reset),
      .D0   (lane_data[i][3]),
      .D1   (lane_data[i][2]),
      .D2   (lane_data[i][1]),
      .D3   (lane_data[i][0]),
      .Q    (pair_ddr[i])
    );
  end

  ODDRX2F u_frame (
    .SCLK (lvds_sclk),
    .ECLK (lvds_eclk),
    .RST  (divider_reset),
    .D0   (lane_frame[3]),
    .D1   (lane_frame[2]),
    .D2   (lane_frame[1]),
    .D3   (lane_frame[0]),
    .Q    (pair_ddr[12])
  );

  // Forwarded clock, rising with the first bit of each bit pair
  ODDRX2F u_forwarded_clock (
    .SCLK (lvds_sclk),
    .ECLK (lvds_eclk),
    .RST  (divider_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (pair_ddr[13])
  );

  // output delay of every pair, between its DDR cell and its buffer
  // The cells keep their codes through every reset but the board reset.
  dlrx_reset_local u_trim_cell_por (
    .clk(lvds_sclk), .arst_n(board_rst_n), .rst_sync_n(lvds_por_n), .rst_n(trim_cell_por_n)
  );

  for (genvar i = 0; i < 14; i++) begin : g_pair_delay
    dlrx_lane_delay u_delay (
      .clk      (lvds_sclk),
      .rst_n    (trim_cell_por_n),
      .code     (trim_code[i]),
      .reached  (trim_reached[i]),
      .lane_in  (pair_ddr[i]),
      .lane_out (pair_out[i])
    );
  end

  assign lvds_data  = pair_out[11:0];
  assign lvds_frame = pair_out[12];
  assign lvds_clk   = pair_out[13];

  // SDRAM. The clock leaves inverted, so that the SDRAM samples half a cycle
  // after the outputs change. Every output leaves from an I/O register, and
  // the data enable is delayed by one flop to stay in step with the data.
  ODDRX1F u_sdram_clock (
    .SCLK(sdram_clk_pll), .RST(!sdram_rst_n), .D0(1'b0), .D1(1'b1), .Q(sdram_clk)
  );

  ODDRX1F u_sdram_cke (.SCLK(sdram_clk_pll), .RST(1'b0), .D0(sdram_cke_out), .D1(sdram_cke_out), .Q(sdram_cke));
  ODDRX1F u_sdram_ras (.SCLK(sdram_clk_pll), .RST(1'b0), .D0(sdram_ras_out_n), .D1(sdram_ras_out_n), .Q(sdram_ras_n));
  ODDRX1F u_sdram_cas (.SCLK(sdram_clk_pll), .RST(1'b0), .D0(sdram_cas_out_n), .D1(sdram_cas_out_n), .Q(sdram_cas_n));
  ODDRX1F u_sdram_we  (.SCLK(sdram_clk_pll), .RST(1'b0), .D0(sdram_we_out_n), .D1(sdram_we_out_n), .Q(sdram_we_n));

  for (genvar i = 0; i < 2; i++) begin : g_sdram_ba
    ODDRX1F u_pad (.SCLK(sdram_clk_pll), .RST(1'b0), .D0(sdram_ba_out[i]), .D1(sdram_ba_out[i]), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 12; i++) begin : g_sdram_a
    ODDRX1F u_pad (.SCLK(sdram_clk_pll), .RST(1'b0), .D0(sdram_a_out[i]), .D1(sdram_a_out[i]), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_sdram_dqm
    ODDRX1F u_pad (.SCLK(sdram_clk_pll), .RST(1'b0), .D0(sdram_dqm_out[i]), .D1(sdram_dqm_out[i]), .Q(sdram_dqm[i]));
  end

  // The data bus is driven from a cycle before the first write word until
  // the last word's cycle ends, so that the first word does not wait for the
  // enable's path through the fabric. The controller leaves that cycle free
  // after a read burst.
  always_ff @(posedge sdram_clk_pll or negedge sdram_rst_n) begin
    if (!sdram_rst_n) sdram_dq_drive <= 1'b0;
    else              sdram_dq_drive <= sdram_dq_oe;
  end

  for (genvar i = 0; i < 32; i++) begin : g_sdram_dq
    ODDRX1F u_out (.SCLK(sdram_clk_pll), .RST(1'b0), .D0(sdram_dq_out[i]), .D1(sdram_dq_out[i]), .Q(sdram_dq_pad[i]));
    BB u_pad (.I(sdram_dq_pad[i]), .T(!(sdram_dq_oe || sdram_dq_drive)), .O(sdram_dq_in[i]), .B(sdram_dq[i]));
    IDDRX1F u_in (.D(sdram_dq_in[i]), .SCLK(sdram_clk_pll), .RST(1'b0), .Q0(sdram_dq_rise[i]), .Q1(sdram_dq_fall[i]));
  end

  // USB FIFO bridge pads. The host bridge in the core has the pad registers,
  // which map to the I/O registers behind these buffers, so each buffer
  // connects straight to its register.
  IB u_usb_clock_pad (.I(usb_clkout), .O(usb_clk));
  IB u_usb_rxf_pad (.I(usb_rxf_n), .O(usb_rxf_in_n));
  IB u_usb_txe_pad (.I(usb_txe_n), .O(usb_txe_in_n));
  OB u_usb_rd_pad (.I(usb_rd_out_n), .O(usb_rd_n));
  OB u_usb_wr_pad (.I(usb_wr_out_n), .O(usb_wr_n));
  OB u_usb_oe_pad (.I(usb_oe_out_n), .O(usb_oe_n));

  for (genvar i = 0; i < 8; i++) begin : g_usb_data
    BB u_pad (.I(usb_data_out[i]), .T(usb_data_tristate[i]), .O(usb_data_in[i]), .B(usb_data[i]));
  end

  // The bridge chip stops CLKOUT while it is suspended or held in reset, so
  // the usb domain is held in reset while its clock is missing and released
  // through its synchronizer once the clock runs again.
  dlrx_clock_monitor u_usb_clock_monitor (
    .watched_clk   (usb_clk),
    .watched_rst_n (usb_por_n),
    .clk           (osc_clk),
    .rst_n         (board_rst_n),
    .lost          (usb_clock_lost)
  );

  dlrx_reset_sync u_usb_reset (
    .clk(usb_clk), .arst_n(board_rst_n && !usb_clock_lost), .rst_n(usb_rst_n)
  );

  dlrx_reset_sync u_usb_por (
    .clk(usb_clk), .arst_n(board_rst_n), .rst_n(usb_por_n)
  );

  // Status LEDs
  OB u_led0_pad (.I(status_store_ready), .O(led[0]));
  OB u_led1_pad (.I(|status_port_up), .O(led[1]));

  // Core
  dlrx_core #(
    .BLOCKS         (BLOCKS),
    .TRACE_CAPACITY (TRACE_CAPACITY),
    .INIT_CYCLES    (INIT_CYCLES)
  ) u_core (
    .rx_clk             (rx_clk),
    .rx_arst_n          (rx_rst_n),
    .gmii_rxd           (gmii_rxd),
    .gmii_rx_dv         (gmii_rx_dv),
    .gmii_rx_er         (gmii_rx_er),
    .core_clk           (core_clk),
    .core_arst_n        (core_arst_n),
    .core_rst_n         (core_rst_n),
    .lvds_sclk          (lvds_sclk),
    .lvds_arst_n        (lvds_arst_n),
    .lvds_rst_n         (lvds_rst_n),
    .lvds_por_arst_n    (board_rst_n),
    .lvds_por_n         (lvds_por_n),
    .strobe_in          (strobe),
    .usb_clk            (usb_clk),
    .usb_por_n          (usb_por_n),
    .usb_rst_n          (usb_rst_n),
    .core_por_n         (core_por_n),
    .usb_data_in        (usb_data_in),
    .usb_data_out       (usb_data_out),
    .usb_data_tristate  (usb_data_tristate),
    .usb_rxf_n          (usb_rxf_in_n),
    .usb_txe_n          (usb_txe_in_n),
    .usb_rd_n           (usb_rd_out_n),
    .usb_wr_n           (usb_wr_out_n),
    .usb_oe_n           (usb_oe_out_n),
    .domain_reset_write (domain_reset_write),
    .domain_reset_bits  (domain_reset_bits),
    .lane_data          (lane_data),
    .lane_frame         (lane_frame),
    .trim_code          (trim_code),
    .trim_reached       (trim_reached),
    .status_port_up     (status_port_up),
    .status_store_ready (status_store_ready),
    .tx_clk             (osc_clk),
    .tx_rst_n           (tx_rst_n),
    .tx_data_rise       (tx_data_rise),
    .tx_data_fall       (tx_data_fall),
    .tx_enable          (tx_enable),
    .mdc                (mdc_out),
    .mdio_out           (mdio_out),
    .mdio_oe            (mdio_oe),
    .mdio_in            (mdio_in),
    .phy_reset_n        (phy_reset_n),
    .sdram_clk          (sdram_clk_pll),
    .sdram_rst_n        (sdram_rst_n),
    .sdram_cke          (sdram_cke_out),
    .sdram_ras_n        (sdram_ras_out_n),
    .sdram_cas_n        (sdram_cas_out_n),
    .sdram_we_n         (sdram_we_out_n),
    .sdram_ba           (sdram_ba_out),
    .sdram_a            (sdram_a_out),
    .sdram_dqm          (sdram_dqm_out),
    .sdram_dq_out       (sdram_dq_out),
    .sdram_dq_oe        (sdram_dq_oe),
    .sdram_dq_in_rise   (sdram_dq_rise),
    .sdram_dq_in_fall   (sdram_dq_fall)
  );

  // Collect the outputs that nothing reads yet
  logic unused;
  assign unused = ^{pll_clkos3, pll_intlock, pll_refclk, domain_reset_bits[7]};

endmodule
