# The ECO revision (second stepping) of the slice: the base slice's routed database with
# ECO A and then ECO B applied by make eco-slice-a and eco-slice-ab (flow/lib/eco_apply.tcl).
# The function checks read the RTL and bench with both patches applied (make eco-ab, and
# make eco-designs for the design description); equivalence reads the resynthesis of that
# RTL. The frozen check compares with the base's routed database.
include = ["signoff/umq_slice.limits.toml", "build/eco/ab/umq_slice/frozen.toml"]
design = "build/eco/ab/designs/umq_slice.json"

[vars]
eco = "build/eco/ab/umq_slice/results/asap7/umq_slice/eco"

[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# only the logic may change: the ports, the clock tree's cells, places and sinks, every
# base cell's place, the pins and the outline stay as the base has them. The ECO stages
# write the exceptions (the base cells that the changes leave without loads, and the new
# flops on the clock tree) into build/eco/ab/umq_slice/frozen.toml, with their reason.
[frozen]
start = "build/umq_slice/results/asap7/umq_slice/base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# each ECO adds or moves at most 300 cells in a slice; the revision's figures count both
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 600.0

# ECO A changes the pins of 133 nets of the slice (131 signal nets and 2 clock leaves) and
# ECO B 260 (250 and 10, counted alone on the base); the router may take up about as many
# again around the new cells (Design plan, section ECO stages and sign-off)
[[goal]]
figure = "eco_nets"
value = "nets_rerouted"
max = 786.0

[[mode]]
name = "func"
sdc = ["constraints/umq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/umq_slice.shift.sdc"]

# port budgets from the top's paths to and from the spine
# resp_ready comes first because its budget is looser than the other inputs', and a named
# entry after "*" could only tighten it
[[timing.port]]
name = "resp_ready"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "resp_valid"
modes = ["func"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# slice-level bench, for what the top's merge hides, such as a header on a no-match response
[[extra_bench]]
top = "umq_slice_tb"
files = ["build/eco/ab/tb/umq_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the top's context table, which the bench around the slice needs
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ports that the slice carries for the top's use and never drives or reads
[[allow]]
what = "constant_output"
names = ["resp_status[1]"]
reason = "a slice answers only match (0) or no match (1); the unknown-context status (2) comes from the top's own queue, and the slice port keeps the full two-bit status so that the merge passes it through unchanged"

[[allow]]
what = "unread_input"
names = ["cfg_ctrl[3]", "cfg_ctrl[4]", "cfg_ctrl[5]", "cfg_ctrl[6]", "cfg_ctrl[7]"]
reason = "spare control bits (CTRL[2] is read by ECO B), tied low by the top and unread, as the interface document states for the slice ports"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's clock gates open on scan_en during shift, and its rst_n comes from the top's spine register behind the top's own test-mode reset mux, so the slice has no test-mode logic; the port stays for a uniform test interface"
