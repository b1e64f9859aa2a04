# Markermeer-MMSE

Markermeer-MMSE is an MMSE weight solver for one 100 MHz carrier of a
64T64R massive-MIMO baseband, built as an ASAP7 hard macro. For every
two-PRB subband it takes the regularized 16x16 Gram matrix and the 16x64
channel, factors G = L D L^H with eight complex dot-product lanes, and sends
the 16x64 weights, bit-exact against the reference model, at one subband
every 2,384 cycles of its 1228.8 MHz clock. Three Gram buffers and three
channel sets rotate, so the block receives one subband while it factors the
next and solves a third. Release 1.1 adds the FIRST_FAULT register, which
gives software the number of the first subband that a non-positive pivot
zeroed. The block holds 105,376 placed cells and 15 two-port register files
on a 197.10 x 157.68 um die.

![Routed block by floorplan column](doc/images/floorplan.png)

The picture shows the routed block of release 1.1 with the metals left out
and the cells coloured by floorplan column: the input link, APB and resets
on the west edge, slices 0 to 3 with their channel-set macros, the factor
column with the three Gram buffers, the bus corridor with its two register
stages, and the output link on the east edge. The 309 cells of the
FIRST_FAULT ECO are among the grey cells on the west edge. `make
floorplan-picture` draws it. The congestion map of the 1.0 global route is
`doc/images/congestion.png`.

## Releases

| release | design commit | documents commit | signed off by | rebuilt by | release note |
|---|---|---|---|---|---|
| 1.1 | `afd232a` | `7e91401` | run 13 at the release bars, run 12 | `git checkout afd232a`, then `make signoff-1.1` (sign-off) or `make handoff` (views) | `doc/release_1.1.rst` |
| 1.0 | `b6bd174` | `68f31f3` | run 9; run 13 again with `--release` | `git checkout b6bd174`, then `make signoff` or `make handoff` | `doc/release_1.0.rst` |

A release is named by its commits on `main`; the repository holds no tag.
Release 1.1 was an ECO on the routed database of 1.0, made from patches of
the 1.0 RTL and bench with a layout stage of its own
(`runs/first_fault_eco.rst`). Those patches are now folded into `rtl/` and
`tb/`, so the mainline holds the 1.1 design. The patches, the ECO stage and
its sign-off configuration stay at commit `afd232a`, which rebuilds 1.1.

## Targets and results

Figures of release 1.1 come from run 12, the ECO's whole sign-off with
`--record` (`runs/first_fault_eco.rst`, excerpt in
`runs/excerpts/eco_run12.txt`), and those of release 1.0 from run 13, `make
signoff` at the release bars on a clean clone (`runs/whole_signoff.rst`,
excerpt in `runs/excerpts/signoff_run13.txt`), unless the row names another
run. Figures marked (est.) rest on
the register files' typical-only timing view, or on their power, which is
only what their view and the limits state.

