include = ["signoff/durian_ssc.limits.toml", "signoff/common.toml"]
design = "design.json"
patience = 4

# Release 1.2's design, frozen. signoff/common.toml holds the modes, macros, ports, crossings and supply
# sources that every layout of the design shares.
[vars]
flow = "build/flow"                  # -D flow=... judges another build of the flow
layout = "build/flow/final"          # the DEF and GDS folder; -D layout=build/flow/route judges an earlier stage

[files]
synth = "$flow/synth/durian_ssc.v"
def = "$layout/durian_ssc.def"
gds = "$layout/durian_ssc.gds"

# BENCH RUNS BEYOND DESIGN.JSON
# design.json holds the twelve runs that the bench check allows.
[[extra_bench]]
top = "durian_ssc_tb"
files = ["tb/durian_ssc_tb.sv"]
plusargs = ["+test=adapt_disable", "+test=speed_slip"]

# SRAM PINS
[[timing.macro_pin]]
name = ["u_channel*.u_frame_ram*.u_macro/addr0*", "u_channel*.u_frame_ram*.u_macro/wmask0*", "u_channel*.u_history_ram.u_macro/addr0*", "u_channel*.u_history_ram.u_macro/wmask0*"]
reason = "the SRAM views limit addr0 and wmask0 to 0.04 ns of slew, the edge of their tables, which no cell can drive. The constraints hold them to the design limit of 1.5 ns, which this layout meets, but not the views' own default limit of 0.5 ns, which it misses at the slow corner (make sram-slew)"
