# Speed grade sources, own checks and view comparison
#
# make grade-source            the RTL and benches with the dispatcher patches, in BUILD/src
# make grade-checks            own checks of the grade's routed layout, each judged against
#                              signoff/pending
# make grade-handoff-compare   abstract, pin list and model arcs of the views just built against the
#                              grade's committed views and release 1.0's pin list
#
# Releases 1.1 and 1.2 changed the dispatcher by the patches in eco/, which apply to the files in
# rtl/ and tb/. Both grades synthesize that patched copy, whose description names the grade's period,
# its constraints and its layout settings.

ECO_NETLIST := $(FLOW_RESULTS)/7_eco.v
GRADE_PATCHES := eco/rotate.patch eco/credit.patch
GRADE_SRC := $(BUILD)/src
RELEASE_SOURCES := design.json $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(d["files"] + d["bench"]["files"]))') tb/gwd_macro_watch.sv $(wildcard rtl/macros/*.sv)

.PHONY: grade-source grade-checks grade-handoff-compare floorplan-verdict

$(eval $(call flow-checksum,grade-source,$(GRADE_PATCHES) $(RELEASE_SOURCES) flow/rotate_source.py flow/grade.mk))

grade-source: $(GRADE_SRC)/design.json

$(GRADE_SRC)/design.json: $(FLOW_WORK)/grade-source.sum
	$(PYTHON) flow/rotate_source.py $(addprefix --patch ,$(GRADE_PATCHES)) --period $(GRADE_PERIOD_NS) \
	  --sdc $(SDC_PREFIX)func.sdc $(SDC_PREFIX)shift.sdc --flow-config $(FLOW_CONFIG) --out $(GRADE_SRC) $(RELEASE_SOURCES)

grade-checks:
	status=0; \
	$(MAKE) checks || status=1; \
	$(MAKE) floorplan-verdict || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(ECO_NETLIST) || status=1; \
	exit $$status

# The floorplan and scan items of the routed layout, judged against signoff/pending
FLOORPLAN_VERDICT_DEF ?= $(ECO_DEF)
FLOORPLAN_VERDICT_CHECK ?= floorplan-$(GRADE)
FLOORPLAN_VERDICT_OUT ?= $(BUILD)/checks/floorplan

floorplan-verdict:
	@mkdir -p $(FLOORPLAN_VERDICT_OUT)
	-$(FLOW_CHECK) --floorplan $(FLOORPLAN_DEF) --placed $(FLOORPLAN_VERDICT_DEF) \
	  --results $(FLOORPLAN_VERDICT_OUT)/floorplan.tsv --check $(FLOORPLAN_VERDICT_CHECK) > $(FLOORPLAN_VERDICT_OUT)/floorplan.log 2>&1
	$(PYTHON) checks/verdict.py --pending signoff/pending --check $(FLOORPLAN_VERDICT_CHECK) $(FLOORPLAN_VERDICT_OUT)/floorplan.tsv

# The pin list is held to release 1.0's (doc/pins.csv), and the abstract and arcs are compared with
# the grade's committed views, those of the release before until the new ones are committed. A run
# record takes the table by GRADE_COMPARE_TABLE=runs/NAME.inc.
GRADE_VIEWS := $(if $(filter fast,$(GRADE)),views/fast,views)
GRADE_COMPARE_TABLE ?= $(HANDOFF_DIR)/compare_views.inc

grade-handoff-compare:
	@test -f $(HANDOFF_DIR)/gwd.lef || { echo "run make GRADE=$(GRADE) handoff first"; exit 1; }
	$(MAKE) --no-print-directory report-pins REPORT_COMMIT=none
	$(PYTHON) flow/compare_views.py --lef $(GRADE_VIEWS)/gwd.lef $(HANDOFF_DIR)/gwd.lef --pins doc/pins.csv $(REPORT_PINS) \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner) $(GRADE_VIEWS)/gwd_$(corner).lib $(HANDOFF_DIR)/gwd_$(corner).lib) \
	  --layouts "$(GRADE_VIEWS)/gwd.lef and release 1.0's pin list against $(notdir $(ECO_DEF)) of make GRADE=$(GRADE)" \
	  --arc-layouts "$(GRADE_VIEWS) against $(notdir $(ECO_DEF)) of make GRADE=$(GRADE)" \
	  --target "make GRADE=$(GRADE) grade-handoff-compare" --arcs $(HANDOFF_DIR)/compare_arcs.tsv --out $(GRADE_COMPARE_TABLE)
