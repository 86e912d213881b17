kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "lnk_clk"
modes = ["func"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "lnk_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Outline of release 1.3: the specification's 52% utilization of release
# 1.2's cells with taps (3,686 um2, record 035) at one wide to two high with
# 1.08 um core margins is 61.16 x 122.31 um, 7,481 um2; half a percent more
# leaves room for the placement grid. (Release 1.2's outline, 62.64 x
# 125.28 um, gave 49.5%.)
[[goal]]
figure = "die_area_um2"
max = 7520.0
