# Kaolin-SMU bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 2.5

[timing]
max_slew_ns = 0.12
max_fanout = 24

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"
max = 10637.7

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"
