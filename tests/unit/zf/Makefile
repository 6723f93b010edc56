# Unit bench of the ZF engine, CSI store and bank control, on every vector set, in Verilator and in the four-state
# simulator
ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/zf/unit
CASES := $(ROOT)/tests/cases
SETS := 0 1 2 3 4
SEED ?= 1

.PHONY: all verilator sim $(addprefix verilator-,$(SETS)) $(addprefix sim-,$(SETS))
all: verilator sim
verilator: $(addprefix verilator-,$(SETS))
sim: $(addprefix sim-,$(SETS))

$(BUILD)/tb_zf: files.f tb_zf.sv $(shell sed 's|^|$(ROOT)/|' files.f)
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_zf \
	  -f tests/unit/zf/files.f -Mdir $(BUILD)/obj -o $@ > $(BUILD)/build.log 2>&1

$(addprefix verilator-,$(SETS)): verilator-%: $(BUILD)/tb_zf
	$(BUILD)/tb_zf +verilator+seed+$(SEED) +csi=$(CASES)/csi_set$*.hex +coef=$(CASES)/coef_set$*.hex \
	  +cfg=$(CASES)/cfg_set$*.hex > $(BUILD)/verilator_set$*.log 2>&1; status=$$?; \
	  grep -E "Error|FIGURE|BENCH" $(BUILD)/verilator_set$*.log | tail -12; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(BUILD)/verilator_set$*.log

$(addprefix sim-,$(SETS)): sim-%:
	@mkdir -p $(BUILD)/sim
	cd $(ROOT) && $(call sim_run_list,tb_zf,$(SEED),tests/unit/zf/files.f,$(BUILD)/sim) \
	  +csi=$(CASES)/csi_set$*.hex +coef=$(CASES)/coef_set$*.hex +cfg=$(CASES)/cfg_set$*.hex \
	  > $(BUILD)/sim_set$*.log 2>&1; status=$$?; \
	  grep -E "Error|error|BENCH" $(BUILD)/sim_set$*.log | tail -5; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(BUILD)/sim_set$*.log
