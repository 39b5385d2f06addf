# Synthesis: gatesyn runs tools/synth.tcl, which takes its inputs from the environment.
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route: laypnr runs one OpenROAD Tcl script and exits.
PNR = laypnr -exit

# Simulation.
SIMULATOR = poppy sim

# Circuit simulation: ngspice, which tests/sram_port1/port1_idle.py runs in batch mode.
CIRCUIT_SIMULATOR = ngspice

# Equivalence: tools/equiv.py writes the reference and the job, and runs eqcheck on the placed netlist.
EQUIVALENCE = python3 tools/equiv.py
