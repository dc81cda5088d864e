# SIMULATION (poppy)
# Four-state and zero-delay: every register and RAM word starts unknown, and
# the cell models' specify blocks are off. The checks fill in {files}, a file
# list, and {top}, the testbench module.
SIMULATION_VERSION = $(shell poppy --version)
SIM_THREADS ?= 4
SIMULATE = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps \
    -f {files} --top {top}
