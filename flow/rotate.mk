# Release 1.1: the rotating tie-break as a functional ECO on release 1.0's routed database
#
# make rotate-source     the patched copy of the RTL and benches in build/rotate/src
# make rotate-plan       the changed registers' cones and the gates that they leave dead
# make rotate            the ECO's layout, 8_rotate.* beside release 1.0's results
# make rotate-checks     own checks of the ECO's layout

ROTATE_DIR := $(BUILD)/rotate
ROTATE_PATCH := eco/rotate.patch
ROTATE_SRC := $(ROTATE_DIR)/src
ROTATE_DESIGN := $(ROTATE_SRC)/design.json
ROTATE_SOURCES := design.json $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(d["files"] + d["bench"]["files"]))') tb/gwd_macro_watch.sv $(wildcard rtl/macros/*.sv)
ROTATE_SYNTH_DIR := $(ROTATE_DIR)/synth
ROTATE_SYNTH_NETLIST := $(ROTATE_SYNTH_DIR)/gwd.v
ROTATE_PLAN_DIR := $(ROTATE_DIR)/plan
ROTATE_PLAN := $(ROTATE_PLAN_DIR)/plan.tcl
ROTATE_EXCEPT := signoff/gwd_rotate.except.toml
ROTATE_NAME := 8_rotate
ROTATE_ODB := $(FLOW_RESULTS)/$(ROTATE_NAME).odb
ROTATE_DEF := $(FLOW_RESULTS)/$(ROTATE_NAME).def
ROTATE_GDS := $(FLOW_RESULTS)/$(ROTATE_NAME).gds
ROTATE_NETLIST := $(FLOW_RESULTS)/$(ROTATE_NAME).v
ROTATE_SPEF := $(FLOW_RESULTS)/$(ROTATE_NAME).spef
ROTATE_START := $(ECO_ODB)
ECO_NETLIST := $(FLOW_RESULTS)/7_eco.v

# ECO settings: relaxation passes of the start places, and the setup margin of the repair on global
# routes, which the extracted wires then take back in part. Area counts for little in a patch.
# Hold is repaired where it misses the flow's own 10 ps: at release 1.0's 15 ps, the rerouting
# around the patch (0.2 ps on one link input) would put a delay cell on a released port path and
# move that port's timing arcs.
ROTATE_PLACE_PASSES := 100
ROTATE_GRT_SETUP_MARGIN := 20
ROTATE_AREA_PER_PERIOD := 30
ROTATE_HOLD_MARGIN := 10

ROTATE_LIBERTY = $(foreach part,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(part)_RVT_SS_nldm_2*.lib.gz)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

.PHONY: rotate-source rotate-plan rotate rotate-checks rotate-picture

# Patched copy: the frozen RTL and benches with the patch applied, and a design description that
# names the copy's files
$(eval $(call flow-checksum,rotate-source,$(ROTATE_PATCH) $(ROTATE_SOURCES) flow/rotate_source.py))

rotate-source: $(ROTATE_DESIGN)

$(ROTATE_DESIGN): $(FLOW_WORK)/rotate-source.sum
	$(PYTHON) flow/rotate_source.py --patch $(ROTATE_PATCH) --out $(ROTATE_SRC) $(ROTATE_SOURCES)

# The plan compares the syntheses of both releases and reads the released layout's netlist. Its
# list of removed gates and added registers must equal the committed one that sign-off reads.
rotate-plan: $(ROTATE_PLAN)

$(eval $(call flow-checksum,rotate-plan,flow/eco_cone.py $(SYNTH_NETLIST) $(ROTATE_SYNTH_NETLIST) $(ECO_NETLIST),$(SYNTH_NETLIST) $(ROTATE_SYNTH_NETLIST) $(ECO_GDS)))

