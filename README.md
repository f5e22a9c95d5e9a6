# Hichiriki-UMQ

Hichiriki-UMQ is the unexpected-message header pool and wildcard match index of
an HPC NIC. MPI headers that arrive before their receive is posted wait here,
and later receives search for the oldest matching header, with ANY_SOURCE and
ANY_TAG. It is built in ASAP7 at 900 MHz as one top level, `umq_top`, around
four hardened match slices, `umq_slice`. Each slice keeps 256 headers in a ring
with source and tag hash bitmaps (six SRAMs), and the top holds the context
table (two SRAMs), steering, the response merge and an AHB-Lite register slave
on its own clock.

![umq_top routed, with its four slices](runs/t08_top_final.png)

The specification is in `doc/`: `interface.rst` for ports, registers and
ordering, `plan.rst` for the design, floorplan, budgets and the RTL freeze,
`design_review.rst` for the review findings, `model.rst` for the Murphi models.
Run records are in `runs/` (`runs/table.rst` lists them).

**Not signed off.** `make signoff` from an empty build folder at commit
a351850 (run c01) rebuilt both levels to GDS and gave `umq_slice` a SIGNOFF
PASS and `umq_top` SIGNOFF OPEN: every check of the top passes but static IR
drop, which stays open as a fault of the sign-off command's model of the
slices (below and in `signoff/pending`), and the project's flat timing
misses setup by 8.2 ps on input budget paths.

## Targets and results

