# SCAN SHIFT
# The stitched netlist runs on the kit's functional cell models from X. Flops take a unit delay
# and gates none, so a flop behind a clock gate still samples its ungated neighbour's old value.
KIT_CELL_MODELS = $(KIT)/sky130_fd_sc_hd/verilog
SCAN_SIM = $(SIMULATOR) --top scan_shift_tb --seed 1 -nospecify \
  +define+FUNCTIONAL +define+UNIT_DELAY=\#1 \
  $(KIT_CELL_MODELS)/primitives.v $(KIT_CELL_MODELS)/sky130_fd_sc_hd.v

# RESET X CHECK
# Four states, every register starting at X.
XCHECK = $(SIMULATOR) --top reset_x_tb --seed 1

# DIRECTED HAZARD RUNS
# The RTL with white-box checks, one simulation a test.
DIRECTED = $(SIMULATOR) --top directed_tb --seed 1

# BENCH RUN
# One run of the bench outside the sign-off command, to show a case failing on an earlier RTL.
BENCH = $(SIMULATOR) --top durian_ssc_tb --seed 1

# UNIT RUNS
# One module of the RTL against its own testbench.
UNIT = $(SIMULATOR) --top $(1)_tb --seed 1