| target | limit | release 1.1 | run |
|---|---|---|---|
| whole sign-off, `func` and `shift`, SS, TT and FF | SIGNOFF PASS | 1.1: PASS, 30 checks (run 12); 1.0: PASS at `--release`, 30 checks (run 13) | runs 12, 13 |
| frozen comparison with the 1.0 database | ports, pins, order, outline, no cell moved, tree kept | pass, 104 swept gates and 32 new sinks excepted | run 12 |
| ECO bounds | at most 309 cells added, 114 removed, 0 moved, 700 nets rerouted | 309, 104, 0, 612 | run 12 |
| planted faults, one per own check | every fault caught | 8 of 8 (1.1), 7 of 7 (1.0) | runs 12, 13 |
| throughput, `bench_subband_cycles` | at most 2,560 | 2,384 | run 12 |
| rotation, subbands received and waiting | 3 (all Gram buffers in use) | 3 | run 12 |
| bit-exact weights and FIRST_FAULT, RTL and both netlists | every bit | 12 of 12 runs, gate-level 24 of 24 | run 12 |
| coverage, no exclusions | 90% of lines and branches | 99.7% lines, 99.3% branches | run 12 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (3 survivors below) | run 12 |
| cells, planned 78,000 | at most 156,000 | 89,315 synthesized (the patched RTL), 105,376 placed with taps and repairs | run 12 |
| outline | fixed at freeze, 31,070 to 31,080 um2 | 197.10 x 157.68 um, 31,079 um2 | run 12 |
| setup WNS, `func`, SS, extracted | at least 0 | +13.7 ps (TNS 0) (est. on register-file paths) | run 12 |
| hold WNS, SS and FF | at least 0 | +29.9 ps at SS, +10.1 ps at FF (est. on register-file paths) | run 12 |
| register-file paths, own script | none stated | setup +78.5 ps in, +43.3 ps out at SS; hold +15.5 ps in, +179.6 ps out at FF (est.) | `make eco-macro-slack`, run 12 |
| port-register skew | 5% of the period (40.7 ps) | 28.0 ps at SS | run 12 |
| clock insertion at the registers | none stated | 274.5 ps SS, 202.6 ps TT, 162.7 ps FF | run 12 |
| router violations, DRC, LVS | 0 | 0, 0 in the windows drawn, clean | run 12 |
| static IR drop | at most 3% | 1.49% on the worst rail (est.) | run 12 |
| power, TT workload | none stated | 188.6 mW (est.; register files 120.3 mW, counted twice) | run 12 |
| Vt mix, routed DEF | SLVT at most 32%, RVT at least 35% | RVT 69.1%, LVT 30.9%, SLVT 0% | `make eco-vt-mix`, run 12 |
| port registers, own clock report | within 30 ps of the mean | all within 30 ps | `make eco-clock-report`, run 12 |
| no unknown control output after reset | none | none, both release orders | `make eco-xprop`, run 12 |
| scan shift through every chain | no mismatch | 8 chains, 16,317 registers (chain 7: 169) | `make eco-scan`, run 12 |
| FIRST_FAULT at the counter wrap (own check) | as specified | pass, 8 presets and a clear on the counting edge | `make eco-wrap`, CI on `6150212` |
| equivalence, ECO netlist to the patched RTL (own job) | proved | to the resynthesized netlist in 6 s, that to the RTL in 414 s | `make eco-equiv`, run 12 |
| rotation, macros and lane clock gating (own check) | pass | all three Gram buffers busy, 15 macros written and read, lane clocks gated to their work | `make eco-rotation`, run 12 |

The block is one level (`mmse`), so flat timing across a hierarchy does not
apply.

Sign-off's DRC deck runs on 64 of the die's 320 windows of 10 um in each run.
Runs 9 and 13 and the two further draws of run 11 (`--seed 1` and `--seed 2`,
about 116 distinct windows together) found no violation, so the DRC figure
covers the windows drawn and not the whole die.

## Hand-off views

`make handoff` builds the views of release 1.1 from the ECO's routed database
into `build/mmse_eco1/handoff`, and `make handoff-1.0` those of release 1.0
into `build/mmse/handoff`. Each reads every view back and lists them in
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

On the working build of run 12, `make handoff` built the 19 views of release 1.1 in about 12 minutes and all 20 read-backs passed; the manifest names a commit with uncommitted changes, since the ECO was not yet committed then. The LEF is read by the layout tool and a structural
check, the GDS by KLayout, the models and SDC files by the timing tool, and
the netlist is linked against the kit's libraries (not simulated there). A
few port arcs of each model are compared with the flat block
(`runs/handoff_arcs.rst`). `doc/integration.rst` tells the SoC team what it
needs and what changed at the boundary in 1.1 (nothing but the register).

## What is signed off and what is open

Release 1.0 is signed off at the release bars by run 13: `make signoff` on
a clean clone of commit `e4f3b22` with an empty build folder gave SIGNOFF
PASS with `--release` (30 checks, the 7 planted faults caught, the record
check passing), and its own checks passed (Vt mix, clock report,
register-file slack, four-state check, scan shift, rotation, equivalence).

Release 1.1 passed its whole sign-off in run 12 on the working build (SIGNOFF
PASS, 30 checks, the 8 planted faults caught), with its own checks passing.
In run 13 its sign-off at the release bars first stopped on a missing file:
`make signoff` did not make the patched bench before the ECO's sign-off, so
the design, bench, gatesim, coverage and mutants checks had no bench to
read. Commit `afd232a` makes the bench first, and `make signoff-1.1` then ran
in the same clone, pulled to that commit. It gave SIGNOFF PASS at the release bars with 31 checks (the record check and the 8 planted faults among them), every figure equal to run 12's, and the frozen-list, Vt-mix, clock-report, register-file slack, four-state, wrap, scan-shift, rotation and equivalence checks on the ECO passed.

Open:

