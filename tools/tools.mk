# Synthesis (gatesyn), equivalence (eqcheck) and the layout tool (laypnr)

OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE

# Commands of the layout tool that the flow's scripts call through a procedure (net layer ranges)
GWD_TOOL_HOOK_FILES := tools/hooks/layout.tcl
export GWD_TOOL_HOOKS := $(abspath $(GWD_TOOL_HOOK_FILES))

# threads of synthesis and of its proof
SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 4

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/gwd.v
# The grade's RTL: the frozen files, or for the speed grade their patched copy in SYNTH_SOURCE
SYNTH_RTL := $(addprefix $(SYNTH_SOURCE),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SYNTH_SDC := $(SDC_PREFIX)func.sdc
SYNTH_INPUTS := $(SYNTH_RTL) tools/synth.tcl $(CONSTRAINT_FILES)

.PHONY: synth equiv tools-force

synth: $(SYNTH_NETLIST)

# The checksum file changes only when an input or the synthesis version changes, so a fresh
# checkout or a touched file with the same content does not synthesize again.
$(SYNTH_DIR)/inputs.sum: tools-force $(if $(SYNTH_SOURCE),$(SYNTH_SOURCE)design.json)
	@mkdir -p $(SYNTH_DIR)
	@for f in $(SYNTH_INPUTS); do test -f $$f || { echo "missing input $$f"; exit 1; }; done
	@tmp=$$(mktemp $@.new.XXXXXX); \
	{ sha256sum $(SYNTH_INPUTS); echo "aim $(SYNTH_AIM)"; gatesyn --version; } > $$tmp; \
	if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	rm -rf $(SYNTH_NETLIST) $(SYNTH_DIR)/stages
	GWD_SYNTH_AIM=$(SYNTH_AIM) GWD_SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_NETLIST); exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the
# real folder above build/synth, on the job that synthesis wrote with its thread count.
equiv: $(SYNTH_NETLIST)
	rm -rf $(SYNTH_DIR)/equiv
	mkdir -p $(SYNTH_DIR)/equiv
	sed 's/^threads: .*/threads: $(EQUIV_THREADS)/' $(SYNTH_DIR)/equiv.yaml > $(SYNTH_DIR)/equiv/job.yaml
	cd $(realpath $(SYNTH_DIR)/..) && eqcheck --config $(notdir $(SYNTH_DIR))/equiv/job.yaml \
	  > $(notdir $(SYNTH_DIR))/equiv/eqcheck.out 2>&1; status=$$?; \
	  tail -3 $(notdir $(SYNTH_DIR))/equiv/eqcheck.out; exit $$status

# Routed netlist against the RTL: make equiv-final, and the bad case make equiv-final-fails.
# The netlist is written from the final database, so an ECO database can be checked the same way
# (make equiv-final EQUIV_FINAL_ODB=..). The reference is written from EQUIV_FINAL_RTL, which must
# be the RTL that the synthesis in EQUIV_FINAL_SYNTH read.
EQUIV_FINAL_ODB ?= $(BUILD)/flow/results/asap7/gwd/base/7_eco.odb
EQUIV_FINAL_SYNTH ?= $(SYNTH_DIR)
EQUIV_FINAL_RTL ?= $(SYNTH_RTL)
EQUIV_FINAL_DIR := $(BUILD)/equiv_final
EQUIV_FINAL_SCRIPT := $(PYTHON) tools/equiv_final.py
EQUIV_FINAL_THREADS := 4

.PHONY: equiv-final equiv-final-fails

