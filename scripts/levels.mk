# Checks across the levels that the sign-off command does not make: flat timing, clk_bb insertion and skew over
# both levels, the static drop on VDD with the partitions off, and the whole-design figures

include tools/levels.mk

LEVELS := build/levels
PYTHON ?= python3

.PHONY: levels levels-top levels-part flat-timing flat-timing-fail clock-skew clock-skew-fail
.PHONY: ir-domain-off ir-domain-off-fail design-figures design-figures-fail
levels: flat-timing clock-skew ir-domain-off design-figures

# Layouts
# The defaults are what make signoff leaves: the top's ECO stage with its extracted SPEF, and the partition's
# sign-off run. LEVELS_TOP_STAGE=clock or route reads an earlier stage of the top (the clock tree stage gets wire
# estimates from its placement), and LEVELS_PART_FROM=route reads the partition's routed stage before it has a
# sign-off run. Each is copied here first, so that a stage rebuilt meanwhile cannot mix two layouts in a check.
LEVELS_TOP_STAGE ?= eco
LEVELS_TOP_DB ?= build/halimede_prc/$(LEVELS_TOP_STAGE).odb
LEVELS_TOP_DEF ?= $(basename $(LEVELS_TOP_DB)).def
LEVELS_TOP_SPEF ?= $(basename $(LEVELS_TOP_DB)).spef
LEVELS_TOP_BUMPS ?= $(dir $(LEVELS_TOP_DB))bumps_VDD.vsrc $(dir $(LEVELS_TOP_DB))bumps_VSS.vsrc
LEVELS_PART_FROM ?= signoff
LEVELS_PART_SIGNOFF ?= build/signoff/prc_partition
LEVELS_PART_LAYOUT ?= build/prc_partition/final/prc_partition.def
LEVELS_PART_ROUTED ?= build/prc_partition/route.odb
LEVELS_TOP := $(LEVELS)/top
LEVELS_PART := $(LEVELS)/part

