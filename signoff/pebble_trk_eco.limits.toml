# Pebble-TRK, the specification's limits for the flat block after its functional ECO (the same limits as the block's)
kind = "block"
kit = "ihp-sg13g2"

# planned size was about 31,000 cells; this is the ceiling, twice that.
# The first synthesis gave 38,041 cells at the nearest lane count, 8, and the
# ceiling still holds over that.
cells = 62000

[limits]
# static drop is linear in current, so 2% per rail at 1.25 times
# full-load power is 1.6% at the full-load workload
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# core clock, functional and MBIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

# configuration ring, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# west score stream from the adjacent image pipeline
[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]

# east records to the decoder across the die
[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.65]

# configuration ring
[[timing.port]]
name = "ring_in"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_shift"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_update"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out"
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]

# drive and load of every port in every mode, clocks and test pins included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# a region takes ceil(45 / LANES) * 8 cycles, that is 8 cycles a pass,
# from the full-load run
[[goal]]
figure = "cycles_per_pass"
value = "bench_cycles_per_region / bench_passes"
max = 8

# last window-row read to the record on the east port
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline fixed at RTL freeze: 52% utilization of cells and macros, a core of
# 2,679.36 x 1,360.80 um inside a die of 2,699.52 x 1,375.92 um
[[goal]]
figure = "die_area_um2"
min = 3714000
max = 3714700
