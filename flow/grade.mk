# Speed grade sources: release 1.2's patched RTL and benches with the grade's period
#
# make GRADE=fast grade-source            the copy in build/fast/src, which synthesis of the speed grade reads
# make GRADE=fast grade-handoff-compare   abstract and pin list of the grade's views against release 1.0's,
#                                         and its model arcs against release 1.2's
# make GRADE=fast grade-checks            own checks of the grade's routed layout, each judged against
#                                         signoff/pending
#
# The speed grade has release 1.2's function, so its source is release 1.0's frozen files with the
# patches of releases 1.1 and 1.2 applied in order. Its description names the grade's period, its
# constraints and its layout settings.

GRADE_PATCHES := eco/rotate.patch eco/credit.patch
GRADE_SRC := $(BUILD)/src

.PHONY: grade-source

ifneq ($(SYNTH_SOURCE),)
$(eval $(call flow-checksum,grade-source,$(GRADE_PATCHES) $(RELEASE_SOURCES) flow/rotate_source.py flow/grade.mk))

grade-source: $(GRADE_SRC)/design.json

$(GRADE_SRC)/design.json: $(FLOW_WORK)/grade-source.sum
	$(PYTHON) flow/rotate_source.py $(addprefix --patch ,$(GRADE_PATCHES)) --period $(GRADE_PERIOD_NS) \
	  --sdc $(SDC_PREFIX)func.sdc $(SDC_PREFIX)shift.sdc --flow-config $(FLOW_CONFIG) --out $(GRADE_SRC) $(RELEASE_SOURCES)

# The pin list is held to release 1.0's (doc/pins.csv) and the abstract to release 1.0's views; the
# arcs are compared with release 1.2's for the record, since the layout is a new one.
GRADE_COMPARE_TABLE := runs/2026-12-25-release-2.0-views.inc

.PHONY: grade-handoff-compare grade-checks

grade-checks:
	status=0; \
	$(MAKE) checks || status=1; \
	$(MAKE) floorplan-verdict FLOORPLAN_VERDICT_DEF=$(ECO_DEF) FLOORPLAN_VERDICT_CHECK=floorplan-$(GRADE) \
	  FLOORPLAN_VERDICT_OUT=$(BUILD)/checks/floorplan || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(ECO_NETLIST) || status=1; \
	exit $$status

grade-handoff-compare:
	@test -f $(HANDOFF_DIR)/gwd.lef || { echo "run make GRADE=$(GRADE) handoff first"; exit 1; }
	$(MAKE) --no-print-directory report-pins REPORT_COMMIT=none
	$(PYTHON) flow/compare_views.py --lef views/gwd.lef $(HANDOFF_DIR)/gwd.lef --pins doc/pins.csv $(REPORT_PINS) \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner) views/credit/gwd_$(corner).lib $(HANDOFF_DIR)/gwd_$(corner).lib) \
	  --layouts "release 1.0's views and pin list against the speed grade's $(notdir $(ECO_DEF))" \
	  --arc-layouts "release 1.2's 9_credit.def against the speed grade's $(notdir $(ECO_DEF))" \
	  --target "make GRADE=$(GRADE) grade-handoff-compare" --arcs $(HANDOFF_DIR)/compare_arcs.tsv --out $(GRADE_COMPARE_TABLE)
endif
