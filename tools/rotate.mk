# Release 1.1 (rotating tie-break): synthesis of the patched RTL (gatesyn) and its proofs (eqcheck)

ROTATE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROTATE_DESIGN)"))["files"]))')

.PHONY: rotate-synth rotate-equiv rotate-equiv-final rotate-equiv-final-fails

rotate-synth: $(ROTATE_SYNTH_NETLIST)

$(ROTATE_SYNTH_DIR)/inputs.sum: $(ROTATE_DESIGN) tools-force
	@mkdir -p $(ROTATE_SYNTH_DIR)
	@{ sha256sum $(ROTATE_RTL) tools/synth.tcl $(SYNTH_SDC) constraints/gwd_common.sdc; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ROTATE_SYNTH_NETLIST): $(ROTATE_SYNTH_DIR)/inputs.sum
	rm -rf $(ROTATE_SYNTH_NETLIST) $(ROTATE_SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(ROTATE_SYNTH_DIR) $(SYNTH_SDC) $(ROTATE_RTL) > $(ROTATE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ROTATE_SYNTH_DIR)/synth.log; rm -f $(ROTATE_SYNTH_NETLIST); exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(ROTATE_SYNTH_DIR)/synth.log
	@cat $(ROTATE_SYNTH_DIR)/counts.txt

# The patched synthesis against the patched RTL, as make equiv does for release 1.0
rotate-equiv: $(ROTATE_SYNTH_NETLIST)
	rm -rf $(ROTATE_SYNTH_DIR)/equiv
	mkdir -p $(ROTATE_SYNTH_DIR)/equiv
	cd $(realpath $(ROTATE_SYNTH_DIR)/..) && eqcheck --config synth/equiv.yaml > synth/equiv/eqcheck.out 2>&1; \
	  status=$$?; tail -3 synth/equiv/eqcheck.out; exit $$status

# The ECO's routed netlist against the patched synthesis, netlist to netlist. With make rotate-equiv
# this proves the routed netlist equal to the patched RTL. Against the RTL directly, with the
# synthesis stages as hints, eqcheck found no relation between the registers after 16 minutes and
# gave no answer: the stages name the new synthesis's gates, and most of the layout keeps release
# 1.0's.
ROTATE_EQUIV_DIR := $(BUILD)/rotate/equiv_final
ROTATE_EQUIV_TOOL = $(PYTHON) tools/equiv_final.py

# inputs of one check in $(1): the netlists without physical cells and without scan_out
define rotate-equiv-inputs
	@test -f $(ROTATE_ODB) || { echo "missing database $(ROTATE_ODB)"; exit 1; }
	@test -f $(ROTATE_SYNTH_DIR)/equiv.yaml || { echo "missing synthesis job $(ROTATE_SYNTH_DIR)/equiv.yaml"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/inputs $(1)/result
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(ROTATE_ODB)) $(abspath $(1))/inputs/routed.v > $(1)/inputs/write_netlist.tcl
	$(OPENROAD_EXE) -threads 4 -exit $(1)/inputs/write_netlist.tcl > $(1)/inputs/write_netlist.log 2>&1 \
	  || { tail -5 $(1)/inputs/write_netlist.log; exit 1; }
	$(ROTATE_EQUIV_TOOL) netlist $(1)/inputs/routed.v --synth-job $(ROTATE_SYNTH_DIR)/equiv.yaml --remove-port scan_out \
	  --out $(1)/inputs/candidate.v > $(1)/inputs/candidate.log
	$(ROTATE_EQUIV_TOOL) netlist $(ROTATE_SYNTH_NETLIST) --synth-job $(ROTATE_SYNTH_DIR)/equiv.yaml --remove-port scan_out \
	  --out $(1)/inputs/golden.v > $(1)/inputs/golden.log
	cp $(ROTATE_SYNTH_DIR)/ref.v.boxes $(1)/inputs/golden.v.boxes
endef

# job for candidate $(2) of folder $(1), paths relative to that folder
define rotate-equiv-job
	$(ROTATE_EQUIV_TOOL) job --synth-job $(ROTATE_SYNTH_DIR)/equiv.yaml --findings $(ROTATE_SYNTH_DIR)/ref.findings \
	  --reference inputs/golden.v --netlist inputs/$(2) --constant scan_en=0 --threads 4 --budget 1800 \
	  --report result/report.json --log result/eqcheck.log --out $(1)/inputs/equiv.yaml
endef

rotate-equiv-final:
	$(call rotate-equiv-inputs,$(ROTATE_EQUIV_DIR))
	$(call rotate-equiv-job,$(ROTATE_EQUIV_DIR),candidate.v)
	@cd "$$(realpath $(ROTATE_EQUIV_DIR))" && { eqcheck --config inputs/equiv.yaml > result/eqcheck.out 2>&1; status=$$?; \
	  tail -1 result/eqcheck.out; exit $$status; }

# The first XOR2 of the copied cones, in a copy of the routed netlist, becomes an XNOR2; only exit 1
# (not equivalent) counts. A gate of the released part gave no answer (exit 2): its difference
# showed only under a pairing of registers that the names did not give.
rotate-equiv-final-fails:
	$(call rotate-equiv-inputs,$(ROTATE_EQUIV_DIR)-bad)
	$(PYTHON) tools/equiv_break.py $(ROTATE_EQUIV_DIR)-bad/inputs/candidate.v --out $(ROTATE_EQUIV_DIR)-bad/inputs/bad.v \
	  --instance $$(grep -m 1 -oE '^ *XOR2x[0-9]+_ASAP7_75t_[A-Z]+ +eco_[0-9]+' $(ROTATE_EQUIV_DIR)-bad/inputs/candidate.v | awk '{print $$2}')
	$(call rotate-equiv-job,$(ROTATE_EQUIV_DIR)-bad,bad.v)
	@cd "$$(realpath $(ROTATE_EQUIV_DIR)-bad)" && { eqcheck --config inputs/equiv.yaml > result/eqcheck.out 2>&1; status=$$?; \
	  tail -1 result/eqcheck.out; \
	  if [ $$status -ne 1 ]; then echo "rotate-equiv-final-fails: the changed netlist gave exit $$status, not 1"; exit 1; fi; }
	@echo "equivalence check rejects the ECO's routed netlist with one gate changed, as expected"

# Tests first: the patched bench's rotate run against release 1.0's RTL must fail on the tie rule,
# and against the patched RTL it must pass (its files as the unit-wrap bench lists them).
ROTATE_BENCH_DIR := $(ROTATE_DIR)/bench
ROTATE_BENCH_TB := $(addprefix $(ROTATE_SRC)/,tb/gwd_tb_pkg.sv tb/gwd_core_model.sv tb/gwd_tiler_model.sv tb/gwd_scoreboard.sv tb/gwd_tb.sv)
ROTATE_BENCH_RTL_10 := rtl/gwd_pkg.sv $(wildcard rtl/macros/*.sv) $(filter-out rtl/gwd_pkg.sv,$(wildcard rtl/*.sv)) $(SIM_CELLS)
ROTATE_BENCH_RTL_11 = $(patsubst rtl/%,$(ROTATE_SRC)/rtl/%,$(filter-out $(SIM_CELLS) rtl/macros/%,$(ROTATE_BENCH_RTL_10))) \
  $(wildcard rtl/macros/*.sv) $(SIM_CELLS)

# $(1) run name, $(2) sources
define rotate-bench-run
	@mkdir -p $(ROTATE_BENCH_DIR)/$(1)
	@printf '%s\n' $(SIM_FLAGS) $(2) > $(ROTATE_BENCH_DIR)/$(1)/files.f
	@status=0; timeout 300 $(POPPY) sim -f $(ROTATE_BENCH_DIR)/$(1)/files.f --top gwd_tb --seed $(SIM_SEED) +test=rotate \
	  --cache $(SIM_DIR)/cache > $(ROTATE_BENCH_DIR)/$(1)/sim.log 2>&1 || status=$$?; echo $$status > $(ROTATE_BENCH_DIR)/$(1)/status
endef

.PHONY: rotate-bench-fails

rotate-bench-fails: rotate-source
	$(call rotate-bench-run,release-1.0,$(ROTATE_BENCH_RTL_10) $(ROTATE_BENCH_TB))
	$(call rotate-bench-run,release-1.1,$(ROTATE_BENCH_RTL_11) $(ROTATE_BENCH_TB))
	@grep -E '^rotate share' $(ROTATE_BENCH_DIR)/release-1.0/sim.log | sed 's/^/release 1.0: /'
	@grep -E '^rotate share' $(ROTATE_BENCH_DIR)/release-1.1/sim.log | sed 's/^/release 1.1: /'
	@test "$$(cat $(ROTATE_BENCH_DIR)/release-1.0/status)" = 1 && grep -q 'BENCH FAIL run rotate.*ties at light load' \
	  $(ROTATE_BENCH_DIR)/release-1.0/sim.log || { echo "rotate-bench-fails: release 1.0 did not fail on the tie rule"; exit 1; }
	@test "$$(cat $(ROTATE_BENCH_DIR)/release-1.1/status)" = 0 && grep -q '^BENCH PASS' $(ROTATE_BENCH_DIR)/release-1.1/sim.log \
	  || { echo "rotate-bench-fails: release 1.1 did not pass, see $(ROTATE_BENCH_DIR)/release-1.1/sim.log"; exit 1; }
	@echo "the rotate run fails on release 1.0's RTL and passes on release 1.1's, as expected"
