# Hichiriki-UMQ top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                      # ceiling at twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[timing]
max_delay_ns = 1.111               # a crossing or asynchronous input is bounded by one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.222                  # 450 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "ins_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["srch_*", "resp_*"]
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]                   # clocks, resets and test ports
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]              # the tester interface in shift
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_slice_insert_cycles"
max = 4.0                          # one insert every four cycles in each slice

[[goal]]
figure = "bench_slice_match_cycles"
max = 4.0                          # one first-candidate match every four cycles in each slice

[[goal]]
figure = "bench_match_latency_cycles"
max = 13.0                         # a first-candidate match answers within 13 cycles of acceptance

[[goal]]
figure = "die_area_um2"
min = 102900.0                     # the outline about 4:3 around four slices at 46%, fixed at RTL freeze
max = 103400.0                     # (370.98 x 278.10 um); the bounds leave a few sites of rounding
