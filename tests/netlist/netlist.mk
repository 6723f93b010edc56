# Simulations of the routed netlists, all from one pair of netlists: isolation, power sequences and memory
# BIST through the top-level testbench, and the scan shift

include tools/netlist_sim.mk

NETLIST := build/netlist
PYTHON ?= python3
NETLIST_SEED ?= 1

.PHONY: netlist-sims netlist-sims-fail netlist-source netlist-iso netlist-iso-fail netlist-power netlist-power-fail
.PHONY: netlist-mbist netlist-mbist-fail netlist-scan netlist-scan-fail netlist-power-run netlist-tap-run
.NOTPARALLEL: netlist-sims netlist-sims-fail

netlist-sims: netlist-iso netlist-power netlist-mbist netlist-scan
netlist-sims-fail: netlist-iso-fail netlist-power-fail netlist-mbist-fail netlist-scan-fail

# Netlists
# By default the final netlists that the sign-off command writes for each level. NETLIST_FROM=flow writes them
# from the last stage of each level's flow instead. Both are copied into one folder, so that a level rebuilt
# meanwhile cannot mix two layouts in one set of runs.
NETLIST_FROM ?= signoff
ifeq ($(NETLIST_FROM),flow)
NETLIST_TOP_DB ?= build/halimede_prc/eco.odb
NETLIST_PART_DB ?= build/prc_partition/eco.odb
NETLIST_TOP ?= $(NETLIST)/flow/top.v
NETLIST_PART ?= $(NETLIST)/flow/part.v
else
NETLIST_TOP ?= build/signoff/halimede_prc/layout/final.v
NETLIST_PART ?= build/signoff/prc_partition/layout/final.v
endif

# $(1) database, written again whenever it is newer than the netlist
define netlist_write
	@test -f $(1) || { echo "no layout database $(1)"; exit 1; }
	@mkdir -p $(dir $@)
	if [ ! -f $@ ] || [ $(1) -nt $@ ]; then \
	  NETLIST_DB=$(1) NETLIST_OUT=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl > $@.log 2>&1; fi
endef

$(NETLIST)/flow/top.v: FORCE
	$(call netlist_write,$(NETLIST_TOP_DB))

$(NETLIST)/flow/part.v: FORCE
	$(call netlist_write,$(NETLIST_PART_DB))

SOURCE := $(NETLIST)/source
WATCH := $(SOURCE)/watch.svh

