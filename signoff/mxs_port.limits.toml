# Erinome-MXS port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: the cells, taps and macros of the routed partition
# (about 10,130 um2 on the core) at the specification's 64% utilization of the
# core, with the two 1.08 um row margins, 779 to 782 rows of 1,407 sites
[[goal]]
figure = "die_area_um2"
max = 16050
