# Bank partition limits, from the specification
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000 cells of one bank

[limits]
ir_drop_pct = 1.0              # the bank's share of the 3% static IR limit; the top has 2%

[routing]
top_layer = "M5"               # partitions route to M5

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x32 = 1.5, fakeram7_64x28 = 0.6 }   # full-load SRAM powers

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0                # 1.0 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]
