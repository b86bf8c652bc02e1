# Hand-off views of the routed block
#
# The views come from the database of the post-route ECO. HANDOFF_ODB, HANDOFF_DEF and HANDOFF_GDS
# can point at another routed layout of gwd, with HANDOFF_DIR set to a folder of its own.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_ODB ?= $(ECO_ODB)
HANDOFF_DEF ?= $(ECO_DEF)
HANDOFF_GDS ?= $(ECO_GDS)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_MODEL_MODE := func
HANDOFF_CLOCK := gpu_clk

# Libraries, rules and technology as the flow reads them
handoff-flow-value = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
HANDOFF_LIBS_SS = $(call handoff-flow-value,SLOW_LIB_FILES)
HANDOFF_LIBS_FF = $(call handoff-flow-value,FAST_LIB_FILES)
HANDOFF_RC_RULES = $(call handoff-flow-value,RCX_RULES)
HANDOFF_TECH_LEF = $(call handoff-flow-value,TECH_LEF)

# The platform's extraction rules hold one model (index 0), which the flow extracts for both of
# its corners. The flow has no typical corner, so no TT parasitics are written.
HANDOFF_RC_MODEL_SS := 0
HANDOFF_RC_MODEL_FF := 0

HANDOFF_TOOL = $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_LOADER := flow/handoff_load.tcl

# session $(1) with log $(2), environment settings before it
handoff-run = echo "$(notdir $(2:.log=))"; $(1) > $(2) 2>&1 || { tail -20 $(2); echo "stopped, see $(2)"; exit 1; }

HANDOFF_VIEWS = $(HANDOFF_DIR)/gwd.gds $(HANDOFF_DIR)/gwd.lef $(HANDOFF_DIR)/gwd.v $(HANDOFF_DIR)/gwd_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gwd_$(corner).lib $(HANDOFF_DIR)/gwd_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gwd_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-inputs handoff-arcs handoff-fails

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

handoff-inputs:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	@for name in HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_GDS=$(HANDOFF_GDS); do \
	  test -f "$${name#*=}" || { echo "$${name%%=*} is not a file: '$${name#*=}'"; exit 1; }; done

# layout
$(HANDOFF_DIR)/gwd.gds: $(HANDOFF_GDS) | handoff-inputs
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@

# The ECO stage's rule names its GDS, and writes the database and DEF with it, so the GDS
# comes first wherever they are read.
$(HANDOFF_DIR)/gwd.v $(HANDOFF_DIR)/gwd_physical.v $(HANDOFF_WORK)/abstract.lef &: $(HANDOFF_GDS) $(HANDOFF_ODB) \
    flow/handoff_layout.tcl $(HANDOFF_LOADER) | handoff-inputs
	@mkdir -p $(HANDOFF_WORK)
	@$(call handoff-run,HANDOFF_LIBS="$(HANDOFF_LIBS_SS)" HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/gwd.v HANDOFF_NETLIST_PHYSICAL=$(HANDOFF_DIR)/gwd_physical.v \
	  HANDOFF_ABSTRACT=$(HANDOFF_WORK)/abstract.lef $(HANDOFF_TOOL) flow/handoff_layout.tcl,$(HANDOFF_WORK)/layout.log)

# The abstract writer makes pins of the supply terminals alone, so the straps of the supply nets
# are taken from the DEF.
$(HANDOFF_DIR)/gwd.lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_GDS) $(HANDOFF_DEF) flow/handoff_lef.py
	@test -f "$(HANDOFF_TECH_LEF)" || { echo "the flow names no technology LEF"; exit 1; }
	$(PYTHON) flow/handoff_lef.py --abstract $< --def $(HANDOFF_DEF) --tech-lef $(HANDOFF_TECH_LEF) \
	  --layer M9 --out $@ > $(HANDOFF_WORK)/lef.log || { cat $(HANDOFF_WORK)/lef.log; exit 1; }
	@cat $(HANDOFF_WORK)/lef.log

