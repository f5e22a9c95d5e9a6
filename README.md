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

**Release 1.0** (tag `v1.0`, commit 26d17f6) is commit e01e504 with the
records of its release run added: the README, the integration notes and
`runs/`. Later commits change the ECO proofs' rule (not part of `make
signoff`) and the records. Run r02
(`runs/r02_release_1_0.rst`) was `make signoff` on a fresh clone of e01e504
with an empty build folder: it rebuilt both revisions at both levels, ran
the `signoff` command on all four configurations and every own check, and
ended with exit status 0 after 3 h 45 min.

**Base revision: `umq_slice` SIGNOFF PASS; `umq_top` SIGNOFF OPEN** with only
its two `tool:` rows on static drop open (a fault of the sign-off command's
model of the slices; the project's own drop check passes), from run r02,
in which every own check passed, flat timing included. Its figures equal
run c07's (`runs/c07_closure.rst`), which first closed them.

**ECO revision (ECO A, then ECO B): `umq_slice` SIGNOFF PASS; `umq_top`
SIGNOFF OPEN** with only the same two `tool:` drop rows open, from run r02:
ECO A and then ECO B on the base's routed slice, and ECO B on the base's
routed top, route with no router violation within the cell budgets (slice
185 added and 5 moved of 600, top 43 of 100), the ECO slice's routed repair
closes hold by swapping 11 cells to their RVT twins (+1.3 ps at FF, setup
+9.8 ps), and every own check of the revision passes. Its figures equal run
e05's (`runs/e05_hold_vt.rst`).

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made
from. Timing is setup at SS (0.63 V, 100 C) with 5% derates and 35 ps
uncertainty, and hold at FF, from the `signoff` command unless a project
script is named. The tables are from run r02 (release 1.0: `make signoff` on
commit e01e504 from an empty build folder). Every base figure equals run
c07's (commit b00f67c), and the ECO figures that run e05 recorded equal its.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Slice insert rate | one per 4 cycles | 4.00 cycles | bench `workload`, r02 |
| Slice first-candidate match rate | one per 4 cycles | 4.00 cycles | bench `workload`, r02 |
| First-candidate match latency | at most 13 cycles | 9 cycles | bench `workload`, r02 |
| Cells per slice | about 26,000 | 28,062 at synthesis, 35,385 placed | r02 |
| Cells at the top | about 12,000 | 13,026 placed, 9,629 at synthesis | r02 |
| Cells in all levels | about 116,000 | 121,877 at synthesis (4 x 28,062 + 9,629), 154,566 placed | r02 |
| Macros | 26 | 26 (6 per slice, 2 at the top) | r02 |
| Slice setup and hold at 1.111 ns | met | setup +10.3 ps at SS, hold +1.3 ps at FF | r02 |
| Slice slew | at most 320 ps | 296.7 ps | r02 |
| Top setup and hold, own paths | met | setup +8.0 ps at SS, hold +8.1 ps at FF | r02 |
| Top slew | at most 320 ps | 286.6 ps | r02 |
| Flat setup and hold across the levels | met | setup +8.9 ps at SS (+43.6 ps through a slice port); hold +29.4 ps at SS, +2.1 ps at FF | `make flat-timing`, r02 |
| Clock arrival at port registers across levels | within 55.6 ps of the mean | 44.5 ps at SS, 49.6 ps at FF | `make clock-levels`, r02 |
| Slice die | 17,900 to 18,050 um2 | 158.598 x 113.67 um, 18,028 um2 | r02 |
| Top die | 102,900 to 103,400 um2 | 370.98 x 278.10 um, 103,170 um2 | r02 |
| SLVT share of cells | at most 25% | slice 5.5%, top 11.7% | `make vt-mix-*`, r02 |
| Static IR drop, slice | at most 1% | VDD 0.52%, VSS 0.62% | r02 |
| Static IR drop, top | at most 2% | sign-off: VDD 3.07%, VSS 3.33% (open, tool); own solver with each slice's pin currents: VDD 1.65%, VSS 1.61% (met) | r02, `make ir-top` |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.30% and 99.26% | r02 |
| Mutants | 85% of all, 70% of control | slice 26 of 30 (86.7%; 83.3% by its own bench alone, from an earlier mutant run, not r02) and 20 of 20, top 28 of 30 and 19 of 20 | r02 |
| Power at the workload | reported | slice 49.9 mW, whole block 217.0 mW | r02 |
| Scan chains | every flop on a chain, flush passes | 4 slice chains, 7 top chains, 0 errors | `make scan-flush-*`, r02 |
| Sign-off verdict | SIGNOFF PASS | slice SIGNOFF PASS; top SIGNOFF OPEN (ir, two `tool:` rows only) | r02 |

The ECO revision (ECO A, then B), from run r02:

| Target | Goal | Measured | Run |
|---|---|---|---|
| Slice insert rate | one per 4 cycles | 4.00 cycles | bench `workload`, r02 |
| Slice first-candidate match rate | one per 4 cycles | 4.00 cycles | bench `workload`, r02 |
| First-candidate match latency | at most 13 cycles | 13 cycles | bench `workload`, r02 |
| Insert burst to one slice (ECO A) | reported; longest search wait within the plan's 384 cycles | link stalled 501 cycles; longest search wait 376 cycles beyond the idle latency | bench `workload`, r02 |
| ECO cells, slice | at most 300 added or moved per ECO | ECO A 79 added, 4 moved; ECO B after A 106 added, 1 moved (sign-off: 185 added, 5 moved, 97 resized, 79 removed) | r02 |
| ECO cells, top | at most 100 | 43 added, 0 moved (1 resized, 20 removed) | r02 |
| Slice setup and hold | met | setup +9.8 ps at SS, hold +1.3 ps at FF | r02 |
| Top setup and hold, own paths | met | setup +15.7 ps at SS, hold +8.4 ps at FF | r02 |
| Flat setup and hold across the levels | met | setup +9.8 ps at SS, hold +1.3 ps at FF | `make eco-own-checks`, r02 |
| Clock arrival at port registers across levels | within 55.6 ps of the mean | 40.7 ps at SS, 46.2 ps at FF | `make eco-own-checks`, r02 |
| SLVT share of cells | at most 25% | slice 6.1%, top 11.9% | `make eco-own-checks`, r02 |
| Static IR drop, slice | at most 1% | VDD 0.52%, VSS 0.62% | r02 |
| Static IR drop, top | at most 2% | sign-off: VDD 3.07%, VSS 3.33% (open, tool); own solver: VDD 1.65%, VSS 1.60% (met) | r02, `make eco-own-checks` |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.32% and 99.02% | r02 |
| Mutants | 85% of all, 70% of control | slice 26 of 30 (86.7%; 76.7% by its own bench alone, from an earlier mutant run, not r02) and 19 of 20, top 28 of 30 and 17 of 20 | r02 |
| Power at the workload | reported | slice 49.8 mW, whole block 216.6 mW | r02 |
| Scan chains | every flop on a chain, flush passes | 4 slice chains, 7 top chains, 0 errors | `make eco-own-checks`, r02 |
| Sign-off verdict | SIGNOFF PASS | slice SIGNOFF PASS; top SIGNOFF OPEN (ir, two `tool:` rows only) | r02 |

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
  `same_slot[1]` and `fifo_source` that survived before. The slice cases
  `queued_order` and `queued_landing` kill the insert queue's pending pick
  (`oldest[2]`) and staged copy select (`hit[4]`) mutants that the ECO
  revision's benches let through. The survivors `any_pick`, `other_pick`,
  the even engine's `fifo_tag` and the search queue's `full` change no port:
  they hold back a pool write only while its entry could not leave the
  queue anyway, write an empty FIFO entry, or need a count that the credits
  never allow. CI runs lock, design, bench, mutants and coverage at both
  levels.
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
  and `build/handoff/eco/LEVEL/` and stops on a missing view or an
  equivalence check that did not pass. The integration notes are in
  `doc/integration.rst`.
- The ECO revisions are specified (Interface document, section ECO
  revisions), and `eco/eco_a.patch` and `eco/eco_b.patch` carry their RTL
  and bench changes (`make eco-a`, `eco-b`, `eco-ab`, with `eco-sim-*` and
  `eco-slice-sim-*` benches).

Closed by run c07 (`runs/c06_closure.rst`, `runs/c07_closure.rst`):
- The slice's setup on the pool write path and its input hold: the repairs
  ask 20 ps of extra hold at the SRAM clock pins (was 30) and 10 ps at the
  inputs, and the routed repair keeps a 10 ps setup margin (0a8cc22).
- Flat timing: run c06 missed setup by 22.0 ps from the top's `scan_in[1]`
  over a 288 um net to u_slice0; the top's placement now breaks wires longer
  than 250 um (b00f67c), and c07's flat session passes.

Closed by run e03 (`runs/e03_eco_closure.rst`):
- ECO A's new logic meets setup: its search rank now reads the update engines'
  state instead of their request, the netlist comparison no longer takes nets
  behind wide compares for simple ones, and the removal selects take the
  patched design's own logic (`--rebuild`); ECO A alone routed reads +11.8 ps
  of setup and -12.8 ps of hold at the sign-off's timing (probe).
- The ECO stages route: every signal and clock net is routed again, with no
  router violation at either level, within the budgets; `make
  eco-check-slice-a` and `eco-check-slice-b` prove each ECO's netlist against
  its patched synthesis and fail on the unchanged base, as they should (the
  ECO B proof passed the base too before `-ignore_gold_x` was dropped).
- The project's own checks on run e03's second ECO revision pass: reset
  check, floorplan checks of both levels, scan flush, Vt mix (6.2% and 11.9%),
  clock report, flat timing (+10.5 ps setup, +0.9 ps hold at FF) and the own
  drop check (VDD 1.65%, VSS 1.60%). `make handoff-eco` wrote every view of
  both levels into `build/handoff/eco/` with the equivalence results (passed)
  and the runs' verdict (FAIL).

Closed by run e05 (`runs/e05_hold_vt.rst`):
- The ECO slice's hold: the routed repair of the ECO stages swaps logic cells
  on paths below 2 ps at the fast corner to their RVT twins, which keep the
  cells' footprint and every wire, where 10 ps of setup stay
  (`flow/lib/hold_vt.tcl`); 1 swap after ECO A and 10 after ECO B, hold
  +1.3 ps at FF. The ECO slice is SIGNOFF PASS (30 checks) and the ECO top
  is open only on the `tool:` drop rows, its levels check passing.
- The ECO slice's mutants with the bench cases `queued_order` and
  `queued_landing`: 26 of 30 (86.7%) and 19 of 20 in control.
- The project's own checks on run e05's ECO revision all pass: reset check,
  floorplan checks, scan flush (0 errors on every chain), Vt mix (6.1% and
  11.9%), clock report, flat timing (+9.8 ps setup, +1.3 ps hold at FF) and
  the own drop check (VDD 1.65%, VSS 1.60%).

Closed by run r02 (`runs/r02_release_1_0.rst`), release 1.0:
- One `make signoff` from an empty build folder, in a fresh clone of commit
  e01e504, rebuilt both revisions at both levels, ran the `signoff` command
  on all four configurations and every own check of both revisions, and
  ended with exit status 0 in 3 h 45 min (21:04:56 to 00:49:46 UTC) at the
  pinned thread counts. Its verdicts: base slice and ECO slice SIGNOFF PASS,
  base top and ECO top SIGNOFF OPEN on the two `tool:` drop rows each; every
  own check passes in both revisions. `runs/signoff.csv` holds its figures
  (written with `--record`).
- `make handoff` after it wrote every view of both revisions and levels;
  each level's equivalence result passed.
- The sign-off command's drop analysis was tried again at version 1.6d in
  r02: it gives the same figures at both tops, so its `tool:` rows stand.
- The ECO proofs read the ECO stage's final netlist, written after the
  routed repair, so the RVT hold swaps are proved too (after release 1.0):
  on r02's databases `make eco-check-slice-a`, `eco-check-slice-ab` and
  `eco-check-top-b` pass, and each fails on the unchanged netlist, as it
  should.

Open:
- The slice's hold is thin: +1.3 ps at FF on the pool SRAM write data. A
  global route probe (`runs/c06_closure.rst`, run s14) showed the clock tree
  stage's repairs working from a placement estimate that puts the pool SRAM
  clock pins 34 ps early at FF; repairing on global route parasitics was
  tried at global route only and not adopted.
- The slice's mutant score by its own bench alone is 83.3% on the base and
  76.7% on the ECO revision, against the 85% that binds at the command's
  release bars (`--release`, which counts no extra bench); with every bench
  both are 86.7%. The release bars were not run: with the open items above
  and below they cannot pass.
- The top's static drop: the command gives VDD 3.07% and VSS 3.33% (r02) at
  the centre columns of the slices' M6 pins, where it joins each slice's
  whole current; the project's solver with each slice's pin currents gives
  1.65% and 1.61% against the 2% share (`signoff/pending`, `tool:` rows).
- The ECO stage routes every signal and clock net again (with the base's
  wires kept the router stalled, runs e01 and e02), which does not meet the
  ECO requirement to route again only the nets whose pins changed: that
  requirement stays open. Its cost showed in run e04: a clock leaf of the
  slice came out 24.7 um longer and hold missed by 1.6 ps at FF, which run
  e05's RVT swaps now repair after routing.
- ECO B alone on the base (not shipped; `make signoff` does not build it)
  was built after release 1.0 on r02's base: 133 cells added or moved of
  300, 0 router violations, its proof `make eco-check-slice-b` passes, and
  the sign-off's slack check alone passes (setup +11.3 ps, hold +1.2 ps);
  no other check of the command ran on it. The ECO proofs are not part of
  `make signoff`. The ECO stage still writes its netlist from before the
  routed repair (`6_final_logic.v`), which nothing reads now.
- Mutant survivors at the slice (`any_pick`, `other_pick`, `fifo_tag`, the
  search queue's `full`) change nothing that a legal stimulus shows at the
  ports (`runs/c03_closure.rst`), and the top's three survivors of c01
  likewise; no test kills them.
- The assertion guard of seven slice modules is not merged: the sign-off's
  design check fails the `ifndef SYNTHESIS around one shared guard module.
