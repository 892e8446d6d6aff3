# Sotkamo-GSR ring slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x28 = 0.6

# Outline at RTL freeze: the slice's cells and macros at 53% starting utilisation
# (die of run S23: 17,030.9 um2, core 100.6 x 168.2 um, 1:1.67), with rounding only.
[[goal]]
figure = "die_area_um2"
max = 17100