# parasitics
$(HANDOFF_DIR)/gwd_%.spef: $(HANDOFF_GDS) $(HANDOFF_ODB) flow/handoff_extract.tcl $(HANDOFF_LOADER) | handoff-inputs
	@mkdir -p $(HANDOFF_WORK)
	@test -f "$(HANDOFF_RC_RULES)" || { echo "the flow names no extraction rules"; exit 1; }
	@$(call handoff-run,HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_RC_MODEL=$(HANDOFF_RC_MODEL_$*) HANDOFF_SPEF=$@ \
	  $(HANDOFF_TOOL) flow/handoff_extract.tcl,$(HANDOFF_WORK)/extract_$*.log)

# Constraints of one mode and corner, $(1) mode and $(2) corner. The port budgets of the
# constraints count from the mean clock arrival, which is measured on the layout and written
# into the hand-off SDC as a number.
define handoff-constraints
$(HANDOFF_WORK)/arrival_$(1)_$(2).txt: $(HANDOFF_DIR)/gwd_$(2).spef $(SDC_PREFIX)$(1).sdc $(GRADE_SDC) constraints/$(1).sdc constraints/gwd_common.sdc \
    flow/handoff_arrival.tcl $(HANDOFF_LOADER) | handoff-inputs
	@$$(call handoff-run,HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_ODB=$$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/gwd_$(2).spef HANDOFF_SDC=$(SDC_PREFIX)$(1).sdc HANDOFF_CLOCK=$(HANDOFF_CLOCK) \
	  HANDOFF_ARRIVAL=$$@ $$(HANDOFF_TOOL) flow/handoff_arrival.tcl,$(HANDOFF_WORK)/arrival_$(1)_$(2).log)

$(HANDOFF_DIR)/gwd_$(1)_$(2).sdc $(HANDOFF_WORK)/model_$(1)_$(2).sdc &: $(HANDOFF_WORK)/arrival_$(1)_$(2).txt \
    $(SDC_PREFIX)$(1).sdc $(GRADE_SDC) constraints/$(1).sdc constraints/gwd_common.sdc flow/handoff_sdc.py
	$$(PYTHON) flow/handoff_sdc.py --constraints $(SDC_PREFIX)$(1).sdc --arrival $$< --mode $(1) --corner $(2) \
	  --out $(HANDOFF_DIR)/gwd_$(1)_$(2).sdc --model-out $(HANDOFF_WORK)/model_$(1)_$(2).sdc
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff-constraints,$(mode),$(corner)))))

# timing models, one corner a session
$(HANDOFF_DIR)/gwd_%.lib: $(HANDOFF_DIR)/gwd_%.spef $(HANDOFF_WORK)/model_$(HANDOFF_MODEL_MODE)_%.sdc \
    flow/handoff_model.tcl $(HANDOFF_LOADER) | handoff-inputs
	@$(call handoff-run,HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$< \
	  HANDOFF_SDC=$(HANDOFF_WORK)/model_$(HANDOFF_MODEL_MODE)_$*.sdc HANDOFF_CORNER=$* HANDOFF_MODE=$(HANDOFF_MODEL_MODE) \
	  HANDOFF_LIBERTY=$@ $(HANDOFF_TOOL) flow/handoff_model.tcl,$(HANDOFF_WORK)/model_$*.log)

# Port arcs of the models against the routed netlist with its parasitics, worst per bus
HANDOFF_ARCS = $(HANDOFF_DIR)/arcs_table.rst

handoff-arcs: $(HANDOFF_ARCS)

$(HANDOFF_WORK)/arcs_netlist_%.tsv: $(HANDOFF_DIR)/gwd.v $(HANDOFF_DIR)/gwd_%.spef \
    $(HANDOFF_WORK)/model_$(HANDOFF_MODEL_MODE)_%.sdc flow/handoff_arcs.tcl $(HANDOFF_LOADER)
	@$(call handoff-run,HANDOFF_ARCS_DESIGN=netlist HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_NETLIST_IN=$< \
	  HANDOFF_TOP=gwd HANDOFF_SPEF=$(HANDOFF_DIR)/gwd_$*.spef HANDOFF_SDC=$(HANDOFF_WORK)/model_$(HANDOFF_MODEL_MODE)_$*.sdc \
	  HANDOFF_CLOCK=$(HANDOFF_CLOCK) HANDOFF_ARCS=$@ $(HANDOFF_TOOL) flow/handoff_arcs.tcl,$(HANDOFF_WORK)/arcs_netlist_$*.log)

