# The same layout in shift, where the period covers the long wire
create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
