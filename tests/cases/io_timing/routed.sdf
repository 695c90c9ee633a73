(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "pins")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "pins")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT u_osc_pad/O \$gbuf\$osc_clk/CLKI (2508:2508:2508) (2508:2508:2508))
        (INTERCONNECT \$gbuf\$osc_clk/CLKO u_pll/CLKI (0:0:0) (0:0:0))
        (INTERCONNECT u_pll/CLKOP u_eclk_bridge/CLK0 (150:150:150) (150:150:150))
        (INTERCONNECT u_pll/CLKOS \$gbuf\$sdram_clk_pll/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_eclk_bridge/ECSOUT u_eclk_sync/ECLKI (50:50:50) (50:50:50))
        (INTERCONNECT u_eclk_sync/ECLKO lvds_eclk\$eclk2_0\$buffer/ECLKI (200:200:200) (200:200:200))
        (INTERCONNECT u_eclk_sync/ECLKO lvds_eclk\$eclk3_0\$buffer/ECLKI (200:200:200) (200:200:200))
        (INTERCONNECT lvds_eclk\$eclk2_0\$buffer/ECLKO lvds_clk\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT lvds_eclk\$eclk2_0\$buffer/ECLKO lvds_data\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT lvds_eclk\$eclk2_0\$buffer/ECLKO u_sclk_divider/CLKI (0:0:0) (0:0:0))
        (INTERCONNECT lvds_eclk\$eclk3_0\$buffer/ECLKO lvds_data\[1\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT u_sclk_divider/CDIVX \$gbuf\$lvds_sclk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$lvds_sclk/CLKO lvds_clk\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$lvds_sclk/CLKO lvds_data\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$lvds_sclk/CLKO lvds_data\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_pll/CLKO sdram_clk\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_pll/CLKO g_sdram_dq\[0\].u_pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_pll/CLKO g_sdram_dq\[1\].u_pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_pll/CLKO rd_data\[0\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_pll/CLKO rd_data\[1\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_pll/CLKO dq_out\[0\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_pll/CLKO dq_out\[1\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_pll/CLKO sdram_dq_drive/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_rxc_pad/O \$gbuf\$rx_clk/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$rx_clk/CLKO rgmii_rxd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rx_clk/CLKO rgmii_rxd\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rx_clk/CLKO rxd\[0\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rx_clk/CLKO rxd\[1\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rx_clk/CLKO rxd\[4\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rx_clk/CLKO rxd\[5\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_usb_clock_pad/O \$gbuf\$usb_clk/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$usb_clk/CLKO g_usb_data\[0\].u_pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk/CLKO g_usb_data\[1\].u_pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk/CLKO usb_rd_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk/CLKO data_sampled\[0\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk/CLKO data_sampled\[1\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk/CLKO usb_data_out\[0\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk/CLKO usb_data_out\[1\]/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk/CLKO usb_data_oe/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk/CLKO usb_rd_out_n/CLK (0:0:0) (0:0:0))
        (INTERCONNECT rgmii_rxd\[0\]\$tr_io/O rgmii_rxd\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii_rxd\[1\]\$tr_io/O rgmii_rxd\[1\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT g_sdram_dq\[0\].u_pad/O g_sdram_dq\[0\].u_pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT g_sdram_dq\[1\].u_pad/O g_sdram_dq\[1\].u_pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT g_usb_data\[0\].u_pad/O g_usb_data\[0\].u_pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT g_usb_data\[1\].u_pad/O g_usb_data\[1\].u_pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii_rxd\[0\]\$tr_io\$IOL/INDD rgmii_rxd\[0\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_rxd\[1\]\$tr_io\$IOL/INDD rgmii_rxd\[1\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT lvds_clk\$tr_io\$IOL/IOLDO lvds_clk\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT lvds_data\[0\]\$tr_io\$IOL/IOLDO lvds_data\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT lvds_data\[1\]\$tr_io\$IOL/IOLDO lvds_data\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_clk\$tr_io\$IOL/IOLDO sdram_clk\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT g_sdram_dq\[0\].u_pad\$IOL/IOLDO g_sdram_dq\[0\].u_pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT g_sdram_dq\[1\].u_pad\$IOL/IOLDO g_sdram_dq\[1\].u_pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT g_usb_data\[0\].u_pad\$IOL/IOLDO g_usb_data\[0\].u_pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT g_usb_data\[1\].u_pad\$IOL/IOLDO g_usb_data\[1\].u_pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT usb_rd_n\$tr_io\$IOL/IOLDO usb_rd_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT g_usb_data\[0\].u_pad\$IOL/IOLTO g_usb_data\[0\].u_pad/IOLTO (100:100:100) (100:100:100))
        (INTERCONNECT g_usb_data\[1\].u_pad\$IOL/IOLTO g_usb_data\[1\].u_pad/IOLTO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_rxd\[0\]\$tr_io\$IOL/RXDATA0 rxd\[0\]/M (1382:1382:1382) (1382:1382:1382))
        (INTERCONNECT rgmii_rxd\[1\]\$tr_io\$IOL/RXDATA0 rxd\[1\]/M (1434:1434:1434) (1434:1434:1434))
        (INTERCONNECT rgmii_rxd\[0\]\$tr_io\$IOL/RXDATA1 rxd\[4\]/M (870:870:870) (870:870:870))
        (INTERCONNECT rgmii_rxd\[1\]\$tr_io\$IOL/RXDATA1 rxd\[5\]/M (912:912:912) (912:912:912))
        (INTERCONNECT g_sdram_dq\[0\].u_pad\$IOL/RXDATA0 rd_data\[0\]/M (1451:1451:1451) (1451:1451:1451))
        (INTERCONNECT g_sdram_dq\[1\].u_pad\$IOL/RXDATA0 rd_data\[1\]/M (1398:1398:1398) (1398:1398:1398))
        (INTERCONNECT g_usb_data\[0\].u_pad\$IOL/INFF data_sampled\[0\]/M (903:903:903) (903:903:903))
        (INTERCONNECT g_usb_data\[1\].u_pad\$IOL/INFF data_sampled\[1\]/M (955:955:955) (955:955:955))
        (INTERCONNECT dq_out\[0\]/Q g_sdram_dq\[0\].u_pad\$IOL/TXDATA0 (752:752:752) (752:752:752))
        (INTERCONNECT dq_out\[0\]/Q g_sdram_dq\[0\].u_pad\$IOL/TXDATA1 (594:594:594) (594:594:594))
        (INTERCONNECT dq_out\[1\]/Q g_sdram_dq\[1\].u_pad\$IOL/TXDATA0 (801:801:801) (801:801:801))
        (INTERCONNECT dq_out\[1\]/Q g_sdram_dq\[1\].u_pad\$IOL/TXDATA1 (633:633:633) (633:633:633))
        (INTERCONNECT \$PACKER_GND/F sdram_clk\$tr_io\$IOL/TXDATA0 (6147:6147:6147) (6147:6147:6147))
        (INTERCONNECT \$PACKER_VCC/F sdram_clk\$tr_io\$IOL/TXDATA1 (1406:1406:1406) (1406:1406:1406))
        (INTERCONNECT sdram_dq_drive/Q sdram_dq_drive_inv/A (612:612:612) (612:612:612))
        (INTERCONNECT sdram_dq_drive_inv/F g_sdram_dq\[0\].u_pad/T (1405:1405:1405) (1405:1405:1405))
        (INTERCONNECT sdram_dq_drive_inv/F g_sdram_dq\[1\].u_pad/T (1520:1520:1520) (1520:1520:1520))
        (INTERCONNECT usb_data_out\[0\]/Q g_usb_data\[0\].u_pad\$IOL/TXDATA0 (724:724:724) (724:724:724))
        (INTERCONNECT usb_data_out\[1\]/Q g_usb_data\[1\].u_pad\$IOL/TXDATA0 (771:771:771) (771:771:771))
        (INTERCONNECT usb_data_oe/Q g_usb_data\[0\].u_pad\$IOL/TSDATA0 (1225:1225:1225) (1225:1225:1225))
        (INTERCONNECT usb_data_oe/Q g_usb_data\[1\].u_pad\$IOL/TSDATA0 (1332:1332:1332) (1332:1332:1332))
        (INTERCONNECT usb_rd_out_n/Q usb_rd_n\$tr_io\$IOL/TXDATA0 (688:688:688) (688:688:688))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_osc_pad)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_rxc_pad)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_rxd\[0\]\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_rxd\[1\]\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE lvds_clk\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE lvds_data\[0\]\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE lvds_data\[1\]\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_clk\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE g_sdram_dq\[0\].u_pad)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE g_sdram_dq\[1\].u_pad)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_usb_clock_pad)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE g_usb_data\[0\].u_pad)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE g_usb_data\[1\].u_pad)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_rd_n\$tr_io)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$osc_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_pll)
  )
  (CELL
    (CELLTYPE "ECLKBRIDGECS")
    (INSTANCE u_eclk_bridge)
  )
  (CELL
    (CELLTYPE "ECLKSYNCB")
    (INSTANCE u_eclk_sync)
  )
  (CELL
    (CELLTYPE "TRELLIS_ECLKBUF")
    (INSTANCE lvds_eclk\$eclk2_0\$buffer)
  )
  (CELL
    (CELLTYPE "TRELLIS_ECLKBUF")
    (INSTANCE lvds_eclk\$eclk3_0\$buffer)
  )
  (CELL
    (CELLTYPE "CLKDIVF")
    (INSTANCE u_sclk_divider)
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$lvds_sclk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$sdram_clk_pll)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$rx_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$usb_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_rxd\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
        (IOPATH CLK INDD (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii_rxd\[1\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
        (IOPATH CLK INDD (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE lvds_clk\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE lvds_data\[0\]\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE lvds_data\[1\]\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE sdram_clk\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE g_sdram_dq\[0\].u_pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE g_sdram_dq\[1\].u_pad\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (posedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA1) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE g_usb_data\[0\].u_pad\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE g_usb_data\[1\].u_pad\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE usb_rd_n\$tr_io\$IOL)
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE rxd\[0\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE rxd\[1\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE rxd\[4\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE rxd\[5\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE rd_data\[0\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE rd_data\[1\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE dq_out\[0\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE dq_out\[1\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE sdram_dq_drive)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq_drive_inv)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (141:163:185) (141:163:185))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_sampled\[0\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_sampled\[1\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE usb_data_out\[0\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE usb_data_out\[1\])
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE usb_data_oe)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE usb_rd_out_n)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
  )
)
