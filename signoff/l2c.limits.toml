# Top-level limits, from the specification
kind = "block"
kit = "asap7"
cells = 34000                  # twice the planned 17,000 cells of the top's own

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static IR limit; each bank has 1%

[routing]
top_layer = "M7"               # the top routes to M7; M8 and M9 carry power

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }   # full-load power of the 64x64 two-port SRAM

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

# Core ports, north and south edges
[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Fill buses, north and south edges
[[timing.port]]
name = "fill*"
modes = ["func"]
output_ns = [0.0, 0.65]

# Memory port, east edge
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Register port and reset, west edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.50]

# Drivers and loads of every port, clock included
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput: an evenly spread load-hit stream from all eight cores
[[goal]]
figure = "bench_hit_lines_per_cycle"
min = 0.9

# Load-hit latency: at most 9 cycles, and the same for every bank
[[goal]]
figure = "hit_latency_worst_cycles"
value = "max(bench_hit_latency_bank0, bench_hit_latency_bank1, bench_hit_latency_bank2, bench_hit_latency_bank3)"
max = 9

[[goal]]
figure = "hit_latency_spread_cycles"
value = "max(bench_hit_latency_bank0, bench_hit_latency_bank1, bench_hit_latency_bank2, bench_hit_latency_bank3) - min(bench_hit_latency_bank0, bench_hit_latency_bank1, bench_hit_latency_bank2, bench_hit_latency_bank3)"
max = 0

# Outline at 54% partition utilization: two banks of 280.8 x 107.5 um, the
# spine, both edge strips and the channel give 583.5 x 281.4 um
[[goal]]
figure = "die_area_um2"
max = 164500
