# halimede-prc build: synthesis and layout of the partition, then the top

include tools/tools.mk
-include model/model.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

COMMON_RTL := rtl/pkg/prc_pkg.sv $(filter-out rtl/pkg/%,$(sort $(wildcard rtl/common/*.sv)))

# A stage runs again when the content of its inputs changes. Each stage keeps a digest of its inputs, which is
# rewritten only when it differs, so its date moves only with the content.
define digest
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# prc_partition

PART := build/prc_partition
PART_SYNTH := build/synth/prc_partition
PART_RTL ?= $(sort $(wildcard rtl/part/*.sv))
PART_SDC := $(wildcard constraints/prc_partition/*.sdc)
PART_FLOW := flow/prc_partition/setup.tcl $(wildcard flow/lib/*.tcl)

.PHONY: synth floorplan pdn place clock route views picture part-early part-clean
synth: $(PART_SYNTH)/prc_partition.v
floorplan: $(PART)/floorplan.odb
pdn: $(PART)/pdn.odb
place: $(PART)/place.odb
clock: $(PART)/clock.odb
route: $(PART)/route.odb
views: $(PART)/views/prc_partition.lef $(PART)/views/prc_partition_slow.lib $(PART)/views/prc_partition_fast.lib
picture: $(PART)/place.png

$(PART_SYNTH)/inputs.digest: FORCE
	$(call digest,$(COMMON_RTL) $(PART_RTL) $(PART_SDC) tools/synth.tcl tools/tools.mk)

$(PART_SYNTH)/prc_partition.v: $(PART_SYNTH)/inputs.digest
	@test -n "$(PART_RTL)" || { echo "no partition RTL in rtl/part"; exit 1; }
	$(SYNTH_RUN) top prc_partition out $(PART_SYNTH) sdc constraints/prc_partition/func.sdc \
	  files "$(COMMON_RTL) $(PART_RTL)" > $(PART_SYNTH)/synth.log 2>&1

$(PART)/floorplan.digest: $(PART_SYNTH)/prc_partition.v FORCE
	$(call digest,$(PART_SYNTH)/inputs.digest flow/prc_partition/floorplan.tcl $(PART_FLOW))

$(PART)/pdn.digest: $(PART)/floorplan.odb FORCE
	$(call digest,$(PART)/floorplan.digest flow/prc_partition/pdn.tcl)

$(PART)/place.digest: $(PART)/pdn.odb FORCE
	$(call digest,$(PART)/pdn.digest flow/prc_partition/place.tcl $(PART_SDC))

$(PART)/clock.digest: $(PART)/place.odb FORCE
	$(call digest,$(PART)/place.digest flow/prc_partition/clock.tcl)

$(PART)/route.digest: $(PART)/clock.odb FORCE
	$(call digest,$(PART)/clock.digest flow/prc_partition/route.tcl)

$(PART)/%.odb: $(PART)/%.digest
	@mkdir -p $(PART)/logs
	$(LAYOUT_RUN) flow/prc_partition/$*.tcl > $(PART)/logs/$*.log 2>&1

# The top's views of the partition, one corner a session
$(PART)/views.digest: $(PART)/route.odb FORCE
	$(call digest,$(PART)/route.digest flow/prc_partition/views.tcl $(PART_SDC))

$(PART)/views/prc_partition_slow.lib $(PART)/views/prc_partition.lef &: $(PART)/views.digest
	VIEW_CORNER=slow $(LAYOUT_RUN) flow/prc_partition/views.tcl > $(PART)/logs/views_slow.log 2>&1

$(PART)/views/prc_partition_fast.lib: $(PART)/views.digest
	VIEW_CORNER=fast $(LAYOUT_RUN) flow/prc_partition/views.tcl > $(PART)/logs/views_fast.log 2>&1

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
include scripts/ci.mk
