# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT)

# clock gates for enable registers, 0 to leave the multiplexers
SYNTH_CLOCK_GATING ?= 1

# place and route
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -no_init -exit -log $(1)

# simulation and equivalence
SIM := poppy
EQUIV := eqcheck

TOOL_HOOKS := tools/hooks

# gate-level and RTL simulation commands for the project's own checks, with {top} and {files}
# filled in by the scripts
SIM_GATE = $(SIM) sim -nospecify --threads $(THREADS) --top {top} -f {files}
SIM_RTL = $(SIM) sim --threads $(THREADS) --top {top} -f {files}
# the testbench with a monitor bound into the design, from a random two-state start
SIM_BENCH = $(SIM) sim --threads $(THREADS) --two-state=random:1 --two-state-module {dut} \
	--timescale 1ns/1ps --top {top} -f {files}
export SIM_GATE SIM_RTL SIM_BENCH
