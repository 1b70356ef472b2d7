# Bikaner-BM3D hard-threshold slice, ASAP7 with M1 to M7
kind = "block"
kit = "asap7"
cells = 150000                  # planned cells, corrected at RTL freeze to the synthesized LANES 8 netlist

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
# Package feed points on M7, 40 um pitch, from the die's lower left corner
sources.VDD = [["M7", 10.0, 20.0], ["M7", 10.0, 60.0], ["M7", 10.0, 100.0], ["M7", 10.0, 140.0], ["M7", 10.0, 180.0], ["M7", 10.0, 220.0], ["M7", 10.0, 260.0], ["M7", 10.0, 300.0], ["M7", 10.0, 340.0], ["M7", 50.0, 20.0], ["M7", 50.0, 60.0], ["M7", 50.0, 100.0], ["M7", 50.0, 140.0], ["M7", 50.0, 180.0], ["M7", 50.0, 220.0], ["M7", 50.0, 260.0], ["M7", 50.0, 300.0], ["M7", 50.0, 340.0], ["M7", 90.0, 20.0], ["M7", 90.0, 60.0], ["M7", 90.0, 100.0], ["M7", 90.0, 140.0], ["M7", 90.0, 180.0], ["M7", 90.0, 220.0], ["M7", 90.0, 260.0], ["M7", 90.0, 300.0], ["M7", 90.0, 340.0], ["M7", 130.0, 20.0], ["M7", 130.0, 60.0], ["M7", 130.0, 100.0], ["M7", 130.0, 140.0], ["M7", 130.0, 180.0], ["M7", 130.0, 220.0], ["M7", 130.0, 260.0], ["M7", 130.0, 300.0], ["M7", 130.0, 340.0], ["M7", 170.0, 20.0], ["M7", 170.0, 60.0], ["M7", 170.0, 100.0], ["M7", 170.0, 140.0], ["M7", 170.0, 180.0], ["M7", 170.0, 220.0], ["M7", 170.0, 260.0], ["M7", 170.0, 300.0], ["M7", 170.0, 340.0], ["M7", 210.0, 20.0], ["M7", 210.0, 60.0], ["M7", 210.0, 100.0], ["M7", 210.0, 140.0], ["M7", 210.0, 180.0], ["M7", 210.0, 220.0], ["M7", 210.0, 260.0], ["M7", 210.0, 300.0], ["M7", 210.0, 340.0]]
sources.VSS = [["M7", 30.0, 20.0], ["M7", 30.0, 60.0], ["M7", 30.0, 100.0], ["M7", 30.0, 140.0], ["M7", 30.0, 180.0], ["M7", 30.0, 220.0], ["M7", 30.0, 260.0], ["M7", 30.0, 300.0], ["M7", 30.0, 340.0], ["M7", 70.0, 20.0], ["M7", 70.0, 60.0], ["M7", 70.0, 100.0], ["M7", 70.0, 140.0], ["M7", 70.0, 180.0], ["M7", 70.0, 220.0], ["M7", 70.0, 260.0], ["M7", 70.0, 300.0], ["M7", 70.0, 340.0], ["M7", 110.0, 20.0], ["M7", 110.0, 60.0], ["M7", 110.0, 100.0], ["M7", 110.0, 140.0], ["M7", 110.0, 180.0], ["M7", 110.0, 220.0], ["M7", 110.0, 260.0], ["M7", 110.0, 300.0], ["M7", 110.0, 340.0], ["M7", 150.0, 20.0], ["M7", 150.0, 60.0], ["M7", 150.0, 100.0], ["M7", 150.0, 140.0], ["M7", 150.0, 180.0], ["M7", 150.0, 220.0], ["M7", 150.0, 260.0], ["M7", 150.0, 300.0], ["M7", 150.0, 340.0], ["M7", 190.0, 20.0], ["M7", 190.0, 60.0], ["M7", 190.0, 100.0], ["M7", 190.0, 140.0], ["M7", 190.0, 180.0], ["M7", 190.0, 220.0], ["M7", 190.0, 260.0], ["M7", 190.0, 300.0], ["M7", 190.0, 340.0], ["M7", 230.0, 20.0], ["M7", 230.0, 60.0], ["M7", 230.0, 100.0], ["M7", 230.0, 140.0], ["M7", 230.0, 180.0], ["M7", 230.0, 220.0], ["M7", 230.0, 260.0], ["M7", 230.0, 300.0], ["M7", 230.0, 340.0]]

# THROUGHPUT
[[goal]]
figure = "bench_group_cycles"   # largest interval between group starts, in clk cycles
max = 128

# OUTLINE
[[goal]]
figure = "die_area_um2"          # 237.654 x 356.400 um, fixed at RTL freeze
min = 84600
max = 84700
