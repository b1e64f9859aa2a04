# Markermeer-MMSE

Markermeer-MMSE is an MMSE weight solver for one 100 MHz carrier of a
64T64R massive-MIMO baseband, built as an ASAP7 hard macro. For every
two-PRB subband it takes the regularized 16x16 Gram matrix and the 16x64
channel, factors G = L D L^H with eight complex dot-product lanes, and sends
the 16x64 weights, bit-exact against the reference model, at one subband
every 2,384 cycles of its 1228.8 MHz clock. Three Gram buffers and three
channel sets rotate, so the block receives one subband while it factors the
next and solves a third. The FIRST_FAULT register (release 1.1) gives
software the number of the first subband that a non-positive pivot zeroed.
Release 1.2 clocks each port of the 15 two-port register files only in the
cycles in which it is used, which takes the power estimate from 188.6 to
106.4 mW. The block holds 102,785 placed cells and 15 register files on a
197.10 x 157.68 um die.

![Routed block by floorplan column](doc/images/floorplan.png)

The picture shows the routed block of release 1.2 with the metals left out
and the cells coloured by floorplan column: the input link, APB and resets
on the west edge, slices 0 to 3 with their channel-set macros, the factor
column with the three Gram buffers, the bus corridor with its two register
stages, and the output link on the east edge. `make floorplan-picture`
draws it. The congestion map of the 1.0 global route is
`doc/images/congestion.png`.

## Releases

| release | design commit | documents commit | signed off by | rebuilt by | release note |
|---|---|---|---|---|---|
| 1.2 | `ae03788` | the commit that holds this README | run 17 at the release bars | `make signoff` (sign-off) or `make handoff` (views) | `doc/release_1.2.rst` |
| 1.1 | `afd232a` | `7e91401` | run 13 at the release bars, run 12 | `git checkout afd232a`, then `make signoff-1.1` (sign-off) or `make handoff` (views) | `doc/release_1.1.rst` |
| 1.0 | `b6bd174` | `68f31f3` | run 9; run 13 again with `--release` | `git checkout b6bd174`, then `make signoff` or `make handoff` | `doc/release_1.0.rst` |

A release is named by its commits on `main`; the repository holds no tag.
Release 1.1 was an ECO on the routed database of 1.0, made from patches of
the 1.0 RTL and bench with a layout stage of its own
(`runs/first_fault_eco.rst`). The mainline now holds the 1.1 design with
the register-file clock gates of 1.2, and a new layout of it behind the
abstract of 1.1 (`runs/gated_macro_clocks.rst`). The 1.1 patches, ECO stage
and sign-off configuration stay at commit `afd232a`, which rebuilds 1.1.
Release 1.2 passed at the release bars in run 17, and from its documents
commit on it is the signed-off release in place of 1.1.

## Targets and results

Figures of release 1.2 come from run 17, `make signoff` at the release bars
on a clean clone of the design commit (`runs/whole_signoff.rst`, excerpt in
`runs/excerpts/signoff_run17.txt`), and those of release 1.1 from runs 12
and 13, unless the row names another run. Figures marked (est.) rest on the
register files' typical-only timing view, or on their power, which is only
what their view and the limits state.

