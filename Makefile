# Phuket-GWD build and checks
#
# make test            the project's test command (CI runs it)
# make model           the Murphi models, outside CI
# make synth           synthesis of gwd
# make place           floorplan and placement
# make early           sign-off's early check on the placed layout
# make final           clock tree, routing, GDS and the post-route ECO
# make checks          own layout and timing checks of the final layout
# make reports         bus plan, pin list and worst paths of the routed layout
# make handoff         hand-off views of the routed block: GDS, LEF, Liberty, netlists, SPEF and SDC
# make rotate          release 1.1: the rotating tie-break as a functional ECO on release 1.0's
#                      routed database (flow/release.mk)
# make credit          release 1.2: the credit pulse after the restart answer counted and the tie
#                      flops on the scan chains, an ECO on release 1.1's routed database
# make signoff         from a clean checkout to GDS and the views of the three releases and the speed
#                      grade, sign-off in full and the own checks of each, outside CI
# make GRADE=fast ...  any target of the flow, checks, reports and hand-off on the 1.15 GHz speed
#                      grade (release 2.0), in build/fast

SHELL := /bin/bash
ROOT := $(CURDIR)
PYTHON ?= python3

# Speed grade: base (1.05 GHz, release 1.0's RTL, in build/) or fast (1.15 GHz, release 1.2's
# patched RTL, in build/fast). Each grade has its constraints (a grade file of period and port
# budgets, read by the modes' common constraints) and its layout settings; make GRADE=fast TARGET
# runs any target of the flow, checks, reports and hand-off on the speed grade.
GRADE ?= base
ifeq ($(GRADE),fast)
BUILD := build/fast
SIGNOFF_CONFIG := signoff/gwd_fast.toml
CHECK_LIMITS := signoff/gwd_fast.limits.toml
SDC_PREFIX := constraints/gwd_fast_
GRADE_SDC := constraints/grade_1g15.sdc
FLOW_CONFIG_FILES := flow/config.mk flow/config_fast.mk
GRADE_PLACE_INPUTS = flow/bus_stations.tcl flow/bus_stations.tsv flow/resize_pre_fast.tcl flow/bus_layers.tcl \
  flow/buses.tsv $(GWD_TOOL_HOOK_FILES)
# release 1.2's patched RTL with the grade's period, made by make grade-source (flow/grade.mk)
SYNTH_SOURCE := $(BUILD)/src/
GRADE_PERIOD_NS := 0.869
# Synthesis aims 15 ps under the period, as the 1.05 GHz grade does
SYNTH_AIM := 0.854
# the grade's bus table and scan_en table beside the 1.05 GHz grade's, its pin list in the hand-off
REPORT_BUSPLAN := doc/busplan_fast.rst
REPORT_SCAN_EN := doc/scan_en_fast.rst
REPORT_PINS := $(BUILD)/handoff/pins.csv
else ifeq ($(GRADE),base)
BUILD := build
SIGNOFF_CONFIG := signoff/gwd.toml
CHECK_LIMITS := signoff/gwd.limits.toml
SDC_PREFIX := constraints/gwd_
GRADE_SDC := constraints/grade_1g05.sdc
FLOW_CONFIG_FILES := flow/config.mk
GRADE_PLACE_INPUTS :=
SYNTH_SOURCE :=
GRADE_PERIOD_NS := 0.952
SYNTH_AIM := 0.937
else
$(error GRADE is base or fast, not $(GRADE))
endif
FLOW_CONFIG := $(lastword $(FLOW_CONFIG_FILES))
# the func constraints and every file that they source, which synthesis and layout stages hash
CONSTRAINT_FILES := $(SDC_PREFIX)func.sdc $(GRADE_SDC) constraints/func.sdc constraints/gwd_common.sdc
# Sign-off checks that run side by side
SIGNOFF_JOBS ?= 4

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/handoff.mk
-include checks/checks.mk
-include flow/reports.mk
-include flow/release.mk
-include flow/release_handoff.mk
-include flow/grade.mk
-include tools/release.mk

