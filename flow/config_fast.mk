# Phuket-GWD layout settings of the 1.15 GHz speed grade, over the 1.05 GHz grade's (flow/config.mk)
#
# The 1.05 GHz grade's floorplan at 0.869 ns (constraints/gwd_fast_func.sdc), with the bus plan held,
# the macro clocks spread over the tree, and a Vt plan after the post-route ECO.

include $(GWD_FLOW)/config.mk

# Clock tree
# The tag and bank clock gates cluster in the bands. Each feed net of the register tree takes at
# most six of them, a gate that finds its feed full takes the nearest one with room within 40 um,
# and every buffer that drives macro stages is a BUFx12 (flow/cts_post.tcl).
export GWD_MACRO_FEED_LIMIT = 6
export GWD_MACRO_FEED_REACH = 40
export GWD_MACRO_FEED_DRIVER = BUFx12_ASAP7_75t_SL
# The tree builder keeps back part of its skew bound for legalising and routing, and at 30 ps it
# left the registers 57 ps apart on the routed layout; at 20 ps they were 35 ps apart, for 35 ps
# more insertion delay.
export GWD_CTS_MAX_SKEW = 20

# Bus plan
# The stations of flow/bus_stations.tsv are held in placement regions from the first global
# placement on, and the long runs of each hop of flow/buses.tsv get the plan's layers before the
# placement repair buffers them.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GWD_FLOW)/bus_stations.tcl
export GWD_BUS_STATIONS = $(GWD_FLOW)/bus_stations.tsv
export PRE_RESIZE_TCL = $(GWD_FLOW)/resize_pre_fast.tcl
export GWD_BUS_TABLE = $(GWD_FLOW)/buses.tsv
export GWD_BUS_LAYER_RUN = 60

# Vt plan
# After the post-route ECO, SLVT stays on the clock tree and on cells whose worst setup slack at
# slow is under 30 ps; every other SLVT cell takes its LVT twin, unless that leaves a path under
# 20 ps (flow/vt_plan.tcl).
export GWD_VT_PLAN_SLACK = 30
export GWD_VT_PLAN_FLOOR = 20
