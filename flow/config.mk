# Phuket-GWD layout settings for OpenROAD-flow-scripts on asap7

export DESIGN_NAME = gwd
export DESIGN_NICKNAME = gwd
export PLATFORM = asap7

# Synthesized netlist and constraints, set by flow.mk
export SYNTH_NETLIST_FILES = $(GWD_NETLIST)
export SDC_FILE = $(GWD_SDC)

# Cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
GWD_MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(GWD_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(GWD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export GWD_UTILIZATION = 62
export GWD_ASPECT = 4:3
export GWD_CORE_MARGIN = 2.7
# The outline that 62% gave on the frozen RTL (specification, RTL freeze), width and height
export GWD_OUTLINE = 274.320 205.740
export GWD_MACRO_HALO = 1.0
export GWD_BANK_CHANNEL = 10.8
export GWD_SMALL_CHANNEL = 6.48
export GWD_EDGE_STRIP = 15.12
export GWD_TAP_PITCH = 25.0
export PRE_FLOORPLAN_TCL = $(GWD_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(GWD_FLOW)/scan_insert.tcl
export IO_CONSTRAINTS = $(GWD_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(GWD_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(GWD_FLOW)/tapcell.tcl
export PDN_TCL = $(GWD_FLOW)/pdn.tcl
export POST_PDN_TCL = $(GWD_FLOW)/pdn_ties.tcl
export GWD_BUMP_PITCH = 50.0
export GWD_M9_STEPS = 13

# Placement
# Every switching port gets a buffer next to its pin, between the pin and its
# register. scan_en is held by case analysis, so scan_stitch.tcl buffers it.
export DONT_BUFFER_PORTS = 0
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(GWD_FLOW)/resize_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(GWD_FLOW)/scan_stitch.tcl
export GWD_SCAN_CHAINS = 16
export GWD_SCAN_BUFFER = BUFx4_ASAP7_75t_L

# Clock tree
export PRE_CTS_TCL = $(GWD_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GWD_FLOW)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export GWD_TRUNK_BUFFER = BUFx12_ASAP7_75t_SL
export GWD_TRUNK_STAGES = 2
export GWD_CTS_MAX_SKEW = 30
export GWD_MACRO_CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export GWD_MACRO_CLOCK_GATES = ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
export GWD_MACRO_CLOCK_LATE = 10
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(GWD_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(GWD_FLOW)/grt_post.tcl
# Filler cells only: decap cells placed after routing can break spacing to wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export PRE_FINAL_REPORT_TCL = $(GWD_FLOW)/final_pre.tcl

# Post-route ECO
# Hold repair on extracted wires aims past sign-off's 10 ps, so that the
# ECO's own routing and the chip's flat timing leave some in hand.
export GWD_ECO_HOLD_MARGIN = 15
export GWD_ECO_SETUP_MARGIN = 0
