include = ["signoff/durian_ssc.limits.toml", "signoff/common.toml"]
design = "build/eco/06_reissue_and_frame_checks/design.json"
patience = 4

# The short core reset, spacing slip and frame watchdog change (eco/06_reissue_and_frame_checks) on top of
# the first five changes, laid out anew by the frozen design's stages (route-24). The design file and the
# bench are those of the change's source copy, which make eco6-sources writes, and the layout is make
# eco6-final's. The change's design file runs the case frame_checks among the design's own bench runs,
# since only it reaches the spacing slip and the frame watchdog, and the design file holds twelve runs at
# most, so the second adc_reset run (adc_boundary) runs here.
[vars]
source = "build/eco/06_reissue_and_frame_checks"
flow = "build/flow/06_reissue_and_frame_checks"

[files]
synth = "$flow/synth/durian_ssc.v"
def = "$flow/final/durian_ssc.def"
gds = "$flow/final/durian_ssc.gds"

# BENCH RUNS BEYOND THE DESIGN FILE
[[extra_bench]]
top = "durian_ssc_tb"
files = ["$source/tb/durian_ssc_tb.sv"]
plusargs = [
  "+test=adc_reset +seed=2 +case=adc_boundary +cases=$source/tests/cases",
  "+test=adapt_disable +cases=$source/tests/cases",
  "+test=speed_slip +cases=$source/tests/cases",
  "+test=spacing_wait +cases=$source/tests/cases",
  "+test=stress +case=valid_pause +cases=$source/tests/cases",
  "+test=adc_reset +case=frame_end_gap +cases=$source/tests/cases",
  "+test=workload +case=half_sample +acquire_within=20 +cases=$source/tests/cases",
  "+test=workload +case=lateral_half +acquire_within=10 +keep_valid +cases=$source/tests/cases",
  "+test=workload +case=false_lock +acquire_within=10 +keep_valid +cases=$source/tests/cases",
  "+test=workload +case=lateral_trap +acquire_within=10 +keep_valid +cases=$source/tests/cases",
]

# SRAM PINS
[[timing.macro_pin]]
name = ["u_channel*.u_frame_ram*.u_macro/addr0*", "u_channel*.u_frame_ram*.u_macro/wmask0*", "u_channel*.u_history_ram.u_macro/addr0*", "u_channel*.u_history_ram.u_macro/wmask0*"]
reason = "the SRAM views limit addr0 and wmask0 to 0.04 ns of slew, the edge of their tables, which no cell can drive. The layout flow's run-time views hold these pins to 0.5 ns, the views' own default limit, and repair meets it; make sram-slew checks 0.5 ns at every corner on the final layout. The timer takes no slew limit on a pin, so this check holds them to the constraints' design limit of 1.5 ns"
