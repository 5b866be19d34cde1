# Link receiver timing wrapper, clocks a third above their targets

# link clock and data, bank 7 at 2.5 V
FREQUENCY NET "receiver.capture.link_eclk" 270 MHz;
FREQUENCY NET "link_clk" 133 MHz;
LOCATE COMP "link_clk_p" SITE "F2";
IOBUF PORT "link_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[0]" SITE "G3";
LOCATE COMP "link_data_p[1]" SITE "H4";
LOCATE COMP "link_data_p[2]" SITE "H5";
LOCATE COMP "link_data_p[3]" SITE "C1";
LOCATE COMP "link_data_p[4]" SITE "D2";
LOCATE COMP "link_data_p[5]" SITE "A2";
LOCATE COMP "link_data_p[6]" SITE "F4";
LOCATE COMP "link_data_p[7]" SITE "E5";
IOBUF PORT "link_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_fc_p" SITE "E4";
IOBUF PORT "link_fc_p" IO_TYPE=LVDS;

# core clock and the scan chain, bank 0 at 3.3 V
FREQUENCY PORT "core_clock_pad" 120 MHz;
LOCATE COMP "core_clock_pad" SITE "A10";
IOBUF PORT "core_clock_pad" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_pad" SITE "B9";
LOCATE COMP "scan_enable" SITE "C9";
LOCATE COMP "scan_in" SITE "D9";
LOCATE COMP "scan_out" SITE "E9";
IOBUF PORT "reset_pad" IO_TYPE=LVCMOS33;
IOBUF PORT "scan_enable" IO_TYPE=LVCMOS33;
IOBUF PORT "scan_in" IO_TYPE=LVCMOS33;
IOBUF PORT "scan_out" IO_TYPE=LVCMOS33;
