# Bus plan, pin list, worst paths and the scan_en tree of the routed layout
#
# make reports         bus plan table, pin list, worst-path tables and the scan_en tree
# make reports-fails   each generator against its bad case in tests/cases/reports_bad

ifndef REPORTS_MK
REPORTS_MK := 1

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# The timing sessions load the layout with the checks' libraries and LEFs.
include checks/checks.mk

# inputs: the layout after the post-route ECO and its hand-off parasitics
REPORT_DEF ?= $(ECO_DEF)
REPORT_SPEF_SS ?= $(BUILD)/handoff/gwd_SS.spef
REPORT_SPEF_FF ?= $(BUILD)/handoff/gwd_FF.spef
REPORT_COMMIT ?= $(shell git rev-parse --short HEAD)
REPORT_LAYOUT ?= $(notdir $(REPORT_DEF))
REPORT_BUSES ?= flow/buses.tsv
REPORT_THREADS ?= 2
REPORT_PATH_COUNT ?= 10

# outputs: the bus table and the pin list are committed, the path tables go into a run record
REPORT_OUT ?= $(BUILD)/reports
REPORT_BUSPLAN ?= doc/busplan.rst
REPORT_PINS ?= doc/pins.csv
REPORT_SCAN_EN ?= doc/scan_en.rst
REPORT_PATHS ?= $(REPORT_OUT)/paths.rst

REPORT_TOOL = $(OPENROAD_EXE) -threads $(REPORT_THREADS) -no_init -exit

.PHONY: reports report-buses report-pins report-paths report-scan-en report-inputs reports-fails report-classes report-vt

reports: report-buses report-pins report-paths report-scan-en

report-inputs:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -n "$(REPORT_DEF)" || { echo "REPORT_DEF is not set, and the flow names no ECO layout"; exit 1; }
	@for file in $(REPORT_DEF) $(REPORT_SPEF_SS) $(REPORT_SPEF_FF); do \
	  test -f $$file || { echo "missing report input $$file"; exit 1; }; done
	@mkdir -p $(REPORT_OUT)

# Settings of the timing sessions, which load the layout as the checks do (checks/load.tcl)
report-buses report-paths report-scan-en: export CHECK_LEFS := $(CHECK_LEFS)
report-buses report-paths report-scan-en: export CHECK_DEF := $(REPORT_DEF)
report-buses report-paths report-scan-en: export CHECK_RC_TCL := $(CHECK_PLATFORM)/setRC.tcl
report-buses report-paths report-scan-en: export CHECK_MACRO_LIBS := $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)
report-buses report-paths report-scan-en: export CHECK_LIBS_SS := $(call check-corner-libs,SS)
report-buses report-paths report-scan-en: export CHECK_LIBS_FF := $(call check-corner-libs,FF)

# one session: $(1) script, $(2) corner, $(3) log and results name, $(4) further settings
define report-session
	@echo "$(notdir $(1)) at $(2): $(REPORT_OUT)/$(3).log"
	@env CHECK_CORNERS=$(2) CHECK_SPEF=$(REPORT_SPEF_$(2)) REPORT_RESULTS=$(REPORT_OUT)/$(3).tsv $(4) \
	  $(REPORT_TOOL) $(1) > $(REPORT_OUT)/$(3).log 2>&1 \
	  || { tail -5 $(REPORT_OUT)/$(3).log; echo "$(notdir $(1)) failed at $(2), see $(REPORT_OUT)/$(3).log"; exit 1; }
endef

# Bus plan: setup and wires at SS, hold at FF, both in mode func
report-buses: report-inputs
	@rm -f $(REPORT_OUT)/buses_setup.tsv $(REPORT_OUT)/buses_hold.tsv
	$(call report-session,flow/report_buses.tcl,SS,buses_setup,REPORT_CHECK=setup REPORT_BUSES=$(REPORT_BUSES) CHECK_SDC=$(SDC_PREFIX)func.sdc)
	$(call report-session,flow/report_buses.tcl,FF,buses_hold,REPORT_CHECK=hold REPORT_BUSES=$(REPORT_BUSES) CHECK_SDC=$(SDC_PREFIX)func.sdc)
	$(PYTHON) flow/report_buses.py --buses $(REPORT_BUSES) --setup $(REPORT_OUT)/buses_setup.tsv \
	  --hold $(REPORT_OUT)/buses_hold.tsv --layout "$(REPORT_LAYOUT)" --commit "$(REPORT_COMMIT)" \
	  --out $(REPORT_BUSPLAN) > $(REPORT_OUT)/busplan.log || { cat $(REPORT_OUT)/busplan.log; exit 1; }
	@grep -v 'as planned$$' $(REPORT_OUT)/busplan.log || true
	@echo "bus plan table: $(REPORT_BUSPLAN)"

# The pin list is held to the frozen outline of the layout settings.
REPORT_OUTLINE ?= $(shell sed -n 's/^export GWD_OUTLINE *= *//p' $(FLOW_CONFIG_FILES) | tail -1)
REPORT_MACRO_LEFS = $(foreach macro,$(CHECK_MACROS),$(CHECK_LEF_DIR)/$(macro).lef)

