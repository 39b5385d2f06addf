include = "signoff/durian_ssc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/durian_ssc.v"
def = "build/flow/final/durian_ssc.def"
gds = "build/flow/final/durian_ssc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow after placement"

# The functional ports keep their functional budgets in scan shift, where the
# limits give budgets for the scan ports only.
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "pos_ready"
modes = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "pos_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
