# Unit benches in Poppy: make unit, or one of unit-return, unit-inject, unit-wrap

POPPY ?= poppy
SIM_DIR ?= $(BUILD)/sim
SIM_SEED ?= 1
SIM_THREADS ?= 1
SIM_BUILD_THREADS ?= 2
SIM_FLAGS := --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS)
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

UNIT_COMMON_FILES := rtl/gwd_pkg.sv \
  $(wildcard rtl/macros/*.sv) \
  rtl/gwd_clock_gate.sv \
  rtl/gwd_sram_256x32.sv \
  rtl/gwd_sram_256x34.sv \
  rtl/gwd_sram_256x64.sv \
  rtl/gwd_regfile_128x64.sv \
  $(SIM_CELLS)

UNIT_RETURN_FILES := $(UNIT_COMMON_FILES) \
  rtl/gwd_bank.sv \
  rtl/gwd_return.sv \
  tb/gwd_return_tb.sv

UNIT_INJECT_FILES := $(UNIT_COMMON_FILES) \
  rtl/gwd_return.sv \
  rtl/gwd_bank.sv \
  rtl/gwd_primq.sv \
  rtl/gwd_inject.sv \
  tb/gwd_tb_pkg.sv \
  tb/gwd_inject_tb.sv

# the whole GWD under the top bench's models, with the serial shortened
UNIT_WRAP_FILES := rtl/gwd_pkg.sv \
  $(wildcard rtl/macros/*.sv) \
  $(filter-out rtl/gwd_pkg.sv,$(wildcard rtl/*.sv)) \
  $(SIM_CELLS) \
  tb/gwd_tb_pkg.sv \
  tb/gwd_core_model.sv \
  tb/gwd_tiler_model.sv \
  tb/gwd_scoreboard.sv \
  tb/gwd_tb.sv \
  tb/gwd_wrap_tb.sv

# A bench passes when the simulator exits 0 and the log has its pass line (UNIT PASS, or
# BENCH PASS from the top bench that the wrap bench runs).
define run_unit
	@mkdir -p $(SIM_DIR)/$(1)
	@printf '%s\n' $(SIM_FLAGS) $(3) > $(SIM_DIR)/$(1)/files.f
	@status=0; \
	timeout 60 $(POPPY) sim -f $(SIM_DIR)/$(1)/files.f --top $(2) --seed $(SIM_SEED) $(4) \
	  --cache $(SIM_DIR)/cache > $(SIM_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^unit |^UNIT |^sweep |^BENCH ' $(SIM_DIR)/$(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -qE '^(UNIT|BENCH) PASS' $(SIM_DIR)/$(1)/sim.log; then \
	  echo "$(1): failed (exit $$status), see $(SIM_DIR)/$(1)/sim.log"; exit 1; fi
endef

.PHONY: unit unit-return unit-inject unit-wrap

unit: unit-return unit-inject unit-wrap

unit-return:
	$(call run_unit,return,gwd_return_tb,$(UNIT_RETURN_FILES))

unit-inject:
	$(call run_unit,inject,gwd_inject_tb,$(UNIT_INJECT_FILES))

unit-wrap:
	$(call run_unit,wrap,gwd_wrap_tb,$(UNIT_WRAP_FILES),+test=wrap +period_ns=0.952)

# The top bench's findings test on the RTL, and on copies in which the fix of one
# design review finding is undone. Every copy must fail.
FINDINGS_FILES := $(filter-out tb/gwd_wrap_tb.sv,$(UNIT_WRAP_FILES))
FINDINGS_SIM := $(POPPY) sim $(SIM_FLAGS) -f {files} --top {top} --seed $(SIM_SEED) {plusargs} \
  --cache $(abspath $(SIM_DIR)/cache)

.PHONY: findings-fails

findings-fails:
	$(PYTHON) tests/findings/break_findings.py --out $(BUILD)/findings --sim '$(FINDINGS_SIM)' \
	  --top gwd_tb --plusargs +test=findings --timeout 600 \
	  --patches $(wildcard tests/findings/*_undone.patch) --sources $(FINDINGS_FILES)

# Scan shift through every chain, and the four-state reset check on RTL and netlists
# make scan-sim, scan-sim-fails, xcheck-rtl, xcheck-netlist, xcheck-fails

SIM_RESULTS := $(BUILD)/flow/results/asap7/gwd/base
SCAN_NETLIST ?= $(SIM_RESULTS)/7_eco.v
XCHECK_NETLIST ?= $(BUILD)/synth/gwd.v
SIM_CHECK_THREADS ?= 2
SIM_CHECK_BUILD_THREADS ?= 4
SIM_CHECK_FLAGS := --timescale 1ns/1ps --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_BUILD_THREADS) -nospecify
SIM_CHECK_TIMEOUT ?= 900
SIM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_GATE_CELLS := $(SIM_DIR)/cells/asap7_cells.v
SIM_MACROS := $(wildcard rtl/macros/*.sv)
SCAN_DIR := $(SIM_DIR)/scan
XCHECK_DIR := $(SIM_DIR)/xcheck

XCHECK_RTL_FILES := rtl/gwd_pkg.sv $(SIM_MACROS) $(filter-out rtl/gwd_pkg.sv,$(wildcard rtl/*.sv)) $(SIM_CELLS)

# A check passes when the simulator exits 0 and the log has its pass line.
# $(1) run folder, $(2) top, $(3) sources and option files, $(4) pass line
define run_check
	@mkdir -p $(1)
	@printf '%s\n' $(SIM_CHECK_FLAGS) $(3) > $(1)/files.f
	@status=0; \
	timeout $(SIM_CHECK_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top $(2) --seed $(SIM_SEED) \
	  --cache $(SIM_DIR)/cache > $(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^(SCAN|XCHECK) ' $(1)/sim.log | grep -v ' after edge '; \
	if [ $$status -ne 0 ] || ! grep -q '^$(4)$$' $(1)/sim.log; then \
	  grep -m 10 -E '^ERROR' $(1)/sim.log; \
	  echo "$(notdir $(1)): failed (exit $$status), see $(1)/sim.log"; exit 1; fi
endef

# A bad case passes when its run fails with the expected message.
# $(1) run folder, $(2) top, $(3) sources and option files, $(4) expected line pattern
define run_check_fails
	@mkdir -p $(1)
	@printf '%s\n' $(SIM_CHECK_FLAGS) $(3) > $(1)/files.f
	@status=0; \
	timeout $(SIM_CHECK_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top $(2) --seed $(SIM_SEED) \
	  --cache $(SIM_DIR)/cache > $(1)/sim.log 2>&1 || status=$$?; \
	grep -m 5 -E '$(4)' $(1)/sim.log; \
	if [ $$status -ne 1 ] || ! grep -qE '$(4)' $(1)/sim.log; then \
	  echo "$(notdir $(1)): the bad case did not fail as expected (exit $$status), see $(1)/sim.log"; exit 1; fi
endef

.PHONY: scan-sim scan-sim-fails xcheck-rtl xcheck-netlist xcheck-fails

$(SIM_GATE_CELLS): tests/scan/cell_models.py
	$(PYTHON) tests/scan/cell_models.py --kit $(SIM_KIT_CELLS) --out $@

# netlist of a layout database, for a check before the routed netlist exists
# (make scan-sim SCAN_NETLIST=$(SIM_DIR)/netlists/3_place.v)
$(SIM_DIR)/netlists/%.v: $(SIM_RESULTS)/%.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(@D)/$*.tcl
	$(OPENROAD_EXE) -threads 2 -exit $(@D)/$*.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; rm -f $@; exit 1; }

# The netlists are never prerequisites, so a check never starts synthesis or
# the layout. Only a netlist written here from a database is made on demand.
SIM_NETLIST_RULES = $(filter $(SIM_DIR)/netlists/%,$(1))
sim-netlist-exists = @test -f $(1) || { echo "missing netlist $(1)"; exit 1; }

# scan shift
scan-sim: $(call SIM_NETLIST_RULES,$(SCAN_NETLIST)) $(SIM_GATE_CELLS)
	$(call sim-netlist-exists,$(SCAN_NETLIST))
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST) --report $(SCAN_DIR)/chains.txt --plusargs $(SCAN_DIR)/chains.f
	$(call run_check,$(SCAN_DIR),gwd_scan_tb,$(SIM_GATE_CELLS) $(SIM_MACROS) $(SCAN_NETLIST) tests/scan/gwd_scan_tb.sv -f $(SCAN_DIR)/chains.f,SCAN PASS)

# Chain 5 of a copy skips one flop. The trace must find the fork, and the
# shift must see the chain one flop short against the real netlist's table.
scan-sim-fails: $(call SIM_NETLIST_RULES,$(SCAN_NETLIST)) $(SIM_GATE_CELLS)
	$(call sim-netlist-exists,$(SCAN_NETLIST))
	@mkdir -p $(SCAN_DIR)-bad
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST) --report $(SCAN_DIR)-bad/chains.txt --plusargs $(SCAN_DIR)-bad/chains.f
	$(PYTHON) tests/scan/break_chain.py $(SCAN_NETLIST) --chain 5 --out $(SCAN_DIR)-bad/broken.v
	@if $(PYTHON) tests/scan/scan_chains.py $(SCAN_DIR)-bad/broken.v --report $(SCAN_DIR)-bad/broken_chains.txt \
	    --plusargs $(SCAN_DIR)-bad/broken_chains.f > $(SCAN_DIR)-bad/trace.log 2>&1; then \
	  echo "scan trace passed a broken chain"; exit 1; fi
	@grep -m 1 '^ERROR chain 5: ' $(SCAN_DIR)-bad/trace.log || { echo "scan trace failed for another reason"; tail -5 $(SCAN_DIR)-bad/trace.log; exit 1; }
	$(call run_check_fails,$(SCAN_DIR)-bad,gwd_scan_tb,$(SIM_GATE_CELLS) $(SIM_MACROS) $(SCAN_DIR)-bad/broken.v tests/scan/gwd_scan_tb.sv -f $(SCAN_DIR)-bad/chains.f,SCAN chain 5: the first one came out after)
	@if grep -E '^ERROR.*SCAN chain' $(SCAN_DIR)-bad/sim.log | grep -vq 'SCAN chain 5'; then \
	  echo "the broken netlist failed on another chain too"; exit 1; fi
	@echo "scan check rejects a netlist with chain 5 broken, as expected"

# four-state reset check
xcheck-rtl:
	$(call run_check,$(XCHECK_DIR)-rtl,gwd_xcheck_tb,$(XCHECK_RTL_FILES) tests/xcheck/gwd_xcheck_tb.sv,XCHECK PASS)

xcheck-netlist: $(call SIM_NETLIST_RULES,$(XCHECK_NETLIST)) $(SIM_GATE_CELLS)
	$(call sim-netlist-exists,$(XCHECK_NETLIST))
	$(call run_check,$(XCHECK_DIR)-netlist,gwd_xcheck_tb,$(SIM_GATE_CELLS) $(SIM_MACROS) $(XCHECK_NETLIST) tests/xcheck/gwd_xcheck_tb.sv,XCHECK PASS)

# The dispatcher's link_up loses its reset in a copy of the RTL
xcheck-fails:
	$(PYTHON) tests/xcheck/drop_reset.py --rtl rtl --out $(XCHECK_DIR)-bad/rtl --file gwd_dispatch.sv --register link_up
	$(call run_check_fails,$(XCHECK_DIR)-bad,gwd_xcheck_tb,$(patsubst rtl/%,$(XCHECK_DIR)-bad/rtl/%,$(XCHECK_RTL_FILES)) tests/xcheck/gwd_xcheck_tb.sv,XCHECK after edge [0-9]+: (disp|ret)[0-7]_(valid|credit) is x)
	@echo "reset check rejects the RTL without the reset of link_up, as expected"
