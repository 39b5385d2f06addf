# Durian-SSC sign-off limits, as the specification states them
kind = "block"
kit = "sky130hd"
cells = 74000                  # twice the planned 37,000 standard cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 12.5            # crossings and asynchronous inputs: one core period

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_adc"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "adc0_*"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "adc1_*"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "pos_ready"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "pos_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# PORT BUDGETS, SCAN SHIFT MODE
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# DRIVERS AND LOADS, EVERY PORT
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[power]
corner = "ss_100C_1v60"      # static drop judged at the slow corner
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_samples_per_kcycle"
min = 499

# OUTLINE, FROZEN WITH THE RTL
# 3:2 die of 2,627.52 x 1,751.68 um, sized for 46% starting utilization of the frozen netlist;
# the bounds allow one placement row either way
[[goal]]
figure = "die_area_um2"
min = 4579000
max = 4626000
