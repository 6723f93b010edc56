# Project checks that the sign-off command does not make: floorplan and scan, isolation clamps, the four-state
# isolation simulation and the mute runs of the testbench

CHECKS := build/checks
PYTHON ?= python3
ASAP7_LEF = $(PLATFORM_DIR)/lef
ASAP7_LIB = $(PLATFORM_DIR)/lib/NLDM
CELL_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: checks check-floorplan check-floorplan-part check-floorplan-top check-floorplan-fail
.PHONY: check-clamps check-clamps-fail iso-sim iso-sim-fail check-floorplan-top-fail
checks: check-floorplan check-clamps iso-sim

# Floorplan and scan
# Each level is checked on its latest layout: the routed DEF once there is one, else the placed one.
PART_CHECK_DEF ?= $(lastword $(wildcard build/prc_partition/place.def build/prc_partition/clock.def \
  build/prc_partition/route.def build/prc_partition/final.def))
TOP_CHECK_DEF ?= $(lastword $(wildcard build/halimede_prc/place.def build/halimede_prc/clock.def \
  build/halimede_prc/route.def build/halimede_prc/final.def))
TOP_CHECK_PARTITION_LEF ?= build/prc_partition/views/prc_partition.lef

check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-part:
	@test -n "$(PART_CHECK_DEF)" || { echo "no placed or routed DEF of prc_partition"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --level prc_partition --def $(PART_CHECK_DEF) \
	  --lef $(CELL_LEFS) $(ASAP7_LEF)/fakeram_256x128.lef

check-floorplan-top:
	@test -n "$(TOP_CHECK_DEF)" || { echo "no placed or routed DEF of halimede_prc"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --level halimede_prc --def $(TOP_CHECK_DEF) \
	  --lef $(CELL_LEFS) $(ASAP7_LEF)/fakeram7_256x256.lef $(TOP_CHECK_PARTITION_LEF)

# The check must fail on each case in tests/checks, and on exactly the checks that the case names.
FLOORPLAN_CASES := $(wildcard tests/checks/partition_*.sed)

check-floorplan-fail:
	@test -n "$(PART_CHECK_DEF)" || { echo "no placed or routed DEF of prc_partition"; exit 1; }
	@mkdir -p $(CHECKS)/cases
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -E -f $$case $(PART_CHECK_DEF) > $(CHECKS)/cases/$$name.def; \
	  if cmp -s $(PART_CHECK_DEF) $(CHECKS)/cases/$$name.def; then echo "$$name: the case changed nothing"; exit 1; fi; \
	  $(PYTHON) scripts/check_floorplan.py --level prc_partition --def $(CHECKS)/cases/$$name.def \
	    --lef $(CELL_LEFS) $(ASAP7_LEF)/fakeram_256x128.lef > $(CHECKS)/cases/$$name.log 2>&1 \
	    && { echo "$$name: passed, but must fail"; exit 1; }; \
	  grep -q "^FLOORPLAN CHECK FAIL" $(CHECKS)/cases/$$name.log || { echo "$$name: no verdict"; exit 1; }; \
	  expected=$$(sed -n 's/^# expect: //p' $$case | sort); \
	  failed=$$(grep -E " FAIL$$" $(CHECKS)/cases/$$name.log | cut -c1-33 | sed 's/ *$$//' | sort); \
	  if [ "$$expected" != "$$failed" ]; then echo "$$name: failed on [$$failed], expected [$$expected]"; exit 1; fi; \
	  echo "$$name: fails as expected on $$(echo $$failed | tr '\n' ' ')"; \
	done

# The top's chain rules must fail on a top DEF whose chain 0 misses its partition.
TOP_FLOORPLAN_CASES := $(wildcard tests/checks/floorplan_top_*.sed)

check-floorplan-top-fail:
	@test -n "$(TOP_CHECK_DEF)" || { echo "no placed or routed DEF of halimede_prc"; exit 1; }
	@mkdir -p $(CHECKS)/cases
	@for case in $(TOP_FLOORPLAN_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -E -f $$case $(TOP_CHECK_DEF) > $(CHECKS)/cases/$$name.def; \
	  if cmp -s $(TOP_CHECK_DEF) $(CHECKS)/cases/$$name.def; then echo "$$name: the case changed nothing"; exit 1; fi; \
	  $(PYTHON) scripts/check_floorplan.py --level halimede_prc --def $(CHECKS)/cases/$$name.def \
	    --lef $(CELL_LEFS) $(ASAP7_LEF)/fakeram7_256x256.lef $(TOP_CHECK_PARTITION_LEF) \
	    > $(CHECKS)/cases/$$name.log 2>&1 && { echo "$$name: passed, but must fail"; exit 1; }; \
	  grep -q "^FLOORPLAN CHECK FAIL" $(CHECKS)/cases/$$name.log || { echo "$$name: no verdict"; exit 1; }; \
	  expected=$$(sed -n 's/^# expect: //p' $$case | sort); \
	  failed=$$(grep -E " FAIL$$" $(CHECKS)/cases/$$name.log | cut -c1-33 | sed 's/ *$$//' | sort); \
	  if [ "$$expected" != "$$failed" ]; then echo "$$name: failed on [$$failed], expected [$$expected]"; exit 1; fi; \
	  echo "$$name: fails as expected on $$(echo $$failed | tr '\n' ' ')"; \
	done

# Spare cells in the design figures
# The figures read the copies of make design-figures (scripts/levels.mk), with the partition's final DEF edited
# in two ways. Without one whole group, some cells lie farther than 25 um from a kind, and only spare kinds of
# the partition may miss. With a spare's output on a design net, only the partition's output rule may fail.
SPARE_CASES = $(LEVELS)/cases/spares
SPARE_CASE_GROUP ?= spare_g016
SPARE_CASE_DEF = $(LEVELS_PART)/final.def

.PHONY: design-figures-spares-fail

design-figures-spares-fail: levels-top levels-part
	@mkdir -p $(SPARE_CASES)
	awk -v tag=$(SPARE_CASE_GROUP)_ 'NR == FNR { if ($$1 == "NETS") nets = 1; if ($$1 == "-" && index($$2, tag) == 1) \
	  dropped[nets + 0]++; next } $$1 == "COMPONENTS" { $$2 -= dropped[0] } $$1 == "NETS" { $$2 -= dropped[1] } \
	  $$1 == "-" { skip = index($$2, tag) == 1 } skip { skip = $$NF !~ /;$$/; next } { print }' \
	  $(SPARE_CASE_DEF) $(SPARE_CASE_DEF) > $(SPARE_CASES)/no_group.def
	awk -v pin="( $(SPARE_CASE_GROUP)_inv_0 Y )" '$$1 == "NETS" { nets = 1 } \
	  nets && !done && $$1 == "-" && index($$2, "spare_") != 1 { $$2 = $$2 " " pin; done = 1 } { print }' \
	  $(SPARE_CASE_DEF) > $(SPARE_CASES)/output_on_net.def
	@for name in no_group output_on_net; do \
	  if cmp -s $(SPARE_CASE_DEF) $(SPARE_CASES)/$$name.def; then echo "$$name: the case changed nothing"; exit 1; fi; \
	  $(PYTHON) scripts/design_figures.py --top-def $(LEVELS_TOP)/top.def --top-final-def $(FIGURES_TOP_FINAL_DEF) \
	    --part-def $(SPARE_CASES)/$$name.def --top-netlist $(LEVELS_TOP)/top.v --part-netlist $(LEVELS_PART)/final.v \
	    --lef $(FIGURES_LEFS) > $(SPARE_CASES)/$$name.log 2>&1 && { echo "$$name: passed, but must fail"; exit 1; }; \
	  grep -q "^DESIGN FIGURES FAIL" $(SPARE_CASES)/$$name.log || { echo "$$name: no verdict"; exit 1; }; \
	  failed=$$(grep -E " (FAIL|missed)$$" $(SPARE_CASES)/$$name.log | cut -c1-30 | sed 's/ *$$//' | sort); \
	  missed=$$(grep -E " missed$$" $(SPARE_CASES)/$$name.log | cut -c1-30 | sed 's/ *$$//' | sort); \
	  if [ $$name = no_group ]; then \
	    test -n "$$missed" && [ "$$failed" = "$$missed" ] \
	      && ! echo "$$failed" | grep -qvE '^spares [a-z0-9]+, partition$$' \
	      || { echo "$$name: failed on [$$(echo $$failed)], expected spare kinds of the partition"; exit 1; }; \
	  else \
	    [ "$$failed" = "spare outputs, partition" ] && [ "$$missed" = "$$failed" ] \
	      || { echo "$$name: failed on [$$(echo $$failed)], expected [spare outputs, partition]"; exit 1; }; \
	  fi; \
	  echo "$$name: fails as expected on $$(echo "$$failed" | paste -sd ';' | sed 's/;/; /g')"; \
	  rm -f $(SPARE_CASES)/$$name.def; \
	done

# Isolation clamps in the top's gate netlist
TOP_CHECK_NETLIST ?= build/synth/halimede_prc/halimede_prc.v
CLAMP_CASES := $(wildcard tests/checks/clamps_*.sed)

check-clamps:
	@test -f $(TOP_CHECK_NETLIST) || { echo "no netlist $(TOP_CHECK_NETLIST)"; exit 1; }
	$(PYTHON) scripts/check_clamps.py --netlist $(TOP_CHECK_NETLIST) --liberty $(SLOW_LIBS)

check-clamps-fail:
	@test -f $(TOP_CHECK_NETLIST) || { echo "no netlist $(TOP_CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)/cases
	@for case in $(CLAMP_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -E -f $$case $(TOP_CHECK_NETLIST) > $(CHECKS)/cases/$$name.v; \
	  if cmp -s $(TOP_CHECK_NETLIST) $(CHECKS)/cases/$$name.v; then echo "$$name: the case changed nothing"; exit 1; fi; \
	  $(PYTHON) scripts/check_clamps.py --netlist $(CHECKS)/cases/$$name.v --liberty $(SLOW_LIBS) \
	    > $(CHECKS)/cases/$$name.log 2>&1 && { echo "$$name: passed, but must fail"; exit 1; }; \
	  grep -q "^CLAMP CHECK FAIL" $(CHECKS)/cases/$$name.log || { echo "$$name: no verdict"; exit 1; }; \
	  expected=$$(sed -n 's/^# expect: //p' $$case | sort); \
	  failed=$$(grep -E " FAIL$$" $(CHECKS)/cases/$$name.log | cut -c1-40 | sed 's/ *$$//' | sort); \
	  if [ "$$expected" != "$$failed" ]; then echo "$$name: failed on [$$failed], expected [$$expected]"; exit 1; fi; \
	  echo "$$name: fails as expected on $$(echo $$failed | tr '\n' ' ')"; \
	done

# Four-state isolation simulation
# The bench runs the top's RTL with the partition outputs forced to X while the rail is off. The simulator dumps
# every signal of the top's own units, and the scan of that dump fails on any of them going unknown.
ISO_RTL_DIR ?= rtl
ISO_RTL = $(ISO_RTL_DIR)/pkg/prc_pkg.sv $(sort $(wildcard $(ISO_RTL_DIR)/common/*.sv)) \
  $(sort $(wildcard $(ISO_RTL_DIR)/part/*.sv))
ISO_TOP_RTL = $(sort $(wildcard $(ISO_RTL_DIR)/top/*.sv))
ISO_MODELS = tb/cells/asap7_cells.v $(sort $(wildcard tb/models/*.v)) tests/iso/iso_tb.sv
ISO_SEED ?= 1

# $(1): folder, $(2): top RTL files
define iso_run
	@mkdir -p $(1)
	$(call sim_run_ts,iso_tb,$(ISO_SEED)) $(abspath $(ISO_RTL) $(2) $(ISO_MODELS)) \
	  +dump=$(abspath $(1))/iso.vcd > $(1)/sim.log 2>&1 && echo "simulation exit 0" >> $(1)/sim.log \
	  || echo "simulation exit $$?" >> $(1)/sim.log
	$(PYTHON) tests/iso/scan_unknowns.py $(1)/iso.vcd --rtl $(ISO_RTL_DIR)/top/halimede_prc.sv > $(1)/scan.log 2>&1 \
	  && echo "scan exit 0" >> $(1)/scan.log || echo "scan exit $$?" >> $(1)/scan.log
	@rm -f $(1)/iso.vcd
	@grep -E "^ISO|ERROR|FATAL" $(1)/sim.log | head -20; tail -4 $(1)/scan.log
endef

iso-sim:
	$(call iso_run,$(CHECKS)/iso,$(ISO_TOP_RTL))
	@grep -q "^ISO PASS" $(CHECKS)/iso/sim.log && grep -q "^simulation exit 0" $(CHECKS)/iso/sim.log
	@grep -q "^X SCAN PASS" $(CHECKS)/iso/scan.log && grep -q "^scan exit 0" $(CHECKS)/iso/scan.log

# The same run with one clamp enable tied high in a patched copy of the gather must fail.
ISO_FAIL := $(CHECKS)/iso_fail

iso-sim-fail:
	@mkdir -p $(ISO_FAIL)
	sed -E -f tests/iso/clamp_enable_high.sed $(ISO_RTL_DIR)/top/prc_gather.sv > $(ISO_FAIL)/prc_gather.sv
	@! cmp -s $(ISO_RTL_DIR)/top/prc_gather.sv $(ISO_FAIL)/prc_gather.sv || { echo "the patch changed nothing"; exit 1; }
	$(call iso_run,$(ISO_FAIL),$(filter-out %/prc_gather.sv,$(ISO_TOP_RTL)) $(ISO_FAIL)/prc_gather.sv)
	@if ! grep -q "^ISO FAIL" $(ISO_FAIL)/sim.log && ! grep -q "^unknown at" $(ISO_FAIL)/scan.log; then \
	  echo "the run with a clamp enable tied high did not fail on an unknown value"; exit 1; fi
	@echo "iso-sim fails as expected with a clamp enable tied high"

# Mute runs of the testbench
# They are the extra bench of the top's sign-off configuration, which the sign-off command runs for mutants and
# coverage alone, so their verdicts come from here. A run passes when the simulator exits 0 and the last line is
# BENCH PASS. A failing run keeps its log as NAME.fail.
MUTE_CONFIG := signoff/halimede_prc.toml
MUTE_OUT := build/bench/mute
MUTE_PERIOD_NS ?= 0.709
mute_bench = $(shell $(PYTHON) -c 'import tomllib; \
  benches = tomllib.load(open("$(MUTE_CONFIG)", "rb"))["extra_bench"]; \
  assert len(benches) == 1; bench = benches[0]; print(" ".join($(1)))')
MUTE_TOP := $(call mute_bench,[bench["top"]])
MUTE_RUNS := $(call mute_bench,a.removeprefix("+test=") for a in bench["plusargs"])
MUTE_RTL_PATTERNS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MUTE_RTL := $(foreach pattern,$(MUTE_RTL_PATTERNS),$(sort $(wildcard $(pattern))))
MUTE_SOURCES := $(MUTE_RTL) tb/cells/asap7_cells.v $(call mute_bench,bench["files"])

.PHONY: mute-bench mute-bench-fail

mute-bench: $(addprefix $(MUTE_OUT)/,$(addsuffix .log,$(MUTE_RUNS)))
	@test -n "$(MUTE_RUNS)" || { echo "no extra bench with the mute runs in $(MUTE_CONFIG)"; exit 1; }
	@for run in $(MUTE_RUNS); do printf '%-18s %s\n' $$run "$$(tail -1 $(MUTE_OUT)/$$run.log)"; done

$(MUTE_OUT)/%.log: $(MUTE_SOURCES) $(wildcard tests/cases/*) $(MUTE_CONFIG) design.json
	@mkdir -p $(MUTE_OUT)
	@rm -f $@ $(MUTE_OUT)/$*.fail
	$(call sim_run_ts,$(MUTE_TOP),1) $(MUTE_SOURCES) +test=$* +period_ns=$(MUTE_PERIOD_NS) \
	  > $(MUTE_OUT)/$*.fail 2>&1 || { tail -20 $(MUTE_OUT)/$*.fail; exit 1; }
	@tail -1 $(MUTE_OUT)/$*.fail | grep -qx 'BENCH PASS' || { tail -20 $(MUTE_OUT)/$*.fail; exit 1; }
	@mv $(MUTE_OUT)/$*.fail $@

# mute_chains must end in the bench's own failure verdict on a gather whose egress ignores the mute. A run that
# stops before the verdict, such as on a compile error, shows nothing about the runs.
MUTE_FAIL := $(MUTE_OUT)/fail
MUTE_FAIL_CASE := tests/checks/mute_egress_ignored.sed

mute-bench-fail:
	@test -n "$(MUTE_RUNS)" || { echo "no extra bench with the mute runs in $(MUTE_CONFIG)"; exit 1; }
	rm -rf $(MUTE_FAIL) && mkdir -p $(MUTE_FAIL)
	sed -E -f $(MUTE_FAIL_CASE) rtl/top/prc_gather.sv > $(MUTE_FAIL)/prc_gather.sv
	@! cmp -s rtl/top/prc_gather.sv $(MUTE_FAIL)/prc_gather.sv || { echo "the case changed nothing"; exit 1; }
	$(call sim_run_ts,$(MUTE_TOP),1) $(patsubst rtl/top/prc_gather.sv,$(MUTE_FAIL)/prc_gather.sv,$(MUTE_SOURCES)) \
	  +test=mute_chains +period_ns=$(MUTE_PERIOD_NS) > $(MUTE_FAIL)/mute_chains.log 2>&1 \
	  && echo "simulation exit 0" >> $(MUTE_FAIL)/mute_chains.log \
	  || echo "simulation exit $$?" >> $(MUTE_FAIL)/mute_chains.log
	@! grep -qx 'BENCH PASS' $(MUTE_FAIL)/mute_chains.log \
	  || { echo "mute_chains passed on an egress without the mute"; exit 1; }
	@grep -q '^BENCH FAIL' $(MUTE_FAIL)/mute_chains.log || { tail -20 $(MUTE_FAIL)/mute_chains.log; \
	  echo "mute_chains stopped before its verdict"; exit 1; }
	@echo "mute_chains fails as expected on an egress without the mute:" \
	  "$$(grep '^BENCH FAIL' $(MUTE_FAIL)/mute_chains.log)"

# Equivalence of the netlists with the RTL
include tools/equiv.mk

# The partition's unit bench in the four-state simulator: every vector against the model, the memory test, and
# the SRAM clock check (a macro is clocked only with its chip enable high). The check sees the macros' pins
# through the bench's hierarchical names, which the sign-off command's mutant builds do not keep, so it runs
# here, in CI and in make signoff, and not as an extra bench of the command.
PART_UNIT_OUT := build/checks/part_unit
PART_UNIT_SOURCES := rtl/pkg/prc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv)) \
  rtl/top/prc_credit_gate.sv tb/cells/asap7_cells.v tb/models/fakeram_256x128.v tests/unit/part/prc_partition_tb.sv

.PHONY: part-unit-bench part-unit-bench-fail

part-unit-bench:
	@mkdir -p $(PART_UNIT_OUT)
	$(call sim_run_ts,prc_partition_tb,1) $(PART_UNIT_SOURCES) > $(PART_UNIT_OUT)/run.log 2>&1 \
	  || { tail -20 $(PART_UNIT_OUT)/run.log; exit 1; }
	@grep -q ' passed, 0 failed$$' $(PART_UNIT_OUT)/run.log || { tail -20 $(PART_UNIT_OUT)/run.log; exit 1; }
	@grep -E 'SRAM clock edges|vectors checked|passed,' $(PART_UNIT_OUT)/run.log

# The bench must fail on a store whose SRAM clock gates are always open.
PART_UNIT_FAIL_CASE := tests/checks/sram_gate_open.sed

part-unit-bench-fail:
	rm -rf $(PART_UNIT_OUT)/fail && mkdir -p $(PART_UNIT_OUT)/fail
	sed -E -f $(PART_UNIT_FAIL_CASE) rtl/part/prc_part_coef_store.sv > $(PART_UNIT_OUT)/fail/prc_part_coef_store.sv
	@! cmp -s rtl/part/prc_part_coef_store.sv $(PART_UNIT_OUT)/fail/prc_part_coef_store.sv \
	  || { echo "the case changed nothing"; exit 1; }
	$(call sim_run_ts,prc_partition_tb,1) \
	  $(patsubst rtl/part/prc_part_coef_store.sv,$(PART_UNIT_OUT)/fail/prc_part_coef_store.sv,$(PART_UNIT_SOURCES)) \
	  > $(PART_UNIT_OUT)/fail/run.log 2>&1 && echo "simulation exit 0" >> $(PART_UNIT_OUT)/fail/run.log \
	  || echo "simulation exit $$?" >> $(PART_UNIT_OUT)/fail/run.log
	@grep -q '^ERROR: SRAM clocks not gated by their chip enables' $(PART_UNIT_OUT)/fail/run.log \
	  || { tail -20 $(PART_UNIT_OUT)/fail/run.log; echo "the bench did not see the open gates"; exit 1; }
	@! grep -q ' passed, 0 failed$$' $(PART_UNIT_OUT)/fail/run.log || { echo "the bench passed"; exit 1; }
	@echo "the partition unit bench fails as expected with the SRAM clock gates open:" \
	  "$$(grep 'SRAM clock edges' $(PART_UNIT_OUT)/fail/run.log)"