.PRECIOUS: $(HANDOFF_WORK)/model_top_%.v

$(HANDOFF_WORK)/model_top_%.v: $(HANDOFF_DIR)/gwd_%.lib flow/handoff_arcs.py
	$(PYTHON) flow/handoff_arcs.py wrapper --liberty $< --out $@

$(HANDOFF_WORK)/arcs_model_%.tsv: $(HANDOFF_DIR)/gwd_%.lib $(HANDOFF_WORK)/model_top_%.v \
    $(HANDOFF_WORK)/model_$(HANDOFF_MODEL_MODE)_%.sdc flow/handoff_arcs.tcl $(HANDOFF_LOADER)
	@$(call handoff-run,HANDOFF_ARCS_DESIGN=model HANDOFF_LIBS=$< HANDOFF_NETLIST_IN=$(HANDOFF_WORK)/model_top_$*.v \
	  HANDOFF_TOP=gwd_model_top HANDOFF_SDC=$(HANDOFF_WORK)/model_$(HANDOFF_MODEL_MODE)_$*.sdc \
	  HANDOFF_CLOCK=$(HANDOFF_CLOCK) HANDOFF_ARCS=$@ $(HANDOFF_TOOL) flow/handoff_arcs.tcl,$(HANDOFF_WORK)/arcs_model_$*.log)

$(HANDOFF_ARCS): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arcs_netlist_$(corner).tsv \
    $(HANDOFF_WORK)/arcs_model_$(corner).tsv $(HANDOFF_DIR)/gwd_$(corner).lib) flow/handoff_arcs.py
	$(PYTHON) flow/handoff_arcs.py compare --out $@ --limit 5 $(foreach corner,$(HANDOFF_CORNERS),--corner \
	  $(corner):$(HANDOFF_WORK)/arcs_netlist_$(corner).tsv:$(HANDOFF_WORK)/arcs_model_$(corner).tsv:$(HANDOFF_DIR)/gwd_$(corner).lib)

# Bad cases of the hand-off scripts, each of which must stop with its message
HANDOFF_BAD := tests/cases/handoff_bad
HANDOFF_BAD_OUT = $(HANDOFF_DIR)/bad

# $(1) case name, $(2) command, $(3) the message it must give
define handoff-bad-case
	@if $(2) > $(HANDOFF_BAD_OUT)/$(1).log 2>&1; then \
	  cat $(HANDOFF_BAD_OUT)/$(1).log; echo "$(1): the bad case passed"; exit 1; fi
	@grep -q "$(3)" $(HANDOFF_BAD_OUT)/$(1).log \
	  || { cat $(HANDOFF_BAD_OUT)/$(1).log; echo "$(1): stopped without '$(3)'"; exit 1; }
	@echo "$(1): $$(tail -1 $(HANDOFF_BAD_OUT)/$(1).log)"
endef

handoff-fails:
	@mkdir -p $(HANDOFF_BAD_OUT)
	$(call handoff-bad-case,sdc,$(PYTHON) flow/handoff_sdc.py --constraints $(HANDOFF_BAD)/budget.sdc \
	  --arrival $(HANDOFF_BAD)/arrival.txt --mode func --corner SS --out $(HANDOFF_BAD_OUT)/budget.sdc \
	  --model-out $(HANDOFF_BAD_OUT)/model.sdc,is not a number)
	$(call handoff-bad-case,lef,$(PYTHON) flow/handoff_lef.py --abstract $(HANDOFF_BAD)/abstract.lef \
	  --def $(HANDOFF_BAD)/no_strap.def --tech-lef $(HANDOFF_TECH_LEF) --out $(HANDOFF_BAD_OUT)/gwd.lef,has no M9 shape)
	$(call handoff-bad-case,arcs,$(PYTHON) flow/handoff_arcs.py compare --corner \
	  SS:$(HANDOFF_BAD)/arcs_netlist.tsv:$(HANDOFF_BAD)/arcs_model.tsv:views/gwd_SS.lib --out $(HANDOFF_BAD_OUT)/arcs.rst,only in the netlist)
	@echo "the hand-off scripts reject the cases in $(HANDOFF_BAD) as expected"