$(ROTATE_PLAN): $(FLOW_WORK)/rotate-plan.sum
	@mkdir -p $(ROTATE_PLAN_DIR)
	$(PYTHON) flow/eco_cone.py --old $(SYNTH_NETLIST) --new $(ROTATE_SYNTH_NETLIST) --layout $(ECO_NETLIST) \
	  --lef $(FLOW_LEFS) --liberty $(ROTATE_LIBERTY) --tcl $@.new --report $(ROTATE_PLAN_DIR)/plan.json \
	  --toml $(ROTATE_PLAN_DIR)/except.toml
	@cmp -s $(ROTATE_PLAN_DIR)/except.toml $(ROTATE_EXCEPT) || { diff $(ROTATE_PLAN_DIR)/except.toml $(ROTATE_EXCEPT) | head; \
	  echo "$(ROTATE_EXCEPT) differs from the plan's $(ROTATE_PLAN_DIR)/except.toml"; exit 1; }
	mv $@.new $@

# The ECO's layout: its DEF stays beside the released one, since the layer file finds its LEFs
# relative to the DEF's folder.
ROTATE_INPUTS := flow/config.mk flow/rotate.mk flow/eco_functional.tcl flow/grt_pre.tcl $(FLOW_CONSTRAINTS) $(ROTATE_PLAN) $(ECO_ODB)
$(eval $(call flow-checksum,rotate,$(ROTATE_INPUTS),$(ROTATE_PLAN) $(ECO_GDS)))

rotate: $(ROTATE_GDS)

$(ROTATE_GDS) $(ROTATE_ODB) $(ROTATE_DEF) $(ROTATE_NETLIST) &: $(FLOW_WORK)/rotate.sum
	rm -f $(ROTATE_ODB) $(ROTATE_DEF) $(ROTATE_GDS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=$(ROTATE_NAME) \
	  GWD_ECO_START=$(abspath $(ROTATE_START)) GWD_ECO_PLAN=$(abspath $(ROTATE_PLAN)) GWD_ECO_NAME=$(ROTATE_NAME) \
	  GWD_ECO_PLACE_PASSES=$(ROTATE_PLACE_PASSES) GWD_ECO_GRT_SETUP_MARGIN=$(ROTATE_GRT_SETUP_MARGIN) \
	  GWD_ECO_AREA_PER_PERIOD=$(ROTATE_AREA_PER_PERIOD) GWD_ECO_HOLD_MARGIN=$(ROTATE_HOLD_MARGIN)
	cd $(FLOW_RESULTS) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gwd -rd in_def=$(ROTATE_NAME).def \
	  -rd in_files="$(FLOW_GDS)" -rd seal_file= -rd out_file=$(ROTATE_NAME).gds \
	  -rd tech_file=$(FLOW_ABS)/objects/asap7/gwd/base/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_ABS)/logs/asap7/gwd/base/$(ROTATE_NAME)_merge.log 2>&1 \
	  || { tail -20 $(FLOW_ABS)/logs/asap7/gwd/base/$(ROTATE_NAME)_merge.log; exit 1; }
	@cat $(FLOW_ABS)/reports/asap7/gwd/base/$(ROTATE_NAME).rpt