| target | limit | release 1.2 | release 1.1 |
|---|---|---|---|
| whole sign-off, `func` and `shift`, SS, TT and FF | SIGNOFF PASS | PASS at `--release`, 31 checks (run 17) | PASS at `--release`, 31 checks (run 13) |
| frozen comparison with the placement of 1.1 | ports, pins, pin order, outline | pass | n/a (ECO, run 12) |
| power, TT workload (goal) | at most 115 mW (est.) | 106.4 mW (est.) | 188.6 mW (est.) |
| register files' power | recorded | 38.7 mW (est.) | 120.3 mW (est.) |
| setup WNS, `func`, SS, extracted (goal) | at least +13.7 ps | +16.9 ps (est. on register-file paths) | +13.7 ps |
| hold WNS, FF | at least 0 | +6.0 ps (est. on register-file paths) | +10.1 ps |
| cell area (goal) | at most 15,400 um2 | 15,318 um2 | 15,518 um2 |
| hold buffers, own script | at most 2,500 | 1,840 (`make hold-buffers`, run 15) | 4,504 |
| hold buffers on input-port paths, own script | at most 300 | 1,069, missed (see below) | 2,439 |
| throughput, `bench_subband_cycles` | at most 2,560 | 2,384 | 2,384 |
| rotation, subbands received and waiting | 3 (all Gram buffers in use) | 3 | 3 |
| bit-exact weights and FIRST_FAULT, RTL and netlists | every bit | 12 of 12 runs, gate-level 24 of 24 | 12 of 12, 24 of 24 |
| coverage, no exclusions | 90% of lines and branches | 99.7% lines, 99.3% branches | 99.7%, 99.3% |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (3 survivors below) | 28 of 30, 19 of 20 |
| planted faults, one per own check | every fault caught | 9 of 9 | 8 of 8 |
| cells, planned 78,000 | at most 156,000 | 89,756 synthesized, 102,785 placed | 89,315, 105,376 |
| outline | 31,070 to 31,080 um2 | 197.10 x 157.68 um, 31,079 um2 | the same |
| port-register skew | 40.7 ps | 17.7 ps at SS | 28.0 ps |
| router violations, DRC, LVS | 0 | 0, 0 in the windows drawn, clean | the same |
| static IR drop | at most 3% | 0.88% on the worst rail (est.) | 1.49% (est.) |
| register-file paths, own script | none stated | setup +33.8 in, +14.4 out at SS; hold +20.1 in, +158.1 out at FF (est.) | +78.5, +43.3; +15.5, +179.6 |
| register-file gate enables, own script | no port path | +100.0 ps setup at SS, +96.3 ps hold at FF, no port path | n/a |
| Vt mix, routed DEF | SLVT at most 32%, RVT at least 35% | RVT 71.6%, LVT 28.4%, SLVT 0% | RVT 69.1%, LVT 30.9% |
| port registers, own clock report | within 30 ps of the mean | all within 30 ps (-3.4 to +16.6 ps) | all within 30 ps |
| no unknown control output after reset | none | none, both release orders | none |
| scan shift through every chain | no mismatch | 8 chains, 16,317 registers | the same |
| FIRST_FAULT at the counter wrap (own check) | as specified | pass | pass |
| equivalence, routed netlist to the RTL (own job) | proved | routed netlist to the synthesized one in 5 s, that to the RTL in 567 s | 6 s and 414 s |
| rotation, macros and clock gates (own check) | pass | pass: every macro clock pin stopped in every cycle without an access on its port | pass |

The block is one level (`mmse`), so flat timing across a hierarchy does not
apply. Sign-off's DRC deck runs on 64 of the die's 320 windows of 10 um in
each run, so the DRC figure covers the windows drawn and not the whole die.

## Hand-off views

`make handoff` builds the views from the routed database into
`build/mmse/handoff`, reads every view back and lists them in
`manifest.json` with their SHA-256 and source commit. Nothing it builds is
committed. On the clean clone of run 17, `make handoff` built the 19 views of release
1.2 in 12 min 37 s, all 20 read-backs passed, and the manifest names commit
`ae03788` with no uncommitted change.

| view | file |
|---|---|
| layout | `mmse.gds` |
| abstract | `mmse.lef` (pins, obstructions on M1 to M7, supplies on the M7 straps, nothing on M8 or M9) |
| timing models | `mmse_func_SS.lib` to `mmse_shift_FF.lib`, one per mode and corner |
| netlist | `mmse.v`, with the scan chains |
| parasitics | `mmse.spef` (ASAP7 has one set of RC rules) |
| constraints | `mmse_func_SS.sdc` to `mmse_shift_FF.sdc`, with no file of this machine |
| Vt mix | `vt_mix.rpt` |

The LEF is read by the layout tool and a structural check, the GDS by
KLayout, the models and SDC files by the timing tool, and the netlist is
linked against the kit's libraries (not simulated there).
`doc/integration.rst` tells the SoC team what it needs and what changed in
1.2 (power and the timing models, nothing at the ports).

## What is signed off and what is open

Release 1.2 is signed off at the release bars by run 17: one `make signoff`
on a clean clone of the design commit `ae03788` with an empty build folder
gave SIGNOFF PASS with `--release` (31 checks, the goals, the frozen
comparison with the 1.1 placement, the record and the 9 planted faults among
them), and the project's own checks passed (Vt mix, clock report,
register-file slack, four-state check, scan shift, rotation, wrap,
equivalence). All three goals of 1.2 are met: 106.4 mW against 115 mW
(est.), 15,318 um2 against 15,400 um2 and +16.9 ps against +13.7 ps. The
hand-off views were built on the same clone (see above).

