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

**Not signed off.** `umq_slice` has a SIGNOFF PASS. `umq_top` has SIGNOFF
OPEN: every check passes but static IR drop, which stays open as a fault of
the sign-off command's model of the slices (below and in `signoff/pending`),
and the project's flat timing misses setup by 8.2 ps on input budget paths.

## Targets and results

Each figure names its run (records in `runs/`) and the commit of the RTL and
flow it was made from. Timing is setup at SS (0.63 V, 100 C) with 5% derates
and 35 ps uncertainty, and hold at FF, from the `signoff` command unless the
run says otherwise. The slice figures come from s12 (flow of d914ad3, signed
off at 1ecec28), the top figures from t09 (run 13, flow of 95ea062, sign-off
configuration of ddf04ba).

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Slice insert rate | one per 4 cycles | 4.00 cycles | bench `workload`, 25ecb85 |
| Slice first-candidate match rate | one per 4 cycles | 4.00 cycles | bench `workload`, 25ecb85 |
| First-candidate match latency | at most 13 cycles | 9 cycles | bench `workload`, 25ecb85 |
| Cells per slice | about 26,000 | 27,795 at synthesis, 34,539 routed | s12 |
| Cells at the top | about 12,000 | 13,756 routed | t09 |
| Cells in all levels | about 116,000 | 110,847 logic cells (four slices and the top) | t09 |
| Macros | 26 | 26 (6 per slice, 2 at the top) | t09 |
| Slice setup and hold at 1.111 ns | met | +0.688 ps and +1.888 ps | s12 |
| Top setup and hold, own paths | met | +15.6 ps and +7.4 ps, met in both modes at every corner | t09 |
| Flat setup and hold across the levels | met | -8.2 ps setup at SS in func on input budget paths (missed), +18.6 ps through slice ports, +1.9 ps hold at FF | own script, t09 |
| Clock arrival at port registers across levels | within 55.6 ps of the mean | 28.2 ps at most from the mean at SS (56.2 ps from earliest to latest) | own script, t09 |
| Slice starting utilization | 46% | 46.0% | s12 |
| Slice aspect ratio | about 1.4:1 | die 158.60 x 113.67 um (1.395) | s12 |
| Top aspect ratio | about 4:3 | die 370.98 x 278.10 um (1.334) | t09 |
| Channels between slices | at most 12 um | 11.90 um | t09 |
| SLVT share of cells | at most 25% | slice 6.4%, top 9.3% | s12, t09 |
| Static IR drop, slice | at most 1% | 0.455% | s12 |
| Static IR drop, top | at most 2% | sign-off: VDD 3.50%, VSS 3.85% at u_slice1 (open, tool); own solver with the slice current spread over its pins: VDD 1.47%, VSS 1.72% | t09, `make ir-top` |
| Slew at the top | at most 0.32 ns | met at every corner (flow's report: worst at 97.6% of the limit) | t09 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 99.3% | s12, t09 |
| Mutants | 26 of 30, 14 of 20 in control | slice 26 and 19 (25 of 30 by the top-level bench alone), top 29 and 18 | s12, t09 |
| Power at the workload | reported | slice 49.8 mW (37.5 mW in its SRAMs), whole block 216.6 mW | s12, t09 |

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
  and its slew fixed in run 13 (`runs/t08_top_slew_ir.rst`). Its sign-off
  passes 29 checks, among them slack in both modes at every corner,
  electrical (slew, capacitance), clocks, crossings, structure,
  equivalence, LVS, DRC, macros, gate simulation, bench, coverage, mutants,
  levels and power.
- The project's own checks on both routed levels: four-state reset
  simulation (`make reset-check`), scan flush through every chain of both
  levels (`make scan-flush-slice`, `scan-flush-top`), Vt mix (`make vt-mix-slice`,
  `vt-mix-top`), floorplan and placement checks (`make slice-check`,
  `top-check-6_final`), the clock report across the levels (`make
  clock-levels`) and the top's static drop with the slice current spread
  over its pins (`make ir-top`) pass on run 13, and flat timing (`make
  flat-timing`) misses as listed below. The scan flush of the top was last
  run on run 12. Each check is seen to fail on a broken copy (`make
  reset-check-fault`, `scan-flush-fault`, `vt-mix-fault`, `slice-check-fault`,
  `levels-fault`, `ir-top-fault`).

Open (each in `signoff/pending` with its figure):
- Top static IR drop, a fault of the sign-off command (tool row): its
  analysis gives 3.50% (VDD) and 3.85% (VSS) at u_slice1, against 2%,
  because it joins each slice's whole 71.1 mA at one column of nodes at the
  centre of the slice's M6 pins. The project's own solver on the same grid,
  sources and power reproduces those figures with that joint, and gives
  1.47% and 1.72% with each slice's current spread evenly over its pin
  nodes (`make ir-top`, `runs/t08_top_slew_ir.rst`). The even spread is an
  assumption, since the top sees no power map of the slice.
- Flat timing of run 13 misses setup by 8.2 ps (TNS -74.0 ps) at SS in func,
  on the input budget paths from `srch_valid`. The flat session counts port
  budgets from the mean clock arrival at the registers of both levels, about
  52 ps later than the top's own registers from which the sign-off counts
  them (+15.6 ps there).
- `make signoff` from an empty build folder has not yet been run to the end
  on the current flow. The databases signed off were built by the same make
  targets stage by stage, and run 13 of the top was started by hand from
  run 12's clock tree database, since the change only acts from global
  route on.
- The scan flush of the top's final netlist takes about 43 minutes in
  Icarus.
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
