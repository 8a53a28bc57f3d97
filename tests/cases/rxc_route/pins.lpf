FREQUENCY PORT "rgmii_rxc" 125 MHZ;
LOCATE COMP "rgmii_rxc" SITE "D11";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "E12";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "A12";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "A13";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "B13";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rxd_out[0]" SITE "C12";
IOBUF PORT "rxd_out[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rxd_out[1]" SITE "B12";
IOBUF PORT "rxd_out[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rxd_out[2]" SITE "C13";
IOBUF PORT "rxd_out[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rxd_out[3]" SITE "D13";
IOBUF PORT "rxd_out[3]" IO_TYPE=LVCMOS25;