# The copy is refreshed whenever its database or SPEF differs from the stage's, whatever the files' dates say.
levels-top:
	@test -f $(LEVELS_TOP_DB) || { echo "no database $(LEVELS_TOP_DB) of halimede_prc"; exit 1; }
	@test -f $(LEVELS_TOP_DEF) || { echo "no DEF $(LEVELS_TOP_DEF) beside $(LEVELS_TOP_DB)"; exit 1; }
	@mkdir -p $(LEVELS_TOP)
	@running="$$(find $(LEVELS_TOP_BUMPS) -newer $(LEVELS_TOP_DB))"; \
	if cmp -s $(LEVELS_TOP_DB) $(LEVELS_TOP)/top.odb && [ -f $(LEVELS_TOP)/source ] \
	  && { [ "$(LEVELS_TOP_STAGE)" = clock ] || cmp -s $(LEVELS_TOP_SPEF) $(LEVELS_TOP)/top_slow.spef; }; then \
	  true; \
	elif [ -n "$$running" ] && [ -f $(LEVELS_TOP)/source ]; then \
	  echo "the top's flow is running (its bump files are newer than $(LEVELS_TOP_DB)): the earlier copy serves"; \
	elif [ -n "$$running" ]; then \
	  echo "the top's flow is running (its bump files are newer than $(LEVELS_TOP_DB))"; exit 1; \
	elif [ "$(LEVELS_TOP_STAGE)" != clock ] && [ ! -f $(LEVELS_TOP_SPEF) ]; then \
	  echo "no $(LEVELS_TOP_SPEF) beside $(LEVELS_TOP_DB)"; exit 1; \
	else \
	  echo "copying $(LEVELS_TOP_DB) to $(LEVELS_TOP)"; \
	  rm -f $(LEVELS_TOP)/*; \
	  cp -p $(LEVELS_TOP_DB) $(LEVELS_TOP)/top.odb; \
	  cp $(LEVELS_TOP_DEF) $(LEVELS_TOP)/top.def; \
	  cp $(LEVELS_TOP_BUMPS) $(LEVELS_TOP)/; \
	  NETLIST_DB=$(LEVELS_TOP)/top.odb NETLIST_OUT=$(LEVELS_TOP)/top.v $(LAYOUT_RUN) scripts/write_netlist.tcl \
	    > $(LEVELS_TOP)/netlist.log 2>&1; \
	  if [ "$(LEVELS_TOP_STAGE)" = clock ]; then \
	    LEVELS_TOP_DB=$(LEVELS_TOP)/top.odb LEVELS_TOP_SPEF=$(LEVELS_TOP)/top.spef \
	      $(LAYOUT_RUN) scripts/flat_parasitics.tcl > $(LEVELS_TOP)/parasitics.log 2>&1; \
	    cp $(LEVELS_TOP)/top.spef $(LEVELS_TOP)/top_slow.spef; \
	    mv $(LEVELS_TOP)/top.spef $(LEVELS_TOP)/top_fast.spef; \
	    echo "estimate" > $(LEVELS_TOP)/parasitics; \
	  else \
	    cp $(LEVELS_TOP_SPEF) $(LEVELS_TOP)/top_slow.spef; \
	    cp $(LEVELS_TOP_SPEF) $(LEVELS_TOP)/top_fast.spef; \
	    echo "extract" > $(LEVELS_TOP)/parasitics; \
	  fi; \
	  echo "$(LEVELS_TOP_DB) of $$(date -r $(LEVELS_TOP_DB) '+%F %T')" > $(LEVELS_TOP)/source; \
	fi
	@test -s $(LEVELS_TOP)/top.v && test -s $(LEVELS_TOP)/top.def && test -s $(LEVELS_TOP)/top_slow.spef \
	  && test -s $(LEVELS_TOP)/top_fast.spef && test -s $(LEVELS_TOP)/source \
	  || { echo "the copy of the top in $(LEVELS_TOP) is not complete"; rm -f $(LEVELS_TOP)/*; exit 1; }
	@echo "top: $$(cat $(LEVELS_TOP)/source), wires: $$(cat $(LEVELS_TOP)/parasitics)"

# A sign-off run serves only while its layout is the one that the top holds: its own copy of the DEF must
# equal the partition's final DEF.
levels-part:
	@mkdir -p $(LEVELS_PART)
	@if [ "$(LEVELS_PART_FROM)" = signoff ]; then \
	  for file in layout/final.v layout/final.def parasitics/SS.spef parasitics/FF.spef; do \
	    test -f $(LEVELS_PART_SIGNOFF)/$$file || { echo "no $(LEVELS_PART_SIGNOFF)/$$file: run make signoff-part"; exit 1; }; \
	  done; \
	  test -f $(LEVELS_PART_LAYOUT) || { echo "no partition layout $(LEVELS_PART_LAYOUT)"; exit 1; }; \
	  cmp -s $(LEVELS_PART_SIGNOFF)/layout/final.def $(LEVELS_PART_LAYOUT) || { \
	    echo "the sign-off run in $(LEVELS_PART_SIGNOFF) is not of the layout $(LEVELS_PART_LAYOUT)"; \
	    echo "run make signoff-part, or set LEVELS_PART_FROM=route"; exit 1; }; \
	  if cmp -s $(LEVELS_PART_SIGNOFF)/layout/final.v $(LEVELS_PART)/final.v \
	    && cmp -s $(LEVELS_PART_SIGNOFF)/parasitics/SS.spef $(LEVELS_PART)/slow.spef \
	    && cmp -s $(LEVELS_PART_SIGNOFF)/parasitics/FF.spef $(LEVELS_PART)/fast.spef \
	    && cmp -s $(LEVELS_PART_SIGNOFF)/layout/final.def $(LEVELS_PART)/final.def && [ -f $(LEVELS_PART)/source ]; then \
	    true; \
	  else \
	    echo "copying the partition's netlist, DEF and parasitics from $(LEVELS_PART_SIGNOFF)"; \
	    rm -f $(LEVELS_PART)/*; \
	    cp $(LEVELS_PART_SIGNOFF)/layout/final.v $(LEVELS_PART)/final.v; \
	    cp $(LEVELS_PART_SIGNOFF)/layout/final.def $(LEVELS_PART)/final.def; \
	    cp $(LEVELS_PART_SIGNOFF)/parasitics/SS.spef $(LEVELS_PART)/slow.spef; \
	    cp $(LEVELS_PART_SIGNOFF)/parasitics/FF.spef $(LEVELS_PART)/fast.spef; \
	    echo "$(LEVELS_PART_SIGNOFF) of $$(date -r $(LEVELS_PART_SIGNOFF)/parasitics/SS.spef '+%F %T')" \
	      > $(LEVELS_PART)/source; \
	  fi; \
	elif [ "$(LEVELS_PART_FROM)" = route ]; then \
	  spef=$(basename $(LEVELS_PART_ROUTED)).spef; \
	  test -f $(LEVELS_PART_ROUTED) && test -f $$spef && test -f $(basename $(LEVELS_PART_ROUTED)).def \
	    || { echo "no routed partition $(LEVELS_PART_ROUTED) with its DEF and SPEF"; exit 1; }; \
	  if cmp -s $(LEVELS_PART_ROUTED) $(LEVELS_PART)/route.odb && [ -f $(LEVELS_PART)/source ]; then \
	    true; \
	  else \
	    echo "writing the partition's netlist from $(LEVELS_PART_ROUTED)"; \
	    rm -f $(LEVELS_PART)/*; \
	    cp $(LEVELS_PART_ROUTED) $(LEVELS_PART)/route.odb; \
	    NETLIST_DB=$(LEVELS_PART)/route.odb NETLIST_OUT=$(LEVELS_PART)/final.v $(LAYOUT_RUN) \
	      scripts/write_netlist.tcl > $(LEVELS_PART)/netlist.log 2>&1; \
	    cp $(basename $(LEVELS_PART_ROUTED)).def $(LEVELS_PART)/final.def; \
	    cp $$spef $(LEVELS_PART)/slow.spef; \
	    cp $$spef $(LEVELS_PART)/fast.spef; \
	    echo "$(LEVELS_PART_ROUTED) of $$(date -r $(LEVELS_PART_ROUTED) '+%F %T')" > $(LEVELS_PART)/source; \
	  fi; \
	else \
	  echo "LEVELS_PART_FROM is signoff or route, not $(LEVELS_PART_FROM)"; exit 1; \
	fi
	@test -s $(LEVELS_PART)/final.v && test -s $(LEVELS_PART)/final.def && test -s $(LEVELS_PART)/slow.spef \
	  && test -s $(LEVELS_PART)/fast.spef && test -s $(LEVELS_PART)/source \
	  || { echo "the copy of the partition in $(LEVELS_PART) is not complete"; rm -f $(LEVELS_PART)/*; exit 1; }
	@echo "partition: $$(cat $(LEVELS_PART)/source)"

# One flat session: $(1) output folder, $(2) script, $(3) mode, $(4) corner, $(5) partition SPEF, then settings
define flat_run
	@mkdir -p $(1)
	start=$$(date +%s); LEVELS_OUT=$(1) LEVELS_MODE=$(3) LEVELS_CORNER=$(4) \
	  LEVELS_TOP_NETLIST=$(LEVELS_TOP)/top.v LEVELS_TOP_SPEF=$(LEVELS_TOP)/top_$(4).spef \
	  LEVELS_TOP_PARASITICS="$$(sed -e 's/^estimate$$/estimated from the placement, not routed/' \
	    -e 's/^extract$$/extracted/' $(LEVELS_TOP)/parasitics)" \
	  LEVELS_TOP_SOURCE="$$(cat $(LEVELS_TOP)/source)" LEVELS_PART_SOURCE="$$(cat $(LEVELS_PART)/source)" \
	  LEVELS_PART_NETLIST=$(LEVELS_PART)/final.v LEVELS_PART_SPEF=$(5) $(6) \
	  $(LAYOUT_RUN) $(2) > $(1)/run.log 2>&1 && echo "session exit 0" >> $(1)/run.log \
	  || echo "session exit $$?" >> $(1)/run.log; \
	  echo "session time $$(( $$(date +%s) - start )) s" >> $(1)/run.log
	@grep -E "^(FIGURE|top:|out of|into|inside|between|from and|timed nets|insertion|session time|FLAT TIMING|CLOCK SKEW)|^Error" \
	  $(1)/run.log \
	  || tail -5 $(1)/run.log
endef

# Flat timing
# Setup at the slow corner and hold at the fast one, in every mode, one corner a session. Every session must
# end with a pass.
LEVELS_MODES := func bypass shift
LEVELS_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS),$(mode)_$(corner)))

.NOTPARALLEL: flat-timing levels

flat-timing: $(addprefix flat-run-,$(FLAT_RUNS))
	@failed=0; for run in $(FLAT_RUNS); do \
	  log=$(LEVELS)/timing/$$run/run.log; \
	  grep -q "^session exit 0" $$log && grep -q "^FLAT TIMING PASS" $$log || failed=1; \
	done; test $$failed = 0 && echo "flat timing passes in every mode and corner" \
	  || { echo "flat timing fails: see $(LEVELS)/timing/*/summary.txt"; exit 1; }

