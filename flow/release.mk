# Functional ECOs on a released routed database, one release after another
#
# Release 1.1 (rotate): the rotating tie-break, on release 1.0's layout
# Release 1.2 (credit): the credit pulse right after the restart answer counted, and the tie flops of
# 1.1 on the scan chains, on release 1.1's layout
#
# make R-source     the patched copy of the RTL and benches in build/R/src
# make R-plan       the changed registers' cones and the gates that they leave dead
# make R            the ECO's layout beside release 1.0's results
# make R-checks     own checks of the ECO's layout, each judged against signoff/pending
# make R-picture    the ECO's layout and its new cells

ECO_NETLIST := $(FLOW_RESULTS)/7_eco.v
RELEASE_SOURCES := design.json $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(d["files"] + d["bench"]["files"]))') tb/gwd_macro_watch.sv $(wildcard rtl/macros/*.sv)
RELEASE_LIBERTY = $(foreach part,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(part)_RVT_SS_nldm_2*.lib.gz)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Release 1.1
ROTATE_DIR := $(BUILD)/rotate
ROTATE_PATCHES := eco/rotate.patch
ROTATE_NAME := 8_rotate
ROTATE_CONFIG := signoff/gwd_rotate.toml
ROTATE_EXCEPT := signoff/gwd_rotate.except.toml
ROTATE_PREFIX := eco_
ROTATE_START := $(ECO_ODB)
ROTATE_START_NETLIST := $(ECO_NETLIST)
ROTATE_START_GDS := $(ECO_GDS)
ROTATE_BASE_SYNTH := $(SYNTH_NETLIST)

# Release 1.2
CREDIT_DIR := $(BUILD)/credit
CREDIT_PATCHES := eco/rotate.patch eco/credit.patch
CREDIT_NAME := 9_credit
CREDIT_CONFIG := signoff/gwd_credit.toml
CREDIT_EXCEPT := signoff/gwd_credit.except.toml
CREDIT_PREFIX := credit_
CREDIT_START = $(ROTATE_ODB)
CREDIT_START_NETLIST = $(ROTATE_NETLIST)
CREDIT_START_GDS = $(ROTATE_GDS)
CREDIT_BASE_SYNTH = $(ROTATE_SYNTH_NETLIST)

# ECO settings: relaxation passes of the start places, and the setup margin of the repair on global
# routes, which the extracted wires then take back in part. Area counts for little in a patch.
# Hold is repaired where it misses the flow's own 10 ps: at release 1.0's 15 ps, the rerouting
# around the patch (0.2 ps on one link input) would put a delay cell on a released port path and
# move that port's timing arcs.
ROTATE_ECO_SETTINGS := GWD_ECO_PLACE_PASSES=100 GWD_ECO_GRT_SETUP_MARGIN=20 GWD_ECO_AREA_PER_PERIOD=30 \
  GWD_ECO_HOLD_MARGIN=10
# Release 1.2 also makes the tie flops of 1.1 scan flops and puts them on the chains. Every flop
# that it swaps or adds joins a leaf near it that holds fewer sinks than release 1.0's largest
# (clknet_leaf_1__023251_, 55 sinks), and each chain grows only as far as the floorplan check's
# balance bound allows. Hold is repaired up to 16.5 ps, so that sign-off's extraction, 1 to 2 ps
# apart from the flow's, still reads release 1.0's 15 ps; the repair reaches only the nets that the
# patch and the new scan hops touch. At 15 ps the ECO read 15.0 ps and sign-off 14.3 ps, on a new
# scan hop.
CREDIT_SCAN_FLOPS := u_dispatch.tied*
CREDIT_ECO_SETTINGS := GWD_ECO_PLACE_PASSES=100 GWD_ECO_GRT_SETUP_MARGIN=20 GWD_ECO_AREA_PER_PERIOD=30 \
  GWD_ECO_HOLD_MARGIN=16.5 GWD_ECO_SCAN_FLOPS='$(CREDIT_SCAN_FLOPS)' GWD_ECO_LEAF_LIMIT=55

RELEASES := ROTATE CREDIT

# Paths of release $(1), named by $(2)
define release-paths
$(1)_SRC := $$($(1)_DIR)/src
$(1)_DESIGN := $$($(1)_SRC)/design.json
$(1)_SYNTH_DIR := $$($(1)_DIR)/synth
$(1)_SYNTH_NETLIST := $$($(1)_SYNTH_DIR)/gwd.v
$(1)_PLAN_DIR := $$($(1)_DIR)/plan
$(1)_PLAN := $$($(1)_PLAN_DIR)/plan.tcl
$(1)_ODB := $(FLOW_RESULTS)/$$($(1)_NAME).odb
$(1)_DEF := $(FLOW_RESULTS)/$$($(1)_NAME).def
$(1)_GDS := $(FLOW_RESULTS)/$$($(1)_NAME).gds
$(1)_NETLIST := $(FLOW_RESULTS)/$$($(1)_NAME).v
$(1)_SPEF := $(FLOW_RESULTS)/$$($(1)_NAME).spef
$(1)_EQUIV_DIR := $$($(1)_DIR)/equiv_final
endef
$(foreach release,$(RELEASES),$(eval $(call release-paths,$(release))))

