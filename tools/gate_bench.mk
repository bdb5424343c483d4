# gate-level runs of the testbench: one build of the netlist with the cell models, then a run for
# each start state of the registers and memories (random from a seed, or all ones)
SIM_GATE_BUILD = $(SIM) verilate --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique \
	--x-assign unique -j $(THREADS) --top-module {top} -Mdir {obj} -f {files}
SIM_GATE_RUN = {obj}/V{top}
SIM_START_RANDOM = +verilator+rand+reset+2 +verilator+seed+
SIM_START_ONES = +verilator+rand+reset+1
export SIM_GATE_BUILD SIM_GATE_RUN SIM_START_RANDOM SIM_START_ONES
