# Layout and timing checks of gwd beside sign-off
#
# make checks          clock tree, timing, utilization, SLVT share and IR drop of the final layout
# make checks-fail     each check against its bad case in tests/cases

ifndef CHECKS_MK
CHECKS_MK := 1

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# inputs
CHECK_STAGES ?= $(BUILD)/flow/results/asap7/gwd/base
CHECK_DEF ?= $(CHECK_STAGES)/7_eco.def
CHECK_SPEF ?= $(CHECK_STAGES)/7_eco.spef
CHECK_NETLIST ?= $(CHECK_STAGES)/7_eco.v
CHECK_FLOORPLAN_DEF ?= $(BUILD)/flow/gwd_floorplan.def
CHECK_PLACED_DEF ?= $(BUILD)/flow/gwd_placed.def
CHECK_PENDING ?= signoff/pending
CHECK_OUT ?= $(BUILD)/checks

# CHECK_SPEF = placement times a layout without extracted wires from placement estimates, for a
# look at a placed design only. Its clocks are ideal, so the clock check fails on it.

CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_LEF_DIR = $(CHECK_PLATFORM)/lef
CHECK_MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64
CHECK_LEFS ?= $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_LEF_DIR)/$(macro).lef)

# libraries of a corner: $(1) the kit's corner tag
CHECK_LIB_DIR = $(CHECK_PLATFORM)/lib/NLDM
check-corner-libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))

# limits
# Insertion delay and skew are the specification's (Phuket-GWD specification, Clocking), and the
# utilization target and SLVT share the floorplan's (Phuket-GWD floorplan, Targets). The IR limit
# and the macro power come from the locked limits. The final utilization ceiling is the macros and
# taps plus cells at the placement density (0.60) over every row of the floorplan,
# (19,995 + 191 + 0.60 x 29,742) / 52,864 = 72%, above which the placer has no room left to spread.
CHECK_LIMITS ?= signoff/gwd.limits.toml
CHECK_INSERTION_PS ?= 380
CHECK_SKEW_PS ?= 60
CHECK_SLVT_PCT ?= 32
CHECK_UTIL_TARGET ?= 62
CHECK_UTIL_TOLERANCE ?= 1
CHECK_UTIL_CEILING ?= 72
check-toml = $(shell $(PYTHON) -c 'import tomllib; data = tomllib.load(open("$(CHECK_LIMITS)", "rb")); $(1)')
CHECK_IR_LIMIT_PCT ?= $(call check-toml,print(data["limits"]["ir_drop_pct"]))
CHECK_MACRO_MW ?= $(call check-toml,print(" ".join(f"{k} {v}" for k, v in data["power"]["macro_mw"].items())))

CHECK_THREADS ?= 4
CHECK_TOOL = $(OPENROAD_EXE) -threads $(CHECK_THREADS) -no_init -exit
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f checks/checks.mk
CHECK_VERDICT = $(PYTHON) checks/verdict.py --pending $(CHECK_PENDING)

.PHONY: checks checks-fail check-clock check-timing check-util check-slvt check-ir check-tool \
  check-clock-fails check-timing-fails check-util-fails check-slvt-fails check-ir-fails

check-tool:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }

# Every check runs, and the target fails if any of them failed.
CHECK_NAMES := clock timing util slvt ir

checks:
	@failed=""; for check in $(CHECK_NAMES); do \
	  echo "== check-$$check"; \
	  $(CHECKS_MAKE) check-$$check || failed="$$failed check-$$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "checks: all passed"

# Settings of the sessions that time the layout
check-clock check-timing check-ir: export CHECK_LEFS := $(CHECK_LEFS)
check-clock check-timing check-ir: export CHECK_DEF := $(CHECK_DEF)
check-clock check-timing check-ir: export CHECK_SPEF := $(CHECK_SPEF)
check-clock check-timing check-ir: export CHECK_RC_TCL := $(CHECK_PLATFORM)/setRC.tcl
check-clock check-timing check-ir: export CHECK_MACRO_LIBS := $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)
check-clock check-timing check-ir: export CHECK_LIBS_slow := $(call check-corner-libs,SS)
check-clock check-timing check-ir: export CHECK_LIBS_typical := $(call check-corner-libs,TT)
check-clock check-timing check-ir: export CHECK_LIBS_fast := $(call check-corner-libs,FF)

# Clock tree
CHECK_CLOCK_CORNERS ?= slow typical fast
CHECK_CLOCK_SDC ?= $(SDC_PREFIX)func.sdc

