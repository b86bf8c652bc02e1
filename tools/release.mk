# Releases 1.1 and 1.2: synthesis of each patched RTL (gatesyn) and its proofs (eqcheck)
#
# make R-synth, R-equiv, R-equiv-final, R-equiv-final-fails   for R = rotate or credit

# The ECO's routed netlist is proved against the patched synthesis, netlist to netlist. With make
# R-equiv this proves the routed netlist equal to the patched RTL. Against the RTL directly, with the
# synthesis stages as hints, eqcheck found no relation between the registers after 16 minutes and
# gave no answer: the stages name the new synthesis's gates, and most of the layout keeps release
# 1.0's.
RELEASE_EQUIV_TOOL = $(PYTHON) tools/equiv_final.py

# inputs of one check of release $(1) in $(2): the netlists without physical cells and without
# scan_out
define release-equiv-inputs
	@test -f $($(1)_ODB) || { echo "missing database $($(1)_ODB)"; exit 1; }
	@test -f $($(1)_SYNTH_DIR)/equiv.yaml || { echo "missing synthesis job $($(1)_SYNTH_DIR)/equiv.yaml"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/inputs $(2)/result
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $($(1)_ODB)) $(abspath $(2))/inputs/routed.v > $(2)/inputs/write_netlist.tcl
	$(OPENROAD_EXE) -threads $(EQUIV_FINAL_THREADS) -exit $(2)/inputs/write_netlist.tcl > $(2)/inputs/write_netlist.log 2>&1 \
	  || { tail -5 $(2)/inputs/write_netlist.log; exit 1; }
	$(RELEASE_EQUIV_TOOL) netlist $(2)/inputs/routed.v --synth-job $($(1)_SYNTH_DIR)/equiv.yaml --remove-port scan_out \
	  --out $(2)/inputs/candidate.v > $(2)/inputs/candidate.log
	$(RELEASE_EQUIV_TOOL) netlist $($(1)_SYNTH_NETLIST) --synth-job $($(1)_SYNTH_DIR)/equiv.yaml --remove-port scan_out \
	  --out $(2)/inputs/golden.v > $(2)/inputs/golden.log
	cp $($(1)_SYNTH_DIR)/ref.v.boxes $(2)/inputs/golden.v.boxes
endef

# job of release $(1) for candidate $(3) of folder $(2), paths relative to that folder
define release-equiv-job
	$(RELEASE_EQUIV_TOOL) job --synth-job $($(1)_SYNTH_DIR)/equiv.yaml --findings $($(1)_SYNTH_DIR)/ref.findings \
	  --reference inputs/golden.v --netlist inputs/$(3) --constant scan_en=0 --threads $(EQUIV_FINAL_THREADS) --budget 1800 \
	  --report result/report.json --log result/eqcheck.log --out $(2)/inputs/equiv.yaml
endef

# Rules of release $(1), named by $(2)
define release-tools
$(1)_RTL = $$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$($(1)_DESIGN)"))["files"]))')

.PHONY: $(2)-synth $(2)-equiv $(2)-equiv-final $(2)-equiv-final-fails

$(2)-synth: $($(1)_SYNTH_NETLIST)