- An insert burst to one slice under ECO A holds `srch_ready` low for 361 of
  573 cycles (Design review, E-2).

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
| `make signoff` | rebuilds both levels of both revisions (base, and ECO A then B on the base's routed databases) to GDS and runs the full sign-off and the own checks of each, independent parts side by side; stage times in `build/signoff-logs/times.txt` |
| `make signoff-slice-only`, `signoff-top-only`, `signoff-eco` | the base sign-off of one level, or the ECO revision's stages and sign-off of both levels |
| `make handoff` | writes each level's GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode and equivalence results into `build/handoff/base/` and, for the ECO revision, `build/handoff/eco/` |
| `make eco-own-checks` | the project's own checks (reset check, floorplan checks, scan flush, Vt mix, flat timing, clock report, drop) on the ECO revision's RTL, databases and sign-off outputs |
| `make eco-slice-a`, `eco-slice-b`, `eco-slice-ab`, `eco-top-b`; `make eco-check-slice-a` and the others | apply an ECO to the routed base database of a level, and prove the result against the patched synthesis |

The test command is `.ci/run`, which installs what it uses and runs `make ci`.
Its three parts run side by side. With coverage in its function parts it
passed in 576 s on f3055d1 with HOME unset and an empty build folder, beside
one eight-thread flow run.
Build output goes to `build/`, which may be a link to a cache folder.
