# Mode shift, scan shift at 100 MHz (ps and fF), after the grade file

create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]

# scan_en stays 1 for the whole shift, so every flop takes its scan input and every clock gate is open.
# The constant leaves the scan_en tree itself untimed, in this mode and in func. That is safe because
# the tester changes scan_en only with gpu_clk stopped, or from 1 ns after a rising edge to 3 ns
# before the next (Phuket-GWD specification, Scan). On the routed layout of release 1.0 at SS the
# tree reaches its last load 2,136 ps after the pin, with a worst slew of 292 ps.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] gwd_common.sdc]

# scan chains
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