# Inputs of one check in $(1)/inputs: the netlist without fillers, taps and decaps, the reference and
# hints. scan_out comes off both sides, because the chains drive it in the netlist and the RTL ties
# it low. Without the synthesis stages as hints the routed netlist ended with no answer after 15
# minutes, and with them it passed in about a minute.
define equiv-final-inputs
	@test -f $(EQUIV_FINAL_ODB) || { echo "missing database $(EQUIV_FINAL_ODB)"; exit 1; }
	@test -f $(EQUIV_FINAL_SYNTH)/equiv.yaml || { echo "missing synthesis job $(EQUIV_FINAL_SYNTH)/equiv.yaml"; exit 1; }
	@test -d $(EQUIV_FINAL_SYNTH)/stages || { echo "missing synthesis stages $(EQUIV_FINAL_SYNTH)/stages"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/inputs $(1)/result
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(EQUIV_FINAL_ODB)) $(abspath $(1))/inputs/gwd_routed.v > $(1)/inputs/write_netlist.tcl
	$(OPENROAD_EXE) -threads $(EQUIV_FINAL_THREADS) -exit $(1)/inputs/write_netlist.tcl > $(1)/inputs/write_netlist.log 2>&1 \
	  || { tail -5 $(1)/inputs/write_netlist.log; exit 1; }
	$(EQUIV_FINAL_SCRIPT) netlist $(1)/inputs/gwd_routed.v --synth-job $(EQUIV_FINAL_SYNTH)/equiv.yaml \
	  --remove-port scan_out --out $(1)/inputs/gwd_final.v > $(1)/inputs/netlist.log || { cat $(1)/inputs/netlist.log; exit 1; }
	@tail -1 $(1)/inputs/netlist.log
	gatesyn ref --top gwd $$($(EQUIV_FINAL_SCRIPT) libraries --synth-job $(EQUIV_FINAL_SYNTH)/equiv.yaml) \
	  --remove-port scan_out --threads $(EQUIV_FINAL_THREADS) -o $(1)/inputs/ref.v --findings $(1)/inputs/ref.findings \
	  $(EQUIV_FINAL_RTL) > $(1)/inputs/ref.log 2>&1 || { tail -5 $(1)/inputs/ref.log; exit 1; }
	cp -r $(EQUIV_FINAL_SYNTH)/stages $(1)/inputs/stages
endef

# job for netlist $(2) of folder $(1), paths relative to that folder
define equiv-final-job
	$(EQUIV_FINAL_SCRIPT) job --synth-job $(EQUIV_FINAL_SYNTH)/equiv.yaml --findings $(1)/inputs/ref.findings \
	  --reference inputs/ref.v --netlist inputs/$(2) --constant scan_en=0 --hints inputs/stages \
	  --threads $(EQUIV_FINAL_THREADS) --budget 1800 --report result/report.json --log result/eqcheck.log \
	  --out $(1)/inputs/equiv.yaml
endef

# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# run folder with the inputs one folder below.
equiv-final:
	$(call equiv-final-inputs,$(EQUIV_FINAL_DIR))
	$(call equiv-final-job,$(EQUIV_FINAL_DIR),gwd_final.v)
	@cd "$$(realpath $(EQUIV_FINAL_DIR))" && { eqcheck --config inputs/equiv.yaml > result/eqcheck.out 2>&1; status=$$?; \
	  tail -1 result/eqcheck.out; exit $$status; }

# Bad cases of the routed proofs
# The copy gets an inverter before the data pin of the register behind EQUIV_BAD_PORT. The port then
# differs from the first cycles after reset whatever the inputs, so the good run's job settles it
# within a few frames. An XOR2 turned XNOR2 in a counter's cone, the bad case before, reached a port
# only hundreds of frames on, and ended with no answer (exit 2) for the injector's primitive count
# and, on a loaded machine, for the dispatcher's outstanding count.
EQUIV_BAD_PORT := disp0_valid
EQUIV_BAD_INVERTER := INVx1_ASAP7_75t_R

# copy $(2) of netlist $(1) with the planted inverter
equiv-break = $(PYTHON) tools/equiv_break.py $(1) --port $(EQUIV_BAD_PORT) --inverter $(EQUIV_BAD_INVERTER) --out $(2)

# eqcheck on the bad case in folder $(1), for target $(2). Only exit 1 (not equivalent) counts,
# because no answer (2) or a refused input shows nothing of what the check finds.
define equiv-bad-run
	@cd "$$(realpath $(1))" && { eqcheck --config inputs/equiv.yaml > result/eqcheck.out 2>&1; status=$$?; \
	  grep -m 1 'Found difference' result/eqcheck.out; tail -1 result/eqcheck.out; \
	  if [ $$status -ne 1 ]; then echo "$(2): the changed netlist gave exit $$status, not 1 (not equivalent)"; exit 1; fi; }
endef

equiv-final-fails:
	$(call equiv-final-inputs,$(EQUIV_FINAL_DIR)-bad)
	$(call equiv-break,$(EQUIV_FINAL_DIR)-bad/inputs/gwd_final.v,$(EQUIV_FINAL_DIR)-bad/inputs/gwd_bad.v)
	$(call equiv-final-job,$(EQUIV_FINAL_DIR)-bad,gwd_bad.v)
	$(call equiv-bad-run,$(EQUIV_FINAL_DIR)-bad,equiv-final-fails)
	@echo "equivalence check rejects the routed netlist with the planted inverter (not equivalent), as expected"
