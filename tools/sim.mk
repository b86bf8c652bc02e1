# Unit benches in Poppy: make unit, or one of unit-return, unit-inject, unit-wrap

POPPY ?= poppy
SIM_DIR := build/sim
SIM_SEED ?= 1
SIM_FLAGS := --timescale 1ns/1ps --threads 1 --build-threads 2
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
