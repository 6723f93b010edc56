# Hand-off to chip integration: both levels' views, the UPF and the sign-off reports in build/handoff

HANDOFF := build/handoff
HANDOFF_BUILD ?= build
SIGNOFF_OUT := build/signoff

# The constraints and the UPF come from the checkout that the build folder belongs to, since sign-off judged the
# constraints of that checkout. A build folder elsewhere needs HANDOFF_CHECKOUT.
HANDOFF_CHECKOUT ?= $(if $(filter build,$(HANDOFF_BUILD)),.,$(patsubst %/,%,$(dir $(patsubst %/,%,$(HANDOFF_BUILD)))))
CHECKOUT_FROM := $(if $(filter .,$(HANDOFF_CHECKOUT)),,$(HANDOFF_CHECKOUT)/)

.PHONY: handoff handoff-sources handoff-clean

# Sign-off runs
# A run that ends in FAIL still writes its report and its netlist and parasitics, and those are handed over as
# they are, with the verdict in the manifest. Only a run that leaves no report stops the hand-off.
PART_SIGNOFF_FILES := $(addprefix $(SIGNOFF_OUT)/prc_partition/,report.json layout/final.v layout/final.pg.v \
  parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef)
TOP_SIGNOFF_FILES := $(addprefix $(SIGNOFF_OUT)/halimede_prc/,report.json layout/final.v layout/final.pg.v \
  parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef)
PART_VIEW_FILES := $(PART)/views/prc_partition.lef $(foreach corner,slow typical fast,$(PART)/views/prc_partition_$(corner).lib)

.PRECIOUS: $(PART_SIGNOFF_FILES) $(TOP_SIGNOFF_FILES)

$(PART_SIGNOFF_FILES) &: $(PART_SYNTH)/prc_partition.v $(PART)/final/prc_partition.gds $(PART_VIEW_FILES) \
  signoff/prc_partition.toml
	$(SIGNOFF) run signoff/prc_partition.toml || test -f $(SIGNOFF_OUT)/prc_partition/report.json

# The top's level check reads the partition's run, so the partition goes first.
$(TOP_SIGNOFF_FILES) &: $(TOP_SYNTH)/halimede_prc.v $(TOP)/final/halimede_prc.def $(TOP)/final/halimede_prc.gds \
  $(PART_VIEW_FILES) $(SIGNOFF_OUT)/prc_partition/report.json signoff/halimede_prc.toml
	$(SIGNOFF) run signoff/halimede_prc.toml || test -f $(SIGNOFF_OUT)/halimede_prc/report.json

# What is copied from where
# Each pair is a file of the hand-off and its source. Netlists and parasitics come from the sign-off run of
# their level, so that they are exactly the files its reports describe. Sign-off names its corners SS, TT and FF.
PART_FROM := $(HANDOFF_BUILD)/prc_partition
PART_SIGNOFF_FROM := $(HANDOFF_BUILD)/signoff/prc_partition
TOP_FROM := $(HANDOFF_BUILD)/halimede_prc
TOP_SIGNOFF_FROM := $(HANDOFF_BUILD)/signoff/halimede_prc
CORNER_SS := slow
CORNER_TT := typical
CORNER_FF := fast
MODES := func bypass shift common

HANDOFF_PAIRS := \
  prc_partition/prc_partition.gds=$(PART_FROM)/final/prc_partition.gds \
  prc_partition/prc_partition.lef=$(PART_FROM)/views/prc_partition.lef \
  $(foreach corner,slow typical fast,prc_partition/prc_partition_$(corner).lib=$(PART_FROM)/views/prc_partition_$(corner).lib) \
  prc_partition/prc_partition.v=$(PART_SIGNOFF_FROM)/layout/final.v \
  prc_partition/prc_partition.pg.v=$(PART_SIGNOFF_FROM)/layout/final.pg.v \
  $(foreach corner,SS TT FF,prc_partition/prc_partition_$(CORNER_$(corner)).spef=$(PART_SIGNOFF_FROM)/parasitics/$(corner).spef) \
  $(foreach mode,$(MODES),prc_partition/sdc/$(mode).sdc=$(CHECKOUT_FROM)constraints/prc_partition/$(mode).sdc) \
  halimede_prc/halimede_prc.gds=$(TOP_FROM)/final/halimede_prc.gds \
  halimede_prc/halimede_prc.v=$(TOP_SIGNOFF_FROM)/layout/final.v \
  halimede_prc/halimede_prc.pg.v=$(TOP_SIGNOFF_FROM)/layout/final.pg.v \
  $(foreach corner,SS TT FF,halimede_prc/halimede_prc_$(CORNER_$(corner)).spef=$(TOP_SIGNOFF_FROM)/parasitics/$(corner).spef) \
  $(foreach mode,$(MODES),halimede_prc/sdc/$(mode).sdc=$(CHECKOUT_FROM)constraints/halimede_prc/$(mode).sdc) \
  halimede_prc/halimede_prc.upf=$(CHECKOUT_FROM)upf/halimede_prc.upf

