# Violane-RFR low-power derivative at 1 GHz, the specification's limits (ports and budgets of the 1 GHz slice; its outline joins at netlist freeze)
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling at twice the planned 50,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.0              # static drop per rail

[timing]
max_delay_ns = 1.0             # longest bound on a clk and pclk crossing or an asynchronous reset input

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000              # 1 GHz core

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0               # 100 MHz APB

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["loss_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.45]         # adjacent loss-detection block
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["snd_*", "rq_*"]
modes = ["func"]
input_ns = [0.0, 0.6]          # builder and scheduler across the slice
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVE AND LOAD
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"               # M8 and M9 carry power

[power.macro_mw]
fakeram7_256x32 = 1.0
fakeram_256x64 = 1.5
fakeram_256x128 = 2.5

# GOALS
[[goal]]
figure = "bench_walks_per_kcycle"   # descriptors walked per 1000 cycles in the sustained workload, seven walkers
min = 1000.0

[[goal]]
figure = "macro_area_um2"           # 16 x 256x64, 4 x 256x32 and 2 x 256x128
min = 15449.0
max = 15450.0
