# One clock and one input, for the report generators' bad case
create_clock -name gpu_clk -period 952 [get_ports gpu_clk]
set_input_delay 100 -clock gpu_clk [get_ports data_in]
