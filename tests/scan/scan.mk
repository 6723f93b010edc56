# Scan shift simulation of each level's final netlist

include tools/scan_sim.mk

SCAN := build/scan
PYTHON ?= python3
SCAN_SEED ?= 1
SCAN_MODELS = $(PLATFORM_DIR)/verilog
SCAN_KIT_CELLS = $(sort $(wildcard $(SCAN_MODELS)/stdcell/asap7sc7p5t_*.v))
SCAN_CELLS = $(SCAN_KIT_CELLS) $(foreach vt,L SL,$(patsubst $(SCAN_MODELS)/stdcell/%.v,$(SCAN)/cells/%_$(vt).v,\
  $(SCAN_KIT_CELLS)))
SCAN_PART_DB ?= build/prc_partition/route.odb
SCAN_TOP_DB ?= $(lastword $(wildcard build/halimede_prc/place.odb build/halimede_prc/clock.odb \
  build/halimede_prc/route.odb build/halimede_prc/final.odb))

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-fail scan-shift-top-fail scan-top-cases scan-cells
scan-shift: scan-shift-part scan-shift-top

# Cell models
# The kit models the R cells only. The L and SL models are copies renamed to their flavour, without the
# primitive tables, which the R files already define.
scan-cells: $(filter $(SCAN)/cells/%,$(SCAN_CELLS))

$(SCAN)/cells/%_L.v: $(SCAN_MODELS)/stdcell/%.v
	@mkdir -p $(dir $@)
	sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^primitive/,/^endprimitive/d' $< > $@

$(SCAN)/cells/%_SL.v: $(SCAN_MODELS)/stdcell/%.v
	@mkdir -p $(dir $@)
	sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' $< > $@

# Netlist of a layout stage, $(1) database, written again whenever the database is newer
# The database is not a prerequisite, so that a check never starts the flow.
define scan_netlist
	@test -f $(1) || { echo "no layout database $(1)"; exit 1; }
	@mkdir -p $(dir $@)
	if [ ! -f $@ ] || [ $(1) -nt $@ ]; then \
	  NETLIST_DB=$(1) NETLIST_OUT=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl > $@.log 2>&1; fi
endef

# One run: $(1) folder, $(2) netlist, $(3) trace options, $(4) other netlists and memory models.
# The trace writes the chain table and the testbench include, and the simulation runs even when the trace
# fails, so that both verdicts are seen. Exit codes and verdicts go to the logs, and scan_verdict reads them.
define scan_run
	@mkdir -p $(1)
	$(PYTHON) scripts/scan_shift.py --netlist $(2) $(3) --cells $(SCAN_CELLS) $(4) --json $(1)/chains.json \
	  > $(1)/trace.log 2>&1 && echo "trace exit 0" >> $(1)/trace.log || echo "trace exit $$?" >> $(1)/trace.log
	$(PYTHON) tests/scan/make_bench.py $(1)/chains.json $(1)/scan_chains.svh
	@{ echo "+incdir+$(abspath $(1))"; printf '%s\n' $(abspath $(SCAN_CELLS) $(4) $(2)) \
	  $(abspath tests/scan/scan_tb.sv); } > $(1)/files.f
	start=$$(date +%s); cd $(1) && { $(SCAN_SIM_RUN) -f files.f +seed=$(SCAN_SEED) > sim.log 2>&1 \
	  && echo "simulation exit 0" >> sim.log || echo "simulation exit $$?" >> sim.log; }; \
	  echo "simulation took $$(( $$(date +%s) - start )) s" >> sim.log
	@sed -n -e '/^trace exit/d' -e '/^rule/,$$p' $(1)/trace.log
	@grep -q '^rule' $(1)/trace.log || tail -5 $(1)/trace.log
	@sed -n -e '/^simulation exit/d' -e '/^warning: ce_in/d' -e '/^SCAN SHIFT [0-9]/,$$p' $(1)/sim.log
	@grep -q '^SCAN SHIFT [0-9]' $(1)/sim.log || tail -20 $(1)/sim.log
endef

# $(1) folder: passes on both verdicts with exit 0
define scan_verdict
	@grep -q "^SCAN TRACE PASS" $(1)/trace.log && grep -q "^trace exit 0" $(1)/trace.log
	@grep -q "^SCAN SHIFT PASS" $(1)/sim.log && grep -q "^simulation exit 0" $(1)/sim.log
endef

# $(1) case: fails on exactly the verdicts that SCAN_EXPECT_<case> names, and the simulation gives its verdict
define scan_expect
	@grep -qE "^SCAN SHIFT (PASS|FAIL)$$" $(SCAN)/cases/$(1)/sim.log || { echo "$(1): the simulation gave no verdict"; exit 1; }
	@failed="$$(grep -q '^SCAN TRACE PASS' $(SCAN)/cases/$(1)/trace.log || echo trace) \
	  $$(grep -q '^SCAN SHIFT PASS' $(SCAN)/cases/$(1)/sim.log || echo shift)"; \
	  if [ "$$(echo $$failed)" != "$(SCAN_EXPECT_$(1))" ]; then \
	    echo "$(1): failed on [$$(echo $$failed)], expected [$(SCAN_EXPECT_$(1))]"; exit 1; fi; \
	  echo "$(1): fails as expected on $$(echo $$failed)"