# Rules of release $(1), named by $(2)
define release-rules
.PHONY: $(2)-source $(2)-plan $(2) $(2)-checks $(2)-picture

# Patched copy: the frozen RTL and benches with the patches applied in order, and a design
# description that names the copy's files
$(call flow-checksum,$(2)-source,$($(1)_PATCHES) $(RELEASE_SOURCES) flow/rotate_source.py)

$(2)-source: $($(1)_DESIGN)

$($(1)_DESIGN): $(FLOW_WORK)/$(2)-source.sum
	$(PYTHON) flow/rotate_source.py $(addprefix --patch ,$($(1)_PATCHES)) --out $($(1)_SRC) $(RELEASE_SOURCES)

# The plan compares the syntheses of both releases and reads the released layout's netlist. Its
# list of removed gates and added registers must equal the committed one that sign-off reads.
$(2)-plan: $($(1)_PLAN)

$(call flow-checksum,$(2)-plan,flow/eco_cone.py flow/release.mk $($(1)_BASE_SYNTH) $($(1)_SYNTH_NETLIST) $($(1)_START_NETLIST),$($(1)_BASE_SYNTH) $($(1)_SYNTH_NETLIST) $($(1)_START_GDS))

$($(1)_PLAN): $(FLOW_WORK)/$(2)-plan.sum
	@mkdir -p $($(1)_PLAN_DIR)
	$(PYTHON) flow/eco_cone.py --old $($(1)_BASE_SYNTH) --new $($(1)_SYNTH_NETLIST) --layout $($(1)_START_NETLIST) \
	  --lef $(FLOW_LEFS) --liberty $(RELEASE_LIBERTY) --prefix $($(1)_PREFIX) \
	  $(if $($(1)_SCAN_FLOPS),--scan-flops '$($(1)_SCAN_FLOPS)') --tcl $$@.new \
	  --report $($(1)_PLAN_DIR)/plan.json --toml $($(1)_PLAN_DIR)/except.toml
	@cmp -s $($(1)_PLAN_DIR)/except.toml $($(1)_EXCEPT) || { diff $($(1)_PLAN_DIR)/except.toml $($(1)_EXCEPT) | head; \
	  echo "$($(1)_EXCEPT) differs from the plan's $($(1)_PLAN_DIR)/except.toml"; exit 1; }
	mv $$@.new $$@

# The ECO's layout: its DEF stays beside the released one, since the layer file finds its LEFs
# relative to the DEF's folder.
$(call flow-checksum,$(2),$(FLOW_CONFIG_FILES) flow/release.mk flow/eco_functional.tcl flow/grt_pre.tcl $(FLOW_CONSTRAINTS) $($(1)_PLAN) $($(1)_START),$($(1)_PLAN) $($(1)_START_GDS))

$(2): $($(1)_GDS)

$($(1)_GDS) $($(1)_ODB) $($(1)_DEF) $($(1)_NETLIST) &: $(FLOW_WORK)/$(2).sum
	rm -f $($(1)_ODB) $($(1)_DEF) $($(1)_GDS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=$($(1)_NAME) \
	  GWD_ECO_START=$(abspath $($(1)_START)) GWD_ECO_PLAN=$(abspath $($(1)_PLAN)) GWD_ECO_NAME=$($(1)_NAME) \
	  $($(1)_ECO_SETTINGS)
	cd $(FLOW_RESULTS) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gwd -rd in_def=$($(1)_NAME).def \
	  -rd in_files="$(FLOW_GDS)" -rd seal_file= -rd out_file=$($(1)_NAME).gds \
	  -rd tech_file=$(FLOW_ABS)/objects/asap7/gwd/base/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_ABS)/logs/asap7/gwd/base/$($(1)_NAME)_merge.log 2>&1 \
	  || { tail -20 $(FLOW_ABS)/logs/asap7/gwd/base/$($(1)_NAME)_merge.log; exit 1; }
	@cat $(FLOW_ABS)/reports/asap7/gwd/base/$($(1)_NAME).rpt

