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

.PHONY: equiv-part-synth equiv-part equiv-top-synth equiv-top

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
# $(7) extra job lines, $(8) box pins (cell/pin) that take the reference's joins in the netlist copy. The folder
# holds the job and the inputs one folder below it, and eqcheck runs in its real path, since it refuses paths
# through links. The scan outputs leave the reference and a copy of the netlist, scan_en is held at 0, and only
# exit 0 passes.
define equiv_run
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(6) --remove-port scan_out \
	  --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(5) > $(3)/ref.log 2>&1
	$(PYTHON) tools/equiv/remove_ports.py $(2) $(3)/in/netlist.v $(1) scan_out
	$(foreach pin,$(8),$(PYTHON) tools/equiv/join_box_pins.py $(3)/in/netlist.v $(3)/in/ref.v $(1) $(subst /, ,$(pin)) &&) true
	cp -r $(EQUIV_OUT)/$(1)/synth/stages $(3)/in/stages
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
	cd "$$(realpath $(3))" && { $(EQUIV) --config job.yaml > run.log 2>&1 && status=0 || status=$$?; }; tail -5 run.log; \
	  echo "eqcheck exit $$status"; test $$status -eq 0
endef

comma := ,
space := $(empty) $(empty)

PART_LAST_DB ?= $(lastword $(wildcard $(PART)/place.odb $(PART)/clock.odb $(PART)/route.odb $(PART)/eco.odb))
TOP_LAST_DB ?= $(lastword $(wildcard $(TOP)/place.odb $(TOP)/clock.odb $(TOP)/route.odb $(TOP)/eco.odb))

equiv-part-synth: $(EQUIV_OUT)/prc_partition/synth/prc_partition.v
	$(call equiv_run,prc_partition,$(PART_SYNTH)/prc_partition.v,$(EQUIV_OUT)/prc_partition/synth_proof,clk_bb,\
	  $(EQUIV_PART_FILES),,)

# The netlist of a layout stage is written from its database, without taps and fill.
equiv-part: $(EQUIV_OUT)/prc_partition/synth/prc_partition.v
	@test -n "$(PART_LAST_DB)" || { echo "no layout stage of prc_partition"; exit 1; }
	NETLIST_DB=$(PART_LAST_DB) NETLIST_OUT=$(EQUIV_OUT)/prc_partition/layout.v $(LAYOUT_RUN) scripts/write_netlist.tcl \
	  > $(EQUIV_OUT)/prc_partition/layout_netlist.log 2>&1
	$(call equiv_run,prc_partition,$(EQUIV_OUT)/prc_partition/layout.v,$(EQUIV_OUT)/prc_partition/layout_proof,clk_bb,\
	  $(EQUIV_PART_FILES),,)

# The top has three clocks, so the guard against new pulses on clocks and crossings is off and those are left to
# the sign-off command's crossing check.
EQUIV_TOP_JOB = echo "control_rule: off";

# Layout stages
# The clock tree stage copies clock gates by column, hence cloned_gates. After stitching, each partition scan
# input takes the end of a top segment instead of its scan_in port. With scan_en at 0 no flop reads that pin,
# and eqcheck has no key to leave a box pin out, so the netlist copy gets the reference's joins back at these
# pins alone. The shift path through them is checked by scan-shift-top.
EQUIV_TOP_LAYOUT_JOB = $(EQUIV_TOP_JOB) echo "cloned_gates: allow";
EQUIV_TOP_LAYOUT_PINS = prc_partition/scan_in

equiv-top-synth: $(EQUIV_OUT)/halimede_prc/synth/halimede_prc.v
	$(call equiv_run,halimede_prc,$(TOP_SYNTH)/halimede_prc.v,$(EQUIV_OUT)/halimede_prc/synth_proof,clk_bb clk_fb tck,\
	  $(EQUIV_TOP_FILES),--blackbox prc_partition,$(EQUIV_TOP_JOB))

equiv-top: $(EQUIV_OUT)/halimede_prc/synth/halimede_prc.v
	@test -n "$(TOP_LAST_DB)" || { echo "no layout stage of halimede_prc"; exit 1; }
	NETLIST_DB=$(TOP_LAST_DB) NETLIST_OUT=$(EQUIV_OUT)/halimede_prc/layout.v $(LAYOUT_RUN) scripts/write_netlist.tcl \
	  > $(EQUIV_OUT)/halimede_prc/layout_netlist.log 2>&1
	$(call equiv_run,halimede_prc,$(EQUIV_OUT)/halimede_prc/layout.v,$(EQUIV_OUT)/halimede_prc/layout_proof,\
	  clk_bb clk_fb tck,$(EQUIV_TOP_FILES),--blackbox prc_partition,$(EQUIV_TOP_LAYOUT_JOB),$(EQUIV_TOP_LAYOUT_PINS))