.PHONY: test test-rotate test-credit test-model test-bench test-units test-checks model lock early signoff signoff-layout \
  base-checks

# project test command
# The sign-off runs of the three releases share no file, so make -j runs them side by side. The
# simulator's checks share a cache and run one after another.
test: test-model test-bench test-rotate test-credit test-checks

.NOTPARALLEL: test-checks
test-checks: test-units findings-fails check-floorplan-fails handoff-fails reports-fails rotate-plan-fails \
  rotate-bench-fails credit-bench-fails

# Release 1.0's bench and mutants compile about a third less than those of the ECO releases, so a test
# command that runs the three side by side can give this run fewer cores.
TEST_BENCH_JOBS ?= $(SIGNOFF_JOBS)

test-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(TEST_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test

# release 1.1's bench and mutants on the patched copy
test-rotate: rotate-source
	signoff run signoff/gwd_rotate.toml -j $(SIGNOFF_JOBS) --only design,bench,coverage,mutants --out $(BUILD)/signoff/test-rotate

# release 1.2's bench and mutants on its patched copy
test-credit: credit-source
	signoff run signoff/gwd_credit.toml -j $(SIGNOFF_JOBS) --only design,bench,coverage,mutants --out $(BUILD)/signoff/test-credit

test-model:
	$(PYTHON) -m pytest -q model

test-units:
	bash tests/run_units.sh

model:
	bash model/check_models.sh

lock:
	signoff lock

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# layout checks of the routed design, for CI
# The constraint checks (sdc, constrained, exceptions) judge the same items in the early run
# on the placed layout in a few minutes, while on the routed layout their timing audit takes
# 26 minutes on one thread; the full run still makes them on the routed layout.
signoff-layout:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only placement,macros,grid,routing \
	  --out $(BUILD)/signoff/layout

# Own checks of release 1.0's routed layout, each judged against signoff/pending
base-checks:
	status=0; \
	$(MAKE) checks || status=1; \
	$(MAKE) floorplan-verdict || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(BUILD)/flow/results/asap7/gwd/base/7_eco.v || status=1; \
	exit $$status

# From a clean checkout: synthesis, the flow to GDS, the ECOs of releases 1.1 and 1.2 on it, the
# speed grade's own layout, the hand-off views, sign-off in full and the own checks of every layout
# A sign-off run of this block holds 10 to 14 GB, and three side by side ran out of memory, so
# release 1.0 and release 1.2 run together, then release 1.1 and the speed grade, each with its log
# in build/signoff. Every own check runs even when sign-off or an earlier check fails, and the
# target fails if any does.
signoff:
	$(MAKE) synth equiv final equiv-final handoff
	$(MAKE) rotate-equiv rotate-equiv-final credit-equiv credit-equiv-final
	$(MAKE) GRADE=fast grade-source synth equiv final equiv-final handoff grade-handoff-compare
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/full \
	  > $(BUILD)/signoff/full.log 2>&1 & base=$$!; \
	signoff run signoff/gwd_credit.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/credit \
	  > $(BUILD)/signoff/credit.log 2>&1 & credit=$$!; \
	$(MAKE) base-checks || status=1; \
	$(MAKE) credit-checks || status=1; \
	for job in $$base $$credit; do wait $$job || status=1; done; \
	signoff run signoff/gwd_rotate.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/rotate \
	  > $(BUILD)/signoff/rotate.log 2>&1 & rotate=$$!; \
	signoff run signoff/gwd_fast.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/fast \
	  > $(BUILD)/signoff/fast.log 2>&1 & fast=$$!; \
	$(MAKE) rotate-checks || status=1; \
	$(MAKE) GRADE=fast grade-checks || status=1; \
	for job in $$rotate $$fast; do wait $$job || status=1; done; \
	for log in full credit rotate fast; do echo "== sign-off $$log"; tail -n 3 $(BUILD)/signoff/$$log.log; done; \
	exit $$status
