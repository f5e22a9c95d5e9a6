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

**Not signed off.** The last run that finished the sign-off of both levels is
c01, `make signoff` from an empty build folder at a351850: `umq_slice`
SIGNOFF PASS and `umq_top` SIGNOFF OPEN (static drop, a fault of the sign-off
command's model of the slices). Since then the slice RTL has changed (a second
staged match is now tried, findings B-1 and B-2 of the Design review), and the
flows chain the scan flops leaf by leaf, balance the top differently, give the
top a denser M7 grid and repair the slice's routed setup by Vt swaps. Run c02
rebuilt both levels stage by stage on that design (`runs/c02_closure.rst`);
its slice is signed off (SIGNOFF PASS), its top misses setup, slew and a port
buffer in its own sign-off, and the project's flat timing misses.

## Targets and results

Each figure names its run (records in `runs/`) and the commit of the RTL and
flow it was made from. Timing is setup at SS (0.63 V, 100 C) with 5% derates
and 35 ps uncertainty, and hold at FF, from the `signoff` command unless the
run says otherwise. The table below is from c01, `make signoff` from an empty
build folder at commit a351850, the design before the second pending match
and the flow changes of c02; the figures of c02 follow it.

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

### Run c02

Figures of run c02 (`runs/c02_closure.rst`), RTL of 4c776a1 and flow of
74764c9, from the `signoff` command unless a project script is named.

| Figure | umq_slice | umq_top |
|---|---|---|
| Hold buffers at the clock tree stage | 2,002 (4,224 in c01) | 716 (2,637 in c01) |
| Placed cells, cell area | 31,903, 4,482.6 um2 (34,539 and 4,635.9 in c01) | |
| Power at the workload, static drop | 49.6 mW, 0.414% | |
| Mutants (own bench) | 25 of 30 (83.3%) and 19 of 20 in control; survivors among them `any_pick` and `other_pick` of the insert queue's pool write, `fifo_tag` of an update engine, the search queue's `full`, and in control `same_slot[1]` of the candidate combine | |
| Setup at SS, worst | +8.7 ps (hold +3.9 ps at FF), both modes at every corner (met) | -30.1 ps, `resp_ready` to `resp_header[48]_reg`, 42 endpoints (missed) |
| Slew | met (electrical passes) | 322.1 ps at `place4100/Y` against 320 ps (missed) |
| Port buffers | met | `scan_in[5]` meets its first scan flop with no buffer (missed) |
| Sign-off verdict | SIGNOFF PASS, 27 checks, in the run with `--record` that renewed the slice's rows of `runs/signoff.csv` (the run before it failed only record, the cell area having moved 3.3% with the restitch) | SIGNOFF FAIL: 23 pass (ir, LVS, gatesim, bench, coverage, equivalence, mutants with c01's two survivors, power and more); slack, electrical and clocks fail as in this table, and drc (M2 and M3 corner spacing, V1 enclosure inside the slice's area), levels and record fail because the top read the slice's GDS from before its last repair commit (record) |
| Flat timing (`make flat-timing`) | | setup -22.3 ps at SS in func on `resp_ready` to `resp_header[48]_reg`, hold -6.4 ps at SS in func and -2.2 ps in shift on `scan_in[5]` (missed) |
| Clock report (`make clock-levels`) | | worst offset 28.3 ps at SS and 39.4 ps at FF, limit 55.6 ps (met) |
| Vt mix (`make vt-mix-slice`, `vt-mix-top`) | 6.7% SLVT | 10.7% SLVT |
| Scan flush (`make scan-flush-slice`, `scan-flush-top`) | 4 chains, 0 errors | 7 chains, 0 errors |
| Static drop at the top | | VDD 0.79%, VSS 1.25% against 2% (met) |
| Floorplan checks, reset check | `make slice-check` clean, `make reset-check` no unknown sample | `make top-check-6_final` passes |

## Closed and open

Closed:
- Specification, review table (Design review rows DR, R, B and E) and the
  Murphi models (`make model`: five runs pass, among them
  `umq_pipeline_window3`, the window in which PM-1 was found, and `make
  model-fault` shows two faults caught).
- RTL of both levels at full size, frozen at commit e339291. Two later
  changes: the slice's assertion guard in 7b18fde (a gate simulation
  failure) and the second pending match in 4c776a1 (findings B-1 and B-2,
  the slice bench cases `pending_pair` and `staged_latency`, which fail on
  the frozen RTL). Both outlines are held at the figures of the freeze
  (Design plan, section RTL freeze), which the locked limits now name.
- The self-checking testbench (twelve runs, `make sim`) and a slice bench of
  the slice's own ports (`tb/umq_slice_tb.sv`, with `pending_pair`,
  `staged_latency` and `pm1`). CI runs lock, design, bench, mutants and
  coverage at both levels.
