# Tool commands of the flow. Every other makefile and script calls the tools through these names.
SYNTH      ?= gatesyn
PNR        ?= laypnr
SIM        ?= poppy
EQUIV      ?= eqcheck
SIGNOFF    ?= signoff
VIEWER     ?= openroad

# Command lines of the flow's steps
SYNTH_RUN  = $(SYNTH) tools/synth.tcl
LAYOUT_RUN = $(PNR) -exit

# Four-state simulation: $(call sim_run,TOP,SEED) then the files and plusargs; sim_run_ts sets the default
# timescale for files without one; sim_run_list reads a file list ($(3)) and keeps its compile cache in $(4).
sim_run      = $(SIM) sim --top $(1) --seed $(2)
sim_run_ts   = $(SIM) sim --timescale 1ns/1ps --top $(1) --seed $(2)
sim_run_list = $(SIM) sim -f $(3) --top $(1) --seed $(2) --cache $(4)

# The top's ECO stage repairs with the place-and-route tool's own routed repair (flow/halimede_prc/eco.tcl
# falls back to an incremental round of OpenROAD commands when this is empty).
export ROUTED_REPAIR_HOOK ?= tools/hooks/routed_repair.tcl

# The partition's stages from placement to routing price power in placement and repair with the place-and-route
# tool's own commands (flow/prc_partition/setup.tcl runs the stages as before when this is empty).
export POWER_PRICE_HOOK ?= tools/hooks/power_prices.tcl
