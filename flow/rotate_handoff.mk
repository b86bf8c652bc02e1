# Release 1.1's hand-off views, and their comparison with release 1.0's
#
# make rotate-handoff                 the views of the ECO's layout into build/rotate/handoff
# make rotate-handoff-compare         abstract and pin list against release 1.0's, and every model arc
# make rotate-handoff-compare-fails   the comparison against a copy of the LEF with one pin moved

ROTATE_HANDOFF_DIR := $(BUILD)/rotate/handoff

.PHONY: rotate-handoff rotate-handoff-compare rotate-handoff-compare-fails

# The views are built by make handoff's own rules, once the ECO's layout is up to date. Inside, its
# checksum is marked old, so that the recursion never starts the flow again.
rotate-handoff: $(ROTATE_GDS)
	$(MAKE) --no-print-directory handoff -o $(FLOW_WORK)/rotate.sum HANDOFF_DIR=$(ROTATE_HANDOFF_DIR) \
	  HANDOFF_ODB=$(ROTATE_ODB) HANDOFF_DEF=$(ROTATE_DEF) HANDOFF_GDS=$(ROTATE_GDS) ROTATE_HANDOFF_INNER=1

# make handoff builds both releases' views
ifndef ROTATE_HANDOFF_INNER
handoff: rotate-handoff
endif

# Release 1.0's views as committed, and its layout for the pin list
ROTATE_COMPARE_BASE := views
ROTATE_COMPARE_BASE_DEF := $(ECO_DEF)
ROTATE_COMPARE_OUT := $(ROTATE_HANDOFF_DIR)/compare
ROTATE_COMPARE_TABLE := runs/2026-12-24-rotate-views.inc
ROTATE_COMPARE_LAYOUTS := $(notdir $(ROTATE_COMPARE_BASE_DEF)) against $(notdir $(ROTATE_DEF))

# pin list of one layout, $(1) DEF and $(2) output name
rotate-pins = $(PYTHON) flow/report_pins.py --def $(1) --macro-lef $(REPORT_MACRO_LEFS) --outline $(REPORT_OUTLINE) \
  --layout "$(notdir $(1))" --commit none --csv $(ROTATE_COMPARE_OUT)/$(2).csv \
  --summary $(ROTATE_COMPARE_OUT)/$(2)_summary.tsv > $(ROTATE_COMPARE_OUT)/$(2).log

rotate-handoff-compare:
	@mkdir -p $(ROTATE_COMPARE_OUT)
	$(call rotate-pins,$(ROTATE_COMPARE_BASE_DEF),pins_base)
	$(call rotate-pins,$(ROTATE_DEF),pins_rotate)
	$(PYTHON) flow/compare_views.py --lef $(ROTATE_COMPARE_BASE)/gwd.lef $(ROTATE_HANDOFF_DIR)/gwd.lef \
	  --pins $(ROTATE_COMPARE_OUT)/pins_base.csv $(ROTATE_COMPARE_OUT)/pins_rotate.csv \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner) $(ROTATE_COMPARE_BASE)/gwd_$(corner).lib \
	  $(ROTATE_HANDOFF_DIR)/gwd_$(corner).lib) --layouts "$(ROTATE_COMPARE_LAYOUTS)" --arcs $(ROTATE_COMPARE_OUT)/arcs.tsv \
	  --out $(ROTATE_COMPARE_TABLE)

# Bad cases: release 1.0's abstract against a copy of itself with one signal pin moved by 48 nm,
# and its pin list against a copy with that pin moved. The unchanged copy must pass first.
ROTATE_COMPARE_BAD := $(ROTATE_COMPARE_OUT)/bad
ROTATE_COMPARE_BAD_PIN := tile_data[0]

# $(1) case name, $(2) other abstract, $(3) pin lists or nothing, $(4) the message it must give
define rotate-compare-case
	@if $(PYTHON) flow/compare_views.py --lef $(ROTATE_COMPARE_BASE)/gwd.lef $(2) $(3) --out $(ROTATE_COMPARE_BAD)/$(1).inc \
	    > $(ROTATE_COMPARE_BAD)/$(1).log 2>&1; then \
	  cat $(ROTATE_COMPARE_BAD)/$(1).log; echo "$(1): the bad case passed"; exit 1; fi
	@grep -q "$(4)" $(ROTATE_COMPARE_BAD)/$(1).log \
	  || { cat $(ROTATE_COMPARE_BAD)/$(1).log; echo "$(1): stopped without '$(4)'"; exit 1; }
	@echo "$(1): $$(grep "$(4)" $(ROTATE_COMPARE_BAD)/$(1).log | head -1)"
endef

rotate-handoff-compare-fails:
	@mkdir -p $(ROTATE_COMPARE_BAD)
	@test -f $(ROTATE_COMPARE_OUT)/pins_base.csv || { echo "run make rotate-handoff-compare first"; exit 1; }
	cp $(ROTATE_COMPARE_BASE)/gwd.lef $(ROTATE_COMPARE_BAD)/same.lef
	$(PYTHON) flow/compare_views.py --lef $(ROTATE_COMPARE_BASE)/gwd.lef $(ROTATE_COMPARE_BAD)/same.lef \
	  --pins $(ROTATE_COMPARE_OUT)/pins_base.csv $(ROTATE_COMPARE_OUT)/pins_base.csv --out $(ROTATE_COMPARE_BAD)/same.inc \
	  > $(ROTATE_COMPARE_BAD)/same.log
	$(PYTHON) flow/compare_views.py move-pin --lef $(ROTATE_COMPARE_BASE)/gwd.lef --pin "$(ROTATE_COMPARE_BAD_PIN)" \
	  --step 0.048 --out $(ROTATE_COMPARE_BAD)/moved.lef
	awk -F, -v OFS=, '$$3 == "$(ROTATE_COMPARE_BAD_PIN)" { $$5 = sprintf("%.3f", $$5 + 0.048) } 1' \
	  $(ROTATE_COMPARE_OUT)/pins_base.csv > $(ROTATE_COMPARE_BAD)/moved.csv
	$(call rotate-compare-case,lef,$(ROTATE_COMPARE_BAD)/moved.lef,,pins that differ: 1)
	$(call rotate-compare-case,pins,$(ROTATE_COMPARE_BAD)/same.lef,--pins $(ROTATE_COMPARE_OUT)/pins_base.csv \
	  $(ROTATE_COMPARE_BAD)/moved.csv,the pin lists differ)
	@echo "the view comparison rejects a moved pin as expected"
