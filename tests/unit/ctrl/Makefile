# Unit benches of the top's control units, in Verilator and in the four-state simulator
ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/top_control/unit
SEED ?= 1

COMMON := $(ROOT)/rtl/pkg/prc_pkg.sv $(ROOT)/rtl/common/prc_sync.sv $(ROOT)/rtl/common/prc_reset_sync.sv \
  $(ROOT)/rtl/common/prc_clock_gate.sv $(ROOT)/tb/cells/asap7_cells.v

async_fifo_FILES := $(ROOT)/rtl/top/prc_async_fifo.sv
feedback_FILES := $(ROOT)/rtl/top/prc_fb_frontend.sv $(ROOT)/rtl/top/prc_async_fifo.sv $(ROOT)/rtl/top/prc_fb_parser.sv
power_seq_FILES := $(ROOT)/rtl/top/prc_power_seq.sv
tap_FILES := $(ROOT)/rtl/top/prc_tap.sv $(ROOT)/rtl/top/prc_status_snapshot.sv $(ROOT)/rtl/top/prc_mbist_ctrl.sv \
  $(ROOT)/rtl/part/prc_march.sv $(ROOT)/rtl/common/prc_sram_256x256.sv $(ROOT)/tb/models/fakeram7_256x256.v

BENCHES := async_fifo feedback power_seq tap

.PHONY: all verilator sim $(addprefix verilator-,$(BENCHES)) $(addprefix sim-,$(BENCHES))
all: verilator sim
verilator: $(addprefix verilator-,$(BENCHES))
sim: $(addprefix sim-,$(BENCHES))

$(addprefix verilator-,$(BENCHES)): verilator-%:
	@mkdir -p $(BUILD)/$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_$* -Mdir $(BUILD)/$* \
	  -o tb_$* $(COMMON) $($*_FILES) tb_$*.sv > $(BUILD)/$*/build.log 2>&1
	$(BUILD)/$*/tb_$* +verilator+seed+$(SEED) > $(BUILD)/$*/verilator.log 2>&1; status=$$?; \
	  grep -E "ERROR|BENCH|rate|written" $(BUILD)/$*/verilator.log | tail -5; test $$status -eq 0 && grep -q "^BENCH PASS" $(BUILD)/$*/verilator.log

$(addprefix sim-,$(BENCHES)): sim-%:
	@mkdir -p $(BUILD)/$*
	cd $(BUILD)/$* && $(call sim_run,tb_$*,$(SEED)) $(COMMON) $($*_FILES) $(CURDIR)/tb_$*.sv > sim.log 2>&1; \
	  status=$$?; grep -E 'ERROR|BENCH|rate|written' sim.log | tail -5; test $$status -eq 0 && grep -q '^BENCH PASS' sim.log
