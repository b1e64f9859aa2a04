# Markermeer-MMSE

Markermeer-MMSE is an MMSE weight solver for one 100 MHz carrier of a
64T64R massive-MIMO baseband, built as an ASAP7 hard macro. For every
two-PRB subband it takes the regularized 16x16 Gram matrix and the 16x64
channel, factors G = L D L^H with eight complex dot-product lanes, and sends
the 16x64 weights, bit-exact against the reference model, at one subband
every 2,384 cycles of its 1228.8 MHz clock. Three Gram buffers and three
channel sets rotate, so the block receives one subband while it factors the
next and solves a third. It holds 105,171 placed cells and 15 two-port
register files on a 197.10 x 157.68 um die.

![Routed block by floorplan column](doc/images/floorplan.png)

The picture shows the routed block of run 9 with the metals left out and the
cells coloured by floorplan column: the input link, APB and resets on the
west edge, slices 0 to 3 with their channel-set macros, the factor column
with the three Gram buffers, the bus corridor with its two register stages,
and the output link on the east edge. `make floorplan-picture` draws it. The
congestion map of the same global route is `doc/images/congestion.png`.

## Release 1.0

Release 1.0 is the routed block of commit `b6bd174`, signed off by run 9:
`make signoff` on a clean clone of that commit with an empty build folder
gave SIGNOFF PASS with the project's own checks passing. The release note is
`doc/release_1.0.rst`, and the tag is `v1.0`.

## Targets and results

Figures come from run 9 (`runs/whole_signoff.rst`, excerpt in
`runs/excerpts/signoff_run9.txt`) unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| whole sign-off, `func` and `shift`, SS, TT and FF | SIGNOFF PASS | PASS, 29 checks, 5 not applicable | run 9 |
| throughput, `bench_subband_cycles` | at most 2,560 | 2,384 | run 9, `+test=workload` |
| rotation, subbands received and waiting | 3 (all Gram buffers in use) | 3 | run 9, `+test=workload` |
| bit-exact weights, RTL and both netlists | every bit | 12 of 12 runs, gate-level 24 of 24 | run 9 |
| coverage, no exclusions | 90% of lines and branches | 99.7% lines, 99.3% branches | run 9 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (3 survivors below) | run 9 |
| cells, planned 78,000 | at most 156,000 | 89,442 synthesized, 105,171 placed with taps and repairs | run 9 |
| outline | fixed at freeze, 31,070 to 31,080 um2 | 197.10 x 157.68 um, 31,079 um2, 61.6% at the floorplan | run 9 |
| setup WNS, `func`, SS, extracted | at least 0 | +12.9 ps (TNS 0) | run 9 |
| hold WNS, SS and FF | at least 0 | +29.9 ps at SS, +10.1 ps at FF | run 9 |
| port-register skew | 5% of the period (40.7 ps) | 27.7 ps at SS | run 9 |
| clock insertion at the registers | none stated | 274.5 ps SS, 202.6 ps TT, 162.7 ps FF | run 9 |
| router violations, DRC, LVS | 0 | 0, 0, clean | run 9 |
| static IR drop | at most 3% | 1.49% on the worst rail | run 9 |
| power, TT workload | none stated | 190.7 mW (register files 120.3 mW, counted twice) | run 9 |
| Vt mix, routed DEF | SLVT at most 32%, RVT at least 35% | RVT 69.0%, LVT 31.0%, SLVT 0% | `make vt-mix`, run 9 |
| port registers, own clock report | within 30 ps of the mean | all within 30 ps | `make clock-report`, run 9 |
| no unknown control output after reset | none | none, both release orders | `make xprop`, run 9 |
| scan shift through every chain | no mismatch | 8 chains, 16,285 registers | `make scan`, run 9 |
| equivalence, routed netlist to RTL (own job) | proved | routed to synthesized in 5 s, synthesized to RTL in 646 s | `make equiv`, CI on `b6bd174` |
| rotation, macros and lane clock gating (own check) | pass | all three Gram buffers busy, 15 macros written and read, lane clocks gated to their work | `make rotation`, CI on `b6bd174` |

The block is one level (`mmse`), so flat timing across a hierarchy does not
apply.

## Hand-off views

