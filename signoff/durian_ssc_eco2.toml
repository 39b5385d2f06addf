include = ["signoff/durian_ssc.limits.toml", "signoff/common.toml"]
design = "build/eco/02_valid_pause/design.json"
patience = 4

# Release 1.4: the valid-pause change (eco/02_valid_pause) made on the metal layers of release 1.3's layout.
# The design file and the bench are those of the change's source copy, which make eco2-sources writes.
[vars]
source = "build/eco/02_valid_pause"
flow = "build/flow/02_valid_pause"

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
  "+test=stress +case=valid_pause +cases=$source/tests/cases",
]

# METAL-ONLY ECO
[frozen]
start = "build/flow/01_record_spacing/final/durian_ssc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "metal-only change of release 1.3's layout: the gap flag of each channel's sample FIFO takes the existing net that holds the inverse of the write accept, so only the two flops' data pins move and no cell is added, removed, moved or resized"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# SRAM PINS
[[timing.macro_pin]]
name = ["u_channel*.u_frame_ram*.u_macro/addr0*", "u_channel*.u_frame_ram*.u_macro/wmask0*", "u_channel*.u_history_ram.u_macro/addr0*", "u_channel*.u_history_ram.u_macro/wmask0*"]
reason = "the SRAM views limit addr0 and wmask0 to 0.04 ns of slew, the edge of their tables, which no cell can drive. The constraints hold them to the design limit of 1.5 ns, which this layout meets, but not the views' own default limit of 0.5 ns, which it misses at the slow corner (make sram-slew)"
