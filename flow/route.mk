# Clock tree, routing, final stage and pictures of the routed layout
#
# Each stage reruns when the content of its inputs changes, as in flow.mk;
# every stage keeps its database in the results folder.

CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

CTS_INPUTS := flow/config.mk flow/cts_pre.tcl flow/cts_post.tcl
GRT_INPUTS := flow/config.mk flow/grt_pre.tcl flow/grt_post.tcl
ROUTE_INPUTS := flow/config.mk
FINAL_INPUTS := flow/config.mk flow/final_pre.tcl

.PHONY: cts grt route final picture-routed

$(eval $(call flow-checksum,cts,$(CTS_INPUTS) $(PLACED_DEF),$(PLACED_DEF)))
$(eval $(call flow-checksum,grt,$(GRT_INPUTS) $(CTS_ODB),$(CTS_ODB)))
$(eval $(call flow-checksum,route,$(ROUTE_INPUTS) $(GRT_ODB),$(GRT_ODB)))
$(eval $(call flow-checksum,final,$(FINAL_INPUTS) $(ROUTE_ODB),$(ROUTE_ODB)))

cts: $(CTS_ODB)

$(CTS_ODB): $(FLOW_WORK)/cts.sum
	$(ORFS) do-cts

grt: $(GRT_ODB)

$(GRT_ODB): $(FLOW_WORK)/grt.sum
	$(ORFS) do-5_1_grt

route: $(ROUTE_ODB)

$(ROUTE_ODB): $(FLOW_WORK)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage writes 6_final.odb and 6_final.def; the GDS is merged from
# that DEF by KLayout.
final: $(FINAL_GDS)

$(FINAL_GDS): $(FLOW_WORK)/final.sum
	$(ORFS) do-finish
	$(ORFS) do-gds

# Pictures of the routed layout, drawn by OpenROAD from the final DEF
picture-routed: $(FINAL_GDS)
	mkdir -p $(FLOW_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(FINAL_DEF) PICTURE_NAME=routed \
	  PICTURE_DIR=$(abspath $(FLOW_PICTURES)) openroad -exit -no_init flow/picture.tcl \
	  > $(FLOW_PICTURES)/picture_routed.log 2>&1 || { tail -20 $(FLOW_PICTURES)/picture_routed.log; exit 1; }
	ls -l $(FLOW_PICTURES)/routed*.png
