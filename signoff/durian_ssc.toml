include = "signoff/durian_ssc.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/flow/final"          # -D layout=build/flow/route judges an earlier stage

[files]
synth = "build/flow/synth/durian_ssc.v"
def = "$layout/durian_ssc.def"
gds = "$layout/durian_ssc.gds"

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

# STRUCTURE
[[allow]]
what = "undriven"
names = ["u_channel*.u_frame_ram*.u_macro.addr1*", "u_channel*.u_frame_ram*.u_macro.clk1", "u_channel*.u_history_ram.u_macro.addr1*", "u_channel*.u_history_ram.u_macro.clk1"]
reason = "port 1 of every SRAM is held off by csb1, and its clock and address pins lie where no stub can reach them clear of the reserved met4 tracks"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_channel0.u_sample_fifo.read_gray", "u_channel0.u_sample_fifo.write_gray", "u_channel1.u_sample_fifo.read_gray", "u_channel1.u_sample_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.acknowledge_level"]
reason = "four-phase register-port handshake levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.channel_enable", "adc_reset_level", "core_reset_level"]
reason = "static levels: a channel enable and the reset levels of one domain, applied synchronously in another"

[[crossing]]
scheme = "qualified"
from = ["u_channel0.u_sample_fifo.storage", "u_channel1.u_sample_fifo.storage"]
reason = "FIFO words, written a clk_adc cycle before the Gray pointer that announces them and held until read"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_addr", "u_reg_bridge.hold_wdata", "u_reg_bridge.hold_write"]
reason = "register-port request words, held while the request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data"]
reason = "register-port read data, held while the acknowledge level is high"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_adc_n", "rst_reg_n"]
reason = "asynchronous resets, released through a synchronizer in each domain"
