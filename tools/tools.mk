# Tool commands

# Synthesis: gatesyn runs tools/synth.tcl, with the build folder as its one argument
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: laypnr runs a flow stage script and exits
LAYOUT = laypnr -exit

# Layout log check: messages of the layout tool that fail the flow
CHECK_LOGS = python3 tools/log_check.py

# Simulation: the four-state simulator compiles and runs in one call
SIMULATE = poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify
export SIMULATE

# Gate-level simulation: four states from X, no timing checks, four threads
SIMULATE_NETLIST = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify
export SIMULATE_NETLIST
export FLOW_HOOKS := tools/hooks

# Equivalence: gatesyn writes the RTL reference and eqcheck proves a layout netlist against it
EQUIVALENCE = tools/equivalence.sh
