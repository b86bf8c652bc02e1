# Settings of the routed scan case for flow/check_floorplan.py
export GWD_UTILIZATION = 62
export GWD_CORE_MARGIN = 2.7
export GWD_MACRO_HALO = 1.0
export GWD_SCAN_CHAINS = 2
export MAX_ROUTING_LAYER = M7