flat-run-%: run_mode = $(word 1,$(subst _, ,$*))
flat-run-%: run_corner = $(word 2,$(subst _, ,$*))
flat-run-%: run_spef = $(LEVELS_PART)/$(run_corner).spef

flat-run-%: levels-top levels-part
	$(call flat_run,$(LEVELS)/timing/$*,scripts/flat_timing.tcl,$(run_mode),$(run_corner),$(run_spef))

# The partition's SPEF with 0.5 pF on its out_valid port must fail, on the boundary paths out of the partitions,
# where the real SPEF passed them.
flat-timing-fail: levels-top levels-part
	@mkdir -p $(LEVELS)/cases
	$(PYTHON) tests/levels/load_port.py $(LEVELS_PART)/slow.spef $(LEVELS)/cases/heavy_out_valid.spef \
	  --port out_valid --add-pf 0.5
	$(call flat_run,$(LEVELS)/timing/func_slow,scripts/flat_timing.tcl,func,slow,$(LEVELS_PART)/slow.spef)
	$(call flat_run,$(LEVELS)/cases/heavy_out_valid,scripts/flat_timing.tcl,func,slow,$(LEVELS)/cases/heavy_out_valid.spef)
	@grep -q "^session exit 0" $(LEVELS)/cases/heavy_out_valid/run.log || { echo "the session did not finish"; exit 1; }
	@grep -qE "^FIGURE flat_setup_out_func_ps [0-9]" $(LEVELS)/timing/func_slow/run.log \
	  || { echo "the real SPEF already fails out of the partitions, so the case shows nothing"; exit 1; }
	@grep -q "^FLAT TIMING FAIL" $(LEVELS)/cases/heavy_out_valid/run.log \
	  || { echo "the case passed, but must fail"; exit 1; }
	@grep -qE "^FIGURE flat_setup_out_func_ps -" $(LEVELS)/cases/heavy_out_valid/run.log \
	  || { echo "the case did not fail on the paths out of the partitions"; exit 1; }
	@echo "flat timing fails as expected with 0.5 pF on out_valid inside the partition"