`make handoff` builds the views for the SoC top from the routed database into
`build/mmse/handoff`, reads each one back and lists them in
`manifest.json` with their SHA-256 and source commit. Nothing it builds is
committed.

| view | file |
|---|---|
| layout | `mmse.gds` |
| abstract | `mmse.lef` (pins, obstructions on M1 to M7, supplies on the M7 straps, nothing on M8 or M9) |
| timing models | `mmse_func_SS.lib` to `mmse_shift_FF.lib`, one per mode and corner |
| netlist | `mmse.v`, with the scan chains |
| parasitics | `mmse.spef` (ASAP7 has one set of RC rules) |
| constraints | `mmse_func_SS.sdc` to `mmse_shift_FF.sdc`, with no file of this machine |
| Vt mix | `vt_mix.rpt` |

On the clean clone of run 9, `make handoff` built the 19 files of commit
`b6bd174` in 12 minutes and all 20 read-backs passed
(`runs/excerpts/handoff_run9.txt`). The read-backs are in
`build/mmse/handoff/readback.rpt`: the LEF by the
layout tool and a structural check, the GDS by KLayout, the models and SDC
files by the timing tool, the netlist linked against the kit's libraries
(not simulated there). A few port arcs of each model were compared with the
flat block (`runs/handoff_arcs.rst`). `doc/integration.rst` tells the SoC
team what it needs.

## What is signed off and what is open

Signed off by run 9: the RTL with the three-slot rotation, the testbench and
its twelve runs, both modes of the constraints, the floorplan at the outline
fixed at freeze, scan, placement, clock tree, routing, the two ECO rounds,
fill and GDS, all built by `make signoff` from committed files.

Open:

* Three mutants survive, within the bars. A lane clock-gate enable stuck at
  1 changes only power, and the bench cannot see inside the block, but
  `make rotation` fails on it. Bit 2 of `rx_turn & gram_free` stuck at 1
  changes nothing, because a channel set is freed only after the Gram buffer
  of its slot, so `set_free` already implies `gram_free` there. The
  `issue_next_valid` condition on `issue_partner` lets that register load in
  cycles with no issue, and its only reader takes its pipeline copy only
  with that stage's valid bit, so no input tells it apart.
* Sign-off's power counts the register files twice (the kit's view and the
  1.2 mW a macro of the limits), 120.3 mW of the 190.7 mW. IR passes with
  it. `doc/integration.rst` gives the SoC the figure without the double count
  (design review R10).
* The hold model of `apb_psel` is up to 6.2 ps pessimistic against the flat
  block. The cause is not traced.
* The project's equivalence job pairs the routed netlist with the
  synthesized one register by register, but not the synthesized netlist with
  the RTL. That job searches for the register relation and takes 8.5 to 11
  minutes, with the reader's one x (the default arm of an if/else chain)
  taken as a don't-care (`tools/README.rst`).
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
reset simulation, the rotation and clock-gating check, sign-off's macros,
grid, routing, slack and electrical checks on the routed DEF, the scan shift
through every chain and the equivalence job on the routed netlist. Each stage
of the flow reruns only when the content of its inputs changes. On a clean
clone of commit `b6bd174`, `.ci/run` passed in 46 minutes on six CPUs beside
run 9, with the equivalence job proving the routed netlist
(`runs/README.rst`).

`make signoff` builds everything from committed files, runs the whole
sign-off, then the project's own checks: the Vt mix of the routed DEF, the
clock report on the extracted layout, the four-state reset check and the
scan shift. `make finish`, `make bench`, `make handoff` and the other targets
run one step.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release note |
| `model/` | bit-exact reference model, its self-test, case generator, factor timeline check |
| `rtl/`, `sim/` | RTL, and the register file's simulation model |
| `tb/`, `tests/` | testbench, bench vectors (generated by `model/make_cases.py`), reset, scan and rotation checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout and hand-off scripts and the project's own checks |
| `tools/` | synthesis script, tool command lines and versions |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, records and report excerpts |

## Tools

The project needs the installed sign-off command `signoff` (its checks are the
sign-off; only SIGNOFF PASS signs the block off), OpenROAD and its flow
scripts with the ASAP7 platform, Verilator, KLayout, ImageMagick's `convert`
for the picture, and Python 3 with numpy and pytest. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
in `tools/README.rst`.
