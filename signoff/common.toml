[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout uses run-time copies of the SRAM LEFs with a gate area on every input pin, so that the
# antenna repair protects the wires into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow after placement"

# The functional ports keep their functional budgets in scan shift, where the
# limits give budgets for the scan ports only.
# In operation the scan ports keep 0.4 of their chain clock's period, as in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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

[power]
# The top feeds both rails at the two ends of every met5 strap, where its own straps meet the block's.
sources.VDD = [
  ["met5", 10.92, 42.83], ["met5", 2616.60, 42.83],
  ["met5", 10.92, 65.28], ["met5", 2616.60, 65.28],
  ["met5", 10.92, 92.48], ["met5", 2616.60, 92.48],
  ["met5", 10.92, 119.68], ["met5", 2616.60, 119.68],
  ["met5", 10.92, 146.88], ["met5", 2616.60, 146.88],
  ["met5", 10.92, 174.08], ["met5", 2616.60, 174.08],
  ["met5", 10.92, 201.28], ["met5", 2616.60, 201.28],
  ["met5", 10.92, 228.48], ["met5", 2616.60, 228.48],
  ["met5", 10.92, 255.68], ["met5", 2616.60, 255.68],
  ["met5", 10.92, 282.88], ["met5", 2616.60, 282.88],
  ["met5", 10.92, 310.08], ["met5", 2616.60, 310.08],
  ["met5", 10.92, 337.28], ["met5", 2616.60, 337.28],
  ["met5", 10.92, 364.48], ["met5", 2616.60, 364.48],
  ["met5", 10.92, 391.68], ["met5", 2616.60, 391.68],
  ["met5", 10.92, 418.88], ["met5", 2616.60, 418.88],
  ["met5", 10.92, 446.08], ["met5", 2616.60, 446.08],
  ["met5", 10.92, 473.28], ["met5", 2616.60, 473.28],
  ["met5", 10.92, 500.48], ["met5", 2616.60, 500.48],
  ["met5", 10.92, 527.68], ["met5", 2616.60, 527.68],
  ["met5", 10.92, 554.88], ["met5", 2616.60, 554.88],
  ["met5", 10.92, 582.08], ["met5", 2616.60, 582.08],
  ["met5", 10.92, 609.28], ["met5", 2616.60, 609.28],
  ["met5", 10.92, 636.48], ["met5", 2616.60, 636.48],
  ["met5", 10.92, 663.68], ["met5", 2616.60, 663.68],
  ["met5", 10.92, 690.88], ["met5", 2616.60, 690.88],
  ["met5", 10.92, 745.28], ["met5", 2616.60, 745.28],
  ["met5", 10.92, 772.48], ["met5", 2616.60, 772.48],
  ["met5", 10.92, 799.68], ["met5", 2616.60, 799.68],
  ["met5", 10.92, 826.88], ["met5", 2616.60, 826.88],
  ["met5", 10.92, 854.08], ["met5", 2616.60, 854.08],
  ["met5", 10.92, 881.28], ["met5", 2616.60, 881.28],
  ["met5", 10.92, 908.48], ["met5", 2616.60, 908.48],
  ["met5", 10.92, 935.68], ["met5", 2616.60, 935.68],
  ["met5", 10.92, 962.88], ["met5", 2616.60, 962.88],
  ["met5", 10.92, 990.08], ["met5", 2616.60, 990.08],
  ["met5", 10.92, 1017.28], ["met5", 2616.60, 1017.28],
  ["met5", 10.92, 1044.48], ["met5", 2616.60, 1044.48],
  ["met5", 10.92, 1071.68], ["met5", 2616.60, 1071.68],
  ["met5", 10.92, 1098.88], ["met5", 2616.60, 1098.88],
  ["met5", 10.92, 1126.08], ["met5", 2616.60, 1126.08],
  ["met5", 10.92, 1153.28], ["met5", 2616.60, 1153.28],
  ["met5", 10.92, 1180.48], ["met5", 2616.60, 1180.48],
  ["met5", 10.92, 1207.68], ["met5", 2616.60, 1207.68],
  ["met5", 10.92, 1262.08], ["met5", 2616.60, 1262.08],
  ["met5", 10.92, 1289.28], ["met5", 2616.60, 1289.28],
  ["met5", 10.92, 1316.48], ["met5", 2616.60, 1316.48],
  ["met5", 10.92, 1343.68], ["met5", 2616.60, 1343.68],
  ["met5", 10.92, 1370.88], ["met5", 2616.60, 1370.88],
  ["met5", 10.92, 1398.08], ["met5", 2616.60, 1398.08],
  ["met5", 10.92, 1425.28], ["met5", 2616.60, 1425.28],
  ["met5", 10.92, 1452.48], ["met5", 2616.60, 1452.48],
  ["met5", 10.92, 1479.68], ["met5", 2616.60, 1479.68],
  ["met5", 10.92, 1506.88], ["met5", 2616.60, 1506.88],
  ["met5", 10.92, 1534.08], ["met5", 2616.60, 1534.08],
  ["met5", 10.92, 1561.28], ["met5", 2616.60, 1561.28],
  ["met5", 10.92, 1588.48], ["met5", 2616.60, 1588.48],
  ["met5", 10.92, 1615.68], ["met5", 2616.60, 1615.68],
  ["met5", 10.92, 1642.88], ["met5", 2616.60, 1642.88],
  ["met5", 10.92, 1670.08], ["met5", 2616.60, 1670.08],
  ["met5", 10.92, 1697.28], ["met5", 2616.60, 1697.28],
  ["met5", 10.92, 1708.85], ["met5", 2616.60, 1708.85],
  ["met5", 10.92, 1724.48], ["met5", 2616.60, 1724.48],
]
sources.VSS = [
  ["met5", 10.92, 24.48], ["met5", 2616.60, 24.48],
  ["met5", 10.92, 51.68], ["met5", 2616.60, 51.68],
  ["met5", 10.92, 78.88], ["met5", 2616.60, 78.88],
  ["met5", 10.92, 106.08], ["met5", 2616.60, 106.08],
  ["met5", 10.92, 133.28], ["met5", 2616.60, 133.28],
  ["met5", 10.92, 160.48], ["met5", 2616.60, 160.48],
  ["met5", 10.92, 187.68], ["met5", 2616.60, 187.68],
  ["met5", 10.92, 214.88], ["met5", 2616.60, 214.88],
  ["met5", 10.92, 242.08], ["met5", 2616.60, 242.08],
  ["met5", 10.92, 269.28], ["met5", 2616.60, 269.28],
  ["met5", 10.92, 296.48], ["met5", 2616.60, 296.48],
  ["met5", 10.92, 323.68], ["met5", 2616.60, 323.68],
  ["met5", 10.92, 350.88], ["met5", 2616.60, 350.88],
  ["met5", 10.92, 378.08], ["met5", 2616.60, 378.08],
  ["met5", 10.92, 405.28], ["met5", 2616.60, 405.28],
  ["met5", 10.92, 432.48], ["met5", 2616.60, 432.48],
  ["met5", 10.92, 459.68], ["met5", 2616.60, 459.68],
  ["met5", 10.92, 486.88], ["met5", 2616.60, 486.88],
  ["met5", 10.92, 514.75], ["met5", 2616.60, 514.75],
  ["met5", 10.92, 541.28], ["met5", 2616.60, 541.28],
  ["met5", 10.92, 568.48], ["met5", 2616.60, 568.48],
  ["met5", 10.92, 595.68], ["met5", 2616.60, 595.68],
  ["met5", 10.92, 622.88], ["met5", 2616.60, 622.88],
  ["met5", 10.92, 650.08], ["met5", 2616.60, 650.08],
  ["met5", 10.92, 677.28], ["met5", 2616.60, 677.28],
  ["met5", 10.92, 704.48], ["met5", 2616.60, 704.48],
  ["met5", 10.92, 718.07], ["met5", 2616.60, 718.07],
  ["met5", 10.92, 731.68], ["met5", 2616.60, 731.68],
  ["met5", 10.92, 758.88], ["met5", 2616.60, 758.88],
  ["met5", 10.92, 786.08], ["met5", 2616.60, 786.08],
  ["met5", 10.92, 813.28], ["met5", 2616.60, 813.28],
  ["met5", 10.92, 840.48], ["met5", 2616.60, 840.48],
  ["met5", 10.92, 867.68], ["met5", 2616.60, 867.68],
  ["met5", 10.92, 894.88], ["met5", 2616.60, 894.88],
  ["met5", 10.92, 922.08], ["met5", 2616.60, 922.08],
  ["met5", 10.92, 949.28], ["met5", 2616.60, 949.28],
  ["met5", 10.92, 976.48], ["met5", 2616.60, 976.48],
  ["met5", 10.92, 1003.68], ["met5", 2616.60, 1003.68],
  ["met5", 10.92, 1033.61], ["met5", 2616.60, 1033.61],
  ["met5", 10.92, 1058.08], ["met5", 2616.60, 1058.08],
  ["met5", 10.92, 1085.28], ["met5", 2616.60, 1085.28],
  ["met5", 10.92, 1112.48], ["met5", 2616.60, 1112.48],
  ["met5", 10.92, 1139.68], ["met5", 2616.60, 1139.68],
  ["met5", 10.92, 1166.88], ["met5", 2616.60, 1166.88],
  ["met5", 10.92, 1194.08], ["met5", 2616.60, 1194.08],
  ["met5", 10.92, 1221.28], ["met5", 2616.60, 1221.28],
  ["met5", 10.92, 1236.93], ["met5", 2616.60, 1236.93],
  ["met5", 10.92, 1248.48], ["met5", 2616.60, 1248.48],
  ["met5", 10.92, 1275.68], ["met5", 2616.60, 1275.68],
  ["met5", 10.92, 1302.88], ["met5", 2616.60, 1302.88],
  ["met5", 10.92, 1330.08], ["met5", 2616.60, 1330.08],
  ["met5", 10.92, 1357.28], ["met5", 2616.60, 1357.28],
  ["met5", 10.92, 1384.48], ["met5", 2616.60, 1384.48],
  ["met5", 10.92, 1411.68], ["met5", 2616.60, 1411.68],
  ["met5", 10.92, 1438.88], ["met5", 2616.60, 1438.88],
  ["met5", 10.92, 1466.08], ["met5", 2616.60, 1466.08],
  ["met5", 10.92, 1493.28], ["met5", 2616.60, 1493.28],
  ["met5", 10.92, 1520.48], ["met5", 2616.60, 1520.48],
  ["met5", 10.92, 1547.68], ["met5", 2616.60, 1547.68],
  ["met5", 10.92, 1574.88], ["met5", 2616.60, 1574.88],
  ["met5", 10.92, 1602.08], ["met5", 2616.60, 1602.08],
  ["met5", 10.92, 1629.28], ["met5", 2616.60, 1629.28],
  ["met5", 10.92, 1656.48], ["met5", 2616.60, 1656.48],
  ["met5", 10.92, 1683.68], ["met5", 2616.60, 1683.68],
  ["met5", 10.92, 1738.08], ["met5", 2616.60, 1738.08],
]