endef

# Partition
SCAN_PART_NETLIST := $(SCAN)/prc_partition/route.v
SCAN_PART_TRACE = --top prc_partition --chains 4
SCAN_PART_MODELS = $(SCAN_MODELS)/fakeram_256x128.v

$(SCAN_PART_NETLIST): FORCE
	$(call scan_netlist,$(SCAN_PART_DB))

scan-shift-part: scan-cells $(SCAN_PART_NETLIST)
	$(call scan_run,$(SCAN)/prc_partition,$(SCAN_PART_NETLIST),$(SCAN_PART_TRACE),$(SCAN_PART_MODELS))
	$(call scan_verdict,$(SCAN)/prc_partition)

# Top, with the partitions as their own routed netlist
# The TAP's clock must stay off the chains, and the bench watches pwr_off_req and every clamp enable.
SCAN_TOP_NETLIST := $(SCAN)/halimede_prc/top.v
SCAN_TOP_TRACE = --top halimede_prc --chains 16 --partition-netlist $(SCAN_PART_NETLIST) --off-chain-clock tck
SCAN_TOP_MODELS = $(SCAN_PART_MODELS) $(SCAN_MODELS)/fakeram7_256x256.v $(SCAN_PART_NETLIST)

$(SCAN_TOP_NETLIST): FORCE
	@test -n "$(SCAN_TOP_DB)" || { echo "no layout stage of halimede_prc"; exit 1; }
	$(call scan_netlist,$(SCAN_TOP_DB))

scan-shift-top: scan-cells $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
	$(call scan_run,$(SCAN)/halimede_prc,$(SCAN_TOP_NETLIST),$(SCAN_TOP_TRACE),$(SCAN_TOP_MODELS))
	$(call scan_verdict,$(SCAN)/halimede_prc)

# Faults that the check must find, each in a copy of the partition's netlist
# Each case names the verdicts that must fail: the simulation wherever a bit is lost, and the trace where the
# chain order itself is broken. A clock gate held off by its scan enable is seen by the simulation alone.
SCAN_CASES := link_swap si_tied gate_enable_low
SCAN_EXPECT_link_swap := trace shift
SCAN_EXPECT_si_tied := trace shift
SCAN_EXPECT_gate_enable_low := shift

scan-shift-fail: $(addprefix scan-case-,$(SCAN_CASES))

scan-case-%: scan-shift-part
	@mkdir -p $(SCAN)/cases/$*
	$(PYTHON) tests/scan/break_netlist.py $* --netlist $(SCAN_PART_NETLIST) --table $(SCAN)/prc_partition/chains.json \
	  --cells $(SCAN_CELLS) --out $(SCAN)/cases/$*/broken.v
	@! cmp -s $(SCAN_PART_NETLIST) $(SCAN)/cases/$*/broken.v || { echo "$*: the case changed nothing"; exit 1; }
	$(call scan_run,$(SCAN)/cases/$*,$(SCAN)/cases/$*/broken.v,$(SCAN_PART_TRACE),$(SCAN_PART_MODELS))
	$(call scan_expect,$*)

# The same for the top: with its forcing gate seeing test_mode low, the isolation flop shifts into the clamp
# enables, which the bench must see, and the clamped partition chains with them. A partition chain entered
# behind a top flop, or left past its clamp, still shifts, so only the trace sees those.
SCAN_TOP_CASES := isolation_unforced entry_late clamp_bypassed
SCAN_EXPECT_isolation_unforced := shift
SCAN_EXPECT_entry_late := trace
SCAN_EXPECT_clamp_bypassed := trace

# The cases run side by side, each in its own folder. scan-top-cases runs them on the table and netlist that
# the last scan-shift-top left, without running it again, as CI does right after it; it fails when they are
# missing.
SCAN_TOP_CASE_DEPS ?= scan-shift-top
SCAN_TOP_CASE_RUN = $(MAKE) --no-print-directory -j3 --output-sync=target SCAN_TOP_CASE_DEPS= \
  $(addprefix scan-top-case-,$(SCAN_TOP_CASES))

scan-shift-top-fail: scan-shift-top
	$(SCAN_TOP_CASE_RUN)

scan-top-cases:
	@test -f $(SCAN)/halimede_prc/chains.json -a -f $(SCAN_TOP_NETLIST) || \
	  { echo "no scan table or netlist of halimede_prc: make scan-shift-top first"; exit 1; }
	$(SCAN_TOP_CASE_RUN)

scan-top-case-%: $(SCAN_TOP_CASE_DEPS)
	@mkdir -p $(SCAN)/cases/$*
	$(PYTHON) tests/scan/break_netlist.py $* --netlist $(SCAN_TOP_NETLIST) --table $(SCAN)/halimede_prc/chains.json \
	  --cells $(SCAN_CELLS) --out $(SCAN)/cases/$*/broken.v
	@! cmp -s $(SCAN_TOP_NETLIST) $(SCAN)/cases/$*/broken.v || { echo "$*: the case changed nothing"; exit 1; }
	$(call scan_run,$(SCAN)/cases/$*,$(SCAN)/cases/$*/broken.v,$(SCAN_TOP_TRACE),$(SCAN_TOP_MODELS))
	$(call scan_expect,$*)