check-clock: export CHECK_CORNERS := $(CHECK_CLOCK_CORNERS)
check-clock: export CHECK_SDC := $(CHECK_CLOCK_SDC)
check-clock: export CHECK_CLOCK := gpu_clk
check-clock: export CHECK_INSERTION_PS := $(CHECK_INSERTION_PS)
check-clock: export CHECK_SKEW_PS := $(CHECK_SKEW_PS)
check-clock: export CHECK_RESULTS := $(CHECK_OUT)/clock/clock.tsv
check-clock: check-tool
	@mkdir -p $(CHECK_OUT)/clock
	@rm -f $(CHECK_OUT)/clock/clock.tsv
	@$(CHECK_TOOL) checks/clock.tcl > $(CHECK_OUT)/clock/clock.log 2>&1 \
	  || { tail -5 $(CHECK_OUT)/clock/clock.log; echo "clock check stopped, see $(CHECK_OUT)/clock/clock.log"; }
	@sed -n '/^gpu_clk at corner/,/^$$/p' $(CHECK_OUT)/clock/clock.log
	@$(CHECK_VERDICT) --check check-clock $(CHECK_OUT)/clock/clock.tsv

# Timing in every mode at every corner
CHECK_TIMING_MODES ?= func=$(SDC_PREFIX)func.sdc shift=$(SDC_PREFIX)shift.sdc
CHECK_TIMING_CORNERS ?= slow typical fast
check-timing-runs = $(foreach mode,$(CHECK_TIMING_MODES),$(foreach corner,$(CHECK_TIMING_CORNERS),\
  $(firstword $(subst =, ,$(mode)))-$(corner)))

