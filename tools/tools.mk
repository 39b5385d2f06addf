# Synthesis: gatesyn runs tools/synth.tcl, which takes its inputs from the environment.
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route: laypnr runs one OpenROAD Tcl script and exits.
PNR = laypnr -exit

# Simulation and equivalence.
SIMULATOR = poppy sim
EQUIVALENCE = eqcheck --config
