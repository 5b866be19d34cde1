# Site of usb_data[0] and the usb_clk ball
LOCATE COMP "pad" SITE "C9";
IOBUF PORT "pad" IO_TYPE=LVCMOS33;
LOCATE COMP "clk" SITE "A19";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "drive" SITE "P3";
LOCATE COMP "d" SITE "U16";
LOCATE COMP "q" SITE "F2";