check-timing: check-tool
	@mkdir -p $(CHECK_OUT)/timing
	@rm -f $(CHECK_OUT)/timing/*.tsv
	@for entry in $(CHECK_TIMING_MODES); do for corner in $(CHECK_TIMING_CORNERS); do \
	  mode=$${entry%%=*}; run=$(CHECK_OUT)/timing/$$mode-$$corner; \
	  CHECK_MODE=$$mode CHECK_SDC=$${entry#*=} CHECK_CORNERS=$$corner CHECK_RESULTS=$$run.tsv \
	    $(CHECK_TOOL) checks/timing.tcl > $$run.log 2>&1 \
	    || { tail -5 $$run.log; echo "timing of $$mode at $$corner stopped, see $$run.log"; }; \
	done; done
	@$(CHECK_VERDICT) --check check-timing $(foreach run,$(check-timing-runs),$(CHECK_OUT)/timing/$(run).tsv)

# Utilization at floorplan, placement and final
check-util:
	@mkdir -p $(CHECK_OUT)/util
	@rm -f $(CHECK_OUT)/util/util.tsv
	@$(PYTHON) checks/util.py --lef "$(CHECK_LEFS)" --floorplan $(CHECK_FLOORPLAN_DEF) --placed $(CHECK_PLACED_DEF) \
	  --final $(CHECK_DEF) --target $(CHECK_UTIL_TARGET) --tolerance $(CHECK_UTIL_TOLERANCE) \
	  --ceiling $(CHECK_UTIL_CEILING) --results $(CHECK_OUT)/util/util.tsv || echo "utilization check stopped"
	@$(CHECK_VERDICT) --check check-util $(CHECK_OUT)/util/util.tsv

# SLVT share of the final netlist
check-slvt:
	@mkdir -p $(CHECK_OUT)/slvt
	@rm -f $(CHECK_OUT)/slvt/slvt.tsv
	@$(PYTHON) checks/slvt.py --lef "$(CHECK_LEFS)" --netlist $(CHECK_NETLIST) --limit $(CHECK_SLVT_PCT) \
	  --results $(CHECK_OUT)/slvt/slvt.tsv || echo "SLVT check stopped"
	@$(CHECK_VERDICT) --check check-slvt $(CHECK_OUT)/slvt/slvt.tsv

# Static IR drop at the typical corner, fed at the bumps of the sign-off configuration
# No workload activity exists for the final netlist yet, so every net toggles at CHECK_ACTIVITY
# per clock period, 0.2 against the 0.1 of a common default. Each bump feeds its strap over the
# 16 um of its pad, which the source square covers.
CHECK_POWER_CONFIG ?= $(SIGNOFF_CONFIG)
CHECK_SUPPLY_LAYER ?= M9
CHECK_BUMP_SIZE ?= 16
CHECK_ACTIVITY ?= 0.2
CHECK_SUPPLY_V ?= 0.7
CHECK_IR_SDC ?= $(SDC_PREFIX)func.sdc

check-ir: export CHECK_CORNERS := typical
check-ir: export CHECK_SDC := $(CHECK_IR_SDC)
check-ir: export CHECK_ACTIVITY := $(CHECK_ACTIVITY)
check-ir: export CHECK_SUPPLY_V := $(CHECK_SUPPLY_V)
check-ir: export CHECK_GRID_RC_TCL := flow/final_pre.tcl
check-ir: export CHECK_POWER_NET := VDD
check-ir: export CHECK_GROUND_NET := VSS
check-ir: export CHECK_VSRC_VDD := $(CHECK_OUT)/ir/VDD.vsrc
check-ir: export CHECK_VSRC_VSS := $(CHECK_OUT)/ir/VSS.vsrc
check-ir: export CHECK_RESULTS := $(CHECK_OUT)/ir/ir.tsv
check-ir: check-tool
	@mkdir -p $(CHECK_OUT)/ir
	@rm -f $(CHECK_OUT)/ir/ir.tsv $(CHECK_OUT)/ir/*.vsrc $(CHECK_OUT)/ir/*.rpt
	@$(PYTHON) checks/vsrc.py --config $(CHECK_POWER_CONFIG) --layer $(CHECK_SUPPLY_LAYER) --size $(CHECK_BUMP_SIZE) \
	  --net VDD=$(CHECK_SUPPLY_V):$(CHECK_OUT)/ir/VDD.vsrc --net VSS=0:$(CHECK_OUT)/ir/VSS.vsrc \
	  && { CHECK_IR_LIMIT_PCT="$(CHECK_IR_LIMIT_PCT)" CHECK_MACRO_MW="$(CHECK_MACRO_MW)" \
	    $(CHECK_TOOL) checks/ir.tcl > $(CHECK_OUT)/ir/ir.log 2>&1 \
	    || { tail -5 $(CHECK_OUT)/ir/ir.log; echo "IR check stopped, see $(CHECK_OUT)/ir/ir.log"; }; } \
	  || echo "no bump sources, so no IR analysis"
	@grep -E '^power at|Worstcase|Average IR' $(CHECK_OUT)/ir/ir.log || true
	@$(CHECK_VERDICT) --check check-ir $(CHECK_OUT)/ir/ir.tsv

# Bad cases
# Each case holds its own inputs, an empty or short open-item list and the results that it must
# give (expected, a status and an item or key per line). The check must fail and print each of them.
CHECK_CASES = tests/cases
CHECK_BAD_OUT = $(abspath $(CHECK_OUT))/bad

# $(1) check name, $(2) settings of its bad case
define check-bad-case
	@mkdir -p $(CHECK_BAD_OUT)
	@if $(CHECKS_MAKE) check-$(1) CHECK_OUT=$(CHECK_BAD_OUT)/$(1) CHECK_PENDING=$(CHECK_CASES)/$(1)_bad/pending $(2) \
	    > $(CHECK_BAD_OUT)/$(1).log 2>&1; then \
	  cat $(CHECK_BAD_OUT)/$(1).log; echo "check-$(1) passed its bad case"; exit 1; fi
	@while read -r status item; do \
	  awk -v status="$$status" -v item="$$item" '$$1 == status && $$2 == item { found = 1 } END { exit !found }' \
	    $(CHECK_BAD_OUT)/$(1).log \
	    || { cat $(CHECK_BAD_OUT)/$(1).log; echo "check-$(1) did not give $$status $$item"; exit 1; }; \
	done < $(CHECK_CASES)/$(1)_bad/expected
	@echo "check-$(1) fails $(CHECK_CASES)/$(1)_bad as expected"
endef

checks-fail: check-clock-fails check-timing-fails check-util-fails check-slvt-fails check-ir-fails

check-clock-fails:
	$(call check-bad-case,clock,CHECK_DEF=$(CHECK_CASES)/clock_bad/bad.def CHECK_SPEF=$(CHECK_CASES)/clock_bad/bad.spef \
	  CHECK_CLOCK_SDC=$(CHECK_CASES)/clock_bad/bad.sdc CHECK_CLOCK_CORNERS="slow fast")

check-timing-fails:
	$(call check-bad-case,timing,CHECK_DEF=$(CHECK_CASES)/timing_bad/bad.def CHECK_SPEF=$(CHECK_CASES)/timing_bad/bad.spef \
	  CHECK_TIMING_MODES="func=$(CHECK_CASES)/timing_bad/func.sdc shift=$(CHECK_CASES)/timing_bad/shift.sdc")

check-util-fails:
	$(call check-bad-case,util,CHECK_FLOORPLAN_DEF=$(CHECK_CASES)/util_bad/bad.def \
	  CHECK_PLACED_DEF=$(CHECK_CASES)/util_bad/bad.def CHECK_DEF=$(CHECK_CASES)/util_bad/bad.def)

check-slvt-fails:
	$(call check-bad-case,slvt,CHECK_NETLIST=$(CHECK_CASES)/slvt_bad/bad.v)

# The IR case has no macro, so its load buffers take the macro power entry, 2.5 uW each.
check-ir-fails:
	$(call check-bad-case,ir,CHECK_DEF=$(CHECK_CASES)/ir_bad/bad.def CHECK_SPEF=$(CHECK_CASES)/ir_bad/bad.spef \
	  CHECK_POWER_CONFIG=$(CHECK_CASES)/ir_bad/power.toml CHECK_SUPPLY_LAYER=M1 \
	  CHECK_IR_SDC=$(CHECK_CASES)/ir_bad/bad.sdc CHECK_MACRO_MW="BUFx16f_ASAP7_75t_R 0.0025")

endif
