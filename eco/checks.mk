# Own checks of release 1.1 on the ECO top and the partition of release 1.0

ECO_CHECKS := $(ECO)/checks
ECO_TOP_DB ?= $(ECO)/layout/eco.odb
ECO_TOP_SIGNOFF ?= build/signoff/halimede_prc-eco

# The ECO leaves the power grid of release 1.0 as it was, so the bump sources are those of the 1.0 top.
ECO_TOP_BUMPS ?= $(TOP)/bumps_VDD.vsrc $(TOP)/bumps_VSS.vsrc

# Equivalence reference: the patched sources and their synthesis
ECO_EQUIV_RTL ?= $(ECO_RTL)
ECO_EQUIV_SYNTH ?= $(ECO_SYNTH)/halimede_prc.v
ECO_EQUIV_OUT ?= $(ECO_CHECKS)/equiv

ECO_LEVEL_CHECKS := eco-flat-timing eco-clock-skew eco-ir-domain-off eco-design-figures
ECO_CHECK_STEPS := eco-bench eco-check-clamps eco-iso-sim eco-scan-shift-top eco-netlist-sims eco-equiv-top \
  $(ECO_LEVEL_CHECKS)

.PHONY: own-checks-eco eco-checks-source $(ECO_CHECK_STEPS)

own-checks-eco:
	STEPS_OUT=$(ECO_CHECKS)/logs scripts/run_steps.sh $(ECO_CHECK_STEPS)

# Every check runs in its own make, with the 1.0 targets pointed at the ECO's inputs and at folders of its own.
# The scan cell models are kept apart too, and every bench takes the patched copy of tb/.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory SCAN=$(ECO_CHECKS)/scan TB_DIR=$(ECO_SRC)/tb

# Source database
# The netlists written from a database are refreshed only when the database is newer, so they are removed
# whenever ECO_TOP_DB names another file or that file changes.
ECO_DB_NETLISTS = $(ECO_CHECKS)/clamps/top.v $(ECO_CHECKS)/scan/halimede_prc/top.v \
  $(ECO_EQUIV_OUT)/halimede_prc/layout.v $(ECO_CHECKS)/netlist/flow/top.v

eco-checks-source: eco-src
	@test -f $(ECO_TOP_DB) || { echo "no ECO database $(ECO_TOP_DB)"; exit 1; }
	@mkdir -p $(ECO_CHECKS)
	@source="$$(realpath $(ECO_TOP_DB)) $$(stat -c '%s bytes, %y' $(ECO_TOP_DB))"; \
	if [ "$$source" != "$$(cat $(ECO_CHECKS)/source 2>/dev/null)" ]; then \
	  rm -f $(ECO_DB_NETLISTS); \
	  echo "$$source" > $(ECO_CHECKS)/source; \
	fi; \
	echo "ECO top: $$source"

# Clamps, on the layout netlist
$(ECO_CHECKS)/clamps/top.v: eco-checks-source
	@mkdir -p $(dir $@)
	if [ ! -f $@ ] || [ $(ECO_TOP_DB) -nt $@ ]; then \
	  NETLIST_DB=$(ECO_TOP_DB) NETLIST_OUT=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl > $@.log 2>&1; fi

eco-check-clamps: $(ECO_CHECKS)/clamps/top.v
	$(ECO_CHECK_MAKE) check-clamps TOP_CHECK_NETLIST=$< CLAMP_RTL_DIR=$(ECO_SRC)/rtl \
	  | tee $(ECO_CHECKS)/clamps/clamps.txt

# Isolation simulation of the patched RTL
eco-iso-sim: eco-checks-source
	$(ECO_CHECK_MAKE) iso-sim CHECKS=$(ECO_CHECKS) ISO_RTL_DIR=$(ECO_SRC)/rtl

# Scan shift through the 16 chains
eco-scan-shift-top: eco-checks-source
	$(ECO_CHECK_MAKE) scan-shift-top SCAN_TOP_DB=$(ECO_TOP_DB)

# Netlist simulations
# The top's netlist is the one that the ECO's sign-off run writes, or with NETLIST_FROM=flow the one written
# from ECO_TOP_DB. The partition's stays that of release 1.0. The testbench runs from the project's root, as in
# the sign-off command, so it reads the vectors of tests/cases there.
ifeq ($(NETLIST_FROM),flow)
ECO_NETLIST_TOP = NETLIST_TOP_DB=$(ECO_TOP_DB)
else
ECO_NETLIST_TOP = NETLIST_TOP=$(ECO_TOP_SIGNOFF)/layout/final.v
endif

eco-netlist-sims: eco-checks-source
	$(ECO_CHECK_MAKE) netlist-sims NETLIST=$(ECO_CHECKS)/netlist $(ECO_NETLIST_TOP)

# Equivalence of the layout netlist with the patched RTL
eco-equiv-top: eco-checks-source
	$(ECO_CHECK_MAKE) equiv-top EQUIV_OUT=$(ECO_EQUIV_OUT) TOP_LAST_DB=$(ECO_TOP_DB) \
	  EQUIV_TOP_FILES="$(ECO_EQUIV_RTL)" EQUIV_TOP_SYNTH=$(ECO_EQUIV_SYNTH)

# Checks across the levels
# All four share one copy of the ECO top. The partition comes from its own sign-off run of release 1.0, or with
# LEVELS_PART_FROM=route from its routed stage.
$(ECO_LEVEL_CHECKS): eco-%: eco-checks-source
	$(ECO_CHECK_MAKE) $* LEVELS=$(ECO_CHECKS)/levels LEVELS_TOP_DB=$(ECO_TOP_DB) LEVELS_TOP_BUMPS="$(ECO_TOP_BUMPS)"