# The copy holds the partition twice: as it is, for the scan trace, and renamed to prc_partition_core, under the
# rail model that takes its name. The watch list is written from the same copy.
netlist-source: $(if $(filter flow,$(NETLIST_FROM)),$(NETLIST_TOP) $(NETLIST_PART)) scan-cells
	@test -f $(NETLIST_TOP) || { echo "no netlist $(NETLIST_TOP)"; exit 1; }
	@test -f $(NETLIST_PART) || { echo "no netlist $(NETLIST_PART)"; exit 1; }
	@test -n "$(SCAN_CELLS)" || { echo "no cell models: include tests/scan/scan.mk first"; exit 1; }
	@mkdir -p $(SOURCE)
	@if cmp -s $(NETLIST_TOP) $(SOURCE)/top.v && cmp -s $(NETLIST_PART) $(SOURCE)/part.v && [ -f $(WATCH) ]; then \
	  true; \
	else \
	  echo "copying $(NETLIST_TOP) and $(NETLIST_PART) to $(SOURCE)"; \
	  rm -f $(SOURCE)/*; \
	  cp $(NETLIST_TOP) $(SOURCE)/top.v; \
	  cp $(NETLIST_PART) $(SOURCE)/part.v; \
	  sed -E 's/^module prc_partition \(/module prc_partition_core (/' $(SOURCE)/part.v > $(SOURCE)/part_core.v; \
	  grep -q '^module prc_partition_core (' $(SOURCE)/part_core.v \
	    || { echo "no module prc_partition in $(NETLIST_PART)"; rm -f $(SOURCE)/*; exit 1; }; \
	  $(PYTHON) tests/netlist/make_watch.py --netlist $(SOURCE)/top.v --partition-netlist $(SOURCE)/part.v \
	    --cells $(SCAN_CELLS) --out $(WATCH) > $(SOURCE)/watch.log 2>&1 \
	    || { cat $(SOURCE)/watch.log; rm -f $(SOURCE)/*; exit 1; }; \
	  echo "top $(NETLIST_TOP) of $$(date -r $(NETLIST_TOP) '+%F %T')," \
	    "partition $(NETLIST_PART) of $$(date -r $(NETLIST_PART) '+%F %T')" > $(SOURCE)/source; \
	fi
	@echo "netlists: $$(cat $(SOURCE)/source)"
	@cat $(SOURCE)/watch.log

# Models and testbench
# The SRAM models of tb/models are renamed to *_array, under models that watch their reads and follow the rail.
NETLIST_ARRAYS := $(NETLIST)/models/fakeram_256x128_array.v $(NETLIST)/models/fakeram7_256x256_array.v

$(NETLIST)/models/%_array.v: tb/models/%.v
	@mkdir -p $(dir $@)
	sed -E 's/^module (fakeram\w*) \(/module \1_array (/' $< > $@

NETLIST_BENCH_FIRST = $(NETLIST_ARRAYS) tests/netlist/netlist_pkg.sv tests/netlist/sram_models.sv \
  tests/netlist/prc_partition_rail.sv
NETLIST_BENCH_LAST = tb/halimede_tb_pkg.sv tb/halimede_tb_traffic.sv tb/halimede_tb_feedback.sv tb/halimede_tb_tap.sv \
  tb/halimede_tb_power.sv tb/halimede_tb.sv tests/netlist/netlist_tb.sv

# One run of the testbench: $(1) folder, $(2) top netlist, $(3) plusargs. It runs from the project's root, where
# the testbench finds its vectors. A run keeps its compiled image in its own folder, and an image older than the
# netlist copy is removed first.
define netlist_run
	@mkdir -p $(1)/cache
	@find $(1)/cache -type f ! -newer $(SOURCE)/source -delete
	@{ echo "+incdir+$(abspath $(SOURCE))"; printf '%s\n' $(abspath $(SCAN_CELLS) $(NETLIST_BENCH_FIRST) \
	  $(SOURCE)/part_core.v $(2) $(NETLIST_BENCH_LAST)); } > $(1)/files.f
	start=$$(date +%s); \
	$(call netlist_sim_run,netlist_tb,$(NETLIST_SEED),$(1)/files.f,$(1)/cache) $(3) > $(1)/sim.log 2>&1 \
	  && echo "simulation exit 0" >> $(1)/sim.log || echo "simulation exit $$?" >> $(1)/sim.log; \
	  echo "simulation took $$(( $$(date +%s) - start )) s" >> $(1)/sim.log
	@grep -m 40 -E "^(run |fault:|\[.*(error|unknown)|BENCH|NETLIST|simulation)" $(1)/sim.log
	@sed -n '/^$$/,$$p' $(1)/sim.log | grep -vE "^(NETLIST|simulation)" | grep -v '^$$' | tail -12
endef

# $(1) folder, $(2) verdict line: the run finished with exit 0 and gives that verdict
define netlist_verdict
	@grep -q "^$(2) PASS" $(1)/sim.log || { echo "$(1): no $(2) PASS"; exit 1; }
	@grep -q "^BENCH PASS" $(1)/sim.log && grep -q "^simulation exit 0" $(1)/sim.log \
	  || { echo "$(1): the testbench did not pass"; exit 1; }
endef

# Isolation and power sequences
# One run of the power sequences gives both verdicts: the unknown values that the rail's X reaches, and the
# handshake, reset and reload seen at the ports and the partition pins.
NETLIST_POWER_ARGS = +test=power +check_iso +check_power

netlist-power-run: netlist-source $(NETLIST_ARRAYS)
	$(call netlist_run,$(NETLIST)/power,$(SOURCE)/top.v,$(NETLIST_POWER_ARGS))

netlist-iso: netlist-power-run
	$(call netlist_verdict,$(NETLIST)/power,NETLIST ISO)

netlist-power: netlist-power-run
	$(call netlist_verdict,$(NETLIST)/power,NETLIST POWER SEQUENCE)

# Each case runs the power sequences on a copy of the top's netlist with one fault and must fail its verdict.
# It stops at its first error.
NETLIST_CASES := $(NETLIST)/cases

# $(1) case, $(2) verdict line that must fail, $(3) the error that must be reported
define netlist_case
	@mkdir -p $(NETLIST_CASES)/$(1)
	$(PYTHON) tests/netlist/netlist_cases.py $(1) --netlist $(SOURCE)/top.v --partition-netlist $(SOURCE)/part.v \
	  --cells $(SCAN_CELLS) --out $(NETLIST_CASES)/$(1)/top.v
	@! cmp -s $(SOURCE)/top.v $(NETLIST_CASES)/$(1)/top.v || { echo "$(1): the case changed nothing"; exit 1; }
	$(call netlist_run,$(NETLIST_CASES)/$(1),$(NETLIST_CASES)/$(1)/top.v,$(NETLIST_POWER_ARGS) +stop_at_error)
	@grep -q "^$(2) FAIL" $(NETLIST_CASES)/$(1)/sim.log || { echo "$(1): no $(2) FAIL"; exit 1; }
	@grep -qE "$(3)" $(NETLIST_CASES)/$(1)/sim.log || { echo "$(1): no error like \"$(3)\""; exit 1; }
	@echo "$(1): fails as expected on $(2): $$(grep -m 1 -E "$(3)" $(NETLIST_CASES)/$(1)/sim.log)"
endef

netlist-iso-fail: netlist-source $(NETLIST_ARRAYS)
	$(call netlist_case,clamp_enable_high,NETLIST ISO,^\[[0-9]+\] unknown: )

netlist-power-fail: netlist-source $(NETLIST_ARRAYS)
	$(call netlist_case,partition_reset_released,NETLIST POWER SEQUENCE,u_part1: rst_n is 1 while the rail is off)
	$(call netlist_case,coefficients_lost,NETLIST POWER SEQUENCE,isolation released before a bank of .*u_part3)

# Memory BIST through the TAP
netlist-tap-run: netlist-source $(NETLIST_ARRAYS)
	$(call netlist_run,$(NETLIST)/tap,$(SOURCE)/top.v,+test=tap +check_mbist)

netlist-mbist: netlist-tap-run
	$(call netlist_verdict,$(NETLIST)/tap,NETLIST MBIST COVERAGE)

# A stuck-at-0 bit in one word of one SRAM model, first in a partition and then in the CSI store, must show as
# the fail bit of its memory group and of no other. The SRAMs are found by their place in the netlists.
NETLIST_FAULT_PART = u_part2.*.$(shell grep -m1 -oE '^ *fakeram_256x128 \S+' $(SOURCE)/part.v 2>/dev/null \
  | sed -E 's/^ *\S+ \\?//')
NETLIST_FAULT_CSI = dut.$(shell grep -m1 -oE '^ *fakeram7_256x256 \S+' $(SOURCE)/top.v 2>/dev/null \
  | sed -E 's/^ *\S+ \\?//')

# $(1) case, $(2) SRAM pattern, $(3) fail bits that the testbench must report, group 4 first
define netlist_fault
	@case "$(2)" in *.) echo "$(1): no SRAM found for the fault"; exit 1;; esac
	$(call netlist_run,$(NETLIST_CASES)/$(1),$(SOURCE)/top.v,+test=tap +check_mbist '+sram_fault=$(2)' +stop_at_error)
	@grep -q "^fault: " $(NETLIST_CASES)/$(1)/sim.log || { echo "$(1): no fault was planted"; exit 1; }
	@grep -q "error: MBIST run 1 done 11111 fail $(3)$$" $(NETLIST_CASES)/$(1)/sim.log \
	  || { echo "$(1): the MBIST register did not report fail $(3)"; exit 1; }
	@echo "$(1): fails as expected, MBIST reports fail $(3)"
endef

netlist-mbist-fail: netlist-source $(NETLIST_ARRAYS)
	$(call netlist_fault,sram_fault_part2,$(NETLIST_FAULT_PART),00100)
	$(call netlist_fault,sram_fault_csi,$(NETLIST_FAULT_CSI),10000)

# Scan shift through the 16 chains, on the same copy
NETLIST_SCAN_TRACE = --top halimede_prc --chains 16 --partition-netlist $(SOURCE)/part.v --off-chain-clock tck
NETLIST_SCAN_MODELS = $(SCAN_MODELS)/fakeram_256x128.v $(SCAN_MODELS)/fakeram7_256x256.v $(SOURCE)/part.v

netlist-scan: netlist-source
	$(call scan_run,$(NETLIST)/scan,$(SOURCE)/top.v,$(NETLIST_SCAN_TRACE),$(NETLIST_SCAN_MODELS))
	$(call scan_verdict,$(NETLIST)/scan)

# The top's isolation flop shifting into the clamp enables must fail the shift.
netlist-scan-fail: netlist-scan
	@mkdir -p $(NETLIST_CASES)/isolation_unforced
	$(PYTHON) tests/scan/break_netlist.py isolation_unforced --netlist $(SOURCE)/top.v \
	  --table $(NETLIST)/scan/chains.json --cells $(SCAN_CELLS) --out $(NETLIST_CASES)/isolation_unforced/top.v
	@! cmp -s $(SOURCE)/top.v $(NETLIST_CASES)/isolation_unforced/top.v \
	  || { echo "isolation_unforced: the case changed nothing"; exit 1; }
	$(call scan_run,$(NETLIST_CASES)/isolation_unforced,$(NETLIST_CASES)/isolation_unforced/top.v,\
	  $(NETLIST_SCAN_TRACE),$(NETLIST_SCAN_MODELS))
	@grep -q "^SCAN SHIFT FAIL" $(NETLIST_CASES)/isolation_unforced/sim.log \
	  || { echo "isolation_unforced: the shift did not fail"; exit 1; }
	@echo "isolation_unforced: fails as expected on the shift"
