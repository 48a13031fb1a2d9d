# Yonne-QRR connection table partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 1.6, fakeram7_256x32 = 0.5 }

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: 383.16 x 128.52 um
[[goal]]
figure = "die_area_um2"
min = 49243.0
max = 49245.0
