# threads, pinned
SYNTH_THREADS := 8
PNR_THREADS := 8
SIM_THREADS := 4
EQUIV_THREADS := 4

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_LEAK_PRICE := 0.04
SYNTH_ENV = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)

# place and route, with the procedures that hold the router's own commands
PNR := FLOW_HOOKS=tools/pnr_hooks.tcl laypnr -exit

# simulation
SIM := poppy sim
SIM_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# equivalence of a placed netlist with the RTL
EQUIV := bash tools/equiv.sh
EQUIV_WALL_S := 1200
