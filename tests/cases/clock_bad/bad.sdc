# One register of three sits behind a long resistive branch of the clock net
create_clock -name gpu_clk -period 952 [get_ports gpu_clk]
