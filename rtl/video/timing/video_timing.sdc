# Video unit clocks, a third above their targets

create_clock -period 10.1 -name pixel_clk [get_nets pixel_clk]
create_clock -period 8.333 -name core_clk [get_nets core_clk]
