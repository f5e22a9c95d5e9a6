# Hichiriki-UMQ

Hichiriki-UMQ is the unexpected-message header pool and wildcard match index of
an HPC NIC. MPI headers that arrive before their receive is posted wait here,
and later receives search for the oldest matching header, with ANY_SOURCE and
ANY_TAG. It is built in ASAP7 at 900 MHz as one top level, `umq_top`, around
four hardened match slices, `umq_slice` (six SRAMs each), with the context
table (two SRAMs), steering, the response merge and an AHB-Lite register slave
at the top. The second stepping adds ECO A (insert priority) and ECO B
(ANY_TAG exclusion) to the routed base.

The specification is in `doc/` (interface, design plan, review, models,
integration notes). Run records are in `runs/`, with the table of runs in
`runs/table.rst` and what each run closed in `runs/history.rst`.

## Status

**Release 1.1** is tag `v1.1`. It fixes a reset fault of release 1.0 (tag
`v1.0`, commit 26d17f6, run r02): after a `core_rst_n` pulse with no
`core_clk` edge inside it, an answer to a search accepted before the pulse
could still leave, and `MATCH_COUNT` or `MISS_COUNT` could read 1. The reset
registers of the spine and of each slice pin now clear with the synchronizer,
and the top bench's `reset_traffic` run checks such pulses.

Release 1.1 is **not signed off**: the base and ECO slices are SIGNOFF
PASS, and the base and ECO tops are SIGNOFF OPEN on their two `tool:` drop
rows only (`signoff/pending`, listed as a fault of the command), with every
own check passing. These results come from run r06, one `make signoff` from
an empty build folder at 15e2158, whose RTL and flow equal the tag's. Its
databases are byte for byte those of runs r04 (base) and r05 (ECO
revision), which first gave these figures, and the figures below name those
runs. The top bench has changed since 15e2158 (fab pulse trials); on r06's
base top it passes on the RTL and both netlists.

<img src="runs/r05_top_eco.png" width="320" alt="umq_top of the ECO revision routed in run r05">

## Targets and results

The base column is from run r04 and the ECO column from run r05, and run
r06 repeated both. Setup at SS with 5% derates and 35 ps uncertainty, hold
at FF, from the `signoff` command unless a make target is named. A miss is
marked **miss**.

| Target | Goal | Base (r04) | ECO revision, A then B (r05) |
|---|---|---|---|
| Insert and match rate per slice | one per 4 cycles | 4.00 and 4.00 | 4.00 and 4.00 |
| First-candidate latency | at most 13 cycles | 9 | 13 |
| Slice setup / hold | met | +5.6 / +7.1 ps | +5.3 / +4.3 ps |
| Slice slew | 320 ps | 317.8 ps at SS, 288.5 ps at FF | 317.0 ps at SS, 287.8 ps at FF |
| Top setup / hold, own paths | met | +31.2 / +4.5 ps | +32.8 / +4.3 ps |
| Flat setup / hold (`make flat-timing`) | met | +10.1 / +4.5 ps | +10.1 / +4.3 ps |
| Clock arrival at port registers, SS / FF | within 55.6 ps | spread 33.4 / 30.5 ps (`make clock-levels`) | spread 33.0 / 30.8 ps |
| Cells, all levels | about 116,000 | 110,552 at synthesis | 111,894 at synthesis |
| ECO cells added + moved (slice per ECO / top) | 300 / 100 | - | A 98+7, B 109+0 / 25 |
| Nets routed again (slice / top) | 786 / 210 | - | 610 / 99 |
| SLVT share | at most 25% | 6.4%, 10.3% | 7.0%, 10.5% |
| Static drop, slice / top | 1% / 2% | 0.76% / 3.52% tool, 1.70% own | 0.76% / 3.52% tool, 1.70% own |
| Coverage, lines and branches | 90% | slice 100%, top 99.3% | slice 100%, top 99.3% |
| Mutants | 85% | slice 86.7%, top 96.7% | slice 86.7%, top 96.7% |
| Power at the workload | reported | 228.3 mW | 227.8 mW |
| Scan flush | every chain | 4 + 7 chains pass | 4 + 7 chains pass |

Figures through an SRAM rest on typical-only SRAM views with a 10% derate and
are estimates. The base top's verdict is from the second run of its sign-off
in r04, after the pending rows for its setup and flat timing, which no longer
had a miss under them, were removed (d10d7f1).

## Closed

- Both revisions of release 1.0 (run r02), with every own check, the
  hand-off views and the ECO proofs.
- One `make signoff` of release 1.1 from an empty build folder (run r06 at
  15e2158) rebuilt every database of runs r04 and r05 byte for byte and
  repeated their sign-off figures and own checks.
