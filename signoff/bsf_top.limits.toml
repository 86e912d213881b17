kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "lnk_clk*"
modes = ["func"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pos_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "lnk_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pos_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "pos_valid"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "pos_sample*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "lnk_data*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "lnk_valid*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "lnk_sof*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[goal]]
figure = "pixels_per_cycle_per_column"
value = "bench_pixels_per_cycle / bench_columns"
min = 4.0

[[goal]]
figure = "bench_columns"
min = 12
max = 16

[[goal]]
figure = "bench_accumulator_latency"
min = 1
max = 1

[[goal]]
figure = "bench_sample_latency"
max = 10

# Outline of release 1.3: the specification's 53% utilization of release
# 1.2's top cells with taps (about 3,856 um2), its 20 SRAMs (14,045 um2)
# and four partitions of 7,481 um2 each, counted as macros, with 2.16 um
# core margins, is about 93,230 um2; half a percent more leaves room for the
# placement grid. (Release 1.2's outline, 184.68 x 524.88 um, gave 52.5%.)
[[goal]]
figure = "die_area_um2"
max = 93700.0