report-pins: report-inputs
	$(PYTHON) flow/report_pins.py --def $(REPORT_DEF) --macro-lef $(REPORT_MACRO_LEFS) --outline $(REPORT_OUTLINE) \
	  --layout "$(REPORT_LAYOUT)" --commit "$(REPORT_COMMIT)" --csv $(REPORT_PINS) \
	  --summary $(REPORT_OUT)/pins_summary.tsv

# Worst paths: setup at SS and hold at FF in each mode
REPORT_MODES ?= func shift

report-paths: report-inputs
	@rm -f $(REPORT_OUT)/paths_*.tsv
	@for mode in $(REPORT_MODES); do for check in setup hold; do \
	  if [ $$check = setup ]; then corner=SS; spef=$(REPORT_SPEF_SS); else corner=FF; spef=$(REPORT_SPEF_FF); fi; \
	  run=$(REPORT_OUT)/paths_$${mode}_$$check; echo "report_paths.tcl, $$mode $$check at $$corner: $$run.log"; \
	  env CHECK_CORNERS=$$corner CHECK_SPEF=$$spef CHECK_SDC=$(SDC_PREFIX)$$mode.sdc REPORT_MODE=$$mode \
	    REPORT_CHECK=$$check REPORT_PATH_COUNT=$(REPORT_PATH_COUNT) REPORT_RESULTS=$$run.tsv \
	    $(REPORT_TOOL) flow/report_paths.tcl > $$run.log 2>&1 \
	    || { tail -5 $$run.log; echo "report_paths.tcl failed, see $$run.log"; exit 1; }; \
	done; done
	$(PYTHON) flow/report_paths.py --count $(REPORT_PATH_COUNT) \
	  $(foreach mode,$(REPORT_MODES),--session $(mode) setup SS $(REPORT_OUT)/paths_$(mode)_setup.tsv \
	  --session $(mode) hold FF $(REPORT_OUT)/paths_$(mode)_hold.tsv) \
	  --layout "$(REPORT_LAYOUT)" --commit "$(REPORT_COMMIT)" --out $(REPORT_PATHS)
	@echo "worst-path tables: $(REPORT_PATHS)"

# scan_en tree at SS under the shift constraints
# Both modes hold scan_en constant, so the session lifts the constant to time the tree at all.
report-scan-en: report-inputs
	@rm -f $(REPORT_OUT)/scan_en.tsv
	$(call report-session,flow/report_scan_en.tcl,SS,scan_en,CHECK_SDC=$(SDC_PREFIX)shift.sdc)
	$(PYTHON) flow/report_scan_en.py --results $(REPORT_OUT)/scan_en.tsv --layout "$(REPORT_LAYOUT)" \
	  --commit "$(REPORT_COMMIT)" --out $(REPORT_SCAN_EN)
	@echo "scan_en table: $(REPORT_SCAN_EN)"

# Setup endpoints of mode func at SS under a slack bound by class, on any stage's DEF: the placed
# layout with parasitics estimated from placement by default, or a routed one with its SPEF
REPORT_CLASSES_DEF ?= $(PLACED_DEF)
REPORT_CLASSES_SPEF ?= placement
REPORT_CLASSES_STAGE ?= placement
REPORT_CLASSES_OUT ?= $(REPORT_OUT)/classes_$(REPORT_CLASSES_STAGE)
REPORT_ENDPOINTS ?= 20000
REPORT_SLACK_MAX ?= 0

report-classes: export CHECK_LEFS := $(CHECK_LEFS)
report-classes: export CHECK_RC_TCL := $(CHECK_PLATFORM)/setRC.tcl
report-classes: export CHECK_MACRO_LIBS := $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)
report-classes: export CHECK_LIBS_SS := $(call check-corner-libs,SS)

report-classes:
	@mkdir -p $(REPORT_OUT)
	env CHECK_CORNERS=SS CHECK_DEF=$(REPORT_CLASSES_DEF) CHECK_SPEF=$(REPORT_CLASSES_SPEF) CHECK_SDC=$(SDC_PREFIX)func.sdc \
	  REPORT_BUSES=$(REPORT_BUSES) REPORT_ENDPOINTS=$(REPORT_ENDPOINTS) REPORT_SLACK_MAX=$(REPORT_SLACK_MAX) REPORT_RESULTS=$(REPORT_CLASSES_OUT).tsv \
	  $(REPORT_TOOL) flow/report_classes.tcl > $(REPORT_CLASSES_OUT).log 2>&1 \
	  || { tail -5 $(REPORT_CLASSES_OUT).log; echo "report_classes.tcl failed, see $(REPORT_CLASSES_OUT).log"; exit 1; }
	$(PYTHON) flow/report_classes.py --results $(REPORT_CLASSES_OUT).tsv --stage "$(REPORT_CLASSES_STAGE)" \
	  --slack-max $(REPORT_SLACK_MAX) --out $(REPORT_CLASSES_OUT).rst