- A `core_rst_n` pulse of any width resets the whole core domain (RTL at
  aa757d2; bench `reset_traffic` with ten short pulses fails before the fix
  and passes after it, on the base and on ECO A then B, in a -O0 Verilator
  build). Both revisions with it are laid out and went through sign-off
  in runs r04 and r05.
- The top's setup from the link handshake inputs: the load trees behind
  `ins_valid`, `srch_valid` and `resp_ready` are built again one buffer deep
  after the clock tree, and hold repair runs in calls while it improves
  (probe p02, run r04).
- The slice's slew at FF (288.5 ps in r04).
- The ECO revision on r04's base (run r05): ECO A and ECO B after A route
  with 0 counted router violations once new cells are kept off the kept
  clock wires (probes p03 and p04) and the stitch call routes new flops'
  clock pins with every leaf's wires in view. The ECO slice is SIGNOFF PASS
  and the ECO top SIGNOFF OPEN on its two `tool:` drop rows only; `make
  eco-check-slice-ab` and `make eco-check-top-b` pass and fail on the
  unchanged netlists, and `make eco-own-checks` passes.
- `make clock-wires-fault` fails on its copy of the ECO top with one leaf
  routed again, as it should (run r05).
- `make handoff-base` (r04) and `make handoff-eco` (r05) wrote every view of
  both levels of both revisions, with the sign-off's equivalence results
  (pass at every level). In run r06's folder `make handoff` wrote the same
  LEF, Liberty, netlist and SDC files; its SPEF and GDS files differ only in
  their dates.
- The top bench checks the link outputs low from the fall of `core_rst_n`
  and the slave's outputs idle from the fall of `fab_rst_n`, and
  `wait_quiet` restores the settings that it clears. `reset_traffic` puts 18
  `fab_rst_n` pulses shorter than a clock period during and just after table
  accesses, each at a clock phase of its own and aimed at the crossing
  handshake idle, the request up, or the request down with the acknowledge
  still high. `make sim-handshake` runs it with the handshake read inside the
  RTL, passes, and fails when one pulse is moved by an edge. Each of these
  checks was seen to fail on a changed copy of the RTL or bench. With these
  trials, `signoff run --only bench,gatesim` on run r06's base top passes,
  and the top's bench, coverage and mutants stay at 99.3% and 96.7%.

## Open

- The top's static drop at both revisions: the command's model joins each
  slice's current at one column (`signoff/pending`, `tool:` rows, tried
  again at signoff 1.6d and in run r06 with the same figures); the own
  solver gives 1.70%.
- The fab pulse trials of `reset_traffic` leave some cases out. No pulse
  falls in the one `fab_clk` cycle in which the request and the
  synchronized acknowledge are both high. The window check reads inside the
  RTL, so it runs in `make sim-handshake` alone, and not in the sign-off
  bench or on netlists. At the 2:1 clock ratio the phase sweep moves only
  core-side timing inside each window, and the core reset pulse trials and
  `ahb_reset` use one phase. The slave's wait for a stale acknowledge after a
  fab reset is reached only by the trials in the request window, and no
  mutant of it was run.
- The ECO stage's scripts: the stitch net name is built both in
  `flow/lib/eco_route.tcl` and in `flow/lib/eco_apply.tcl`, which rely on the
  same order of the stitches, and three procedures parse the router's report
  each on its own.
- The assertion guard of seven slice modules is not merged; an insert burst
  to one slice under ECO A stalls the link for 501 cycles (Design review,
  E-2).

## Tools and use

The project needs the machine's `signoff` command (only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`/opt/orfs/flow`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, rumur (`make model` installs it) and Python 3.11
with numpy and scipy (`make ir-top` installs them).

| Command | What it does |
|---|---|
| `make sim`, `make model` | the top bench's twelve runs; the Murphi models |
| `make sim-handshake` | `reset_traffic` with each fab pulse checked against the crossing handshake |
| `make slice-final`, `make top-final` | each level's flow to GDS |
| `make eco-slice-a`, `eco-slice-ab`, `eco-top-b` | the ECO stages on the routed bases |
| `make eco-check-*`, `make clock-wires-*` | ECO proofs; clock wires against the base |
| `make signoff` | both revisions of both levels to GDS, the sign-off and every own check |
| `make handoff` | each level's views of both revisions into `build/handoff/` |
| `make ci` | the landing checks |

The test command is `.ci/run`, which installs what it uses and runs `make
ci` (448 s on cc4c6b4 with HOME unset and an empty build folder). Build output
goes to `build/`, which may be a link to a cache folder.