# clk_bb insertion and skew, flat, at the slow corner
LEVELS_INSERTION_LIMIT_PS ?= 650
LEVELS_SKEW_LIMIT_PS ?= 120

clock-skew: levels-top levels-part
	$(call flat_run,$(LEVELS)/skew,scripts/clock_skew.tcl,func,slow,$(LEVELS_PART)/slow.spef,\
	  LEVELS_INSERTION_LIMIT_PS=$(LEVELS_INSERTION_LIMIT_PS) LEVELS_SKEW_LIMIT_PS=$(LEVELS_SKEW_LIMIT_PS))
	@grep -q "^session exit 0" $(LEVELS)/skew/run.log && grep -q "^CLOCK SKEW PASS" $(LEVELS)/skew/run.log

# Limits 60 ps below the measured latest insertion and skew must fail on both.
clock-skew-fail: clock-skew
	$(call flat_run,$(LEVELS)/cases/skew_tight,scripts/clock_skew.tcl,func,slow,$(LEVELS_PART)/slow.spef,\
	  LEVELS_INSERTION_LIMIT_PS=$$(awk '/^FIGURE clock_insertion_max_ps/ { print $$3 - 60 }' $(LEVELS)/skew/run.log) \
	  LEVELS_SKEW_LIMIT_PS=$$(awk '/^FIGURE clock_skew_ps/ { print $$3 - 60 }' $(LEVELS)/skew/run.log))
	@grep -q "^session exit 0" $(LEVELS)/cases/skew_tight/run.log || { echo "the session did not finish"; exit 1; }
	@grep -q "^CLOCK SKEW FAIL: insertion .*; skew" $(LEVELS)/cases/skew_tight/run.log \
	  || { echo "the tightened limits did not fail on both insertion and skew"; exit 1; }
	@echo "clock skew fails as expected on both tightened limits"

# Drop on VDD with the partitions off
# The bypass workload runs on the top's netlist with every partition off, and its dump gives the activity.
LEVELS_IR := $(LEVELS)/ir
LEVELS_IR_CORNER ?= slow
LEVELS_IR_LIMIT_PCT ?= 2.0
LEVELS_IR_MODELS = $(SCAN_CELLS) tb/models/fakeram7_256x256.v tests/levels/prc_partition_off.sv