# Where the Vt plan's SLVT cells went, by closure class, on the routed layout
REPORT_VT_CELLS ?= $(FLOW_ABS)/reports/asap7/gwd/base/7_eco_vt.tsv

report-vt: export CHECK_LEFS := $(CHECK_LEFS)
report-vt: export CHECK_DEF := $(REPORT_DEF)
report-vt: export CHECK_RC_TCL := $(CHECK_PLATFORM)/setRC.tcl
report-vt: export CHECK_MACRO_LIBS := $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)
report-vt: export CHECK_LIBS_SS := $(call check-corner-libs,SS)

report-vt: report-inputs
	$(call report-session,flow/report_vt.tcl,SS,vt,CHECK_SDC=$(SDC_PREFIX)func.sdc REPORT_BUSES=$(REPORT_BUSES) \
	  REPORT_VT_CELLS=$(REPORT_VT_CELLS))
	@awk -F '\t' 'NR > 1 && $$1 != "end" { count[$$3]++; total++ } END { for (name in count) \
	  printf "%6d  %5.1f%%  %s\n", count[name], 100 * count[name] / total, name }' $(REPORT_OUT)/vt.tsv | sort -rn

# Bad cases
# Each generator must stop with an error on its bad input and print the message that expected
# gives for it. The layout sessions load a two-flop design without macros or parasitics.
REPORT_CASE = tests/cases/reports_bad
REPORT_BAD_OUT = $(REPORT_OUT)/bad

# $(1) generator, $(2) command
define report-bad-case
	@if $(2) > $(REPORT_BAD_OUT)/$(1).log 2>&1; then \
	  cat $(REPORT_BAD_OUT)/$(1).log; echo "$(1) passed its bad case"; exit 1; fi
	@message="$$(awk -F '\t' '$$1 == "$(1)" { print $$2 }' $(REPORT_CASE)/expected)"; \
	  test -n "$$message" && grep -qF "$$message" $(REPORT_BAD_OUT)/$(1).log \
	  || { cat $(REPORT_BAD_OUT)/$(1).log; echo "$(1) did not stop with: $$message"; exit 1; }
	@echo "$(1) rejects its bad case as expected"
endef

reports-fails: export CHECK_LEFS := $(CHECK_LEFS)
reports-fails: export CHECK_DEF := $(REPORT_CASE)/bad.def
reports-fails: export CHECK_SPEF := placement
reports-fails: export CHECK_SDC := $(REPORT_CASE)/bad.sdc
reports-fails: export CHECK_RC_TCL := $(CHECK_PLATFORM)/setRC.tcl
reports-fails: export CHECK_MACRO_LIBS := $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)
reports-fails: export CHECK_CORNERS := SS
reports-fails: export CHECK_LIBS_SS := $(call check-corner-libs,SS)
reports-fails:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	@rm -rf $(REPORT_BAD_OUT)
	@mkdir -p $(REPORT_BAD_OUT)
	$(call report-bad-case,report_buses.tcl,env REPORT_CHECK=setup REPORT_BUSES=$(REPORT_CASE)/buses.tsv \
	  REPORT_RESULTS=$(REPORT_BAD_OUT)/buses.tsv $(REPORT_TOOL) flow/report_buses.tcl)
	$(call report-bad-case,report_buses.py,$(PYTHON) flow/report_buses.py --buses $(REPORT_CASE)/buses.tsv \
	  --setup $(REPORT_CASE)/truncated.tsv --hold $(REPORT_CASE)/truncated.tsv --layout bad.def --commit bad \
	  --out $(REPORT_BAD_OUT)/busplan.rst)
	$(call report-bad-case,report_paths.tcl,env REPORT_MODE=func REPORT_CHECK=setup REPORT_PATH_COUNT=1 \
	  REPORT_RESULTS=$(REPORT_BAD_OUT)/paths.tsv $(REPORT_TOOL) flow/report_paths.tcl)
	$(call report-bad-case,report_paths.py,$(PYTHON) flow/report_paths.py --count 1 \
	  --session func setup SS $(REPORT_CASE)/paths_bad.tsv --layout bad.def --commit bad --out $(REPORT_BAD_OUT)/paths.rst)
	$(call report-bad-case,report_pins.py,$(PYTHON) flow/report_pins.py --def $(REPORT_CASE)/bad.def \
	  --macro-lef $(REPORT_MACRO_LEFS) --outline $(REPORT_OUTLINE) --layout bad.def --commit bad \
	  --csv $(REPORT_BAD_OUT)/pins.csv --summary $(REPORT_BAD_OUT)/pins_summary.tsv)
	$(call report-bad-case,report_scan_en.tcl,env REPORT_RESULTS=$(REPORT_BAD_OUT)/scan_en.tsv \
	  $(REPORT_TOOL) flow/report_scan_en.tcl)
	$(call report-bad-case,report_scan_en.py,$(PYTHON) flow/report_scan_en.py --results $(REPORT_CASE)/scan_en.tsv \
	  --layout bad.def --commit bad --out $(REPORT_BAD_OUT)/scan_en.rst)

endif
