# Floorplan, placement and pictures on OpenROAD-flow-scripts
#
# Each stage reruns when the content of its inputs changes: a checksum file
# per stage is rewritten only when the inputs differ from the last run.

FLOW_WORK := $(BUILD)/flow
FLOW_ABS := $(abspath $(FLOW_WORK))
GWD_NETLIST ?= $(BUILD)/synth/gwd.v
GWD_SDC ?= $(BUILD)/synth/gwd.sdc
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS := $(FLOW_ABS)/results/asap7/gwd/base
FLOORPLAN_DEF := $(FLOW_WORK)/gwd_floorplan.def
PLACED_DEF := $(FLOW_WORK)/gwd_placed.def
FLOW_PYTHON ?= python3

# The platform overwrites DONT_USE_CELLS from the design config, so it is
# given on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_ABS) \
  GWD_FLOW=$(ROOT)/flow GWD_NETLIST=$(abspath $(GWD_NETLIST)) GWD_SDC=$(abspath $(GWD_SDC)) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# build/synth/gwd.sdc only sources the func constraints, so their files are
# inputs of their own: a change there must place the design again.
FLOW_CONSTRAINTS := $(CONSTRAINT_FILES)
FLOORPLAN_INPUTS := $(GWD_NETLIST) $(GWD_SDC) $(FLOW_CONSTRAINTS) $(FLOW_CONFIG_FILES) flow/outline.tcl flow/scan_cells.tcl \
  flow/scan_insert.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_ties.tcl
PLACE_INPUTS := $(FLOW_CONFIG_FILES) flow/scan_stitch.tcl flow/resize_pre.tcl $(GRADE_PLACE_INPUTS)

.PHONY: floorplan place picture check-floorplan check-floorplan-fails flow-force

# checksum file of a stage: $(1) name, $(2) input files
# Each make writes a temporary file of its own, since CI's chains may check the same stage at once.
define flow-checksum
$(FLOW_WORK)/$(1).sum: flow-force $(3)
	@mkdir -p $(FLOW_WORK)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	@for f in $(2); do test -f $$$$f || { echo "missing input $$$$f"; exit 1; }; done
	@tmp=$$$$(mktemp $$@.new.XXXXXX); \
	{ sha256sum $(2); echo "$(FLOW_DONT_USE)"; } > $$$$tmp; \
	if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

$(eval $(call flow-checksum,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call flow-checksum,place,$(PLACE_INPUTS) $(FLOORPLAN_DEF),$(FLOORPLAN_DEF)))

flow-write-def = ODB_FILE=$(1) DEF_FILE=$(abspath $(2)) $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

floorplan: $(FLOORPLAN_DEF)

# A new floorplan clears the later stages' results, so placement runs again
$(FLOORPLAN_DEF): $(FLOW_WORK)/floorplan.sum
	rm -rf $(FLOW_RESULTS) $(FLOW_ABS)/logs $(FLOW_ABS)/reports $(PLACED_DEF) \
	  $(addprefix $(FLOW_WORK)/,place.sum cts.sum grt.sum route.sum final.sum)
	mkdir -p $(FLOW_RESULTS)
	cp $(GWD_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(GWD_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call flow-write-def,$(FLOW_RESULTS)/2_floorplan.odb,$@)

place: $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_WORK)/place.sum
	$(ORFS) do-place
	$(call flow-write-def,$(FLOW_RESULTS)/3_place.odb,$@)

# Pictures of the placed layout, drawn by OpenROAD from the DEF
FLOW_PICTURES := $(FLOW_WORK)/pictures
FLOW_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)

FLOW_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

picture: $(PLACED_DEF)
	mkdir -p $(FLOW_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(abspath $(PLACED_DEF)) \
	  PICTURE_DIR=$(abspath $(FLOW_PICTURES)) openroad -gui -exit -no_init -no_settings flow/picture.tcl \
	  > $(FLOW_PICTURES)/picture.log 2>&1 || { tail -20 $(FLOW_PICTURES)/picture.log; exit 1; }
	ls -l $(FLOW_PICTURES)/*.png

# Floorplan and scan targets held against the layout
FLOW_CHECK = $(FLOW_PYTHON) flow/check_floorplan.py $(addprefix --config ,$(FLOW_CONFIG_FILES)) --lef "$(FLOW_LEFS)"

check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF)
	$(FLOW_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF)

check-floorplan-fails:
	@mkdir -p $(FLOW_WORK)
	@if $(FLOW_CHECK) --floorplan tests/cases/floorplan_bad/bad.def --placed tests/cases/floorplan_bad/bad.def \
	    > $(FLOW_WORK)/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad layout"; exit 1; fi
	@for rule in $$(cat tests/cases/floorplan_bad/expected); do \
	  grep -q "^FAIL $$rule" $(FLOW_WORK)/check_bad.log || { echo "missed rule $$rule"; cat $(FLOW_WORK)/check_bad.log; exit 1; }; done
	@echo "check_floorplan rejects tests/cases/floorplan_bad as expected"
	@case=tests/cases/floorplan_routed; \
	routed_check() { $(FLOW_PYTHON) flow/check_floorplan.py --config $$case/config.mk --lef "$(FLOW_LEFS)" \
	  --floorplan $$1 --placed $$1 > $$2 2>&1; }; \
	routed_check $$case/routed.def $(FLOW_WORK)/check_routed.log; \
	for rule in scan-full scan-chains scan-balance scan-enable; do \
	  grep -q "^PASS $$rule" $(FLOW_WORK)/check_routed.log \
	    || { echo "the routed case fails $$rule"; cat $(FLOW_WORK)/check_routed.log; exit 1; }; done; \
	echo "check_floorplan traces both chains of $$case"; \
	while read name pattern; do \
	  sed -f $$case/$$name.sed $$case/routed.def > $(FLOW_WORK)/routed_$$name.def; \
	  if cmp -s $$case/routed.def $(FLOW_WORK)/routed_$$name.def; then echo "$$name.sed changes nothing"; exit 1; fi; \
	  routed_check $(FLOW_WORK)/routed_$$name.def $(FLOW_WORK)/check_routed_$$name.log; \
	  grep "^FAIL scan-chains" $(FLOW_WORK)/check_routed_$$name.log | grep -qF "$$pattern" \
	    || { echo "the $$name break is missed"; cat $(FLOW_WORK)/check_routed_$$name.log; exit 1; }; \
	  echo "$$name: $$(grep '^FAIL scan-chains' $(FLOW_WORK)/check_routed_$$name.log | cut -c1-200)"; \
	done < $$case/expected; \
	echo "check_floorplan rejects every break of $$case"
