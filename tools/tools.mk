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
