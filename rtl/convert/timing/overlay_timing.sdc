# Overlay converter clock, a third above its target

create_clock -period 8.333 -name core_clk [get_nets clk]