# Own checks of the ECO's layout: clock, timing, utilization, threshold mix, supply drop, scan
# shift and the four-state reset check on its netlist
# Each runs even when an earlier one fails. The floorplan check's chain trace reads placed layouts
# and stops at the routed layout's hold buffers on scan hops (on release 1.0's 7_eco.def too), and
# its scan-full item counts the 28 tie flops, which are on no chain: both stand as listed misses.
# The scan shift runs on the routed netlist without those 28 flops, which the chain trace would
# otherwise stop at.
rotate-checks:
	status=0; \
	$(MAKE) checks CHECK_DEF=$(ROTATE_DEF) CHECK_SPEF=$(ROTATE_SPEF) CHECK_NETLIST=$(ROTATE_NETLIST) \
	  CHECK_OUT=$(ROTATE_DIR)/checks CHECK_POWER_CONFIG=signoff/gwd_rotate.toml || status=1; \
	$(FLOW_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(ROTATE_DEF) || status=1; \
	mkdir -p $(ROTATE_DIR)/scan && $(PYTHON) tests/scan/drop_flops.py $(ROTATE_NETLIST) --pattern 'u_dispatch.tied*' \
	  --count 28 --out $(ROTATE_DIR)/scan/shift.v || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(ROTATE_DIR)/scan/shift.v SCAN_DIR=$(ROTATE_DIR)/scan || status=1; \
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(ROTATE_NETLIST) XCHECK_DIR=$(ROTATE_DIR)/xcheck || status=1; \
	exit $$status

rotate-picture: $(ROTATE_GDS)
	mkdir -p $(FLOW_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(abspath $(ROTATE_DEF)) PICTURE_NAME=rotate \
	  PICTURE_DIR=$(abspath $(FLOW_PICTURES)) openroad -gui -exit -no_init -no_settings flow/picture.tcl \
	  > $(FLOW_PICTURES)/picture_rotate.log 2>&1 || { tail -20 $(FLOW_PICTURES)/picture_rotate.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(abspath $(ROTATE_DEF)) PICTURE_NAME=rotate_cells \
	  PICTURE_MARK='eco_*' PICTURE_DIR=$(abspath $(FLOW_PICTURES)) openroad -gui -exit -no_init -no_settings \
	  flow/picture_eco.tcl > $(FLOW_PICTURES)/picture_rotate_cells.log 2>&1 \
	  || { tail -20 $(FLOW_PICTURES)/picture_rotate_cells.log; exit 1; }
	@grep 'picture_eco:' $(FLOW_PICTURES)/picture_rotate_cells.log
	ls -l $(FLOW_PICTURES)/rotate*.png

# The plan on small netlists: one register's cone changes and one register is added, which must
# remove the old gate and its hold buffer. A layout without a released register and a changed
# output must stop the plan.
ROTATE_CASES := tests/cases/eco_plan
ROTATE_CASE_RUN = $(PYTHON) flow/eco_cone.py --old $(ROTATE_CASES)/old.v --new $(ROTATE_CASES)/$(1) \
  --layout $(ROTATE_CASES)/$(2) --lef $(FLOW_LEFS) --liberty $(ROTATE_LIBERTY) --patterns 1024 \
  --tcl $(ROTATE_DIR)/cases/$(3).tcl --report $(ROTATE_DIR)/cases/$(3).json

.PHONY: rotate-plan-fails

rotate-plan-fails:
	@mkdir -p $(ROTATE_DIR)/cases
	$(call ROTATE_CASE_RUN,new.v,layout.v,good)
	@grep -qx '  {g1}' $(ROTATE_DIR)/cases/good.tcl && grep -qx '  {hold1}' $(ROTATE_DIR)/cases/good.tcl \
	  && grep -q '{r2$$_DFF_P_} D' $(ROTATE_DIR)/cases/good.tcl && grep -q '{r4$$_DFF_P_} DFFHQNx1' $(ROTATE_DIR)/cases/good.tcl \
	  || { echo "rotate-plan-fails: the small change gave another plan, see $(ROTATE_DIR)/cases/good.tcl"; exit 1; }
	@if $(call ROTATE_CASE_RUN,new.v,layout_missing.v,missing) > $(ROTATE_DIR)/cases/missing.log 2>&1; then \
	  echo "rotate-plan-fails: a layout without r3 passed"; exit 1; fi
	@grep -q 'registers of the released netlist are not in the layout' $(ROTATE_DIR)/cases/missing.log \
	  || { cat $(ROTATE_DIR)/cases/missing.log; exit 1; }
	@if $(call ROTATE_CASE_RUN,new_output.v,layout.v,output) > $(ROTATE_DIR)/cases/output.log 2>&1; then \
	  echo "rotate-plan-fails: a changed output passed"; exit 1; fi
	@grep -q 'outputs changed' $(ROTATE_DIR)/cases/output.log || { cat $(ROTATE_DIR)/cases/output.log; exit 1; }
	@echo "the plan removes the replaced gate and its hold buffer, and stops on a missing register and a changed output, as expected"
