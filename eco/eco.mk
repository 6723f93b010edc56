# Release 1.1: per-chain transmit mute, as a functional ECO on the routed top of release 1.0
#
# The patches apply to a copy of the 1.0 sources in build/eco/src. Release 1.0's netlists and databases are
# inputs of the ECO and are never rewritten.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_COPIED := rtl tb model tests/cases

.PHONY: eco-src eco-clean

# Patched copy
eco-src: $(ECO_SRC)/applied

$(ECO)/src.digest: FORCE
	$(call digest,$(ECO_PATCHES) eco/eco.mk $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f))

$(ECO_SRC)/applied: $(ECO)/src.digest
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch; done
	touch $@

eco-clean:
	rm -rf $(ECO)

# Runs of the patched testbench that the ECO adds
# They stand as an extra bench in the ECO's sign-off configuration, which lists them. Each run passes when the
# simulator exits 0 and the last line is BENCH PASS; a failing run keeps its log as NAME.fail.
ECO_BENCH := $(ECO)/bench
ECO_BENCH_RUNS := $(shell $(PYTHON) -c 'import tomllib; c = tomllib.load(open("signoff/halimede_prc_eco.toml", "rb")); \
  print(" ".join(a[len("+test="):] for b in c["extra_bench"] for a in b["plusargs"]))')
ECO_BENCH_SOURCES = $(ECO_RTL) $(ECO_SRC)/tb/cells/asap7_cells.v $(addprefix $(ECO_SRC)/tb/,models/fakeram_256x128.v \
  models/fakeram7_256x256.v halimede_tb_pkg.sv halimede_tb_traffic.sv halimede_tb_feedback.sv halimede_tb_tap.sv \
  halimede_tb_power.sv halimede_tb.sv)

.PHONY: eco-bench
eco-bench: $(addprefix $(ECO_BENCH)/,$(addsuffix .log,$(ECO_BENCH_RUNS)))
	@test -n "$(ECO_BENCH_RUNS)" || { echo "no runs in the ECO's extra bench"; exit 1; }
	@for run in $(ECO_BENCH_RUNS); do printf '%-18s %s\n' $$run "$$(tail -1 $(ECO_BENCH)/$$run.log)"; done

$(ECO_BENCH)/%.log: $(ECO_SRC)/applied signoff/halimede_prc_eco.toml
	@mkdir -p $(ECO_BENCH)
	@rm -f $@ $(ECO_BENCH)/$*.fail
	$(call sim_run_ts,halimede_tb,1) $(ECO_BENCH_SOURCES) +test=$* +period_ns=0.709 > $(ECO_BENCH)/$*.fail 2>&1 \
	  || { tail -20 $(ECO_BENCH)/$*.fail; exit 1; }
	@tail -1 $(ECO_BENCH)/$*.fail | grep -qx 'BENCH PASS' || { tail -20 $(ECO_BENCH)/$*.fail; exit 1; }
	@mv $(ECO_BENCH)/$*.fail $@

# The runs must fail on an RTL whose egress ignores the mute
.PHONY: eco-bench-fail
eco-bench-fail: $(ECO_SRC)/applied
	rm -rf $(ECO_BENCH)/fail && mkdir -p $(ECO_BENCH)/fail
	cp -r $(ECO_SRC)/rtl $(ECO_BENCH)/fail/rtl
	sed -i 's/if (!rst_n || mute) begin/if (!rst_n) begin/' $(ECO_BENCH)/fail/rtl/top/prc_gather.sv
	! cmp -s $(ECO_SRC)/rtl/top/prc_gather.sv $(ECO_BENCH)/fail/rtl/top/prc_gather.sv
	$(call sim_run_ts,halimede_tb,1) $(subst $(ECO_SRC)/rtl/,$(ECO_BENCH)/fail/rtl/,$(ECO_BENCH_SOURCES)) \
	  +test=mute_chains +period_ns=0.709 > $(ECO_BENCH)/fail/mute_chains.log 2>&1 && status=0 || status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $(ECO_BENCH)/fail/mute_chains.log | grep -qx 'BENCH PASS'; then \
	  echo "mute_chains passed on an egress without the mute"; exit 1; fi
	@echo "mute_chains fails on an egress without the mute: $$(tail -1 $(ECO_BENCH)/fail/mute_chains.log)"

# Synthesis of the patched copy
# It is the reference of the equivalence checks and gives the cell list of the change. The layout never takes
# its netlist: the ECO script adds the change to the routed 1.0 top.
ECO_SYNTH := $(ECO)/synth
ECO_RTL = $(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(PART_RTL) $(TOP_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/halimede_prc.v

$(ECO_SYNTH)/inputs.digest: $(ECO_SRC)/applied $(PART_VIEWS)/prc_partition_slow.lib FORCE
	$(call digest,$(ECO_RTL) $(TOP_SDC) $(PART_VIEWS)/prc_partition_slow.lib tools/synth.tcl tools/tools.mk)

$(ECO_SYNTH)/halimede_prc.v: $(ECO_SYNTH)/inputs.digest
	$(SYNTH_RUN) top halimede_prc out $(ECO_SYNTH) sdc constraints/halimede_prc/func.sdc \
	  files "$(ECO_RTL)" blackbox prc_partition \
	  blackbox_lib $(PART_VIEWS)/prc_partition_slow.lib > $(ECO_SYNTH)/synth.log 2>&1

# ECO on the routed top
ECO_LAYOUT := $(ECO)/layout

.PHONY: eco-layout eco-final
eco-layout: $(ECO_LAYOUT)/eco.odb
eco-final: $(ECO)/final/halimede_prc.def $(ECO)/final/halimede_prc.gds

$(ECO_LAYOUT)/eco.digest: $(TOP)/eco.odb FORCE
	$(call digest,$(TOP)/eco.digest eco/eco.tcl flow/halimede_prc/repair.tcl $(TOP_FLOW) $(TOP_SDC))

$(ECO_LAYOUT)/eco.odb: $(ECO_LAYOUT)/eco.digest
	@mkdir -p $(ECO_LAYOUT)/logs
	$(LAYOUT_RUN) eco/eco.tcl > $(ECO_LAYOUT)/logs/eco.log 2>&1

# Final layout, streamed as the 1.0 top's is
$(ECO)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(PART_VIEWS)/prc_partition.lef
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(TOP_LEFS) \
	  --reference-dir $(dir $@) > $(ECO)/final/klayout_tech.log 2>&1

$(ECO)/final/halimede_prc.def: $(ECO_LAYOUT)/eco.odb
	@mkdir -p $(dir $@)
	cp $(ECO_LAYOUT)/eco.def $@

$(ECO)/final/halimede_prc.gds: $(ECO)/final/halimede_prc.def $(ECO)/final/klayout.lyt $(PART)/final/prc_partition.gds
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=halimede_prc -rd in_def=$< \
	  -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO)/final/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/final/gds.log 2>&1

-include eco/checks.mk

# Picture of the ECO's cells on the top, for the documents
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco-picture
eco-picture: $(ECO)/final/halimede_prc.def $(TOP)/final/halimede_prc.def
	@mkdir -p doc/images
	$(PYTHON_KLAYOUT) eco/picture.py --start $(TOP)/final/halimede_prc.def --eco $(ECO)/final/halimede_prc.def \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(PART_VIEWS)/prc_partition.lef \
	  --out doc/images/halimede_prc_eco.png
