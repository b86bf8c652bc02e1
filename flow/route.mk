# Clock tree, routing, final stage and pictures of the routed layout
#
# Each stage reruns when the content of its inputs changes, as in flow.mk;
# every stage keeps its database in the results folder.

CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

CTS_INPUTS := $(FLOW_CONFIG_FILES) flow/cts_pre.tcl flow/cts_post.tcl
GRT_INPUTS := $(FLOW_CONFIG_FILES) flow/grt_pre.tcl flow/grt_post.tcl
ROUTE_INPUTS := $(FLOW_CONFIG_FILES)
FINAL_INPUTS := $(FLOW_CONFIG_FILES) flow/final_pre.tcl
ECO_INPUTS := $(FLOW_CONFIG_FILES) flow/eco.tcl flow/vt_plan.tcl flow/grt_pre.tcl $(FLOW_CONSTRAINTS)
ECO_ODB := $(FLOW_RESULTS)/7_eco.odb
ECO_DEF := $(FLOW_RESULTS)/7_eco.def
ECO_GDS := $(FLOW_RESULTS)/7_eco.gds

.PHONY: cts grt route final eco picture-routed

$(eval $(call flow-checksum,cts,$(CTS_INPUTS) $(PLACED_DEF),$(PLACED_DEF)))
$(eval $(call flow-checksum,grt,$(GRT_INPUTS) $(CTS_ODB),$(CTS_ODB)))
$(eval $(call flow-checksum,route,$(ROUTE_INPUTS) $(GRT_ODB),$(GRT_ODB)))
$(eval $(call flow-checksum,final,$(FINAL_INPUTS) $(ROUTE_ODB),$(ROUTE_ODB)))
$(eval $(call flow-checksum,eco,$(ECO_INPUTS) $(FLOW_RESULTS)/6_final.odb,$(FINAL_GDS)))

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
# that DEF by KLayout. The flow's last stage is the post-route ECO.
final: $(ECO_GDS)

$(FINAL_GDS): $(FLOW_WORK)/final.sum
	$(ORFS) do-finish
	$(ORFS) do-gds

# Post-route ECO: hold and setup repair on extracted wires at both corners,
# routing of the touched nets, fill, and the GDS merged again from its DEF.
# The DEF stays beside 6_final.def, since the layer file finds its LEFs
# relative to the DEF's folder.
eco: $(ECO_GDS)

$(ECO_GDS) $(ECO_ODB) $(ECO_DEF) &: $(FLOW_WORK)/eco.sum
	rm -f $(ECO_ODB) $(ECO_DEF) $(ECO_GDS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	cd $(FLOW_RESULTS) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gwd -rd in_def=7_eco.def \
	  -rd in_files="$(FLOW_GDS)" -rd seal_file= -rd out_file=7_eco.gds \
	  -rd tech_file=$(FLOW_ABS)/objects/asap7/gwd/base/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_ABS)/logs/asap7/gwd/base/7_eco_merge.log 2>&1 \
	  || { tail -20 $(FLOW_ABS)/logs/asap7/gwd/base/7_eco_merge.log; exit 1; }
	@cat $(FLOW_ABS)/reports/asap7/gwd/base/7_eco.rpt

# Pictures of the routed layout, drawn by OpenROAD from the final DEF
picture-routed: $(ECO_GDS)
	mkdir -p $(FLOW_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(abspath $(ECO_DEF)) PICTURE_NAME=routed \
	  PICTURE_DIR=$(abspath $(FLOW_PICTURES)) openroad -gui -exit -no_init -no_settings flow/picture.tcl \
	  > $(FLOW_PICTURES)/picture_routed.log 2>&1 || { tail -20 $(FLOW_PICTURES)/picture_routed.log; exit 1; }
	ls -l $(FLOW_PICTURES)/routed*.png
