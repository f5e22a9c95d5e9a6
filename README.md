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
`reset_traffic` run on both revisions. Its layout, run r03, is **not signed
off**: the base slice misses slew at FF on one net, and the base top misses
setup from `resp_ready` by 9.7 ps. The ECO revision was not finished in that
run. Release 1.1 is not made.

<img src="runs/r03_top_final.png" width="320" alt="umq_top routed in run r03">

## Targets and results

The base column is from run r03 (layout of commit aa757d2, whose design files
equal main's except the slice's placement repair, changed after probe p01). The ECO column is from run r02 (release 1.0, before the reset
fix) unless r03 is named. Setup at SS with 5% derates and 35 ps uncertainty,
hold at FF, from the `signoff` command unless a make target is named. A miss
is marked **miss**.

| Target | Goal | Base (r03) | ECO revision, A then B |
|---|---|---|---|
| Insert and match rate per slice | one per 4 cycles | 4.00 and 4.00 | 4.00 and 4.00 |
| First-candidate latency | at most 13 cycles | 9 | 13 |
| Slice setup / hold | met | +7.6 / +4.1 ps | +9.8 / +1.3 ps |
| Slice slew | 320 ps | 325.8 ps at FF, **miss**; 317.8 ps at SS in p01 | met |
| Top setup / hold, own paths | met | -9.7 ps, **miss** / +1.4 ps | +15.7 / +8.4 ps |
| Flat setup / hold (`make flat-timing`) | met | -1.2 ps, **miss** / +1.4 ps | +9.8 / +1.3 ps |
| Clock arrival at port registers, SS / FF | within 55.6 ps | spread 45.3 / 38.5 ps (`make clock-levels`) | worst offset 40.7 / 46.2 ps (clock report) |
| Cells, all levels | about 116,000 | 120,404 at synthesis | - |
| ECO cells (slice per ECO / top) | 300 / 100 | - | A 98+4 (r03); 79+4, 106+1 / 43 (r02) |
| Nets routed again (slice / top) | 786 / 210 | - | A alone 340 (r03); top 150 (e07) |
| SLVT share | at most 25% | 6.4%, 11.7% | 6.1%, 11.9% |
| Static drop, slice / top | 1% / 2% | 0.51% / 3.52% tool | 0.62% / 3.33% tool, 1.65% own |
| Coverage, lines and branches | 90% | slice 100%, top 99.3% | slice 100%, top 99.0% |
| Mutants | 85% | slice 86.7%, top 96.7% | slice 83.3%, top 96.7% (m01) |
| Power at the workload | reported | 228.0 mW | 216.6 mW |
| Scan flush | every chain | 4 + 7 chains pass | 4 + 7 chains pass |

Figures through an SRAM rest on typical-only SRAM views with a 10% derate and
are estimates. The bench, gatesim, coverage and mutant figures of r03 are from
its clone at 321fa4e, before the reset pulse trials moved into
`reset_traffic` (b718f23). At b718f23 the design, rtl and crossings checks
passed on r03's slice, and the landing checks (`make ci` on 1e7e8ab) passed
bench, coverage and mutants at both levels (mutants: slice 86.7%, top
93.3%).

## Closed

- Both revisions of release 1.0 (run r02), with every own check, the
  hand-off views and the ECO proofs.
- A `core_rst_n` pulse of any width resets the whole core domain (RTL at
  aa757d2; bench `reset_traffic` with ten short pulses fails before the fix
  and passes after it, on the base and on ECO A then B, in a -O0 Verilator
  build). The fab domain has no reset register behind its synchronizer; no
  bench case pulses `fab_rst_n` between two edges.
- The ECO stage keeps the base's wires and clock wires (runs e06, e07), and
  ECO A on r03's base routes with 0 violations (340 nets routed again).

## Open

- Base slice slew at FF: in r03 `net4354` (one `BUFx10`, 57 loads in a 36 um
  column) reached 325.8 ps. The placement repair on main splits loads 24 to a
  driver; probe p01 rebuilt the slice from placement with it and passed the
  sign-off's electrical and slack checks alone (worst slew 317.8 ps at SS,
  setup +5.6 ps, hold +7.1 ps). No other check ran on it, and neither the
  top nor the ECO revision is rebuilt on it.
- Base top setup -9.7 ps, flat -1.2 ps: `resp_ready` drives the response port
  register through eight buffers in series, and its clock leaf is 63 ps early
  (run r03).
- The ECO revision on main: ECO B after A, the ECO top, their sign-off, the
  ECO proofs and own checks, and ECO B alone are not built. In r03, ECO B
  after A's second router call rose from 5 markers to 159 before it was
  stopped; cutting the calls at 16 passes left one marker on ECO A.
- The sign-off's gatesim check has not run at b718f23; the top's own drop
  solver did not run in r03.
- The clock wire check's fault case (`make clock-wires-fault`) has not yet
  been seen to fail.
- The top's static drop: the command's model joins each slice's current at
  one column (`signoff/pending`, `tool:` rows); the own solver gave 1.65% in
  r02.
- The bench: `wait_quiet` clears the response hold and stall settings that it
  saves and never restores them; `core_reset_pulse` is unused; `resp_valid`
  is checked low only from the second edge of a reset.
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
