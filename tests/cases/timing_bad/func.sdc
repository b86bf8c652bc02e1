# A long resistive data wire misses setup in func, and a late capture clock misses hold
create_clock -name gpu_clk -period 952 [get_ports gpu_clk]