# Own checks of the ECO's layout: clock, timing, utilization, threshold mix, supply drop, the
# floorplan and scan items, scan shift and the four-state reset check on its netlist. Each runs even
# when an earlier one fails, and each is judged against signoff/pending.
$(2)-checks:
	status=0; \
	$(MAKE) checks CHECK_DEF=$($(1)_DEF) CHECK_SPEF=$($(1)_SPEF) CHECK_NETLIST=$($(1)_NETLIST) \
	  CHECK_OUT=$($(1)_DIR)/checks CHECK_POWER_CONFIG=$($(1)_CONFIG) || status=1; \
	$(MAKE) floorplan-verdict FLOORPLAN_VERDICT_DEF=$($(1)_DEF) FLOORPLAN_VERDICT_CHECK=floorplan-$(2) \
	  FLOORPLAN_VERDICT_OUT=$($(1)_DIR)/checks/floorplan || status=1; \
	$(MAKE) $(2)-scan-sim || status=1; \
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$($(1)_NETLIST) XCHECK_DIR=$($(1)_DIR)/xcheck || status=1; \
	exit $$$$status

$(2)-picture: $($(1)_GDS)
	mkdir -p $(FLOW_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(abspath $($(1)_DEF)) PICTURE_NAME=$(2) \
	  PICTURE_DIR=$(abspath $(FLOW_PICTURES)) openroad -gui -exit -no_init -no_settings flow/picture.tcl \
	  > $(FLOW_PICTURES)/picture_$(2).log 2>&1 || { tail -20 $(FLOW_PICTURES)/picture_$(2).log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(abspath $($(1)_DEF)) PICTURE_NAME=$(2)_cells \
	  PICTURE_MARK='$($(1)_PREFIX)*' PICTURE_DIR=$(abspath $(FLOW_PICTURES)) openroad -gui -exit -no_init -no_settings \
	  flow/picture_eco.tcl > $(FLOW_PICTURES)/picture_$(2)_cells.log 2>&1 \
	  || { tail -20 $(FLOW_PICTURES)/picture_$(2)_cells.log; exit 1; }
	@grep 'picture_eco:' $(FLOW_PICTURES)/picture_$(2)_cells.log
	ls -l $(FLOW_PICTURES)/$(2)*.png
endef
$(eval $(call release-rules,ROTATE,rotate))
$(eval $(call release-rules,CREDIT,credit))

# Scan shift of each ECO's routed netlist. Release 1.1's 28 tie flops are on no chain, so its
# netlist runs without them; release 1.2's runs whole.
.PHONY: rotate-scan-sim credit-scan-sim

rotate-scan-sim:
	mkdir -p $(ROTATE_DIR)/scan
	$(PYTHON) tests/scan/drop_flops.py $(ROTATE_NETLIST) --pattern 'u_dispatch.tied*' --count 28 --out $(ROTATE_DIR)/scan/shift.v
	$(MAKE) scan-sim SCAN_NETLIST=$(ROTATE_DIR)/scan/shift.v SCAN_DIR=$(ROTATE_DIR)/scan

credit-scan-sim:
	$(MAKE) scan-sim SCAN_NETLIST=$(CREDIT_NETLIST) SCAN_DIR=$(CREDIT_DIR)/scan

# The floorplan and scan items of a routed layout, judged against signoff/pending
FLOORPLAN_VERDICT_DEF ?= $(ECO_DEF)
FLOORPLAN_VERDICT_CHECK ?= floorplan-base
FLOORPLAN_VERDICT_OUT ?= $(BUILD)/checks/floorplan

.PHONY: floorplan-verdict

floorplan-verdict:
	@mkdir -p $(FLOORPLAN_VERDICT_OUT)
	-$(FLOW_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(FLOORPLAN_VERDICT_DEF) \
	  --results $(FLOORPLAN_VERDICT_OUT)/floorplan.tsv --check $(FLOORPLAN_VERDICT_CHECK) > $(FLOORPLAN_VERDICT_OUT)/floorplan.log 2>&1
	$(PYTHON) checks/verdict.py --pending signoff/pending --check $(FLOORPLAN_VERDICT_CHECK) $(FLOORPLAN_VERDICT_OUT)/floorplan.tsv

# The plan on small netlists: one register's cone changes and one register is added, which must
# remove the old gate and its hold buffer. A layout without a released register and a changed
# output must stop the plan.
ROTATE_CASES := tests/cases/eco_plan
ROTATE_CASE_RUN = $(PYTHON) flow/eco_cone.py --old $(ROTATE_CASES)/old.v --new $(ROTATE_CASES)/$(1) \
  --layout $(ROTATE_CASES)/$(2) --lef $(FLOW_LEFS) --liberty $(RELEASE_LIBERTY) --patterns 1024 \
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
