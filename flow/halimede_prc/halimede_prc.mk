# halimede_prc: synthesis with the partition as a black box, then the top's layout stages

TOP := build/halimede_prc
TOP_SYNTH := build/synth/halimede_prc
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(wildcard constraints/halimede_prc/*.sdc)
TOP_FLOW := flow/halimede_prc/setup.tcl $(wildcard flow/lib/*.tcl)
PART_VIEWS := build/prc_partition/views
PART_ABSTRACT := $(PART_VIEWS)/prc_partition.lef $(PART_VIEWS)/prc_partition_slow.lib $(PART_VIEWS)/prc_partition_fast.lib

.PHONY: top-synth top-floorplan top-pdn top-place top-clock top-route top-eco top-picture top-early top-clean
top-synth: $(TOP_SYNTH)/halimede_prc.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-clock: $(TOP)/clock.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-picture: $(TOP)/place.png

$(TOP_SYNTH)/inputs.digest: FORCE
	$(call digest,$(COMMON_RTL) $(PART_RTL) $(TOP_RTL) $(TOP_SDC) $(PART_VIEWS)/prc_partition_slow.lib \
	  tools/synth.tcl tools/tools.mk)

$(TOP_SYNTH)/halimede_prc.v: $(TOP_SYNTH)/inputs.digest $(PART_VIEWS)/prc_partition_slow.lib
	$(SYNTH_RUN) top halimede_prc out $(TOP_SYNTH) sdc constraints/halimede_prc/func.sdc \
	  files "$(COMMON_RTL) $(PART_RTL) $(TOP_RTL)" blackbox prc_partition \
	  blackbox_lib $(PART_VIEWS)/prc_partition_slow.lib > $(TOP_SYNTH)/synth.log 2>&1

$(TOP)/floorplan.digest: $(TOP_SYNTH)/halimede_prc.v $(PART_ABSTRACT) FORCE
	$(call digest,$(TOP_SYNTH)/inputs.digest $(PART_ABSTRACT) flow/halimede_prc/floorplan.tcl $(TOP_FLOW))

$(TOP)/pdn.digest: $(TOP)/floorplan.odb FORCE
	$(call digest,$(TOP)/floorplan.digest flow/halimede_prc/pdn.tcl)

$(TOP)/place.digest: $(TOP)/pdn.odb FORCE
	$(call digest,$(TOP)/pdn.digest flow/halimede_prc/place.tcl $(TOP_SDC))

$(TOP)/clock.digest: $(TOP)/place.odb FORCE
	$(call digest,$(TOP)/place.digest flow/halimede_prc/clock.tcl)

$(TOP)/route.digest: $(TOP)/clock.odb FORCE
	$(call digest,$(TOP)/clock.digest flow/halimede_prc/route.tcl)

$(TOP)/eco.digest: $(TOP)/route.odb FORCE
	$(call digest,$(TOP)/route.digest flow/halimede_prc/eco.tcl)

$(TOP)/%.odb: $(TOP)/%.digest
	@mkdir -p $(TOP)/logs
	$(LAYOUT_RUN) flow/halimede_prc/$*.tcl > $(TOP)/logs/$*.log 2>&1

# The picture needs the SRAM and partition abstracts beside the kit's cells.
$(TOP)/place.png: $(TOP)/place.odb flow/lib/picture.tcl
	PICTURE_DEF=$(TOP)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PART_VIEWS)/prc_partition.lef" \
	  $(VIEWER) -exit -no_splash flow/lib/picture.tcl > $(TOP)/logs/picture.log 2>&1

top-early: $(TOP)/place.odb
	$(SIGNOFF) run signoff/halimede_prc.toml --early $(TOP)/place.def --out $(TOP)/early

top-clean:
	rm -rf $(TOP) $(TOP_SYNTH)
