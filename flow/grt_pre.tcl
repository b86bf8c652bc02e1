# Global route capacity by layer

# The horizontal wires between the bank fields and the spine run on M4 and M6
# over the macro channels, where the stock reserve of a quarter of the tracks
# left the global router short. M4 to M7 keep a tenth for the detailed router.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# The repairs of this stage see the slew of the scan_en tree only without the
# case analysis, which grt_post.tcl restores before the constraints are written.
unset_case_analysis [get_ports scan_en]
