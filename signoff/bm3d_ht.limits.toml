# Bikaner-BM3D hard-threshold slice, ASAP7 with M1 to M7
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.5               # per rail

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943               # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "patch_*"
modes = ["func"]
input_ns = [0.0, 0.613]         # 65% of the period outside the block
output_ns = [0.0, 0.613]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# METAL STACK
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# POWER
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.0 }

# THROUGHPUT
[[goal]]
figure = "bench_group_cycles"   # largest interval between group starts, in clk cycles
max = 128
