# poppy's command line for the scan shift simulation. The netlists run with the kit's cell models and their
# specify blocks off, so every cell is zero delay and every register starts at X.
SCAN_SIM_RUN = $(SIM) sim -nospecify --timescale 1ns/1ps --threads 4 --top scan_tb
