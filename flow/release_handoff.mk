# Hand-off views of releases 1.1 and 1.2, and their comparison with the releases before them
#
# make R-handoff                 the views of the ECO's layout into build/R/handoff
# make R-handoff-compare         abstract and pin list against release 1.0's, and every model arc
#                                against the release before
# make rotate-handoff-compare-fails   the comparison against a copy of the LEF with one pin moved

# Pins are held to release 1.0's layout and abstract, arcs to the release that the ECO started from
ROTATE_COMPARE_ARCS := views
ROTATE_COMPARE_ARCS_DEF := $(ECO_DEF)
ROTATE_COMPARE_TABLE := runs/2026-12-24-rotate-views.inc
CREDIT_COMPARE_ARCS := views/rotate
CREDIT_COMPARE_ARCS_DEF = $(ROTATE_DEF)
CREDIT_COMPARE_TABLE := runs/2026-12-25-credit-views.inc
RELEASE_COMPARE_BASE := views
RELEASE_COMPARE_BASE_DEF := $(ECO_DEF)

# pin list of one layout, $(1) DEF and $(2) output file without extension
release-pins = $(PYTHON) flow/report_pins.py --def $(1) --macro-lef $(REPORT_MACRO_LEFS) --outline $(REPORT_OUTLINE) \
  --layout "$(notdir $(1))" --commit none --csv $(2).csv --summary $(2)_summary.tsv > $(2).log

# Rules of release $(1), named by $(2)
# The views are built by make handoff's own rules, once the ECO's layout is up to date. Inside, its
# checksum is marked old, so that the recursion never starts the flow again.
define release-handoff
$(1)_HANDOFF_DIR := $($(1)_DIR)/handoff
$(1)_COMPARE_OUT := $($(1)_DIR)/handoff/compare

.PHONY: $(2)-handoff $(2)-handoff-compare

$(2)-handoff: $($(1)_GDS)
	$$(MAKE) --no-print-directory handoff -o $(FLOW_WORK)/$(2).sum HANDOFF_DIR=$$($(1)_HANDOFF_DIR) \
	  HANDOFF_ODB=$($(1)_ODB) HANDOFF_DEF=$($(1)_DEF) HANDOFF_GDS=$($(1)_GDS) RELEASE_HANDOFF_INNER=1

$(2)-handoff-compare:
	@mkdir -p $$($(1)_COMPARE_OUT)
	$(call release-pins,$(RELEASE_COMPARE_BASE_DEF),$$($(1)_COMPARE_OUT)/pins_base)
	$(call release-pins,$($(1)_DEF),$$($(1)_COMPARE_OUT)/pins_$(2))
	$(PYTHON) flow/compare_views.py --lef $(RELEASE_COMPARE_BASE)/gwd.lef $$($(1)_HANDOFF_DIR)/gwd.lef \
	  --pins $$($(1)_COMPARE_OUT)/pins_base.csv $$($(1)_COMPARE_OUT)/pins_$(2).csv \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner) $($(1)_COMPARE_ARCS)/gwd_$(corner).lib \
	  $$($(1)_HANDOFF_DIR)/gwd_$(corner).lib) --layouts "$(notdir $(RELEASE_COMPARE_BASE_DEF)) against $(notdir $($(1)_DEF))" \
	  $(if $(filter-out $(RELEASE_COMPARE_BASE_DEF),$($(1)_COMPARE_ARCS_DEF)),--arc-layouts \
	  "$(notdir $($(1)_COMPARE_ARCS_DEF)) against $(notdir $($(1)_DEF))" --target "make $(2)-handoff-compare") \
	  --arcs $$($(1)_COMPARE_OUT)/arcs.tsv --out $($(1)_COMPARE_TABLE)
endef
$(eval $(call release-handoff,ROTATE,rotate))
$(eval $(call release-handoff,CREDIT,credit))

# make handoff builds every release's views; the speed grade has its own layout and no ECO release
ifndef RELEASE_HANDOFF_INNER
ifeq ($(GRADE),base)
handoff: rotate-handoff credit-handoff
endif
endif

# Bad cases: release 1.0's abstract against a copy of itself with one signal pin moved by 48 nm,
# and its pin list against a copy with that pin moved. The unchanged copy must pass first.
ROTATE_COMPARE_BAD := $(ROTATE_COMPARE_OUT)/bad
ROTATE_COMPARE_BAD_PIN := tile_data[0]

# $(1) case name, $(2) other abstract, $(3) pin lists or nothing, $(4) the message it must give
define rotate-compare-case
	@if $(PYTHON) flow/compare_views.py --lef $(RELEASE_COMPARE_BASE)/gwd.lef $(2) $(3) --out $(ROTATE_COMPARE_BAD)/$(1).inc \
	    > $(ROTATE_COMPARE_BAD)/$(1).log 2>&1; then \
	  cat $(ROTATE_COMPARE_BAD)/$(1).log; echo "$(1): the bad case passed"; exit 1; fi
	@grep -q "$(4)" $(ROTATE_COMPARE_BAD)/$(1).log \
	  || { cat $(ROTATE_COMPARE_BAD)/$(1).log; echo "$(1): stopped without '$(4)'"; exit 1; }
	@echo "$(1): $$(grep "$(4)" $(ROTATE_COMPARE_BAD)/$(1).log | head -1)"
endef

.PHONY: rotate-handoff-compare-fails

rotate-handoff-compare-fails:
	@mkdir -p $(ROTATE_COMPARE_BAD)
	@test -f $(ROTATE_COMPARE_OUT)/pins_base.csv || { echo "run make rotate-handoff-compare first"; exit 1; }
	cp $(RELEASE_COMPARE_BASE)/gwd.lef $(ROTATE_COMPARE_BAD)/same.lef
	$(PYTHON) flow/compare_views.py --lef $(RELEASE_COMPARE_BASE)/gwd.lef $(ROTATE_COMPARE_BAD)/same.lef \
	  --pins $(ROTATE_COMPARE_OUT)/pins_base.csv $(ROTATE_COMPARE_OUT)/pins_base.csv --out $(ROTATE_COMPARE_BAD)/same.inc \
	  > $(ROTATE_COMPARE_BAD)/same.log
	$(PYTHON) flow/compare_views.py move-pin --lef $(RELEASE_COMPARE_BASE)/gwd.lef --pin "$(ROTATE_COMPARE_BAD_PIN)" \
	  --step 0.048 --out $(ROTATE_COMPARE_BAD)/moved.lef
	awk -F, -v OFS=, '$$3 == "$(ROTATE_COMPARE_BAD_PIN)" { $$5 = sprintf("%.3f", $$5 + 0.048) } 1' \
	  $(ROTATE_COMPARE_OUT)/pins_base.csv > $(ROTATE_COMPARE_BAD)/moved.csv
	$(call rotate-compare-case,lef,$(ROTATE_COMPARE_BAD)/moved.lef,,pins that differ: 1)
	$(call rotate-compare-case,pins,$(ROTATE_COMPARE_BAD)/same.lef,--pins $(ROTATE_COMPARE_OUT)/pins_base.csv \
	  $(ROTATE_COMPARE_BAD)/moved.csv,the pin lists differ)
	@echo "the view comparison rejects a moved pin as expected"
