# Synthesis (gatesyn), equivalence (eqcheck) and the layout tool (laypnr)

OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/gwd.v
SYNTH_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/gwd_func.sdc
SYNTH_INPUTS := $(SYNTH_RTL) tools/synth.tcl $(SYNTH_SDC) constraints/gwd_common.sdc

.PHONY: synth equiv tools-force

synth: $(SYNTH_NETLIST)

# The checksum file changes only when an input or the synthesis version changes, so a fresh
# checkout or a touched file with the same content does not synthesize again.
$(SYNTH_DIR)/inputs.sum: tools-force
	@mkdir -p $(SYNTH_DIR)
	@for f in $(SYNTH_INPUTS); do test -f $$f || { echo "missing input $$f"; exit 1; }; done
	@{ sha256sum $(SYNTH_INPUTS); gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	rm -rf $(SYNTH_NETLIST) $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_NETLIST); exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the
# real folder above build/synth, on the job that synthesis wrote.
equiv: $(SYNTH_NETLIST)
	rm -rf $(SYNTH_DIR)/equiv
	mkdir -p $(SYNTH_DIR)/equiv
	cd $(realpath $(SYNTH_DIR)/..) && eqcheck --config $(notdir $(SYNTH_DIR))/equiv.yaml \
	  > $(notdir $(SYNTH_DIR))/equiv/eqcheck.out 2>&1; status=$$?; \
	  tail -3 $(notdir $(SYNTH_DIR))/equiv/eqcheck.out; exit $$status
