# CLOCKS
LOCATE COMP "clk_a" SITE "A12";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 125 MHZ;
LOCATE COMP "clk_b" SITE "E11";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b" 78.125 MHZ;
LOCATE COMP "clk_osc" SITE "C2";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_osc" 25 MHZ;
FREQUENCY NET "clk_ref" 125 MHZ;
FREQUENCY NET "clk_ref_90" 125 MHZ;
LOCATE COMP "rgmii_rxc[0]" SITE "C11";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
LOCATE COMP "rgmii_rxc[1]" SITE "E13";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;

# INPUTS
LOCATE COMP "rst_n" SITE "B8";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS25;
LOCATE COMP "din[0]" SITE "C8";
IOBUF PORT "din[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "din[1]" SITE "A8";
IOBUF PORT "din[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "din[2]" SITE "A9";
IOBUF PORT "din[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "din[3]" SITE "D9";
IOBUF PORT "din[3]" IO_TYPE=LVCMOS25;

# OUTPUTS
LOCATE COMP "dout[0]" SITE "D5";
IOBUF PORT "dout[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[1]" SITE "C5";
IOBUF PORT "dout[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[2]" SITE "B4";
IOBUF PORT "dout[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "dout[3]" SITE "A4";
IOBUF PORT "dout[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "events" SITE "A11";
IOBUF PORT "events" IO_TYPE=LVCMOS25;
LOCATE COMP "txc" SITE "A10";
IOBUF PORT "txc" IO_TYPE=LVCMOS25;