* The input link and bus-in port paths carry about 2,439 hold buffers
  (200.6 um2) that sign-off does not need, set by the flow's global route
  stage, whose clock estimate puts the west-edge registers 69 ps after the
  mean where extraction finds 22 ps. On `in_data` they cost about 155 ps of
  setup a path at SS, on the paths that hold the block's worst setup slack
  (`runs/port_hold_repair.rst`). The 1.0 flow and thus release 1.1 keep
  them; the fix (the SDC read after the global-route estimate, and no hold
  repair of those ports in that stage) belongs to the next full layout.
* Three mutants of the sign-off draw survive, within the bars. A lane
  clock-gate enable stuck at 1 changes only power, and the bench cannot see
  inside the block, but `make rotation` fails on it. Bit 2 of
  `rx_turn & gram_free` stuck at 1 changes nothing, because a channel set is
  freed only after the Gram buffer of its slot. The `issue_next_valid`
  condition on `issue_partner` lets that register load in cycles with no
  issue, and its only reader takes its pipeline copy only with that stage's
  valid bit, so no input tells it apart.
* Further mutant draws of the 1.1 bench (`--seed 1` to `5`) left survivors
  outside the FIRST_FAULT logic that the default draw does not show: a
  constant bit of `round_negate`'s saturation value, `port_beat[3]` in the
  input link's beat counter, `flush_end` in the sequencer's flush, the lane's
  `!rst_n` term of `busy`, and `solve_read_here` in a macro's read enable.
  Each draw still passed its bars. They are listed here and have no better
  test yet. The FIRST_FAULT capture was drawn once in six draws, and caught.
* The top-level bench cannot see which clear trial lands on the counting
  edge, and it captures subband numbers up to 24 only, so bits 5 to 30 of
  the number and the exact edge rest on `make eco-wrap`.
* Sign-off's power counts the register files twice (the kit's view and the
  1.2 mW a macro of the limits), 120.3 mW of the 190.7 mW. IR passes with
  it. `doc/integration.rst` gives the SoC the figure without the double
  count (design review R10). Power and IR are estimates either way.
* The hold model of `apb_psel` is up to 6.1 ps pessimistic against the flat
  block. The cause is not traced.
* The equivalence job pairs the routed netlists with the synthesized ones
  register by register, but not the synthesized netlists with the RTL. That
  step searches for the register relation and takes 7 to 11 minutes, with
  the reader's one x (the default arm of an if/else chain) taken as a
  don't-care (`tools/README.rst`).
* The ECO stage has no timing repair round (it stops on negative slack), and
  it hangs each new flop on the nearest `apb_clk` leaf with no bound on the
  sinks a leaf gains (10 on one leaf here).
* Software cannot tell release 1.0 from 1.1 by ID or CONFIG, only by
  `apb_pslverr` on 0x020 (design review E10).
* Sign-off's DRC deck covers the windows it draws, not the whole die.
* ASAP7 has no antenna rules, so none were checked.

## Test command

```
make ci
```

`.ci/run` installs what the tests use and runs it. `make ci` runs the model's
self-test and the factor timeline check, then two sequences side by side: on
CPUs 8 to 14 the sign-off command's lock, design, bench, mutants and coverage
checks, the four-state reset simulation, the rotation check and the unit
check of the FIRST_FAULT wrap; on CPUs 0 to 7 the whole flow from synthesis
to GDS with the floorplan check, `signoff run --early` on the placed DEF,
sign-off's macros, grid, routing, slack and electrical checks on the routed
DEF, and the scan shift. Last, the equivalence job proves the routed netlist
against the RTL. Each stage reruns only when the content of its inputs
changes.

`make signoff` builds everything from committed files, runs the whole
sign-off with `--release`, then the project's own checks (the Vt mix, the
clock report, the register-file slack, the four-state check, the scan shift,
the rotation check, the wrap check and equivalence). `make finish`, `make
bench`, `make handoff` and the other targets run one step.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes |
| `model/` | bit-exact reference model, its self-test, case generator, factor timeline check |
| `rtl/`, `sim/` | RTL, and the register file's simulation model |
| `tb/`, `tests/` | testbench, bench vectors (generated by `model/make_cases.py`), reset, scan, rotation and wrap checks, planted faults |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | layout and hand-off scripts and the project's own checks |
| `tools/` | synthesis script, tool command lines and versions |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, records and report excerpts |

## Tools

The project needs the installed sign-off command `signoff` (its checks are the
sign-off; only SIGNOFF PASS signs the block off), OpenROAD and its flow
scripts with the ASAP7 platform, Verilator, KLayout, ImageMagick's `convert`
for the picture, and Python 3 with numpy and pytest. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
in `tools/README.rst`.
