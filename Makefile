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
#                      routed database (flow/rotate.mk)
# make signoff         from a clean checkout to GDS and the views of both releases, sign-off in full
#                      and the own checks of each, outside CI

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
SIGNOFF_CONFIG := signoff/gwd.toml
PYTHON ?= python3
# Sign-off checks that run side by side
SIGNOFF_JOBS ?= 4

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/handoff.mk
-include checks/checks.mk
-include flow/reports.mk
-include flow/rotate.mk
-include flow/rotate_handoff.mk
-include tools/rotate.mk

.PHONY: test test-rotate test-model test-bench test-units model lock early signoff signoff-layout

# project test command
test: test-model test-bench test-units findings-fails check-floorplan-fails handoff-fails reports-fails \
  test-rotate rotate-plan-fails rotate-bench-fails

test-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test

# release 1.1's bench and mutants on the patched copy
test-rotate: rotate-source
	signoff run signoff/gwd_rotate.toml -j $(SIGNOFF_JOBS) --only design,bench,coverage,mutants --out $(BUILD)/signoff/test-rotate

test-model:
	$(PYTHON) -m pytest -q model

test-units:
	bash tests/run_units.sh

model:
	bash model/check_models.sh

lock:
	signoff lock

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# layout checks of the routed design, for CI
# The constraint checks (sdc, constrained, exceptions) judge the same items in the early run
# on the placed layout in a few minutes, while on the routed layout their timing audit takes
# 26 minutes on one thread; the full run still makes them on the routed layout.
signoff-layout:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only placement,macros,grid,routing \
	  --out $(BUILD)/signoff/layout

# From a clean checkout: synthesis, the flow to GDS, the hand-off views, sign-off in full and
# the own checks
# The own checks run even when sign-off fails, and the target fails if either does.
# Release 1.0 first, then release 1.1's ECO on its database; each configuration runs and each
# layout's own checks run even when an earlier one fails.
signoff:
	$(MAKE) synth equiv final equiv-final handoff
	$(MAKE) rotate-equiv rotate-equiv-final
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/full || status=$$?; \
	  $(MAKE) checks scan-sim xcheck-netlist XCHECK_NETLIST=$(BUILD)/flow/results/asap7/gwd/base/7_eco.v \
	  || status=1; \
	  signoff run signoff/gwd_rotate.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/rotate || status=$$?; \
	  $(MAKE) rotate-checks || status=1; exit $$status
