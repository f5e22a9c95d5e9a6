# The ECO revision (second stepping) of the top: the base top's routed database with ECO B
# applied by make eco-top-b (flow/lib/eco_apply.tcl), around the slices of the ECO revision
# (umq_slice_eco). ECO A changes no top logic. The function checks read the RTL and bench
# with both patches applied; equivalence reads the resynthesis of the patched top.
include = ["signoff/umq_top.limits.toml", "build/eco/b/umq_top/frozen.toml"]
design = "build/eco/ab/designs/umq_top.json"

[vars]
eco = "build/eco/b/umq_top/results/asap7/umq_top/eco"
slice = "build/eco/ab/umq_slice/results/asap7/umq_slice/eco"

[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# only the logic may change: the ports, the clock tree, every base cell's place, the pins
# and the outline stay as the base has them; the ECO stage writes the exceptions (the base
# cells that the change leaves without loads, and its new flops on the clock tree) into
# build/eco/b/umq_top/frozen.toml, with their reason
[frozen]
start = "build/umq_top/results/asap7/umq_top/base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# ECO B adds or moves at most 100 cells at the top
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 100.0

# ECO B changes the pins of 105 nets of the top (103 signal nets and 2 clock leaves); the
# router may take up about as many again around the new cells (Design plan, section ECO
# stages and sign-off)
[[goal]]
figure = "eco_nets"
value = "nets_rerouted"
max = 210.0

[[mode]]
name = "func"
sdc = ["constraints/umq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/umq_top.shift.sdc"]

# test ports in func mode, which the specification leaves without a budget, take the
# insert link's, as the constraints do
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

# hardened slice, simulated as its RTL
[[macro]]
name = "umq_slice"
lef = "$slice/umq_slice.lef"
report = "build/signoff/umq_slice_eco/report.json"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/umq_slice_slow.lib", typical = "$slice/umq_slice_typical.lib", fast = "$slice/umq_slice_fast.lib" }
model = [
  "build/eco/ab/rtl/umq_pkg.sv",
  "build/eco/ab/rtl/umq_clock_gate.sv",
  "build/eco/ab/rtl/umq_reset_sync.sv",
  "build/eco/ab/rtl/umq_slice.sv",
  "build/eco/ab/rtl/umq_slice_bitmap_arbiter.sv",
  "build/eco/ab/rtl/umq_slice_candidates.sv",
  "build/eco/ab/rtl/umq_slice_control.sv",
  "build/eco/ab/rtl/umq_slice_decoder.sv",
  "build/eco/ab/rtl/umq_slice_find_first.sv",
  "build/eco/ab/rtl/umq_slice_held_rows.sv",
  "build/eco/ab/rtl/umq_slice_insert_queue.sv",
  "build/eco/ab/rtl/umq_slice_response.sv",
  "build/eco/ab/rtl/umq_slice_ring.sv",
  "build/eco/ab/rtl/umq_slice_search.sv",
  "build/eco/ab/rtl/umq_slice_search_queue.sv",
  "build/eco/ab/rtl/umq_slice_update_engine.sv",
  "build/eco/ab/rtl/umq_sram_256x128.sv",
  "build/eco/ab/rtl/umq_sram_64x256.sv",
]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# AHB-Lite inputs that a slave of single word transfers does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes single word accesses and treats every burst beat as its own access, so the burst type, the protection bits and the SEQ/NONSEQ distinction change nothing it does"

# clock domain crossings
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fab_rst_n"]
reason = "test_mode selects the reset ports around their synchronizers, so the tester drives every reset directly during shift"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fab_rst_n"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in the clock domain of each reset"

[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "acknowledge_reg"]
reason = "four-phase request and acknowledge of the register access, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["held_address[*]_reg", "held_write_reg", "held_wdata[*]_reg", "result_data[*]_reg", "result_error_reg"]
reason = "the address, write data and read result are held stable from before the request or acknowledge that qualifies them until the handshake closes"

# bump sites, pad footprints on M9 at a 50 um pitch for each rail, one column every 25 um
# from x = 16 um across the die, each on its rail's M9 strap
[power]
sources.VDD = [
  ["M9", 16.0, 34.0], ["M9", 16.0, 84.0], ["M9", 16.0, 134.0], ["M9", 16.0, 184.0], ["M9", 16.0, 234.0],
  ["M9", 66.0, 34.0], ["M9", 66.0, 84.0], ["M9", 66.0, 134.0], ["M9", 66.0, 184.0], ["M9", 66.0, 234.0],
  ["M9", 116.0, 34.0], ["M9", 116.0, 84.0], ["M9", 116.0, 134.0], ["M9", 116.0, 184.0], ["M9", 116.0, 234.0],
  ["M9", 166.0, 34.0], ["M9", 166.0, 84.0], ["M9", 166.0, 134.0], ["M9", 166.0, 184.0], ["M9", 166.0, 234.0],
  ["M9", 216.0, 34.0], ["M9", 216.0, 84.0], ["M9", 216.0, 134.0], ["M9", 216.0, 184.0], ["M9", 216.0, 234.0],
  ["M9", 266.0, 34.0], ["M9", 266.0, 84.0], ["M9", 266.0, 134.0], ["M9", 266.0, 184.0], ["M9", 266.0, 234.0],
  ["M9", 316.0, 34.0], ["M9", 316.0, 84.0], ["M9", 316.0, 134.0], ["M9", 316.0, 184.0], ["M9", 316.0, 234.0],
  ["M9", 366.0, 34.0], ["M9", 366.0, 84.0], ["M9", 366.0, 134.0], ["M9", 366.0, 184.0], ["M9", 366.0, 234.0],
]
sources.VSS = [
  ["M9", 41.0, 34.0], ["M9", 41.0, 84.0], ["M9", 41.0, 134.0], ["M9", 41.0, 184.0], ["M9", 41.0, 234.0],
  ["M9", 91.0, 34.0], ["M9", 91.0, 84.0], ["M9", 91.0, 134.0], ["M9", 91.0, 184.0], ["M9", 91.0, 234.0],
  ["M9", 141.0, 34.0], ["M9", 141.0, 84.0], ["M9", 141.0, 134.0], ["M9", 141.0, 184.0], ["M9", 141.0, 234.0],
  ["M9", 191.0, 34.0], ["M9", 191.0, 84.0], ["M9", 191.0, 134.0], ["M9", 191.0, 184.0], ["M9", 191.0, 234.0],
  ["M9", 241.0, 34.0], ["M9", 241.0, 84.0], ["M9", 241.0, 134.0], ["M9", 241.0, 184.0], ["M9", 241.0, 234.0],
  ["M9", 291.0, 34.0], ["M9", 291.0, 84.0], ["M9", 291.0, 134.0], ["M9", 291.0, 184.0], ["M9", 291.0, 234.0],
  ["M9", 341.0, 34.0], ["M9", 341.0, 84.0], ["M9", 341.0, 134.0], ["M9", 341.0, 184.0], ["M9", 341.0, 234.0],
]
