kind = "block"
kit = "ihp-sg13g2"
# twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# PORT BUDGETS
[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "recon_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_mb_cycles"
max = 25

[[goal]]
figure = "macro_area_um2"
min = 1421600

# OUTLINE
# fixed at RTL freeze: core 1998.24 x 1428.84 um (1.4:1, 54% utilization), die 2013.60 x 1443.96 um
[[goal]]
figure = "die_area_um2"
max = 2908000

# B0 POWER
# 10% below A1's 45.13 mW, on the settings that A1 was measured with
[[goal]]
figure = "power_mw"
max = 40.6

[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"