LEVELS_VCD := $(LEVELS_IR)/bypass.vcd
LEVELS_BENCH := tests/levels/bypass_tb.sv tests/levels/prc_partition_off.sv

# The dump is made again whenever the copy of the top or the bench is newer. It is no prerequisite, because the
# copy is refreshed by a recipe.
define ir_workload
	@mkdir -p $(LEVELS_IR)
	@test -n "$(SCAN_CELLS)" || { echo "no cell models: include tests/scan/scan.mk first"; exit 1; }
	@if [ ! -f $(LEVELS_VCD) ] || [ -n "$$(find $(LEVELS_TOP)/top.v $(LEVELS_BENCH) -newer $(LEVELS_VCD))" ]; then \
	  printf '%s\n' $(abspath $(LEVELS_IR_MODELS) $(LEVELS_TOP)/top.v tests/levels/bypass_tb.sv) > $(LEVELS_IR)/files.f; \
	  rm -f $(LEVELS_VCD); \
	  echo "bypass workload on $(LEVELS_TOP)/top.v"; \
	  start=$$(date +%s); \
	  cd $(LEVELS_IR) && { $(LEVELS_SIM_RUN) -f files.f +dump=$(abspath $(LEVELS_VCD)) > sim.log 2>&1 \
	    && echo "simulation exit 0" >> sim.log || echo "simulation exit $$?" >> sim.log; }; \
	  echo "simulation time $$(( $$(date +%s) - start )) s" >> sim.log; \
	fi
	@grep -E "^BYPASS|^simulation time|rror" $(LEVELS_IR)/sim.log | head -10
	@grep -q "^BYPASS PASS" $(LEVELS_IR)/sim.log && grep -q "^simulation exit 0" $(LEVELS_IR)/sim.log \
	  || { rm -f $(LEVELS_VCD); echo "the bypass workload failed: see $(LEVELS_IR)/sim.log"; exit 1; }
endef

# $(1) output folder, $(2) limit in percent
define ir_run
	@mkdir -p $(1)
	start=$$(date +%s); LEVELS_IR_OUT=$(1) LEVELS_IR_CORNER=$(LEVELS_IR_CORNER) LEVELS_IR_LIMIT_PCT=$(2) \
	  LEVELS_TOP_DB=$(LEVELS_TOP)/top.odb LEVELS_TOP_PARASITICS=$$(cat $(LEVELS_TOP)/parasitics) \
	  LEVELS_TOP_SOURCE="$$(cat $(LEVELS_TOP)/source)" \
	  LEVELS_BUMPS=$(LEVELS_TOP) LEVELS_VCD=$(LEVELS_VCD) LEVELS_VCD_SCOPE=bypass_tb/dut \
	  $(LAYOUT_RUN) scripts/ir_domain_off.tcl > $(1)/run.log 2>&1 && echo "session exit 0" >> $(1)/run.log \
	  || echo "session exit $$?" >> $(1)/run.log; \
	  echo "session time $$(( $$(date +%s) - start )) s" >> $(1)/run.log
	@grep -E "^(FIGURE|top:|session time|IR DOMAIN OFF)|^Error" $(1)/run.log || tail -5 $(1)/run.log
	@cat $(1)/ir.txt 2>/dev/null || true
endef

ir-domain-off: levels-top scan-cells
	$(ir_workload)
	$(call ir_run,$(LEVELS_IR)/$(LEVELS_IR_CORNER),$(LEVELS_IR_LIMIT_PCT))
	@grep -q "^session exit 0" $(LEVELS_IR)/$(LEVELS_IR_CORNER)/run.log \
	  && grep -q "^IR DOMAIN OFF PASS" $(LEVELS_IR)/$(LEVELS_IR_CORNER)/run.log

# A limit of half the measured drop on VDD must fail on VDD.
ir-domain-off-fail: ir-domain-off
	$(call ir_run,$(LEVELS)/cases/ir_tight,$$(awk '/^FIGURE ir_domain_off_VDD_pct/ { print $$3 / 2 }' \
	  $(LEVELS_IR)/$(LEVELS_IR_CORNER)/run.log))
	@grep -q "^session exit 0" $(LEVELS)/cases/ir_tight/run.log || { echo "the session did not finish"; exit 1; }
	@grep -q "^IR DOMAIN OFF FAIL: VDD" $(LEVELS)/cases/ir_tight/run.log \
	  || { echo "the halved limit did not fail on VDD"; exit 1; }
	@echo "the drop with the partitions off fails as expected at half the measured drop"

