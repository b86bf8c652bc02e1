# Common part of gwd_func.sdc and gwd_shift.sdc, sourced after create_clock and case analysis

# gpu_clk
set_clock_uncertainty -setup 30 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical Liberty view only, so their arcs get twice the derate of the cells.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port drivers and loads
set link_inputs [get_ports {idx_valid idx_data* idx_cfg idx_last idx_keep* disp*_credit ret*_valid ret*_data* tile_ready}]
set link_outputs [get_ports {idx_ready disp*_valid disp*_data* ret*_credit tile_valid tile_data*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {gpu_clk gpu_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $link_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in*}]
set_load 4 $link_outputs
set_load 4 [get_ports scan_out*]

# reset pin
# gpu_rst_n is asynchronous at the pin and enters the two-stage gwd_sync, so it has no input
# delay. Its wire to the first stage is bounded to half a period instead, which keeps that stage
# beside the pin, and the hold check that an asynchronous edge cannot meet is dropped.
set_max_delay $gwd_half_period -ignore_clock_latency -from [get_ports gpu_rst_n]
set_false_path -hold -from [get_ports gpu_rst_n]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gpu_clk]

# index link
set idx_inputs [get_ports {idx_valid idx_data* idx_cfg idx_last idx_keep*}]
set_input_delay {*}$outside -min 0 $idx_inputs
set_input_delay {*}$outside -max $gwd_idx_budget $idx_inputs
set_output_delay {*}$outside -min 0 [get_ports idx_ready]
set_output_delay {*}$outside -max $gwd_idx_budget [get_ports idx_ready]

# dispatch links
set_input_delay {*}$outside -min 0 [get_ports disp*_credit]
set_input_delay {*}$outside -max $gwd_link_budget [get_ports disp*_credit]
set_output_delay {*}$outside -min 0 [get_ports {disp*_valid disp*_data*}]
set_output_delay {*}$outside -max $gwd_link_budget [get_ports {disp*_valid disp*_data*}]

# return links
set_input_delay {*}$outside -min 0 [get_ports {ret*_valid ret*_data*}]
set_input_delay {*}$outside -max $gwd_link_budget [get_ports {ret*_valid ret*_data*}]
set_output_delay {*}$outside -min 0 [get_ports ret*_credit]
set_output_delay {*}$outside -max $gwd_link_budget [get_ports ret*_credit]

# tiler link
set_input_delay {*}$outside -min 0 [get_ports tile_ready]
set_input_delay {*}$outside -max $gwd_tile_budget [get_ports tile_ready]
set_output_delay {*}$outside -min 0 [get_ports {tile_valid tile_data*}]
set_output_delay {*}$outside -max $gwd_tile_budget [get_ports {tile_valid tile_data*}]
