include = "signoff/umq_slice.limits.toml"
design = "designs/umq_slice.json"

[files]
synth = "build/umq_slice/results/asap7/umq_slice/base/1_2_yosys.v"
odb = "build/umq_slice/results/asap7/umq_slice/base/6_final.odb"
gds = "build/umq_slice/results/asap7/umq_slice/base/6_final.gds"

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
files = ["tb/umq_slice_tb.sv"]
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
names = ["cfg_ctrl[2]", "cfg_ctrl[3]", "cfg_ctrl[4]", "cfg_ctrl[5]", "cfg_ctrl[6]", "cfg_ctrl[7]"]
reason = "spare control bits for a later stepping, tied low by the top and unread, as the interface document states for the slice ports"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's clock gates open on scan_en during shift, and its rst_n comes from the top's spine register behind the top's own test-mode reset mux, so the slice has no test-mode logic; the port stays for a uniform test interface"