Each figure names its run (records in `runs/`) and the commit of the RTL and
flow it was made from. Timing is setup at SS (0.63 V, 100 C) with 5% derates
and 35 ps uncertainty, and hold at FF, from the `signoff` command unless the
run says otherwise. The figures come from c01, `make signoff` from an empty
build folder at commit a351850, whose sign-off timing, cell, area, drop and
power figures equal those of the slice's run 10 (s12) and the top's run 13
(t09).

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Slice insert rate | one per 4 cycles | 4.00 cycles | bench `workload`, 25ecb85 |
| Slice first-candidate match rate | one per 4 cycles | 4.00 cycles | bench `workload`, 25ecb85 |
| First-candidate match latency | at most 13 cycles | 9 cycles | bench `workload`, 25ecb85 |
| Cells per slice | about 26,000 | 27,795 at synthesis, 34,539 routed | c01 |
| Cells at the top | about 12,000 | 13,756 routed | c01 |
| Cells in all levels | about 116,000 | 110,847 logic cells (four slices and the top) | c01 |
| Macros | 26 | 26 (6 per slice, 2 at the top) | c01 |
| Slice setup and hold at 1.111 ns | met | +0.688 ps and +1.888 ps | c01 |
| Top setup and hold, own paths | met | +15.6 ps and +7.4 ps, met in both modes at every corner | c01 |
| Flat setup and hold across the levels | met | -8.2 ps setup at SS in func on input budget paths (missed), +18.6 ps through slice ports, +1.9 ps hold at FF | own script, c01 |
| Clock arrival at port registers across levels | within 55.6 ps of the mean | 28.2 ps at most from the mean at SS (56.2 ps from earliest to latest), 38.6 ps at FF (53.2 ps) | own script, c01 |
| Slice starting utilization | 46% | 46.0% | c01 |
| Slice aspect ratio | about 1.4:1 | die 158.60 x 113.67 um (1.395) | c01 |
| Top aspect ratio | about 4:3 | die 370.98 x 278.10 um (1.334) | c01 |
| Channels between slices | at most 12 um | 11.90 um | c01 |
| SLVT share of cells | at most 25% | slice 6.4%, top 9.3% | c01 |
| Static IR drop, slice | at most 1% | 0.455% | c01 |
| Static IR drop, top | at most 2% | sign-off: VDD 3.50%, VSS 3.85% at u_slice1 (open, tool); own solver with the slice current spread over its pins: VDD 1.47%, VSS 1.72% | c01, `make ir-top` |
| Slew at the top | at most 0.32 ns | met at every corner (flow's report: worst at 97.6% of the limit) | c01 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 99.3% | c01 |
| Mutants | 26 of 30, 14 of 20 in control | slice 26 and 19 (25 of 30 by the top-level bench alone in s12), top 28 and 18 | c01 |
| Power at the workload | reported | slice 49.8 mW (37.5 mW in its SRAMs), whole block 216.6 mW | c01 |

Figures that pass through an SRAM rest on the kit's typical-only SRAM views
with a 10% derate, so they are estimates.

## Closed and open

Closed:
- Specification, review table (both reviews) and the Murphi models (`make
  model`: four runs pass, and `make model-fault` shows two faults caught).
- RTL of both levels at full size, frozen at commit e339291 (`doc/plan.rst`,
  section RTL freeze, gives the outline of each level at the freeze). One
  later change, the slice's assertion guard in 7b18fde, follows a gate
  simulation failure.
- The self-checking testbench (twelve runs in about 8 s, `make sim`) and a
  slice bench of the slice's own ports (`tb/umq_slice_tb.sv`), which the
  slice's sign-off runs as an extra bench. Function checks pass at both
  levels in CI.
- `umq_slice`: rebuilt on the frozen RTL and signed off, SIGNOFF PASS with
  27 checks (`runs/s04_slice_rebuild.rst`), figures recorded in
  `runs/signoff.csv`.
- `umq_top`: rebuilt on the signed-off slice (`runs/t06_top_rebuild.rst`),
  and its slew fixed in run 13 (`runs/t08_top_slew_ir.rst`). Its sign-off in
  c01 passes 28 checks (lock is not applicable in a worktree without the
  lock folder; `signoff lock` in the project's checkout passes), among them
  slack in both modes at every corner, electrical (slew, capacitance),
  clocks, crossings, structure, equivalence, LVS, DRC, macros, gate
  simulation, bench, coverage, mutants, levels and power.
- The project's own checks on both routed levels: four-state reset
  simulation (`make reset-check`), scan flush through every chain of both
  levels (`make scan-flush-slice`, `scan-flush-top`), Vt mix (`make
  vt-mix-slice`, `vt-mix-top`), floorplan and placement checks (`make
  slice-check`, `top-check-6_final`), the clock report across the levels
  (`make clock-levels`) and the top's static drop with the slice current
  spread over its pins (`make ir-top`) pass on c01, and flat timing (`make
  flat-timing`) misses as listed below. Each check is seen to fail on a
  broken copy (`make reset-check-fault`, `scan-flush-fault`, `vt-mix-fault`,
  `slice-check-fault`, `levels-fault`, `ir-top-fault`).

Open (the two failing items, drop and flat timing, stand in
`signoff/pending` with their figures):
- Top static IR drop, a fault of the sign-off command (tool row): its
  analysis gives 3.50% (VDD) and 3.85% (VSS) at u_slice1, against 2%,
  because it joins each slice's whole 71.1 mA at one column of nodes at the
  centre of the slice's M6 pins. The project's own solver on the same grid,
  sources and power reproduces those figures with that joint, and gives
  1.47% and 1.72% with each slice's current spread evenly over its pin
  nodes (`make ir-top`, `runs/t08_top_slew_ir.rst`). The even spread is an
  assumption, since the top sees no power map of the slice.
- Flat timing of run 13 and of c01 misses setup by 8.2 ps (TNS -74.0 ps) at
  SS in func, on the input budget paths from `srch_valid`. The flat session
  counts port budgets from the mean clock arrival at the registers of both
  levels, about 52 ps later than the top's own registers from which the
  sign-off counts them (+15.6 ps there).
- `make signoff` from an empty build folder (c01, `runs/c01_clean_signoff.rst`)
  took 5 h 2 min to both verdicts on eight flow threads. Its own checks,
  which the recipe runs one after another, were run side by side on the same
  build by the same make targets instead, to fit the session.
- The scan flush of the top's final netlist takes about 52 minutes, 51 of
  them in Icarus (c01).
- Two mutants of the top survive the bench in c01: a reset value bit of
  `u_search_path.slice_context` (`rtl/umq_search_path.sv` line 92) and
  `u_slice1.u_arbiter.clearing` stuck at 0 (`rtl/umq_slice_bitmap_arbiter.sv`
  line 26); two control mutants survive in `fifo_source` of the update
  engine and `lookup_enable` of the search path. They need better bench
  cases.
- The two ECO revisions are not built.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `/opt/orfs/flow`, Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, rumur (installed by `make model`), and
Python 3.11 or later with numpy and scipy for the top's drop check (`make
ir-top` installs them with pip where they are missing).

## Use

| Command | What it does |
|---|---|
| `make sim` | builds the bench with Verilator and runs its twelve runs |
| `make model` | runs the Murphi models (outside CI, about 10 minutes) |
| `make reset-check` | four-state reset simulation in Icarus |
| `make slice-place`, `make slice-final`, `make slice-views` | slice flow to placement, GDS, and the hardened views |
| `make top-place`, `make top-final` | top flow to placement or GDS |
| `make flat-timing`, `make clock-levels` | timing and clock arrival across both routed levels |
| `make ir-top` | static drop at the top with each slice's current spread over its pins, after both sign-off runs |
| `make ci` | the landing checks: lock, design, bench and mutants at both levels, the slice through global placement with its floorplan checks, and the early sign-off of both levels |
| `make signoff` | rebuilds both levels to GDS and runs the full sign-off |

The test command is `.ci/run`, which installs what it uses and runs `make ci`.
Its three parts run side by side, and it took 12.2 minutes on a clean
worktree of 34f5a02 (its content, with a sign-off run going beside it).
Build output goes to `build/`, which may be a link to a cache folder.
