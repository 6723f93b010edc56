# Equivalence of each level's netlists with its RTL, with gatesyn's reference and stages and eqcheck's proof.

EQUIV_OUT := build/checks/equiv
EQUIV_BUDGET_S ?= 3600
EQUIV_NLDM = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(EQUIV_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(EQUIV_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(EQUIV_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQUIV_NLDM)/fakeram_256x128.lib $(EQUIV_NLDM)/fakeram7_256x256.lib
EQUIV_PART_FILES = $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
EQUIV_TOP_FILES = $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))

.PHONY: equiv-part-synth equiv-part equiv-part-spare-fail equiv-top-synth equiv-top equiv-top-fail

# Stages
# tools/equiv/synth_stages.tcl runs the flow's synthesis script with the stages kept, so its netlist is the
# flow's and the stages guide the proof of it and of every layout stage after it.
$(EQUIV_OUT)/prc_partition/synth/prc_partition.v: $(PART_SYNTH)/prc_partition.v tools/equiv/synth_stages.tcl
	@mkdir -p $(dir $@)
	$(SYNTH) tools/equiv/synth_stages.tcl stages $(dir $@)stages top prc_partition out $(dir $@) \
	  sdc constraints/prc_partition/func.sdc files "$(EQUIV_PART_FILES)" > $(dir $@)synth.log 2>&1
	cmp $@ $(PART_SYNTH)/prc_partition.v

$(EQUIV_OUT)/halimede_prc/synth/halimede_prc.v: $(TOP_SYNTH)/halimede_prc.v tools/equiv/synth_stages.tcl
	@mkdir -p $(dir $@)
	$(SYNTH) tools/equiv/synth_stages.tcl stages $(dir $@)stages top halimede_prc out $(dir $@) \
	  sdc constraints/halimede_prc/func.sdc files "$(EQUIV_TOP_FILES)" blackbox prc_partition \
	  blackbox_lib $(PART_VIEWS)/prc_partition_slow.lib > $(dir $@)synth.log 2>&1
	cmp $@ $(TOP_SYNTH)/halimede_prc.v

