# Hichiriki-UMQ

Hichiriki-UMQ is the unexpected-message header pool and wildcard match index of
an HPC NIC. MPI headers that arrive before their receive is posted wait here,
and later receives search for the oldest matching header, with ANY_SOURCE and
ANY_TAG. It is built in ASAP7 at 900 MHz as one top level, `umq_top`, around
four hardened match slices, `umq_slice`. Each slice keeps 256 headers in a ring
with source and tag hash bitmaps (six SRAMs), and the top holds the context
table (two SRAMs), steering, the response merge and an AHB-Lite register slave
on its own clock.

![umq_top routed, with its four slices](runs/c04_top_final.png)

The specification is in `doc/`: `interface.rst` for ports, registers and
ordering, `plan.rst` for the design, floorplan, budgets and the RTL freeze,
`design_review.rst` for the review findings, `model.rst` for the Murphi models,
`integration.rst` for the chip integration notes.
Run records are in `runs/` (`runs/table.rst` lists them).

**Not signed off.** The last full rebuild is run c04 (`runs/c04_closure.rst`):
one `make signoff` from an empty build folder on commit 1dac420. `umq_slice`
misses setup at SS by 29.9 ps on its SRAM data inputs, because the flow's hold
margin at the SRAM clock pins removed the setup uncertainty from the flow's own
timing (corrected in 47d18a6, not yet signed off); `umq_top` passes every check
but `levels`, which reads the slice's failure, and its static drop stands open
as a fault of the sign-off command's model of the slices. The project's flat
timing misses setup through the slice's miss and by 5.7 ps on a path through a
slice port. A later slice rebuild on 47d18a6 (run c05, `runs/c05_slice.rst`)
misses setup by 3.9 ps and hold by 0.6 ps; its top was not built.

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made
from. Timing is setup at SS (0.63 V, 100 C) with 5% derates and 35 ps
uncertainty, and hold at FF, from the `signoff` command unless a project
script is named. The table is from run c04 (`make signoff` on commit 1dac420)
unless the run column says otherwise.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Slice insert rate | one per 4 cycles | 4.00 cycles | bench `workload`, c04 |
| Slice first-candidate match rate | one per 4 cycles | 4.00 cycles | bench `workload`, c04 |
| First-candidate match latency | at most 13 cycles | 9 cycles | bench `workload`, c04 |
| Cells per slice | about 26,000 | 28,062 at synthesis (c03), 36,340 placed (c04) | c03, c04 |
| Cells at the top | about 12,000 | 12,752 placed, 9,629 at synthesis | c04 |
| Cells in all levels | about 116,000 | 111,911 | c03 |
| Macros | 26 | 26 (6 per slice, 2 at the top) | c04 |
| Slice setup and hold at 1.111 ns | met | setup -29.9 ps at SS on 116 SRAM data inputs (missed); hold +6.1 ps at FF | c04 |
| Slice slew | at most 320 ps | 271.3 ps | c04 |
| Top setup and hold, own paths | met | +31.0 ps setup; hold +26.0 ps at SS, +5.8 ps at FF | c04 |
| Top slew | at most 320 ps | 279.5 ps | c04 |
| Flat setup and hold across the levels | met | setup -29.9 ps at SS (the slice's miss) and -5.7 ps through a slice port (missed); hold +26.0 ps at SS, +5.8 ps at FF | `make flat-timing`, c04 |
| Clock arrival at port registers across levels | within 55.6 ps of the mean | 37.3 ps at SS, 43.3 ps at FF | `make clock-levels`, c04 |
| Slice die | 17,900 to 18,050 um2 | 158.598 x 113.67 um, 18,028 um2 | c03 (held in c04) |
| Top die | 102,900 to 103,400 um2 | 370.98 x 278.10 um, 103,170 um2 | c04 |
| SLVT share of cells | at most 25% | slice 5.3%, top 10.6% | `make vt-mix-*`, c04 |
| Static IR drop, slice | at most 1% | 0.618% | c04 |
| Static IR drop, top | at most 2% | sign-off: VDD 3.07%, VSS 3.34% (open, tool); own solver with each slice's pin currents: VDD about 1.6%, VSS 1.61% (met) | c04, `make ir-top` |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.3% and 99.26% | c04 |
| Mutants | 26 of 30, 14 of 20 in control | slice 26 and 20, top 28 and 19 | c04 |
| Power at the workload | reported | slice 49.9 mW, whole block 217.0 mW | c04 |
| Scan chains | every flop on a chain, flush passes | 7 chains at the top, 0 errors | `make scan-flush-*`, c04 |
| Sign-off verdict | SIGNOFF PASS | slice SIGNOFF FAIL (slack); top SIGNOFF FAIL (levels; ir open as a fault of the command) | c04 |

Figures that pass through an SRAM rest on the kit's typical-only SRAM views
with a 10% derate, so they are estimates. Power comes from a simulation
without cell delays, so glitch power is left out.

## Closed and open

Closed:
- Specification, review table (Design review rows DR, R, B and E) and the
  Murphi models (`make model`: five runs pass, among them
  `umq_pipeline_window3`, and `make model-fault` shows two faults caught).
- RTL of both levels at full size, frozen at commit e339291, with three
  later changes: the slice's assertion guard (7b18fde, a gate simulation
  failure), the second pending match (4c776a1, findings B-1 and B-2, the
  slice bench cases `pending_pair` and `staged_latency`, which fail on the
  frozen RTL) and the assertion guards written out in each slice module
  again (c50282b). Both outlines are held at the figures of the freeze (Design plan,
  section RTL freeze), which the locked limits name.
