# Clocks for technology mapping only
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name fe_clk -period 12.5 [get_ports fe_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