# One proof
# $(1) level, $(2) netlist, $(3) run folder, $(4) clocks, $(5) RTL files, $(6) extra reference options,
# $(7) extra job lines, $(8) scripts that edit the netlist copy, given its path and the top, $(9) a sed script
# that plants a fault in the copy. The folder holds the job and the inputs one folder below it, and eqcheck runs
# in its real path, since it refuses paths through links. The scan outputs leave the reference and a copy of the
# netlist, and scan_en is held at 0. The synthesis stages name the black boxes without holding them, and eqcheck
# leaves out a ladder that it cannot read, so every stage in the run folder takes the reference's box modules.
define equiv_run
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(6) --remove-port scan_out \
	  --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(5) > $(3)/ref.log 2>&1
	$(PYTHON) tools/equiv/remove_ports.py $(2) $(3)/in/netlist.v $(1) scan_out
	$(foreach edit,$(8),$(PYTHON) $(edit) $(3)/in/netlist.v $(1) &&) true
	$(if $(9),cp $(3)/in/netlist.v $(3)/in/good.v && sed -E -i -f $(9) $(3)/in/netlist.v && \
	  ! cmp -s $(3)/in/good.v $(3)/in/netlist.v && rm $(3)/in/good.v)
	cp -r $(or $(EQUIV_STAGES),$(EQUIV_OUT)/$(1)/synth/stages) $(3)/in/stages
	for stage in $(3)/in/stages/*.v; do cat $(3)/in/ref.v.boxes >> $$stage; done
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(3)/in/findings.txt && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(4),'$(clock)'))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  $(7) true; } > $(3)/job.yaml
	cd "$$(realpath $(3))" && { $(EQUIV) --config job.yaml > run.log 2>&1 && status=0 || status=$$?; }; \
	  echo $$status > status; tail -5 run.log; echo "eqcheck exit $$status"
endef

# Only exit 0 passes: 1 is a difference, 2 no answer within the budget, and higher codes a job or an input that
# was refused.
equiv_pass = test "$$(cat $(1)/status)" -eq 0

comma := ,
space := $(empty) $(empty)

PART_LAST_DB ?= $(lastword $(wildcard $(PART)/place.odb $(PART)/clock.odb $(PART)/route.odb $(PART)/eco.odb))
TOP_LAST_DB ?= $(lastword $(wildcard $(TOP)/place.odb $(TOP)/clock.odb $(TOP)/route.odb $(TOP)/eco.odb))

equiv-part-synth: $(EQUIV_OUT)/prc_partition/synth/prc_partition.v
	$(call equiv_run,prc_partition,$(PART_SYNTH)/prc_partition.v,$(EQUIV_OUT)/prc_partition/synth_proof,clk_bb,\
	  $(EQUIV_PART_FILES),,)
	$(call equiv_pass,$(EQUIV_OUT)/prc_partition/synth_proof)

# Spare cells
# The layout stages of both levels carry spare cells and their tie cells, which the RTL does not hold. The
# netlist copy loses every spare_* cell whose outputs are open or on a net of their own, and every tie cell whose
# net then reaches nothing. A spare with an output on a net that reaches another pin or a port stops the proof.
# The script reads the pin directions from the Liberty views in EQUIV_FOLD_LIBS.
EQUIV_SPARE_EDIT = tools/equiv/drop_spares.py

# The netlist of a layout stage is written from its database, without taps and fill.
equiv-part: $(EQUIV_OUT)/prc_partition/synth/prc_partition.v
	@test -n "$(PART_LAST_DB)" || { echo "no layout stage of prc_partition"; exit 1; }
	NETLIST_DB=$(PART_LAST_DB) NETLIST_OUT=$(EQUIV_OUT)/prc_partition/layout.v $(LAYOUT_RUN) scripts/write_netlist.tcl \
	  > $(EQUIV_OUT)/prc_partition/layout_netlist.log 2>&1
	$(call equiv_run,prc_partition,$(EQUIV_OUT)/prc_partition/layout.v,$(EQUIV_OUT)/prc_partition/layout_proof,clk_bb,\
	  $(EQUIV_PART_FILES),,,$(EQUIV_SPARE_EDIT))
	$(call equiv_pass,$(EQUIV_OUT)/prc_partition/layout_proof)

# The first group's spare NAND, with its output added as a second driver to the data net of a partition flop,
# must stop the spare step, while the unchanged netlist passes it.
EQUIV_SPARE_FAULT_DIR = $(EQUIV_OUT)/prc_partition/spare_fault
EQUIV_SPARE_FAULT_CELL := spare_g000_nand2_0
EQUIV_SPARE_FAULT_FLOP := \u_input.vector_valid$$_DFF_P_

equiv-part-spare-fail:
	@test -n "$(PART_LAST_DB)" || { echo "no layout stage of prc_partition"; exit 1; }
	rm -rf $(EQUIV_SPARE_FAULT_DIR) && mkdir -p $(EQUIV_SPARE_FAULT_DIR)
	NETLIST_DB=$(PART_LAST_DB) NETLIST_OUT=$(EQUIV_SPARE_FAULT_DIR)/layout.v $(LAYOUT_RUN) scripts/write_netlist.tcl \
	  > $(EQUIV_SPARE_FAULT_DIR)/layout_netlist.log 2>&1
	grep -q '^ NAND2x1_ASAP7_75t_R $(EQUIV_SPARE_FAULT_CELL) ' $(EQUIV_SPARE_FAULT_DIR)/layout.v \
	  || { echo "no spare $(EQUIV_SPARE_FAULT_CELL) in the layout netlist of $(PART_LAST_DB)"; exit 1; }
	net=$$(grep -F -A12 ' $(EQUIV_SPARE_FAULT_FLOP) ' $(EQUIV_SPARE_FAULT_DIR)/layout.v \
	  | sed -n -E 's/.*\.D\(([^)]*)\).*/\1/p' | head -1); \
	  [[ "$$net" =~ ^[A-Za-z_][A-Za-z0-9_]*$$ ]] || { echo 'no plain data net at $(EQUIV_SPARE_FAULT_FLOP)'; exit 1; }; \
	  sed -E "s/^( NAND2x1_ASAP7_75t_R $(EQUIV_SPARE_FAULT_CELL) \()/\1.Y($$net),\n    /" \
	    $(EQUIV_SPARE_FAULT_DIR)/layout.v > $(EQUIV_SPARE_FAULT_DIR)/fault.v; \
	  echo "$(EQUIV_SPARE_FAULT_CELL) output Y added to $$net, the data net of" '$(EQUIV_SPARE_FAULT_FLOP)'
	! cmp -s $(EQUIV_SPARE_FAULT_DIR)/layout.v $(EQUIV_SPARE_FAULT_DIR)/fault.v
	cp $(EQUIV_SPARE_FAULT_DIR)/layout.v $(EQUIV_SPARE_FAULT_DIR)/unchanged.v
	$(PYTHON) $(EQUIV_SPARE_EDIT) $(EQUIV_SPARE_FAULT_DIR)/unchanged.v prc_partition \
	  > $(EQUIV_SPARE_FAULT_DIR)/unchanged.log 2>&1 \
	  || { cat $(EQUIV_SPARE_FAULT_DIR)/unchanged.log; echo "the spare step fails on the unchanged netlist"; exit 1; }
	! $(PYTHON) $(EQUIV_SPARE_EDIT) $(EQUIV_SPARE_FAULT_DIR)/fault.v prc_partition \
	  > $(EQUIV_SPARE_FAULT_DIR)/fault.log 2>&1
	grep -q '^  $(EQUIV_SPARE_FAULT_CELL) (NAND2x1_ASAP7_75t_R): output Y is on net' $(EQUIV_SPARE_FAULT_DIR)/fault.log
	@echo "unchanged netlist: $$(cat $(EQUIV_SPARE_FAULT_DIR)/unchanged.log)"
	@echo "planted fault: $$(cat $(EQUIV_SPARE_FAULT_DIR)/fault.log)"

