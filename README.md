# Hichiriki-UMQ

Hichiriki-UMQ is the unexpected-message header pool and wildcard match index of
an HPC NIC. MPI headers that arrive before their receive is posted wait here,
and later receives search for the oldest matching header, with ANY_SOURCE and
ANY_TAG. It is built in ASAP7 at 900 MHz as one top level, `umq_top`, around
four hardened match slices, `umq_slice` (six SRAMs each), with the context
table (two SRAMs), steering, the response merge and an AHB-Lite register slave
at the top. The second stepping adds ECO A (insert priority) and ECO B
(ANY_TAG exclusion) to the routed base.

<img src="runs/r02_top_final.png" width="320" alt="umq_top routed in run r02">

The specification is in `doc/` (interface, design plan, review, models,
integration notes). Run records are in `runs/`, with the table of runs in
`runs/table.rst` and what each run closed in `runs/history.rst`.

## Status

**Release 1.0** is tag `v1.0`, commit 26d17f6, signed off by run r02 (`make
signoff` from an empty build folder in a fresh clone). Base and ECO slices are
SIGNOFF PASS; both tops are SIGNOFF OPEN on the two `tool:` drop rows only, and
every own check passes. Release 1.0's ECO stage routes every net again.

The ECO stage on main keeps the base's wires and the clock tree's wires, and
routes again only the nets whose pins changed (run e07). It is not released:
ECO B after A is not yet built with it, and neither ECO revision is signed
off with it.

## Targets and results

From run r02 (release 1.0, built from commit e01e504) unless another run is
named; run e07's figures come from commit 004b7e9 and m01's from 872cd0f. Setup at SS with 5%
derates and 35 ps uncertainty, hold at FF, from the `signoff` command unless a
make target is named.

| Target | Goal | Base | ECO revision (A, then B) |
|---|---|---|---|
| Insert and match rate per slice | one per 4 cycles | 4.00 and 4.00 | 4.00 and 4.00 |
| First-candidate latency | at most 13 cycles | 9 | 13 |
| Slice setup / hold | met | +10.3 / +1.3 ps | +9.8 / +1.3 ps |
| Top setup / hold, own paths | met | +8.0 / +8.1 ps | +15.7 / +8.4 ps |
| Flat setup / hold (`make flat-timing`) | met | +8.9 / +2.1 ps | +9.8 / +1.3 ps |
| Clock arrival at port registers | within 55.6 ps | 44.5 / 49.6 ps | 40.7 / 46.2 ps |
| Cells, all levels | about 116,000 | 121,877 at synthesis | - |
| ECO cells (slice per ECO / top) | 300 / 100 | - | 79+4, 106+1 / 43 |
| Nets routed again (slice / top) | 786 / 210 | - | 25,853 / 10,820 (r02); top 150 (e07) |
| SLVT share | at most 25% | 5.5%, 11.7% | 6.1%, 11.9% |
| Static drop, slice / top | 1% / 2% | 0.62% / 3.33% tool, 1.65% own | 0.62% / 3.33% tool, 1.65% own |
| Coverage, lines and branches | 90% | slice 100%, top 99.3% | slice 100%, top 99.0% |
| Mutants, own bench alone (m01) | 85% | slice 83.3% | slice 83.3%, top 96.7% |
| Power at the workload | reported | 217.0 mW | 216.6 mW |
| Scan flush | every chain | 4 + 7 chains pass | 4 + 7 chains pass |

Figures through an SRAM rest on typical-only SRAM views with a 10% derate and
are estimates.

## Closed

- Both revisions of release 1.0 (run r02), with every own check, the
  hand-off views and the ECO proofs.
- The ECO stage's causes of the router stall, read in run e06: the clock
  tree's double-spacing rule, kept nets over new pins, and two scan enable
  pins that stop the router.
- With wires kept (run e07): the stage with no change routes nothing and
  changes no net; ECO A and ECO B at the top route with 0 violations and keep
  every clock wire (`make clock-wires-slice-a` and `clock-wires-top-b` pass),
  and the top's frozen check counts 150 nets routed again against 210.

## Open

- The new ECO stage is not yet run for ECO B after A, so the shipped ECO
  revision, its sign-off and its goals on nets routed again are open; ECO B
  alone is not rebuilt with it either.
- Release 1.1 (a clean `make signoff` of the new stage) is not made. The
  clock wire check's fault case (`make clock-wires-fault`, one leaf routed
  again in a copy) has not yet been seen to fail.
- Slice mutants by the own bench alone: 83.3% on both revisions against 85%;
  the survivors are listed with their reasons in run m01.
- The top's static drop: the command's model joins each slice's current at
  one column (`signoff/pending`, `tool:` rows); the own solver gives 1.65%.
- The slice's hold is thin (+1.3 ps at FF); the assertion guard of seven
  slice modules is not merged; an insert burst to one slice under ECO A stalls
  the link for 501 cycles (Design review, E-2).

## Tools and use

The project needs the machine's `signoff` command (only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`/opt/orfs/flow`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, rumur (`make model` installs it) and Python 3.11
with numpy and scipy (`make ir-top` installs them).

| Command | What it does |
|---|---|
| `make sim`, `make model` | the top bench's twelve runs; the Murphi models |
| `make slice-final`, `make top-final` | each level's flow to GDS |
| `make eco-slice-a`, `eco-slice-ab`, `eco-top-b` | the ECO stages on the routed bases |
| `make eco-check-*`, `make clock-wires-*` | ECO proofs; clock wires against the base |
| `make signoff` | both revisions of both levels to GDS, the sign-off and every own check |
| `make handoff` | each level's views of both revisions into `build/handoff/` |
| `make ci` | the landing checks |

The test command is `.ci/run`, which installs what it uses and runs `make
ci` (576 s on f3055d1 with HOME unset and an empty build folder). Build output
goes to `build/`, which may be a link to a cache folder.
