# SDRAM core clocks, a third above their targets

create_clock -period 6.0 -name clk [get_nets clk]
create_clock -period 8.333 -name core_clk [get_nets core_clk]
create_clock -period 10.1 -name pixel_clk [get_nets pixel_clk]
create_clock -period 7.5 -name usb_clk [get_nets usb_clk]
