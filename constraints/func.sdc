# Mode func, gpu_clk at the grade's period (ps and fF), after the grade file

create_clock -name gpu_clk -period $gwd_period [get_ports gpu_clk]

# scan_en is 0 in functional operation, which keeps the scan paths and clock gate test pins out.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] gwd_common.sdc]

# scan chains
# The last flop of each chain is also a functional register, so scan_out is timed here too.
# The scan ports take the links' half period, which any chain end near its pin meets.
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max $gwd_half_period [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max $gwd_half_period [get_ports scan_out*]
