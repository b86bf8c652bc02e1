# Speed grade sources: release 1.2's patched RTL and benches with the grade's period
#
# make GRADE=fast grade-source   the copy in build/fast/src, which synthesis of the speed grade reads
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
endif
