# The simulator's command line for the bypass workload on the top's netlist. The kit's cell models run with
# their specify blocks off, so every cell is zero delay and every register starts at X.
LEVELS_SIM_RUN = $(SIM) sim -nospecify --timescale 1ns/1ps --threads 4 --top bypass_tb
