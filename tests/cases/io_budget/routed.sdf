(DELAYFILE
(SDFVERSION "3.0")
(DESIGN "top")
(VENDOR "nextpnr")
(PROGRAM "tests/cases/io_budget/make_case.py")
(DIVIDER /)
(TIMESCALE 1ps)
(CELL
(CELLTYPE "top")
(INSTANCE )
(DELAY
(ABSOLUTE
(INTERCONNECT clocks.pll_a/CLKOS \$gbuf\$clk_cap/CLKI (150:150:150) (150:150:150))
(INTERCONNECT clocks.pll_a/CLKOS2 \$gbuf\$clk_ctl/CLKI (150:150:150) (150:150:150))
(INTERCONNECT clocks.pll_c/CLKOP \$gbuf\$clk_eth/CLKI (150:150:150) (150:150:150))
(INTERCONNECT clocks.pll_c/CLKOS \$gbuf\$clk_eth90/CLKI (160:160:160) (160:160:160))
(INTERCONNECT \$gbuf\$clk_cap/CLKO hr_ck\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT hr_ck\[0\]\$tr_io\$IOL/IOLDO hr_ck\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT \$gbuf\$clk_cap/CLKO hr_ck_n\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT hr_ck_n\[0\]\$tr_io\$IOL/IOLDO hr_ck_n\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT \$gbuf\$clk_cap/CLKO hr_cs_n\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT hr_cs_n\[0\]\$tr_io\$IOL/IOLDO hr_cs_n\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT \$gbuf\$clk_cap/CLKO memory\[0\].unit.io.rwds_pad_cell\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT memory\[0\].unit.io.rwds_pad_cell\$IOL/IOLDO memory\[0\].unit.io.rwds_pad_cell/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT memory\[0\].unit.io.rwds_pad_cell\$IOL/IOLTO memory\[0\].unit.io.rwds_pad_cell/IOLTO (50:50:50) (50:50:50))
(INTERCONNECT memory\[0\].unit.io.rwds_pad_cell/O memory\[0\].unit.io.rwds_pad_cell\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT memory\[0\].unit.io.rwds_pad_cell\$IOL/INDD memory\[0\].unit.io.rwds_pad_cell\$IOL/DI (100:100:100) (100:100:100))
(INTERCONNECT \$gbuf\$clk_cap/CLKO memory\[0\].unit.io.dq_bit\[0\].pad\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[0\].pad\$IOL/IOLDO memory\[0\].unit.io.dq_bit\[0\].pad/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[0\].pad\$IOL/IOLTO memory\[0\].unit.io.dq_bit\[0\].pad/IOLTO (50:50:50) (50:50:50))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[0\].pad/O memory\[0\].unit.io.dq_bit\[0\].pad\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT \$gbuf\$clk_cap/CLKO memory\[0\].unit.io.dq_bit\[1\].pad\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[1\].pad\$IOL/IOLDO memory\[0\].unit.io.dq_bit\[1\].pad/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[1\].pad\$IOL/IOLTO memory\[0\].unit.io.dq_bit\[1\].pad/IOLTO (50:50:50) (50:50:50))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[1\].pad/O memory\[0\].unit.io.dq_bit\[1\].pad\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT \$gbuf\$clk_cap/CLKO memory\[0\].unit.io.dq_bit\[2\].pad\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[2\].pad\$IOL/IOLDO memory\[0\].unit.io.dq_bit\[2\].pad/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[2\].pad\$IOL/IOLTO memory\[0\].unit.io.dq_bit\[2\].pad/IOLTO (50:50:50) (50:50:50))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[2\].pad/O memory\[0\].unit.io.dq_bit\[2\].pad\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT \$gbuf\$clk_cap/CLKO memory\[0\].unit.io.dq_bit\[3\].pad\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[3\].pad\$IOL/IOLDO memory\[0\].unit.io.dq_bit\[3\].pad/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[3\].pad\$IOL/IOLTO memory\[0\].unit.io.dq_bit\[3\].pad/IOLTO (50:50:50) (50:50:50))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[3\].pad/O memory\[0\].unit.io.dq_bit\[3\].pad\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT \$gbuf\$clk_cap/CLKO memory\[0\].unit.io.dq_bit\[4\].pad\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[4\].pad\$IOL/IOLDO memory\[0\].unit.io.dq_bit\[4\].pad/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[4\].pad\$IOL/IOLTO memory\[0\].unit.io.dq_bit\[4\].pad/IOLTO (50:50:50) (50:50:50))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[4\].pad/O memory\[0\].unit.io.dq_bit\[4\].pad\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT \$gbuf\$clk_cap/CLKO memory\[0\].unit.io.dq_bit\[5\].pad\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[5\].pad\$IOL/IOLDO memory\[0\].unit.io.dq_bit\[5\].pad/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[5\].pad\$IOL/IOLTO memory\[0\].unit.io.dq_bit\[5\].pad/IOLTO (50:50:50) (50:50:50))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[5\].pad/O memory\[0\].unit.io.dq_bit\[5\].pad\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT \$gbuf\$clk_cap/CLKO memory\[0\].unit.io.dq_bit\[6\].pad\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[6\].pad\$IOL/IOLDO memory\[0\].unit.io.dq_bit\[6\].pad/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[6\].pad\$IOL/IOLTO memory\[0\].unit.io.dq_bit\[6\].pad/IOLTO (50:50:50) (50:50:50))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[6\].pad/O memory\[0\].unit.io.dq_bit\[6\].pad\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT \$gbuf\$clk_cap/CLKO memory\[0\].unit.io.dq_bit\[7\].pad\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[7\].pad\$IOL/IOLDO memory\[0\].unit.io.dq_bit\[7\].pad/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[7\].pad\$IOL/IOLTO memory\[0\].unit.io.dq_bit\[7\].pad/IOLTO (50:50:50) (50:50:50))
(INTERCONNECT memory\[0\].unit.io.dq_bit\[7\].pad/O memory\[0\].unit.io.dq_bit\[7\].pad\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT cam_pclk\[0\]\$tr_io/O \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
(INTERCONNECT cam_hsync\[0\]\$tr_io/O camera\[0\].port.capture.hsync_in_TRELLIS_FF_Q/M (600:650:700) (600:650:700))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.hsync_in_TRELLIS_FF_Q/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_vsync\[0\]\$tr_io/O camera\[0\].port.capture.vsync_in_TRELLIS_FF_Q/M (670:720:770) (670:720:770))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.vsync_in_TRELLIS_FF_Q/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[0\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_0/M (740:790:840) (740:790:840))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_0/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[1\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_1/M (810:860:910) (810:860:910))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_1/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[2\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_2/M (880:930:980) (880:930:980))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_2/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[3\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_3/M (950:1000:1050) (950:1000:1050))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_3/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[4\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_4/M (1020:1070:1120) (1020:1070:1120))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_4/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[5\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_5/M (1090:1140:1190) (1090:1140:1190))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_5/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[6\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_6/M (1160:1210:1260) (1160:1210:1260))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_6/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[7\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_7/M (1230:1280:1330) (1230:1280:1330))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_7/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[8\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_8/M (1300:1350:1400) (1300:1350:1400))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_8/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[9\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_9/M (1370:1420:1470) (1370:1420:1470))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_9/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[10\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_10/M (1440:1490:1540) (1440:1490:1540))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_10/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[11\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_11/M (1510:1560:1610) (1510:1560:1610))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_11/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[12\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_12/M (1580:1630:1680) (1580:1630:1680))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_12/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[13\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_13/M (1650:1700:1750) (1650:1700:1750))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_13/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[14\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_14/M (1720:1770:1820) (1720:1770:1820))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_14/CLK (0:10:20) (0:10:20))
(INTERCONNECT cam_data\[15\]\$tr_io/O camera\[0\].port.capture.data_in_TRELLIS_FF_Q_15/M (1790:1840:1890) (1790:1840:1890))
(INTERCONNECT \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN/CLKO camera\[0\].port.capture.data_in_TRELLIS_FF_Q_15/CLK (0:10:20) (0:10:20))
(INTERCONNECT \$gbuf\$clk_eth/CLKO rgmii_tx_ctl\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT rgmii_tx_ctl\$tr_io\$IOL/IOLDO rgmii_tx_ctl\$tr_io/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT \$gbuf\$clk_eth90/CLKO rgmii_txc\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT rgmii_txc\$tr_io\$IOL/IOLDO rgmii_txc\$tr_io/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT \$gbuf\$clk_eth/CLKO rgmii_txd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT rgmii_txd\[0\]\$tr_io\$IOL/IOLDO rgmii_txd\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT \$gbuf\$clk_eth/CLKO rgmii_txd\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT rgmii_txd\[1\]\$tr_io\$IOL/IOLDO rgmii_txd\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT \$gbuf\$clk_eth/CLKO rgmii_txd\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT rgmii_txd\[2\]\$tr_io\$IOL/IOLDO rgmii_txd\[2\]\$tr_io/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT \$gbuf\$clk_eth/CLKO rgmii_txd\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT rgmii_txd\[3\]\$tr_io\$IOL/IOLDO rgmii_txd\[3\]\$tr_io/IOLDO (100:100:100) (100:100:100))
(INTERCONNECT rgmii_rxc\$tr_io/O \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKI (550:562:574) (550:562:574))
(INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rx_ctl\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT rgmii_rx_ctl\$tr_io/O rgmii_rx_ctl\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT rgmii_rxd\[0\]\$tr_io/O rgmii_rxd\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT rgmii_rxd\[1\]\$tr_io/O rgmii_rxd\[1\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT rgmii_rxd\[2\]\$tr_io/O rgmii_rxd\[2\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT rgmii_rxd\[3\]\$tr_io/O rgmii_rxd\[3\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT spi_sclk\$tr_io/O spi.sclk_sync_stage.stage_TRELLIS_FF_Q/M (796:861:926) (796:861:926))
(INTERCONNECT \$gbuf\$clk_ctl/CLKO spi.sclk_sync_stage.stage_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
(INTERCONNECT spi_mosi\$tr_io/O spi.mosi_sync_stage.stage_TRELLIS_FF_Q/M (760:825:890) (760:825:890))
(INTERCONNECT \$gbuf\$clk_ctl/CLKO spi.mosi_sync_stage.stage_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
(INTERCONNECT spi_cs_n\$tr_io/O spi.cs_n_sync_stage.stage_TRELLIS_FF_Q/M (726:791:856) (726:791:856))
(INTERCONNECT \$gbuf\$clk_ctl/CLKO spi.cs_n_sync_stage.stage_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
(INTERCONNECT \$gbuf\$clk_ctl/CLKO spi.spi_miso_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
(INTERCONNECT spi.spi_miso_TRELLIS_FF_Q/Q spi_miso\$tr_io/I (966:1074:1183) (966:1074:1183))
(INTERCONNECT spi_cs_n\$tr_io/O spi.spi_miso_oe_LUT4_Z/D (885:962:1039) (885:962:1039))
(INTERCONNECT spi.spi_miso_oe_LUT4_Z/F spi_miso\$tr_io\$invert_T/A (288:335:382) (288:335:382))
(INTERCONNECT spi_miso\$tr_io\$invert_T/F spi_miso\$tr_io/T (843:943:1044) (843:943:1044))
(INTERCONNECT clk_ref\$tr_io/O clocks.pll_a/CLKI (250:250:250) (250:250:250))
)
)
)
(CELL
  (CELLTYPE "EHXPLLL")
  (INSTANCE clocks.pll_a)
)
(CELL
  (CELLTYPE "EHXPLLL")
  (INSTANCE clocks.pll_c)
)
(CELL
  (CELLTYPE "DCCA")
  (INSTANCE \$gbuf\$clk_cap)
  (DELAY
    (ABSOLUTE
      (IOPATH CLKI CLKO (0:0:0) (0:0:0))
    )
  )
)
(CELL
  (CELLTYPE "DCCA")
  (INSTANCE \$gbuf\$clk_ctl)
  (DELAY
    (ABSOLUTE
      (IOPATH CLKI CLKO (0:0:0) (0:0:0))
    )
  )
)
(CELL
  (CELLTYPE "DCCA")
  (INSTANCE \$gbuf\$clk_eth)
  (DELAY
    (ABSOLUTE
      (IOPATH CLKI CLKO (0:0:0) (0:0:0))
    )
  )
)
(CELL
  (CELLTYPE "DCCA")
  (INSTANCE \$gbuf\$clk_eth90)
  (DELAY
    (ABSOLUTE
      (IOPATH CLKI CLKO (0:0:0) (0:0:0))
    )
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE hr_ck\[0\]\$tr_io)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE hr_ck\[0\]\$tr_io\$IOL)
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE hr_ck_n\[0\]\$tr_io)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE hr_ck_n\[0\]\$tr_io\$IOL)
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE hr_cs_n\[0\]\$tr_io)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE hr_cs_n\[0\]\$tr_io\$IOL)
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE memory\[0\].unit.io.rwds_pad_cell)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE memory\[0\].unit.io.rwds_pad_cell\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
      (IOPATH CLK INDD (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge DI) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE memory\[0\].unit.io.dq_bit\[0\].pad)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE memory\[0\].unit.io.dq_bit\[0\].pad\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE memory\[0\].unit.io.dq_bit\[1\].pad)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE memory\[0\].unit.io.dq_bit\[1\].pad\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE memory\[0\].unit.io.dq_bit\[2\].pad)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE memory\[0\].unit.io.dq_bit\[2\].pad\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE memory\[0\].unit.io.dq_bit\[3\].pad)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE memory\[0\].unit.io.dq_bit\[3\].pad\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE memory\[0\].unit.io.dq_bit\[4\].pad)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE memory\[0\].unit.io.dq_bit\[4\].pad\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE memory\[0\].unit.io.dq_bit\[5\].pad)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE memory\[0\].unit.io.dq_bit\[5\].pad\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE memory\[0\].unit.io.dq_bit\[6\].pad)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE memory\[0\].unit.io.dq_bit\[6\].pad\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE memory\[0\].unit.io.dq_bit\[7\].pad)
)
(CELL
  (CELLTYPE "IOLOGIC")
  (INSTANCE memory\[0\].unit.io.dq_bit\[7\].pad\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_pclk\[0\]\$tr_io)
)
(CELL
  (CELLTYPE "DCCA")
  (INSTANCE \$gbuf\$cam_pclk\[0\]\$TRELLIS_IO_IN)
  (DELAY
    (ABSOLUTE
      (IOPATH CLKI CLKO (0:0:0) (0:0:0))
    )
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_hsync\[0\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.hsync_in_TRELLIS_FF_Q)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_vsync\[0\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.vsync_in_TRELLIS_FF_Q)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[0\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_0)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[1\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_1)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[2\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_2)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[3\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_3)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[4\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_4)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[5\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_5)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[6\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_6)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[7\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_7)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[8\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_8)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[9\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_9)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[10\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_10)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[11\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_11)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[12\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_12)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[13\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_13)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[14\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_14)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE cam_data\[15\]\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE camera\[0\].port.capture.data_in_TRELLIS_FF_Q_15)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_tx_ctl\$tr_io)
)
(CELL
  (CELLTYPE "SIOLOGIC")
  (INSTANCE rgmii_tx_ctl\$tr_io\$IOL)
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_txc\$tr_io)
)
(CELL
  (CELLTYPE "SIOLOGIC")
  (INSTANCE rgmii_txc\$tr_io\$IOL)
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_txd\[0\]\$tr_io)
)
(CELL
  (CELLTYPE "SIOLOGIC")
  (INSTANCE rgmii_txd\[0\]\$tr_io\$IOL)
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_txd\[1\]\$tr_io)
)
(CELL
  (CELLTYPE "SIOLOGIC")
  (INSTANCE rgmii_txd\[1\]\$tr_io\$IOL)
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_txd\[2\]\$tr_io)
)
(CELL
  (CELLTYPE "SIOLOGIC")
  (INSTANCE rgmii_txd\[2\]\$tr_io\$IOL)
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_txd\[3\]\$tr_io)
)
(CELL
  (CELLTYPE "SIOLOGIC")
  (INSTANCE rgmii_txd\[3\]\$tr_io\$IOL)
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_rxc\$tr_io)
)
(CELL
  (CELLTYPE "DCCA")
  (INSTANCE \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN)
  (DELAY
    (ABSOLUTE
      (IOPATH CLKI CLKO (0:0:0) (0:0:0))
    )
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_rx_ctl\$tr_io)
)
(CELL
  (CELLTYPE "SIOLOGIC")
  (INSTANCE rgmii_rx_ctl\$tr_io\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_rxd\[0\]\$tr_io)
)
(CELL
  (CELLTYPE "SIOLOGIC")
  (INSTANCE rgmii_rxd\[0\]\$tr_io\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_rxd\[1\]\$tr_io)
)
(CELL
  (CELLTYPE "SIOLOGIC")
  (INSTANCE rgmii_rxd\[1\]\$tr_io\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_rxd\[2\]\$tr_io)
)
(CELL
  (CELLTYPE "SIOLOGIC")
  (INSTANCE rgmii_rxd\[2\]\$tr_io\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rgmii_rxd\[3\]\$tr_io)
)
(CELL
  (CELLTYPE "SIOLOGIC")
  (INSTANCE rgmii_rxd\[3\]\$tr_io\$IOL)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (100:100:100) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE spi_sclk\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE spi.sclk_sync_stage.stage_TRELLIS_FF_Q)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE spi_mosi\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE spi.mosi_sync_stage.stage_TRELLIS_FF_Q)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE spi_cs_n\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE spi.cs_n_sync_stage.stage_TRELLIS_FF_Q)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE spi_miso\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_FF")
  (INSTANCE spi.spi_miso_TRELLIS_FF_Q)
  (DELAY
    (ABSOLUTE
      (IOPATH CLK Q (329:362:395) (329:362:395))
    )
  )
  (TIMINGCHECK
    (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (231:231:231))
    (SETUPHOLD (posedge LSR) (posedge CLK) (287:287:287) (0:0:0))
    (SETUPHOLD (negedge LSR) (posedge CLK) (287:287:287) (0:0:0))
  )
)
(CELL
  (CELLTYPE "TRELLIS_COMB")
  (INSTANCE spi.spi_miso_oe_LUT4_Z)
  (DELAY
    (ABSOLUTE
      (IOPATH D F (153:166:180) (153:166:180))
    )
  )
)
(CELL
  (CELLTYPE "TRELLIS_COMB")
  (INSTANCE spi_miso\$tr_io\$invert_T)
  (DELAY
    (ABSOLUTE
      (IOPATH A F (153:166:180) (153:166:180))
    )
  )
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE clk_ref\$tr_io)
)
(CELL
  (CELLTYPE "TRELLIS_IO")
  (INSTANCE rst_n\$tr_io)
)
)
