# Mode func with a port budget that is no plain number

create_clock -name gpu_clk -period 952 [get_ports gpu_clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gpu_clk]
set_input_delay {*}$outside -min 0 [get_ports tile_ready]
set_input_delay {*}$outside -max [expr {952 - 522}] [get_ports tile_ready]
