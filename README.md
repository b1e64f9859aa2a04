# Markermeer-MMSE

Markermeer-MMSE is an MMSE weight solver for one 100 MHz carrier of a
64T64R massive-MIMO baseband, built as an ASAP7 hard macro. For every
two-PRB subband it takes the regularized 16x16 Gram matrix and the 16x64
channel, factors G = L D L^H with eight complex dot-product lanes, and sends
the 16x64 weights, bit-exact against the reference model, at one subband
every 2,414 cycles of its 1228.8 MHz clock. The block holds about 90,000
cells and 15 two-port register files on a 197.10 x 157.68 um die. Run 6 of
`runs/` (commit `5b88ac1`) gave SIGNOFF PASS in both modes at every corner,
and run 7 repeated it on commit `8214e40` with the updated bench.

![Routed block](doc/images/routed.png)

The picture shows the routed block of run 6 with all layers drawn. The
sample bus pins stand on the north and south edges near x = 165 um, the input
link and APB pins on the west edge and the weight link on the east edge. The
congestion map of the same run's global route is `doc/images/congestion.png`.

## Targets and results

Figures come from run 6 on commit `5b88ac1` (`signoff run signoff/mmse.toml
--record`, excerpt in `runs/excerpts/signoff_run6.txt`) unless the row says
otherwise.

| target | limit | measured | run |
|---|---|---|---|
| whole sign-off, `func` and `shift`, SS, TT and FF | SIGNOFF PASS | PASS, 28 checks passed, 6 not applicable; run 7: 29 passed (record too) | runs 6 and 7 |
| throughput, `bench_subband_cycles` | at most 2,560 | 2,414 | run 6, bench `+test=workload` |
| bit-exact weights, RTL and both netlists | every bit | 12 of 12 runs pass; gate-level 24 of 24 from four starts | run 6, bench and gatesim; bench again at `71ae924` |
| coverage, no exclusions | 90% of lines and branches | 99.0% lines, 98.8% branches | `make function` at `71ae924`, and run 7 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (4 survivors below) | `make function` at `71ae924`, and run 7 |
| cells, planned 78,000 | at most 156,000 | 90,195 synthesized, 104,039 placed with taps and repairs | run 6 |
| outline | 1.25 to 1 at 62% | 197.10 x 157.68 um at 62.06% (`runs/outline.rst`) | `make floorplan` at `9effa8f` |
| setup WNS, `func`, SS, extracted | at least 0 | +15.1 ps (TNS 0) | run 6 |
| hold WNS, FF | at least 0 | +10.4 ps | run 6 |
| port-register skew | 5% of the period (40.7 ps) | 14.4 ps at SS | run 6 |
| port registers, own clock report | within 30 ps of the mean | all 1,354 within 30 ps at the tree and on the extracted layout | `make clock-report` on run 6's layout |
| clock insertion, SS | none stated | 276 ps mean at the registers | run 6 |
| router violations, DRC, LVS | 0 | 0, 0 markers over 258 rules, 0 opens and 0 shorts | run 6 |
| static IR drop | at most 3% | 1.01% VDD, 1.35% VSS | run 6 |
| power, TT workload | none stated | 190.5 mW (register files 120.4 mW) | run 6 |
| Vt mix, routed DEF | SLVT at most 32%, RVT at least 35% | RVT 71.1%, LVT 28.9%, SLVT 0% | `make vt-mix` on run 6's DEF |
| no unknown control output after reset | none | none, both release orders | `make xprop`, CI on `c1c4e48` |
| scan shift through every chain | no mismatch | 8 chains, 16,420 registers, 20,884 bits as expected | `make scan` on run 6's netlist |
| equivalence, routed netlist to RTL (own job) | proved | see `signoff/pending` (`mmse-equiv`) | `make equiv` |

The block is one level (`mmse`), so flat timing across a hierarchy does not
apply. Sign-off's own equivalence (`equiv`: final netlist to synthesized, and
`rtl`: final netlist to RTL) passed in run 6.

## RTL freeze

The RTL is frozen at commit `9effa8f`. The outline in `runs/outline.rst` is
computed from that commit's scan netlist. From here on, an RTL change needs a
reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification and reference model, the RTL at eight lanes, the
testbench, constraints of both modes, floorplan, scan chains, placement,
clock tree, routing, ECO, fill and GDS, built by `make finish` from committed
files, and the whole sign-off of run 6.

Run 7 repeated the whole sign-off on commit `8214e40`, after the bench
gained four directed subbands and a rate check and the coverage exclusions
went. It passed every check it judges, the record check included, with the
same layout figures as run 6 (`runs/excerpts/signoff_run7.txt`).

Open:

* The project's equivalence job (`make equiv`) proves the synthesized
  netlist but not the routed one within its budget; it stands in
  `signoff/pending` as `mmse-equiv`. Sign-off's own `equiv` and `rtl` checks
  passed in run 6.
* Four mutants survive, within the bars: the input link's second skid entry
  pop (`pop && skid_valid[1]` stuck at 0), which no input fills; a lane
  clock-gate enable stuck at 1, which changes power only; the sequencer's
  `issue_next_valid` condition on `issue_partner`, which differs only in
  cycles where nothing reads it; and a reset term of `gram_state` for the
  third Gram buffer, which is never used.
* Sign-off's power counts the register files twice (the kit's view and the
  1.2 mW a macro of the limits), 120.4 mW of the 190.5 mW; IR passes with it
  (design review R10).
* Probes of the bench found the third Gram buffer never used, the input
  link's second skid entry never filled, and no wait in GRAM_RECEIVED
  (design review P1 to P3). Throughput meets its goal regardless.
* Sign-off's fault check has nothing to plant, since no `[[fault]]` is
  listed, and ASAP7 has no antenna rules.

## Test command

```
make ci
```

`.ci/run` installs what the tests use and runs it. `make ci` runs the model's
self-test and the factor timeline check, the sign-off command's lock, design,
bench, mutants and coverage checks, the whole flow from synthesis to GDS with
the floorplan check, `signoff run --early` on the placed DEF, the four-state
reset simulation, sign-off's macros, grid, routing and slack checks
on the routed DEF, the scan shift through every chain and
the equivalence job on the routed netlist. A failure that `signoff/pending`
does not list fails it. Each stage of the flow reruns only when the content
of its inputs changes. On a clean checkout of commit `c1c4e48`, `.ci/run`
passed in 56 minutes, the equivalence job taking 30 of them and ending as
the listed miss `mmse-equiv`.

`make signoff` builds everything from committed files, runs the whole
sign-off, then the project's own checks: the Vt mix of the routed DEF, the
clock report on the extracted layout, the four-state reset check and the
scan shift. `make finish`, `make bench` and the other targets run one step.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact reference model, its self-test, case generator, factor timeline check |
| `rtl/`, `sim/` | RTL, and the register file's simulation model |
| `tb/`, `tests/` | testbench, bench vectors (generated by `model/make_cases.py`), reset check |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout scripts and the project's own checks |
| `tools/` | synthesis script, tool command lines and versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |

## Tools

The project needs the installed sign-off command `signoff` (its checks are the
sign-off; only SIGNOFF PASS signs the block off), OpenROAD and its flow
scripts with the ASAP7 platform, Verilator, KLayout and Python 3 with numpy
and pytest. The synthesis, layout, simulation and equivalence tools, their
versions and the step each runs are in `tools/README.rst`.
