# Partition unit bench: schedule check, Verilator for several LANES, four-state simulator run at the package value.
# Run from the repository root: make -C tests/unit/part

ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD      := $(ROOT)/build/part/unit
LANES_LIST ?= 5 8 10 12
SEED       ?= 1

RTL := $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/rtl/part/*.sv)) \
       $(ROOT)/rtl/top/prc_credit_gate.sv
MODELS := $(ROOT)/tb/cells/asap7_cells.v $(ROOT)/tb/models/fakeram_256x128.v
BENCH := $(ROOT)/tests/unit/part/prc_partition_tb.sv

.PHONY: all schedule verilator sim
.SECONDARY:
all: schedule verilator sim

schedule:
	python3 $(ROOT)/tests/unit/part/schedule_check.py

# Other LANES values get a copy of the package in build/, so the RTL keeps one definition.
$(BUILD)/L%/prc_pkg.sv: $(ROOT)/rtl/pkg/prc_pkg.sv
	@mkdir -p $(dir $@)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $< > $@
	grep -q 'localparam int LANES = $*;' $@

$(BUILD)/L%/Vprc_partition_tb: $(BUILD)/L%/prc_pkg.sv $(RTL) $(MODELS) $(BENCH)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module prc_partition_tb --Mdir $(BUILD)/L$*/obj -o ../Vprc_partition_tb \
	  $(BUILD)/L$*/prc_pkg.sv $(RTL) $(MODELS) $(BENCH) > $(BUILD)/L$*/build.log 2>&1

verilator: $(foreach n,$(LANES_LIST),$(BUILD)/L$(n)/Vprc_partition_tb)
	@for n in $(LANES_LIST); do \
	  echo "LANES $$n"; \
	  $(BUILD)/L$$n/Vprc_partition_tb +verilator+seed+$(SEED) > $(BUILD)/L$$n/run.log 2>&1; \
	  status=$$?; grep -E 'vectors checked|passed,|ERROR' $(BUILD)/L$$n/run.log | head -5; \
	  test $$status -eq 0 || exit 1; \
	done

sim:
	@mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && $(call sim_run,prc_partition_tb,$(SEED)) $(ROOT)/rtl/pkg/prc_pkg.sv $(RTL) $(MODELS) $(BENCH) \
	  > run.log 2>&1; \
	  status=$$?; grep -E 'vectors checked|passed,|ERROR|rror' run.log | head -10; exit $$status
