# Phuket-GWD build and checks
#
# make test            the project's test command (CI runs it)
# make model           the Murphi models, outside CI
# make grade-source    the RTL with the dispatcher patches applied, which synthesis reads
# make synth           synthesis of gwd
# make place           floorplan and placement
# make early           sign-off's early check on the placed layout
# make final           clock tree, routing, GDS and the post-route ECO
# make checks          own layout and timing checks of the final layout
# make reports         bus plan, pin list and worst paths of the routed layout
# make handoff         hand-off views of the routed block: GDS, LEF, Liberty, netlists, SPEF and SDC
# make signoff         from a clean checkout to GDS and the views of both speed grades, sign-off in
#                      full and the own checks of each, outside CI
# make GRADE=fast ...  any target of the flow, checks, reports and hand-off on the 1.15 GHz speed
#                      grade, in build/fast

SHELL := /bin/bash
ROOT := $(CURDIR)
PYTHON ?= python3

# Speed grade: base (1.05 GHz, release 1.3, in build/) or fast (1.15 GHz, release 2.1, in
# build/fast). Both synthesize the RTL with the dispatcher patches of releases 1.1 and 1.2 applied
# (make grade-source, flow/grade.mk). Each grade has its constraints (a grade file of period and port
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
SYNTH_SOURCE := $(BUILD)/src/
GRADE_PERIOD_NS := 0.952
SYNTH_AIM := 0.937
REPORT_PINS := $(BUILD)/handoff/pins.csv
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
-include flow/grade.mk

.PHONY: test test-model test-bench test-units test-checks model lock early signoff signoff-layout

# project test command
# The sign-off run and the simulator's checks share no file, so make -j runs them side by side. The
# simulator's checks share a cache and run one after another.
test: test-model test-bench test-checks

.NOTPARALLEL: test-checks
test-checks: test-units findings-fails check-floorplan-fails handoff-fails reports-fails

# Both grades have the same RTL and bench, so the bench and mutants run once, on the 1.05 GHz grade's
# copy.
TEST_BENCH_JOBS ?= $(SIGNOFF_JOBS)

test-bench: grade-source
	signoff run $(SIGNOFF_CONFIG) -j $(TEST_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test

test-model:
	$(PYTHON) -m pytest -q model tests/scan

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

# From a clean checkout: for each grade, synthesis, the flow to GDS with the post-route ECO, both
# proofs and the hand-off views, then sign-off in full and the own checks of both layouts. The two
# grades' flows run side by side, and so do their sign-off runs (10 to 17 GB each), each with its
# log in build/signoff. Every own check runs even when sign-off or an earlier check fails, and the
# target fails if any does.
GRADE_CHAIN := grade-source synth equiv final equiv-final handoff grade-handoff-compare

signoff:
	mkdir -p $(BUILD)
	status=0; \
	$(MAKE) $(GRADE_CHAIN) > $(BUILD)/flow-base.log 2>&1 & base=$$!; \
	$(MAKE) GRADE=fast $(GRADE_CHAIN) > $(BUILD)/flow-fast.log 2>&1 & fast=$$!; \
	for job in $$base $$fast; do wait $$job || status=1; done; \
	tail -n 5 $(BUILD)/flow-base.log $(BUILD)/flow-fast.log; \
	test $$status -eq 0
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/full \
	  > $(BUILD)/signoff/full.log 2>&1 & base=$$!; \
	signoff run signoff/gwd_fast.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/fast \
	  > $(BUILD)/signoff/fast.log 2>&1 & fast=$$!; \
	$(MAKE) grade-checks || status=1; \
	$(MAKE) GRADE=fast grade-checks || status=1; \
	for job in $$base $$fast; do wait $$job || status=1; done; \
	for log in full fast; do echo "== sign-off $$log"; tail -n 3 $(BUILD)/signoff/$$log.log; done; \
	exit $$status
