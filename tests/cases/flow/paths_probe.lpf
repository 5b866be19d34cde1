LOCATE COMP "clk" SITE "P3";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "clk2" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 200 MHZ;
FREQUENCY PORT "clk2" 150 MHZ;