$($(1)_SYNTH_DIR)/inputs.sum: $($(1)_DESIGN) tools-force
	@mkdir -p $($(1)_SYNTH_DIR)
	@{ sha256sum $$($(1)_RTL) tools/synth.tcl $(CONSTRAINT_FILES); echo "aim $(SYNTH_AIM)"; gatesyn --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$($(1)_SYNTH_NETLIST): $($(1)_SYNTH_DIR)/inputs.sum
	rm -rf $($(1)_SYNTH_NETLIST) $($(1)_SYNTH_DIR)/stages
	GWD_SYNTH_AIM=$(SYNTH_AIM) GWD_SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $($(1)_SYNTH_DIR) $(SYNTH_SDC) $$($(1)_RTL) > $($(1)_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $($(1)_SYNTH_DIR)/synth.log; rm -f $($(1)_SYNTH_NETLIST); exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $($(1)_SYNTH_DIR)/synth.log
	@cat $($(1)_SYNTH_DIR)/counts.txt

# The patched synthesis against the patched RTL, as make equiv does for release 1.0
$(2)-equiv: $($(1)_SYNTH_NETLIST)
	rm -rf $($(1)_SYNTH_DIR)/equiv
	mkdir -p $($(1)_SYNTH_DIR)/equiv
	sed 's/^threads: .*/threads: $(EQUIV_THREADS)/' $($(1)_SYNTH_DIR)/equiv.yaml > $($(1)_SYNTH_DIR)/equiv/job.yaml
	cd $$(realpath $($(1)_SYNTH_DIR)/..) && eqcheck --config synth/equiv/job.yaml > synth/equiv/eqcheck.out 2>&1; \
	  status=$$$$?; tail -3 synth/equiv/eqcheck.out; exit $$$$status

$(2)-equiv-final:
	$(call release-equiv-inputs,$(1),$($(1)_EQUIV_DIR))
	$(call release-equiv-job,$(1),$($(1)_EQUIV_DIR),candidate.v)
	@cd "$$$$(realpath $($(1)_EQUIV_DIR))" && { eqcheck --config inputs/equiv.yaml > result/eqcheck.out 2>&1; status=$$$$?; \
	  tail -1 result/eqcheck.out; exit $$$$status; }

# Bad case: the ECO's routed netlist with the planted inverter of tools/tools.mk, in the same job
$(2)-equiv-final-fails:
	$(call release-equiv-inputs,$(1),$($(1)_EQUIV_DIR)-bad)
	$$(call equiv-break,$($(1)_EQUIV_DIR)-bad/inputs/candidate.v,$($(1)_EQUIV_DIR)-bad/inputs/bad.v)
	$(call release-equiv-job,$(1),$($(1)_EQUIV_DIR)-bad,bad.v)
	$$(call equiv-bad-run,$($(1)_EQUIV_DIR)-bad,$(2)-equiv-final-fails)
	@echo "equivalence check rejects the ECO's routed netlist with the planted inverter (not equivalent), as expected"
endef
$(eval $(call release-tools,ROTATE,rotate))
$(eval $(call release-tools,CREDIT,credit))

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

# Tests first for release 1.2: the credit run on the RTL of releases 1.1 and 1.2
CREDIT_BENCH_DIR := $(BUILD)/credit/bench
CREDIT_BENCH_TB = $(addprefix $(CREDIT_SRC)/,tb/gwd_tb_pkg.sv tb/gwd_core_model.sv tb/gwd_tiler_model.sv tb/gwd_scoreboard.sv tb/gwd_tb.sv)
CREDIT_BENCH_UNITS := $(notdir $(filter-out rtl/gwd_pkg.sv,$(wildcard rtl/*.sv)))

# sources of the RTL in copy $(1), with the bench of release 1.2
credit-bench-sources = $(1)/rtl/gwd_pkg.sv $(wildcard rtl/macros/*.sv) $(addprefix $(1)/rtl/,$(CREDIT_BENCH_UNITS)) \
  $(SIM_CELLS) $(CREDIT_BENCH_TB)

# $(1) run name, $(2) copy of the sources
define credit-bench-run
	@mkdir -p $(CREDIT_BENCH_DIR)/$(1)
	@printf '%s\n' $(SIM_FLAGS) $(call credit-bench-sources,$(2)) > $(CREDIT_BENCH_DIR)/$(1)/files.f
	@status=0; timeout 300 $(POPPY) sim -f $(CREDIT_BENCH_DIR)/$(1)/files.f --top gwd_tb --seed $(SIM_SEED) +test=credit \
	  --cache $(SIM_DIR)/cache > $(CREDIT_BENCH_DIR)/$(1)/sim.log 2>&1 || status=$$?; echo $$status > $(CREDIT_BENCH_DIR)/$(1)/status
endef

.PHONY: credit-bench-fails

# Tests first: on release 1.1's RTL the core that grants its single credit right after the answer
# gets no batch, and on release 1.2's every probe of the run passes.
credit-bench-fails: rotate-source credit-source
	$(call credit-bench-run,release-1.1,$(ROTATE_SRC))
	$(call credit-bench-run,release-1.2,$(CREDIT_SRC))
	@grep -E '^FIGURE credit_single_core_batches' $(CREDIT_BENCH_DIR)/release-1.1/sim.log | sed 's/^/release 1.1: /'
	@grep -E '^FIGURE credit_single_core_batches' $(CREDIT_BENCH_DIR)/release-1.2/sim.log | sed 's/^/release 1.2: /'
	@test "$$(cat $(CREDIT_BENCH_DIR)/release-1.1/status)" = 1 && grep -q 'BENCH FAIL run credit.*with a single credit took 0 of' \
	  $(CREDIT_BENCH_DIR)/release-1.1/sim.log || { echo "credit-bench-fails: release 1.1 did not fail on the single credit"; exit 1; }
	@test "$$(cat $(CREDIT_BENCH_DIR)/release-1.2/status)" = 0 && grep -q '^BENCH PASS' $(CREDIT_BENCH_DIR)/release-1.2/sim.log \
	  || { echo "credit-bench-fails: release 1.2 did not pass, see $(CREDIT_BENCH_DIR)/release-1.2/sim.log"; exit 1; }
	@echo "the credit run fails on release 1.1's RTL and passes on release 1.2's, as expected"
