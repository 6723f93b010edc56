# halimede-prc build: synthesis and layout of the partition, then the top

include tools/tools.mk
-include model/model.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Both levels to GDS, with the partition's views
.DEFAULT_GOAL := all
.PHONY: all
all: gds views top-final

COMMON_RTL := rtl/pkg/prc_pkg.sv $(filter-out rtl/pkg/%,$(sort $(wildcard rtl/common/*.sv)))

# A stage runs again when the content of its inputs changes. Each stage keeps a digest of its inputs, which is
# rewritten only when it differs, so its date moves only with the content. The floorplan hashes the netlist
# itself, so a synthesis rerun that writes the same netlist leaves the layout alone. Each make writes through a
# file of its own, because CI runs makes side by side that check the same digests, and one that read a digest
# halfway through another's write would date it forward and start that stage again.
define digest
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $(1) | sha256sum); [ "$$sum" = "$$(cat $@ 2>/dev/null)" ] || { echo "$$sum" > $@.$$$$ && mv $@.$$$$ $@; }
endef

.PHONY: FORCE
FORCE:

# prc_partition

PART := build/prc_partition
PART_SYNTH := build/synth/prc_partition
PART_RTL ?= $(sort $(wildcard rtl/part/*.sv))
PART_SDC := $(wildcard constraints/prc_partition/*.sdc)
PART_FLOW := flow/prc_partition/setup.tcl $(wildcard flow/lib/*.tcl) $(POWER_PRICE_HOOK)

.PHONY: synth floorplan pdn place clock route eco gds views picture part-early part-clean
synth: $(PART_SYNTH)/prc_partition.v
floorplan: $(PART)/floorplan.odb
pdn: $(PART)/pdn.odb
place: $(PART)/place.odb
clock: $(PART)/clock.odb
route: $(PART)/route.odb
eco: $(PART)/eco.odb
gds: $(PART)/final/prc_partition.gds
views: $(PART)/views/prc_partition.lef $(foreach corner,slow typical fast,$(PART)/views/prc_partition_$(corner).lib)
picture: $(PART)/place.png

$(PART_SYNTH)/inputs.digest: FORCE
	$(call digest,$(COMMON_RTL) $(PART_RTL) $(PART_SDC) tools/synth.tcl tools/tools.mk)

$(PART_SYNTH)/prc_partition.v: $(PART_SYNTH)/inputs.digest
	@test -n "$(PART_RTL)" || { echo "no partition RTL in rtl/part"; exit 1; }
	$(SYNTH_RUN) top prc_partition out $(PART_SYNTH) sdc constraints/prc_partition/func.sdc \
	  files "$(COMMON_RTL) $(PART_RTL)" > $(PART_SYNTH)/synth.log 2>&1

$(PART)/floorplan.digest: $(PART_SYNTH)/prc_partition.v FORCE
	$(call digest,$(PART_SYNTH)/prc_partition.v flow/prc_partition/floorplan.tcl flow/prc_partition/pins.tcl \
	  $(PART_FLOW))

$(PART)/pdn.digest: $(PART)/floorplan.odb FORCE
	$(call digest,$(PART)/floorplan.digest flow/prc_partition/pdn.tcl)

$(PART)/place.digest: $(PART)/pdn.odb FORCE
	$(call digest,$(PART)/pdn.digest flow/prc_partition/place.tcl $(PART_SDC))

$(PART)/clock.digest: $(PART)/place.odb FORCE
	$(call digest,$(PART)/place.digest flow/prc_partition/clock.tcl)

$(PART)/route.digest: $(PART)/clock.odb FORCE
	$(call digest,$(PART)/clock.digest flow/prc_partition/route.tcl)

$(PART)/eco.digest: $(PART)/route.odb FORCE
	$(call digest,$(PART)/route.digest flow/prc_partition/eco.tcl)

$(PART)/%.odb: $(PART)/%.digest
	@mkdir -p $(PART)/logs
	$(LAYOUT_RUN) flow/prc_partition/$*.tcl > $(PART)/logs/$*.log 2>&1

# Final layout: the ECO stage's DEF, streamed with the kit's cell layouts. The SRAMs have no layout in the kit.
KLAYOUT ?= klayout
PYTHON ?= python3
PART_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(PART)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(dir $@) $(PART)/logs
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(PART_LEFS) \
	  --reference-dir $(dir $@) > $(PART)/logs/klayout_tech.log 2>&1

$(PART)/final/prc_partition.gds: $(PART)/eco.odb $(PART)/final/klayout.lyt
	cp $(PART)/eco.def $(PART)/final/prc_partition.def
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=prc_partition -rd in_def=$(PART)/final/prc_partition.def \
	  -rd in_files="$(PART_GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(PART)/final/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(PART)/logs/gds.log 2>&1

# The top's views of the partition, one corner a session
$(PART)/views.digest: $(PART)/eco.odb FORCE
	$(call digest,$(PART)/eco.digest flow/prc_partition/views.tcl $(PART_SDC))

$(PART)/views/prc_partition_slow.lib $(PART)/views/prc_partition.lef &: $(PART)/views.digest
	VIEW_CORNER=slow $(LAYOUT_RUN) flow/prc_partition/views.tcl > $(PART)/logs/views_slow.log 2>&1

$(PART)/views/prc_partition_typical.lib $(PART)/views/prc_partition_fast.lib: $(PART)/views/prc_partition_%.lib: \
  $(PART)/views.digest
	VIEW_CORNER=$* $(LAYOUT_RUN) flow/prc_partition/views.tcl > $(PART)/logs/views_$*.log 2>&1

# Hold buffers by path class (flow/lib/hold_classes.tcl), written to each level's reports as hold_classes.eco.txt
.PHONY: hold-classes-part hold-classes-top
hold-classes-part: $(PART)/eco.odb
	HOLD_LEVEL=prc_partition HOLD_STAGE=eco $(LAYOUT_RUN) flow/lib/hold_classes.tcl > $(PART)/logs/hold_classes.log 2>&1
	cat $(PART)/reports/hold_classes.eco.txt

hold-classes-top: build/halimede_prc/eco.odb
	HOLD_LEVEL=halimede_prc HOLD_STAGE=eco $(LAYOUT_RUN) flow/lib/hold_classes.tcl \
	  > build/halimede_prc/logs/hold_classes.log 2>&1
	cat build/halimede_prc/reports/hold_classes.eco.txt

# The top's ECO stage's first hold repair alone, plain or missed-only, on the shift-mode ECO database
.PHONY: hold-trial-top
HOLD_TRIAL_MODE ?= plain
hold-trial-top: build/halimede_prc/shift_eco.odb
	@mkdir -p build/hold_trial/$(HOLD_TRIAL_MODE)
	HOLD_TRIAL_MODE=$(HOLD_TRIAL_MODE) HOLD_TRIAL_OUT=build/hold_trial/$(HOLD_TRIAL_MODE) $(LAYOUT_RUN) \
	  flow/halimede_prc/hold_trial.tcl > build/hold_trial/$(HOLD_TRIAL_MODE).log 2>&1
	grep '^hold trial' build/hold_trial/$(HOLD_TRIAL_MODE).log

$(PART)/place.png: $(PART)/place.odb flow/lib/picture.tcl
	PICTURE_DEF=$(PART)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  $(VIEWER) -exit -no_splash flow/lib/picture.tcl > $(PART)/logs/picture.log 2>&1

part-early: $(PART)/place.odb
	$(SIGNOFF) run signoff/prc_partition.toml --early $(PART)/place.def --out $(PART)/early

part-clean:
	rm -rf $(PART) $(PART_SYNTH)

# halimede_prc, with the partition as a black box

-include flow/halimede_prc/halimede_prc.mk

# Project checks, equivalence and continuous integration

-include scripts/checks.mk
-include tests/scan/scan.mk
-include tests/netlist/netlist.mk
-include scripts/levels.mk
include scripts/ci.mk

# Hand-off views for chip integration

include scripts/handoff.mk
