# The simulator's command line for the testbench on the routed netlists: $(call netlist_sim_run,TOP,SEED,LIST,CACHE).
# The kit's cell models run with their specify blocks off, so every cell is zero delay and every register starts
# at X. The compiled image is kept in CACHE, so runs that share their files compile once.
NETLIST_SIM_THREADS ?= 4
netlist_sim_run = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(NETLIST_SIM_THREADS) -f $(3) --top $(1) \
  --seed $(2) --cache $(4)