- The self-checking testbench (twelve runs, `make sim`) and a slice bench of
  the slice's own ports (`tb/umq_slice_tb.sv`). The cases `odd_then_pending`
  (slice) and `removal_wait` (top, every slice) kill the mutants
  `same_slot[1]` and `fifo_source` that survived before. CI runs lock,
  design, bench, mutants and coverage at both levels.
- The project's own checks: four-state reset simulation (`make
  reset-check`), scan flush through every chain (`make scan-flush-slice`,
  `scan-flush-top`), Vt mix (`make vt-mix-slice`, `vt-mix-top`), floorplan
  and placement checks (`make slice-check`, `top-check-6_final`), the clock
  report across the levels (`make clock-levels`), flat timing (`make
  flat-timing`) and the top's static drop with each slice's pin currents
  (`make ir-top`). Each is seen to fail on a broken copy (`make
  reset-check-fault`, `scan-flush-fault`, `vt-mix-fault`,
  `slice-check-fault`, `levels-fault`, `ir-top-fault`).
- The top's own setup, slew at the spine, port buffers and clock slew, which
  c02 missed, were met in run 14 (`runs/t10_top_timing.rst`) on c02's
  placement, where flat timing passed as well.
- `make handoff` writes each level's views into `build/handoff/base/LEVEL/`
  and stops on a missing view or an equivalence check that did not pass. The
  integration notes are in `doc/integration.rst`.
- The ECO revisions are specified (Interface document, section ECO
  revisions), and `eco/eco_a.patch` and `eco/eco_b.patch` carry their RTL
  and bench changes (`make eco-a`, `eco-b`, `eco-ab`, with `eco-sim-*` and
  `eco-slice-sim-*` benches).

Open:
- Run c04's slice misses setup at SS by 29.9 ps (116 SRAM data inputs).
  The flow set its 40 ps hold margin at the SRAM clock pins as a hold-only
  uncertainty, which also removed the 35 ps setup uncertainty from those
  pins in the flow's own timing; 47d18a6 sets both. Run c05 (`make signoff`
  on 47d18a6, `runs/c05_slice.rst`) stopped at the slice's routed repair,
  whose resizer sized two buffers up; the repair now gives such a cell its
  SLVT twin instead. Finished by hand, c05's slice misses setup by 3.9 ps on
  the same pool write path and hold by 0.6 ps on the `cfg_ctrl[1]` input;
  the top was not built in c05. Neither level's record in
  `runs/signoff.csv` has been renewed since c02 and c01. The flow now asks
  20 ps of extra hold at the SRAM clock pins instead of 30 (fewer hold
  buffers on the nets that the pool write pick shares), 10 ps of extra input
  hold in the slice's repairs, and a 10 ps setup margin in the routed repair;
  these changes have not yet been through a full run. The slice's c05 rows
  were taken out of `signoff/pending`, so that the next full run with
  `--record` shows these misses as failures if they remain (c05's figures:
  setup -3.9 ps at SS, hold -0.6 ps at FF in both modes).
- Flat timing in c04 misses setup by 5.7 ps on a path through a slice port,
  besides the slice's own miss; the path was not read before c04's build
  folder was lost. Flat hold passes (c04), which c03 missed on `scan_in[5]`.
- The top's static drop: with each slice counted at its own run's power the
  command gives VDD 3.05% and VSS 3.32% (on the c02 top) at the centre
  columns of the slices' M6 pins, where it joins each slice's whole current;
  the project's solver with each slice's pin currents gives 1.66% and 1.61%
  against the 2% share. c02's passing figures (0.79% and 1.25%) counted no
  slice power, because c02's `levels` check had failed.
- The ECO stages (`make eco-slice-a`, `eco-slice-b`, `eco-slice-ab`,
  `eco-top-b`, with `make eco-check-*` proofs) compare the patched synthesis
  with the base netlist, apply the new logic to the routed database and
  route the changed nets and the nets that cross the new cells. On c03's
  slice, ECO B added 96 cells and removed 69 (of 300), and ECO A added 96
  and removed 6. The ECO sign-off configurations
  (`signoff/umq_slice_eco.toml`, `signoff/umq_top_eco.toml`, with
  `make signoff-eco`) exist, but no ECO stage has yet routed to zero
  violations and no ECO revision has been signed off.
- Mutant survivors at the slice (`any_pick`, `other_pick`, `fifo_tag`, the
  search queue's `full`) change nothing that a legal stimulus shows at the
  ports (`runs/c03_closure.rst`), and the top's three survivors of c01
  likewise; no test kills them.
- The assertion guard of seven slice modules is not merged: the sign-off's
  design check fails the `ifndef SYNTHESIS around one shared guard module.
- An insert burst to one slice under ECO A holds `srch_ready` low for 361 of
  573 cycles (Design review, E-2). Release 1.0 is not made.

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
| `make handoff` | writes each level's GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode and equivalence results into `build/handoff/base/` |
| `make eco-slice-a`, `eco-slice-b`, `eco-slice-ab`, `eco-top-b`; `make eco-check-slice-a` and the others | apply an ECO to the routed base database of a level, and prove the result against the patched synthesis |

The test command is `.ci/run`, which installs what it uses and runs `make ci`.
Its three parts run side by side. With coverage in its function parts it
passed in 734 s on e680e55, in the landing checks of that commit.
Build output goes to `build/`, which may be a link to a cache folder.
