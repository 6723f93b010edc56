# Smoke test of the assembled top level, in Verilator and in the four-state simulator
ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/top_datapath/smoke
SEED ?= 1

FILES := $(ROOT)/rtl/pkg/prc_pkg.sv $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ROOT)/rtl/part/*.sv)) $(sort $(wildcard $(ROOT)/rtl/top/*.sv)) \
  $(ROOT)/tb/cells/asap7_cells.v $(sort $(wildcard $(ROOT)/tb/models/*.v)) $(CURDIR)/tb_top_smoke.sv

.PHONY: all lint verilator sim
all: lint verilator sim

# The whole top, warnings as errors, with the kit cell models and the package's spare constants left out
lint:
	@mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "*tb/cells/*"\nlint_off -rule UNUSEDPARAM -file "*rtl/pkg/*"\n' \
	  > $(BUILD)/lint.vlt
	verilator --lint-only -Wall $(BUILD)/lint.vlt $(filter-out %/tb_top_smoke.sv,$(FILES)) --top-module halimede_prc

verilator:
	@mkdir -p $(BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps --top-module tb_top_smoke \
	  -Mdir $(BUILD)/verilator -o tb_top_smoke $(FILES) > $(BUILD)/verilator/build.log 2>&1
	$(BUILD)/verilator/tb_top_smoke +verilator+seed+$(SEED) > $(BUILD)/verilator/run.log 2>&1; status=$$?; \
	  grep -E "ERROR|SMOKE" $(BUILD)/verilator/run.log | tail -5; \
	  test $$status -eq 0 && grep -q "^SMOKE PASS" $(BUILD)/verilator/run.log

sim:
	@mkdir -p $(BUILD)/sim
	cd $(BUILD)/sim && $(call sim_run_ts,tb_top_smoke,$(SEED)) $(FILES) > run.log 2>&1; \
	  status=$$?; grep -E "ERROR|SMOKE" run.log | tail -5; test $$status -eq 0 && grep -q "^SMOKE PASS" run.log
