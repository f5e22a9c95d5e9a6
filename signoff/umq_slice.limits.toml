# Hichiriki-UMQ match slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                      # ceiling at twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"            # M7 and above belong to the top

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 5.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"
min = 17900.0                      # the outline at the 46% starting utilization, fixed at RTL freeze
max = 18050.0                      # (158.60 x 113.67 um); the bounds leave a few sites of rounding
