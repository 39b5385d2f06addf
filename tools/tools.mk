# Synthesis: gatesyn runs tools/synth.tcl, which takes its inputs from the environment.
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route: laypnr runs one OpenROAD Tcl script and exits.
PNR = laypnr -exit

# Simulation.
SIMULATOR = poppy sim

# Equivalence: tools/equiv.py writes the reference and the job, and runs eqcheck on the placed netlist.
EQUIVALENCE = python3 tools/equiv.py

# Procedures that the layout scripts source for the router's own commands.
export ROUTER_HOOKS := tools/router_hooks.tcl
