PYTHON ?= python3

# Continuous integration: the steps that every landing runs. The bench and the RTL checks need no layout, so they
# run in a sequence of their own beside the flow. The flow goes in phases: the partition, the top's placement,
# then the rest of the top with the checks that need only the placement or a netlist, and last the checks of the
# top's ECO stage. A phase only reads what earlier phases built, so no two makes ever build one file at once.

CI_OUT := build/ci
CI_BENCH_CORES ?= 6

.PHONY: ci ci-bench part-flow-check top-flow-check check-flow-fail equiv-top-stages equiv-top-netlist

CI_STEPS := model-test ci-bench mute-bench mute-bench-fail part-unit-bench part-unit-bench-fail iso-sim iso-sim-fail \
  ++ eco views \
  // top-place :: part-flow-check check-flow-fail equiv-part scan-shift-part scan-shift-fail check-floorplan-fail \
     equiv-part-spare-fail \
  // top-eco top-flow-check equiv-top-netlist \
     :: top-power-sources-check check-clamps check-clamps-fail equiv-top-stages part-early top-early \
  // equiv-top :: equiv-top-fail :: scan-shift-top scan-top-cases :: check-floorplan check-floorplan-top-fail

ci:
	scripts/run_steps.sh $(CI_STEPS)

# Inputs of the top's proof and of its planted fault, made once so that the two run side by side
equiv-top-stages: $(EQUIV_OUT)/halimede_prc/synth/halimede_prc.v

equiv-top-netlist: $(EQUIV_TOP_LAYOUT_DIR)/layout.v

# Sign-off command: lock, design description and testbench on the RTL
ci-bench:
	$(SIGNOFF) run signoff/halimede_prc.toml --only lock,design,bench,mutants,coverage -j $(CI_BENCH_CORES) \
	  --out $(CI_OUT)/signoff_bench

# The last stage of each level's flow holds no negative slack and no router violation that signoff/pending
# does not list
part-flow-check: eco
	$(PYTHON) scripts/check_flow.py --level prc_partition --reports build/prc_partition/reports --stage eco

top-flow-check: top-eco
	$(PYTHON) scripts/check_flow.py --level halimede_prc --reports build/halimede_prc/reports --stage eco

# The flow check must fail on a summary with negative slack and a router violation
check-flow-fail: route
	rm -rf $(CI_OUT)/bad_flow && mkdir -p $(CI_OUT)/bad_flow
	sed -E 's/^slow setup WNS .*/slow setup WNS -12.0 ps/' build/prc_partition/reports/route.summary.txt \
	  > $(CI_OUT)/bad_flow/route.summary.txt
	echo "violation type: Short" > $(CI_OUT)/bad_flow/route.drc.rpt
	! $(PYTHON) scripts/check_flow.py --level prc_partition --reports $(CI_OUT)/bad_flow --stage route --pending /dev/null
	rm -rf $(CI_OUT)/bad_unrouted && mkdir -p $(CI_OUT)/bad_unrouted
	printf 'slow setup WNS 1.0 ps\nfast hold WNS 1.0 ps\nunrouted nets 3\n' > $(CI_OUT)/bad_unrouted/eco.summary.txt
	: > $(CI_OUT)/bad_unrouted/eco.drc.rpt
	! $(PYTHON) scripts/check_flow.py --level halimede_prc --reports $(CI_OUT)/bad_unrouted --stage eco --pending /dev/null

# Whole sign-off, outside CI: every level from a clean checkout to GDS, the ECO stages included, then the
# sign-off command at each level (the partition first, since the top's level check reads its report) and the
# project's own checks
.PHONY: signoff signoff-part signoff-top own-checks

signoff: signoff-part signoff-top own-checks

# Each level's run writes its figures to runs/signoff.csv.
SIGNOFF_RUN_ARGS ?= --record

signoff-part: gds views
	$(SIGNOFF) run signoff/prc_partition.toml $(SIGNOFF_RUN_ARGS)

signoff-top: signoff-part top-final
	$(SIGNOFF) run signoff/halimede_prc.toml $(SIGNOFF_RUN_ARGS)

OWN_LEVEL_CHECKS := flat-timing clock-skew ir-domain-off design-figures design-figures-spares-fail

own-checks:
	scripts/run_steps.sh check-floorplan check-clamps iso-sim mute-bench part-unit-bench scan-shift-part scan-shift-top netlist-sims \
	  equiv-part equiv-top $(OWN_LEVEL_CHECKS)

# Layout pictures for the documents: each level's latest saved stage, scaled down
.PHONY: pictures
PICTURE_STAGE_TOP ?= $(lastword $(wildcard build/halimede_prc/place.def build/halimede_prc/clock.def \
  build/halimede_prc/route.def build/halimede_prc/final/halimede_prc.def))
PICTURE_STAGE_PART ?= $(lastword $(wildcard build/prc_partition/place.def build/prc_partition/clock.def \
  build/prc_partition/route.def build/prc_partition/final/prc_partition.def))

pictures:
	@mkdir -p doc/images build/pictures
	PICTURE_DEF=$(PICTURE_STAGE_TOP) PICTURE_PNG=build/pictures/halimede_prc.png QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x256.lef build/prc_partition/views/prc_partition.lef" \
	  $(VIEWER) -exit -no_splash flow/lib/picture.tcl > build/pictures/top.log 2>&1
	PICTURE_DEF=$(PICTURE_STAGE_PART) PICTURE_PNG=build/pictures/prc_partition.png QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  $(VIEWER) -exit -no_splash flow/lib/picture.tcl > build/pictures/part.log 2>&1
	convert build/pictures/halimede_prc.png -resize 560x560 -colors 64 -strip doc/images/halimede_prc.png
	convert build/pictures/prc_partition.png -resize 480x480 -colors 64 -strip doc/images/prc_partition.png
	@echo "pictures from $(PICTURE_STAGE_TOP) and $(PICTURE_STAGE_PART)"

# The same stages with the spare cells highlighted and each group ringed: the whole partition, and the top's
# spine with its clamp regions
.PHONY: pictures-spares
pictures-spares:
	@mkdir -p doc/images build/pictures
	PICTURE_DEF=$(PICTURE_STAGE_TOP) PICTURE_PNG=build/pictures/halimede_prc_spine_spares.png QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x256.lef build/prc_partition/views/prc_partition.lef" \
	  PICTURE_SPINE=prc_partition PICTURE_REGIONS='returns_*' \
	  $(VIEWER) -gui -exit -no_splash flow/lib/picture_spares.tcl > build/pictures/top_spares.log 2>&1
	PICTURE_DEF=$(PICTURE_STAGE_PART) PICTURE_PNG=build/pictures/prc_partition_spares.png QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  $(VIEWER) -gui -exit -no_splash flow/lib/picture_spares.tcl > build/pictures/part_spares.log 2>&1
	convert build/pictures/halimede_prc_spine_spares.png -resize 960x960 -colors 64 -strip \
	  doc/images/halimede_prc_spine_spares.png
	convert build/pictures/prc_partition_spares.png -resize 640x640 -colors 64 -strip doc/images/prc_partition_spares.png
	@echo "spare pictures from $(PICTURE_STAGE_TOP) and $(PICTURE_STAGE_PART)"
