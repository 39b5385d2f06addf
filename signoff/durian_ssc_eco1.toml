include = ["signoff/durian_ssc.limits.toml", "signoff/common.toml"]
design = "build/eco/01_record_spacing/design.json"
patience = 4

# Release 1.3: the record spacing change (eco/01_record_spacing) patched into release 1.2's routed layout.
# The design file and the bench are those of the change's source copy, which make eco1-sources writes.
[vars]
source = "build/eco/01_record_spacing"
flow = "build/flow/01_record_spacing"

[files]
synth = "$flow/synth/durian_ssc.v"
def = "$flow/final/durian_ssc.def"
gds = "$flow/final/durian_ssc.gds"

# BENCH RUNS BEYOND THE DESIGN FILE
[[extra_bench]]
top = "durian_ssc_tb"
files = ["$source/tb/durian_ssc_tb.sv"]
plusargs = [
  "+test=adapt_disable +cases=$source/tests/cases",
  "+test=speed_slip +cases=$source/tests/cases",
  "+test=spacing_wait +cases=$source/tests/cases",
]

# FUNCTIONAL ECO
# The patch adds gates, spare cells and fill, removes the gates that no longer drive anything and the
# fill under the new cells, and moves no start cell.
[frozen]
start = "build/flow/final/durian_ssc.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
# The start gates that drove only the old logic of the four changed registers are removed, and the spare
# groups' scan flops are added with their clock pins tied low, off the clock tree.
except = [
  "spare_*_flop",
  "_051098_", "_052896_", "_052898_", "_052922_", "_053227_", "_053752_", "_053867_", "_053868_",
  "_054708_", "_054709_", "_059566_", "_059642_", "_059783_", "_059850_", "_062814_", "_066666_",
  "_066702_", "_066703_", "_073389_", "_073390_", "_073391_", "_073393_", "_074947_", "_075082_",
  "_075083_", "_075105_", "_075457_", "_077036_", "_077433_", "_077921_", "_078145_", "_078146_",
  "_079727_", "_079728_", "_079783_", "_080038_", "_080048_", "_080862_", "_080863_", "_080864_",
  "_080865_", "remap6376",
]
reason = "functional ECO of release 1.2: the cones of the spacing registers of both channels are copied from the new netlist down to the nets of the start's logic that are proved equal, the start gates that then drive nothing are removed (build/flow/patch/patch_cells.txt lists them), and spare-cell groups are added, each with a scan flop whose inputs and clock are tied low"

# ECO TARGETS
# No start cell may move or change size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Patch-01 added 66 gates and 72 spare groups of seven (504 cells); the same change must add no more.
[[goal]]
figure = "cells_added"
max = 570

# Patch-01 removed the 42 start gates that drove only the old logic of the four changed registers.
[[goal]]
figure = "cells_removed"
max = 42

# Patch-01 routed 226 nets again by the stage's count, 273 by sign-off's, which also counts the nets of
# the removed gates.
[[goal]]
figure = "nets_rerouted"
max = 273

# SRAM PINS
[[timing.macro_pin]]
name = ["u_channel*.u_frame_ram*.u_macro/addr0*", "u_channel*.u_frame_ram*.u_macro/wmask0*", "u_channel*.u_history_ram.u_macro/addr0*", "u_channel*.u_history_ram.u_macro/wmask0*"]
reason = "the SRAM views limit addr0 and wmask0 to 0.04 ns of slew, the edge of their tables, which no cell can drive. The constraints hold them to the design limit of 1.5 ns, which this layout meets, but not the views' own default limit of 0.5 ns, which it misses at the slow corner (make sram-slew)"