Release 1.1 is signed off at the release bars by run 13 (commit `afd232a`),
and release 1.0 by runs 9 and 13 (commit `b6bd174`). Run 13 was not one
uninterrupted `make signoff`: its 1.0 part ran on `e4f3b22` and its 1.1 part
on `afd232a` after a fix in the same clone (`runs/whole_signoff.rst`).

Open:

* The aim of at most 300 hold buffers on input-port paths is missed: 1,069
  remain (2,439 in 1.1), after three attempts. Moving the port repair out of
  the global-route stage took off the buffers that sign-off did not need,
  and clocking the port registers earlier could not keep them within the
  30 ps of the clock report. What remains is needed: a port's hold check asks
  about 45 ps of a path whose own delay is 21 ps on `bus_in` and 30 ps on
  `in_data` (`runs/gated_macro_clocks.rst`). The total of 1,840 meets its aim
  of 2,500. The miss stands in `signoff/pending` under a key of the
  project's own, since no sign-off check measures it; the row was added after
  run 17.
* Mutant survivors of the sign-off draw, within the bars:
  - The test enable of a register-file clock gate stuck at 1 changes only
    power. The bench cannot see inside the block, but the rotation check
    fails on it (shown on a copy of the RTL with the read gates' test enable
    tied to 1: "macro clock ran while idle" on every read port).
  - Bit 2 of `rx_turn & gram_free` stuck at 1 changes nothing, because a
    channel set is freed only after the Gram buffer of its slot.
  - The `issue_next_valid` condition on `issue_partner` lets that register
    load in cycles with no issue, and its only reader takes its pipeline
    copy only with that stage's valid bit, so no input tells it apart.
* Further mutant draws of the 1.1 bench (`--seed 1` to `5`) left five
  survivors that the locked bench cannot catch. The draws were not repeated
  on 1.2. Each needs a test that the next change of the bench should add:
  - a constant bit of `round_negate`'s saturation value: a weight whose
    rounded negation overflows, so that the saturated value reaches the
    output;
  - `port_beat[3]` in the input link's beat counter: a framing error at a
    beat whose count differs from a legal end only in bit 3;
  - `flush_end` in the sequencer: a `wt_ready` pattern that holds a solved
    set while the last write-back of the next solve completes, so that the
    flush's end decides the hand-over;
  - the lane's `!rst_n` term of `busy`: a core reset while a lane is idle
    and its gated registers hold values that differ from their reset state,
    with a result read right after the release;
  - `solve_read_here` in a macro's read enable: in 1.2 this term also opens
    the macro's read clock, so a stuck-at-0 now loses the read, which the
    bench should see, but no draw has tried it.
* The top-level bench cannot see which clear lands on the counting edge of
  SUBBAND_COUNT, and it captures subband numbers up to 24 only, so bits 5 to
  30 and the exact edge rest on `make wrap`.
* Sign-off's power counts the register files twice (the kit's view and the
  1.2 mW a macro of the limits): run 17 gives 38.7 mW to the register files
  of its 106.4 mW, 18 mW of it from the limits. IR passes with it.
  `doc/integration.rst` gives the SoC the figure without the double count.
  Power and IR are estimates either way.
* The hold model of `apb_psel` was up to 6.1 ps pessimistic against the flat
  block in 1.1. The comparison was not repeated for 1.2.
* The equivalence job pairs the routed netlist with the synthesized one
  register by register, but not the synthesized netlist with the RTL. That
  step searches for the register relation, with the reader's one x (the
  default arm of an if/else chain) taken as a don't-care (`tools/README.rst`).
* Software cannot tell release 1.1 from 1.2, nor 1.0 from 1.1 except by
  `apb_pslverr` on 0x020 (design review E10). The register set of 1.2 is
  that of 1.1.
* Sign-off's DRC deck covers the windows it draws, not the whole die.
* ASAP7 has no antenna rules, so none were checked.

## Test command

```
make ci
```

`.ci/run` installs what the tests use and runs it. Its wall time on a clean clone is in `runs/README.rst`. `make ci` runs the model's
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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, records and report excerpts |

## Tools

The project needs the installed sign-off command `signoff` (its checks are the
sign-off; only SIGNOFF PASS signs the block off), OpenROAD and its flow
scripts with the ASAP7 platform, Verilator, KLayout, ImageMagick's `convert`
for the picture, and Python 3 with numpy and pytest. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
in `tools/README.rst`.