# The top has three clocks, so the guard against new pulses on clocks and crossings is off and those are left to
# the sign-off command's crossing check.
EQUIV_TOP_JOB = echo "control_rule: off";

# Layout stages
# The clock tree stage copies clock gates by 40 um column. With cloned_gates: allow, eqcheck left the flops
# behind the copies undecided whether the registers were free or paired, so the netlist copy gets each gate
# copy folded into its original instead. The script stops unless the copy's clock, enable and test pin come
# from the original's nets through buffers, or the same cells a few deep, or (the enable alone, where repair
# rebuilt its logic in other cells) equal the original's as Boolean functions of a common cut, from the
# standard cells' Liberty functions.
EQUIV_TOP_LAYOUT_EDITS = $(EQUIV_SPARE_EDIT) tools/equiv/merge_gate_copies.py
export EQUIV_FOLD_LIBS = $(filter-out %fakeram_256x128.lib %fakeram7_256x256.lib,$(EQUIV_LIBS))
EQUIV_TOP_LAYOUT_DIR = $(EQUIV_OUT)/halimede_prc

equiv-top-synth: $(EQUIV_OUT)/halimede_prc/synth/halimede_prc.v
	$(call equiv_run,halimede_prc,$(TOP_SYNTH)/halimede_prc.v,$(EQUIV_OUT)/halimede_prc/synth_proof,clk_bb clk_fb tck,\
	  $(EQUIV_TOP_FILES),--blackbox prc_partition,$(EQUIV_TOP_JOB))
	$(call equiv_pass,$(EQUIV_OUT)/halimede_prc/synth_proof)

# The netlist of the last layout stage, written again whenever the database is newer. The database is no
# prerequisite, so that a check never starts the flow.
$(EQUIV_TOP_LAYOUT_DIR)/layout.v: FORCE
	@test -n "$(TOP_LAST_DB)" || { echo "no layout stage of halimede_prc"; exit 1; }
	@mkdir -p $(dir $@)
	if [ ! -f $@ ] || [ $(TOP_LAST_DB) -nt $@ ]; then \
	  NETLIST_DB=$(TOP_LAST_DB) NETLIST_OUT=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl \
	    > $(EQUIV_TOP_LAYOUT_DIR)/layout_netlist.log 2>&1; fi

equiv-top: $(EQUIV_OUT)/halimede_prc/synth/halimede_prc.v $(EQUIV_TOP_LAYOUT_DIR)/layout.v
	$(call equiv_run,halimede_prc,$(EQUIV_TOP_LAYOUT_DIR)/layout.v,$(EQUIV_TOP_LAYOUT_DIR)/layout_proof,\
	  clk_bb clk_fb tck,$(EQUIV_TOP_FILES),--blackbox prc_partition,$(EQUIV_TOP_JOB),$(EQUIV_TOP_LAYOUT_EDITS))
	$(call equiv_pass,$(EQUIV_TOP_LAYOUT_DIR)/layout_proof)

# Planted faults
# A product register of the engine's complex multiplier with its data pin tied low must end in a difference
# (exit 1), and a gate copy with its enable tied high must stop the folding.
EQUIV_TOP_FAULT_CASE := tests/checks/equiv_top_product_tied.sed
EQUIV_TOP_COPY_CASE := tests/checks/equiv_top_copy_enable.sed