pair_file = $(HANDOFF)/$(firstword $(subst =, ,$(1)))
pair_source = $(lastword $(subst =, ,$(1)))
HANDOFF_FILES := $(foreach pair,$(HANDOFF_PAIRS),$(call pair_file,$(pair)))
HANDOFF_SOURCES := $(foreach pair,$(HANDOFF_PAIRS),$(call pair_source,$(pair))) \
  $(PART_SIGNOFF_FROM)/report.json $(TOP_SIGNOFF_FROM)/report.json \
  $(PART_FROM)/final/prc_partition.def $(TOP_FROM)/final/halimede_prc.def

$(foreach pair,$(HANDOFF_PAIRS),$(eval $(call pair_file,$(pair)): $(call pair_source,$(pair))))

# A file from a sign-off folder is taken only beside the report of its run.
$(filter $(HANDOFF)/prc_partition/%.v $(HANDOFF)/prc_partition/%.spef,$(HANDOFF_FILES)): $(PART_SIGNOFF_FROM)/report.json
$(filter $(HANDOFF)/halimede_prc/%.v $(HANDOFF)/halimede_prc/%.spef,$(HANDOFF_FILES)): $(TOP_SIGNOFF_FROM)/report.json

$(HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

# Spare-cell maps
# Each is written from its level's final DEF, the one that sign-off judged, so the manifest names that DEF as
# the source. The partition's final DEF is written with its GDS.
SPARE_MAP_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_MAP_PAIRS := prc_partition/prc_partition_spares.csv=$(PART_FROM)/final/prc_partition.def \
  halimede_prc/halimede_prc_spares.csv=$(TOP_FROM)/final/halimede_prc.def
SPARE_MAPS := $(foreach pair,$(SPARE_MAP_PAIRS),$(call pair_file,$(pair)))

$(HANDOFF)/prc_partition/prc_partition_spares.csv: $(PART_FROM)/final/prc_partition.gds scripts/spare_map.py \
  scripts/design_figures.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py --def $(PART_FROM)/final/prc_partition.def --lef $(SPARE_MAP_LEFS) > $@

$(HANDOFF)/halimede_prc/halimede_prc_spares.csv: $(TOP_FROM)/final/halimede_prc.def scripts/spare_map.py \
  scripts/design_figures.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py --def $< --lef $(SPARE_MAP_LEFS) > $@

# Sign-off reports
# The report and the readable reports of each check, without the tools' work files (1.4 GB at the partition).
# The effective SDCs are the mode constraints as the sign-off timer resolved them at each corner, with the port
# budgets counted from fixed reference pins. If the run's folder changes while it is copied, the copy fails.
REPORT_FILES := -name report.json -o -name '*.rpt' -o -name effective.sdc -o -name violations.txt \
  -o -name uncovered.txt -o -name crossings.tsv -o -name mutants.csv

# $(1): sign-off folder of the run
define copy_reports
	rm -rf $(@D) && mkdir -p $(@D)
	cd $(1) && find . -path ./activity/obj -prune -o -type f \( $(REPORT_FILES) \) -print0 \
	  | xargs -0 cp --parents -t $(abspath $(@D))
	@cmp -s $(1)/report.json $@ || { echo "$(1) changed while it was copied"; exit 1; }
endef

$(HANDOFF)/prc_partition/signoff/report.json: $(PART_SIGNOFF_FROM)/report.json
	$(call copy_reports,$(PART_SIGNOFF_FROM))

$(HANDOFF)/halimede_prc/signoff/report.json: $(TOP_SIGNOFF_FROM)/report.json
	$(call copy_reports,$(TOP_SIGNOFF_FROM))

# Manifest
HANDOFF_REPORTS := $(HANDOFF)/prc_partition/signoff/report.json $(HANDOFF)/halimede_prc/signoff/report.json

$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES) $(SPARE_MAPS) $(HANDOFF_REPORTS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(HANDOFF_BUILD) --checkout $(HANDOFF_CHECKOUT) \
	  --report prc_partition=$(PART_SIGNOFF_FROM)/report.json --report halimede_prc=$(TOP_SIGNOFF_FROM)/report.json \
	  $(addprefix --generated ,$(SPARE_MAP_PAIRS)) $(HANDOFF_PAIRS) \
	  prc_partition/signoff=$(PART_SIGNOFF_FROM) halimede_prc/signoff=$(TOP_SIGNOFF_FROM) \
	  > $@.new
	mv $@.new $@

# From another build folder nothing can be rebuilt, and neither that folder nor its checkout is written. Every
# missing source is listed before anything is copied.
ifneq ($(HANDOFF_BUILD),build)
handoff-sources:
	@missing="$(filter-out $(wildcard $(HANDOFF_SOURCES)),$(HANDOFF_SOURCES))"; \
	if [ -n "$$missing" ]; then echo "missing sources:"; printf '  %s\n' $$missing; exit 1; fi
else
handoff-sources:
endif

handoff: handoff-sources
	$(MAKE) --no-print-directory $(HANDOFF)/manifest.tsv
	@grep '^# sign-off' $(HANDOFF)/manifest.tsv
	@awk -F'\t' '$$5 ~ / other/ { print "differs from the file that sign-off judged: " $$1 }' $(HANDOFF)/manifest.tsv
	@echo "hand-off in $(HANDOFF): $$(($$(grep -vc '^#' $(HANDOFF)/manifest.tsv) - 1)) files in manifest.tsv"

handoff-clean:
	rm -rf $(HANDOFF)
