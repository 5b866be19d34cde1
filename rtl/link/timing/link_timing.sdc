# Link receiver clocks, a third above their targets

create_clock -period 7.5 -name link_clk [get_nets link_clk]
create_clock -period 3.7 -name link_eclk [get_nets receiver.capture.link_eclk]
create_clock -period 8.333 -name core_clk [get_nets core_clk]