equiv-top-fail: $(EQUIV_OUT)/halimede_prc/synth/halimede_prc.v $(EQUIV_TOP_LAYOUT_DIR)/layout.v
	rm -rf $(EQUIV_TOP_LAYOUT_DIR)/copy_fault && mkdir -p $(EQUIV_TOP_LAYOUT_DIR)/copy_fault
	sed -E -f $(EQUIV_TOP_COPY_CASE) $(EQUIV_TOP_LAYOUT_DIR)/layout.v > $(EQUIV_TOP_LAYOUT_DIR)/copy_fault/netlist.v
	! cmp -s $(EQUIV_TOP_LAYOUT_DIR)/layout.v $(EQUIV_TOP_LAYOUT_DIR)/copy_fault/netlist.v
	! $(PYTHON) tools/equiv/merge_gate_copies.py $(EQUIV_TOP_LAYOUT_DIR)/copy_fault/netlist.v halimede_prc \
	  > $(EQUIV_TOP_LAYOUT_DIR)/copy_fault/fold.log 2>&1
	grep -q "ENA comes from 1'b1" $(EQUIV_TOP_LAYOUT_DIR)/copy_fault/fold.log
	@echo "the folding stops at a gate copy with its enable tied high: $$(cat $(EQUIV_TOP_LAYOUT_DIR)/copy_fault/fold.log)"
	$(call equiv_run,halimede_prc,$(EQUIV_TOP_LAYOUT_DIR)/layout.v,$(EQUIV_TOP_LAYOUT_DIR)/fault_proof,\
	  clk_bb clk_fb tck,$(EQUIV_TOP_FILES),--blackbox prc_partition,$(EQUIV_TOP_JOB),$(EQUIV_TOP_LAYOUT_EDITS),\
	  $(EQUIV_TOP_FAULT_CASE))
	test "$$(cat $(EQUIV_TOP_LAYOUT_DIR)/fault_proof/status)" -eq 1
	@echo "the proof finds the planted product fault: $$(grep -o 'Found difference for [^(]*' \
	  $(EQUIV_TOP_LAYOUT_DIR)/fault_proof/run.log | head -1)"

# The spare-cell ECO of the top (spare-eco in flow/halimede_prc/halimede_prc.mk) against the RTL with the same
# change, the spares that it used kept as logic and the stages synthesized from the changed RTL. With one spare pin
# on the wrong net the same proof must not pass. On the trial it ends undecided there (exit 2), not with a
# difference: the register pairing fails, and eqcheck's random runs do not shift the changed bit out to tdo.
.PHONY: equiv-spare-eco equiv-spare-eco-fail
SPARE_ECO_RTL = $(filter-out rtl/top/prc_tap.sv,$(EQUIV_TOP_FILES)) $(SPARE_ECO)/rtl/prc_tap.sv
EQUIV_SPARE_ECO_CASE := tests/checks/equiv_spare_eco_wrong_pin.sed

$(SPARE_ECO)/layout.v: $(SPARE_ECO)/halimede_prc.odb
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl > $(SPARE_ECO)/layout_netlist.log 2>&1

$(SPARE_ECO)/synth/halimede_prc.v: $(SPARE_ECO)/rtl/prc_tap.sv tools/equiv/synth_stages.tcl $(PART_VIEWS)/prc_partition_slow.lib
	@mkdir -p $(dir $@)
	$(SYNTH) tools/equiv/synth_stages.tcl stages $(dir $@)stages top halimede_prc out $(dir $@) \
	  sdc constraints/halimede_prc/func.sdc files "$(SPARE_ECO_RTL)" blackbox prc_partition \
	  blackbox_lib $(PART_VIEWS)/prc_partition_slow.lib > $(dir $@)synth.log 2>&1

equiv-spare-eco equiv-spare-eco-fail: export EQUIV_SPARES_USED = $(abspath $(SPARE_ECO)/spares_used.txt)
equiv-spare-eco equiv-spare-eco-fail: EQUIV_STAGES = $(SPARE_ECO)/synth/stages

equiv-spare-eco: $(SPARE_ECO)/synth/halimede_prc.v $(SPARE_ECO)/layout.v
	$(call equiv_run,halimede_prc,$(SPARE_ECO)/layout.v,$(SPARE_ECO)/equiv_proof,clk_bb clk_fb tck,\
	  $(SPARE_ECO_RTL),--blackbox prc_partition,$(EQUIV_TOP_JOB),$(EQUIV_TOP_LAYOUT_EDITS))
	$(call equiv_pass,$(SPARE_ECO)/equiv_proof)

equiv-spare-eco-fail: $(SPARE_ECO)/synth/halimede_prc.v $(SPARE_ECO)/layout.v
	$(call equiv_run,halimede_prc,$(SPARE_ECO)/layout.v,$(SPARE_ECO)/equiv_fault,clk_bb clk_fb tck,\
	  $(SPARE_ECO_RTL),--blackbox prc_partition,$(EQUIV_TOP_JOB),$(EQUIV_TOP_LAYOUT_EDITS),$(EQUIV_SPARE_ECO_CASE))
	test "$$(cat $(SPARE_ECO)/equiv_fault/status)" -ne 0
	@echo "with the wrong spare pin: $$(grep -o 'Verdict: [A-Z]* (exit [0-9]*)' $(SPARE_ECO)/equiv_fault/run.log | head -1)"
