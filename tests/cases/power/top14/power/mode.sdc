create_clock -name clk -period 0.666667 [get_ports {clk}]
