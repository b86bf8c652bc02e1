# Phuket-GWD build and checks
#
# make test            the project's test command (CI runs it)
# make model           the Murphi models, outside CI
# make synth           synthesis of gwd
# make place           floorplan and placement
# make early           sign-off's early check on the placed layout
# make signoff         the whole sign-off run, outside CI

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
SIGNOFF_CONFIG := signoff/gwd.toml
PYTHON ?= python3

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk

.PHONY: test test-model test-bench test-units model lock early signoff

# project test command
test: test-model test-bench test-units check-floorplan-fails

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/test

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

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full