# Whole-design figures
# Utilization of each level and of the whole, the channels between the partitions, the die's aspect ratio and
# the SLVT share of every cell at both levels, each copy of the partition counted, from the copies above. The
# hold buffers, clock buffers and clock gates are counted in the top's final DEF.
LEVELS_PART_LEF ?= build/prc_partition/views/prc_partition.lef
FIGURES_TOP_FINAL_DEF ?= build/halimede_prc/final/halimede_prc.def
FIGURES_LEFS = $(CELL_LEFS) $(ASAP7_LEF)/fakeram7_256x256.lef $(ASAP7_LEF)/fakeram_256x128.lef $(LEVELS_PART_LEF)
FIGURES := $(LEVELS)/figures

design-figures: levels-top levels-part
	@mkdir -p $(FIGURES)
	start=$$(date +%s); $(PYTHON) scripts/design_figures.py --top-def $(LEVELS_TOP)/top.def \
	  --top-final-def $(FIGURES_TOP_FINAL_DEF) --part-def $(LEVELS_PART)/final.def --top-netlist $(LEVELS_TOP)/top.v \
	  --part-netlist $(LEVELS_PART)/final.v --lef $(FIGURES_LEFS) > $(FIGURES)/figures.txt 2>&1 \
	  && echo "figures exit 0" >> $(FIGURES)/figures.txt \
	  || echo "figures exit $$?" >> $(FIGURES)/figures.txt; \
	  echo "figures time $$(( $$(date +%s) - start )) s" >> $(FIGURES)/figures.txt
	@grep -v "^FIGURE" $(FIGURES)/figures.txt
	@grep -q "^figures exit 0" $(FIGURES)/figures.txt && grep -q "^DESIGN FIGURES PASS" $(FIGURES)/figures.txt

# Each case in tests/levels edits one input and must fail on exactly the figures that it names.
FIGURES_CASES := $(wildcard tests/levels/figures_*.sed)

design-figures-fail: levels-top levels-part
	@test -n "$(FIGURES_CASES)" || { echo "no figures_*.sed cases in tests/levels"; exit 1; }
	@mkdir -p $(LEVELS)/cases
	@declare -A inputs=([top-def]=$(LEVELS_TOP)/top.def [top-final-def]=$(FIGURES_TOP_FINAL_DEF) \
	  [part-def]=$(LEVELS_PART)/final.def [top-netlist]=$(LEVELS_TOP)/top.v [part-netlist]=$(LEVELS_PART)/final.v); \
	for case in $(FIGURES_CASES); do \
	  name=$$(basename $$case .sed); \
	  input=$$(sed -n 's/^# input: //p' $$case); \
	  original=$${inputs[$$input]:-}; \
	  test -n "$$original" || { echo "$$name: no input named '$$input'"; exit 1; }; \
	  edited=$(LEVELS)/cases/$$name.$${original##*.}; \
	  sed -E -f $$case $$original > $$edited; \
	  if cmp -s $$original $$edited; then echo "$$name: the case changed nothing"; exit 1; fi; \
	  declare -A used; for key in "$${!inputs[@]}"; do used[$$key]=$${inputs[$$key]}; done; \
	  used[$$input]=$$edited; \
	  $(PYTHON) scripts/design_figures.py --top-def $${used[top-def]} --top-final-def $${used[top-final-def]} \
	    --part-def $${used[part-def]} --top-netlist $${used[top-netlist]} --part-netlist $${used[part-netlist]} \
	    --lef $(FIGURES_LEFS) \
	    > $(LEVELS)/cases/$$name.log 2>&1 && { echo "$$name: passed, but must fail"; exit 1; }; \
	  rm -f $$edited; \
	  grep -q "^DESIGN FIGURES FAIL" $(LEVELS)/cases/$$name.log || { echo "$$name: no verdict"; exit 1; }; \
	  expected=$$(sed -n 's/^# expect: //p' $$case | sort); \
	  failed=$$(grep -E " (FAIL|missed)$$" $(LEVELS)/cases/$$name.log | cut -c1-30 | sed 's/ *$$//' | sort); \
	  if [ "$$expected" != "$$failed" ]; then \
	    echo "$$name: failed on [$$(echo $$failed)], expected [$$(echo $$expected)]"; exit 1; fi; \
	  echo "$$name: fails as expected on $$(echo "$$failed" | paste -sd ';' | sed 's/;/; /g')"; \
	done
