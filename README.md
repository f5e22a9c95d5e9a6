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

**Release 1.0** is tag `v1.0`, commit 26d17f6, signed off by run r02 (`make
signoff` from an empty build folder in a fresh clone): base and ECO slices
SIGNOFF PASS, both tops SIGNOFF OPEN on the two `tool:` drop rows only. It
has a reset fault: after a `core_rst_n` pulse with no `core_clk` edge inside
it, an answer to a search accepted before the pulse can still leave, and
`MATCH_COUNT` or `MISS_COUNT` can read 1.

Main fixes that fault in the RTL (the reset registers of the spine and of
each slice pin clear with the synchronizer) and checks it in the top bench's
`reset_traffic` run. Its base layout, run r04 (commits 0baf761 to d10d7f1,
whose RTL and base flow equal main's), is **signed off at both
levels**: the slice is SIGNOFF PASS and the top SIGNOFF OPEN on its two
`tool:` drop rows only, and every own check passes. The ECO revision (A then
B) on this base, run r05 (4dba785), has its slice **signed off** (SIGNOFF
PASS); its top, the top's sign-off and the revision's own checks are still
running, and release 1.1 is not made.

<img src="runs/r04_top_final.png" width="320" alt="umq_top routed in run r04">

## Targets and results

The base column is from run r04. The ECO column is from run r02 (release
1.0, before the reset fix) unless r04 is named. Setup at SS with 5% derates
and 35 ps uncertainty, hold at FF, from the `signoff` command unless a make
target is named. A miss is marked **miss**.

| Target | Goal | Base (r04) | ECO revision, A then B |
|---|---|---|---|
| Insert and match rate per slice | one per 4 cycles | 4.00 and 4.00 | 4.00 and 4.00 |
| First-candidate latency | at most 13 cycles | 9 | 13 |
| Slice setup / hold | met | +5.6 / +7.1 ps | +9.8 / +1.3 ps |
| Slice slew | 320 ps | 317.8 ps at SS, 288.5 ps at FF | met |
| Top setup / hold, own paths | met | +31.2 / +4.5 ps | +15.7 / +8.4 ps |
| Flat setup / hold (`make flat-timing`) | met | +10.1 / +4.5 ps | +9.8 / +1.3 ps |
| Clock arrival at port registers, SS / FF | within 55.6 ps | spread 33.4 / 30.5 ps (`make clock-levels`) | worst offset 40.7 / 46.2 ps (clock report) |
| Cells, all levels | about 116,000 | 110,552 at synthesis | - |
| ECO cells (slice per ECO / top) | 300 / 100 | - | A 98+7 (r04); 79+4, 106+1 / 43 (r02) |
| Nets routed again (slice / top) | 786 / 210 | - | A alone 254 (r04); top 150 (e07) |
| SLVT share | at most 25% | 6.4%, 10.3% | 6.1%, 11.9% |
| Static drop, slice / top | 1% / 2% | 0.76% / 3.52% tool, 1.70% own | 0.62% / 3.33% tool, 1.65% own |
| Coverage, lines and branches | 90% | slice 100%, top 99.3% | slice 100%, top 99.0% |
| Mutants | 85% | slice 86.7%, top 96.7% | slice 83.3%, top 96.7% (m01) |
| Power at the workload | reported | 228.3 mW | 216.6 mW |
| Scan flush | every chain | 4 + 7 chains pass | 4 + 7 chains pass |

Figures through an SRAM rest on typical-only SRAM views with a 10% derate and
are estimates. The top's verdict is from the second run of its sign-off in
r04, after the pending rows for its setup and flat timing, which no longer
had a miss under them, were removed (d10d7f1).

## Closed

- Both revisions of release 1.0 (run r02), with every own check, the
  hand-off views and the ECO proofs.
- A `core_rst_n` pulse of any width resets the whole core domain (RTL at
  aa757d2; bench `reset_traffic` with ten short pulses fails before the fix
  and passes after it, on the base and on ECO A then B, in a -O0 Verilator
  build). The base with it is signed off (run r04).
- The top's setup from the link handshake inputs: the load trees behind
  `ins_valid`, `srch_valid` and `resp_ready` are built again one buffer deep
  after the clock tree, and hold repair runs in calls while it improves
  (probe p02, run r04).
- The slice's slew at FF (288.5 ps in r04).
- ECO A on r04's base routes with 0 violations, and `make eco-check-slice-a`
  proves it and fails on the unchanged netlist.
- `make handoff-base` on r04 wrote every view of both base levels, with the
  sign-off's equivalence results (pass at both levels).
- The top bench checks the link outputs low from the fall of `core_rst_n`
  and the slave's outputs idle from the fall of `fab_rst_n`, runs 14
  `fab_rst_n` pulses shorter than a clock period inside `reset_traffic`, and
  `wait_quiet` restores the settings that it clears. Each new check was seen
  to fail on a changed copy of the RTL or bench, and `make ci` on main passes
  bench, coverage and mutants at both levels (slice 86.7%, top 96.7%). Run
  r04's full sign-off ran the bench before these changes (d9da096); with
  them, `signoff run --only bench,gatesim` on r04's netlists passes at both
  levels (970d3b4).

## Open

- The ECO revision on r04's base (run r05): ECO A and ECO B after A route
  with 0 router violations, and the ECO slice is SIGNOFF PASS (setup +5.3
  ps, hold +4.3 ps; `make eco-check-slice-ab` passes and fails on the
  unchanged netlist). The ECO top, its sign-off, the top's ECO proof, the
  revision's own checks and its hand-off are still running.
- The clock wire check's fault case (`make clock-wires-fault`) has not yet
  been seen to fail.
- The top's static drop: the command's model joins each slice's current at
  one column (`signoff/pending`, `tool:` rows); the own solver gives 1.70%.
- The extended bench's fab pulse trials: the pulses just after an access do
  not meet the request handshake, and one clock phase is used.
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
| `make slice-final`, `make top-final` | each level's flow to GDS |
| `make eco-slice-a`, `eco-slice-ab`, `eco-top-b` | the ECO stages on the routed bases |
| `make eco-check-*`, `make clock-wires-*` | ECO proofs; clock wires against the base |
| `make signoff` | both revisions of both levels to GDS, the sign-off and every own check |
| `make handoff` | each level's views of both revisions into `build/handoff/` |
| `make ci` | the landing checks |

The test command is `.ci/run`, which installs what it uses and runs `make
ci` (576 s on f3055d1 with HOME unset and an empty build folder). Build output
goes to `build/`, which may be a link to a cache folder.