- The project's own checks: four-state reset simulation (`make
  reset-check`), scan flush through every chain (`make scan-flush-slice`,
  `scan-flush-top`), Vt mix (`make vt-mix-slice`, `vt-mix-top`), floorplan
  and placement checks (`make slice-check`, `top-check-6_final`), the clock
  report across the levels (`make clock-levels`), flat timing (`make
  flat-timing`) and the top's static drop with each slice's pin currents
  (`make ir-top`). Each is seen to fail on a broken copy (`make
  reset-check-fault`, `scan-flush-fault`, `vt-mix-fault`,
  `slice-check-fault`, `levels-fault`, `ir-top-fault`).
- The ECO revisions are specified (Interface document, section ECO
  revisions), and `eco/eco_a.patch` and `eco/eco_b.patch` carry their RTL
  and bench changes. `make eco-a`, `eco-b` and `eco-ab` apply them to copies
  under `build/eco/`. On ECO A and A+B all twelve top runs pass and the slice
  bench passes; ECO B alone passes the slice bench. ECO A's workload gives
  4.00 cycles per insert and per match and 13 cycles of latency.

Open:
- Run c02's top misses its own sign-off (table above). The setup miss is on
  the `resp_ready` fan-out after detailed routing, where global route read
  +6.8 ps; the denser M7 grid leaves fewer M7 tracks to the spine. The
  `scan_in[5]` input lost its buffer when the chains were stitched again
  after the clock tree, and the hold repair no longer puts one there at the
  top's 10 ps margin. Both need a new top run.
- Flat timing misses (table above). Its input paths count their budget from
  a slice register's late arrival and capture at a top register's early
  arrival, and the two register trees share only the trunk, so the 5%
  derates on the two trees act against each other. Balancing the top alone
  moved the miss between setup and hold (`runs/c02_closure.rst`).
- The top's static drop passes the sign-off in c02 with the denser M7 grid
  (VDD 0.79%, VSS 1.25% against 2%), so the two `tool:` rows of c01 are
  gone from `signoff/pending`. With each slice's own pin currents the
  project's solver gave 2.10% and 2.06% on the c01 top, and 1.65% and 1.61%
  with the c02 grid on the c01 top; `make ir-top` was not run on c02.
- Mutants of the top that survived c01: three can't change anything at the
  ports (a reset bit of `u_search_path.slice_context`, which is overwritten
  before any search reads it; `lookup_enable` stuck at 1 for `slice_tag`;
  `u_slice1.u_arbiter.clearing` stuck at 0 in the write-back grant, since no
  write-back is requested during the clear), by reading and by a bench run
  on a copy with all three; `fifo_source` of the update engine needs a second
  wildcard removal pushed while the first still waits, which no bench case
  reaches yet. The slice survivors of c02 (table above) were not worked on;
  `same_slot[1]` of the new candidate combine survives in control, so the
  bench lacks a case where the bitmaps show one candidate in the odd half and
  a different staged header is pending.
- The assertion guard of seven slice modules is not merged: the sign-off's
  design check fails the `ifndef SYNTHESIS around one shared guard module.
- The ECO scripts on the routed databases, the ECO sign-off configurations,
  `make handoff`, the integration notes and release 1.0 are not built. An
  insert burst to one slice under ECO A holds `srch_ready` low for 361 of 573
  cycles (Design review, E-2).
- `make signoff` now runs the slice's sign-off beside the top's flow and the
  own checks beside the top's sign-off; it has not yet run from an empty
  build folder.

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
| `make model` | runs the five Murphi model runs (outside CI, about 11 minutes) |
| `make reset-check` | four-state reset simulation in Icarus |
| `make slice-place`, `make slice-final`, `make slice-views` | slice flow to placement, GDS, and the hardened views |
| `make top-place`, `make top-final` | top flow to placement or GDS |
| `make flat-timing`, `make clock-levels` | timing and clock arrival across both routed levels |
| `make ir-top` | static drop at the top with each slice's current at each of its pin vias, from the slice's sign-off, after both sign-off runs |
| `make ci` | the landing checks: lock, design, bench, mutants and coverage at both levels, the slice through global placement with its floorplan checks, and the early sign-off of both levels |
| `make eco-a`, `eco-b`, `eco-ab`; `make eco-sim-a` and `eco-slice-sim-a` (likewise `b`, `ab`) | apply the ECO patches to copies under `build/eco/`, and run the top and slice benches on them |
| `make signoff` | rebuilds both levels to GDS and runs the full sign-off and the own checks, independent parts side by side |

The test command is `.ci/run`, which installs what it uses and runs `make ci`.
Its three parts run side by side. It took 12.2 minutes on a clean worktree
of 34f5a02, before coverage joined it; the slice's coverage check alone takes
about 2 minutes, and CI with coverage has not been timed.
Build output goes to `build/`, which may be a link to a cache folder.
