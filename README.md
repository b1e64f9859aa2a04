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
cycles in which it is used, which took the power estimate from 188.6 to
106.4 mW. Release 1.3 is a new layout of the 1.2 design with 106 groups of
spare cells in the base layers, so that a late fix can be made in metal
alone, and release 1.4 is the first such fix: a RELEASE register at 0x024,
built from 14 spare cells with new wires and vias on M2 to M4 only. The
block holds 104,095 placed cells and 15 register files on a 197.10 x 157.68
um die.

![Routed block by floorplan column](doc/images/floorplan.png)

The picture shows the routed block of release 1.3, whose base layers 1.4
keeps, with the metals left out
and the cells coloured by floorplan column: the input link, APB and resets
on the west edge, slices 0 to 3 with their channel-set macros, the factor
column with the three Gram buffers, the bus corridor with its two register
stages, and the output link on the east edge. Each white cross marks a group
of spare cells. `make floorplan-picture` draws it. The congestion map of the
1.0 global route is `doc/images/congestion.png`, and the fix of 1.4 over the
cells of the west band is `doc/images/release_fix.png` (`make
release-picture`): its three spare groups beside the APB logic and its 29
nets.

## Releases

| release | design commit | documents commit | signed off by | rebuilt by | release note |
|---|---|---|---|---|---|
| 1.4 | `484ae67` | the commit that holds this README | run 27 at the release bars | `make signoff` (sign-off of 1.3 and 1.4) or `make handoff` (views) | `doc/release_1.4.rst` |
| 1.3 | `05fc66a` | `8024d9a` | run 22 at the release bars | `make signoff` and `make handoff-1.3` at HEAD, or `git checkout 05fc66a`, then `make signoff` or `make handoff` | `doc/release_1.3.rst` |
| 1.2 | `ae03788` | `9e258e1` | run 17 at the release bars | `git checkout ae03788`, then `make signoff` or `make handoff` | `doc/release_1.2.rst` |
| 1.1 | `afd232a` | `7e91401` | run 13 at the release bars, run 12 | `git checkout afd232a`, then `make signoff-1.1` (sign-off) or `make handoff` (views) | `doc/release_1.1.rst` |
| 1.0 | `b6bd174` | `68f31f3` | run 9; run 13 again with `--release` | `git checkout b6bd174`, then `make signoff` or `make handoff` | `doc/release_1.0.rst` |

A release is named by its commits on `main`; the repository holds no tag.
Release 1.1 was an ECO on the routed database of 1.0, made from patches of
the 1.0 RTL and bench with a layout stage of its own
(`runs/first_fault_eco.rst`). The mainline holds the 1.1 design with the
register-file clock gates of 1.2, laid out behind the abstract of 1.1, and
from 1.3 on with spare cells (`runs/spare_cells.rst`). The 1.1 patches, ECO
stage and sign-off configuration stay at commit `afd232a`, which rebuilds
1.1. Release 1.3 passed at the release bars in run 22, and from its
documents commit on it is the signed-off release in place of 1.2. Release
1.4 is an ECO on the routed database of 1.3 in the same way, but it stays on
the mainline: make rebuilds 1.3 from its unchanged RTL and scripts and
applies the patches of `eco/release_register` and the fix stage to a copy
(`runs/release_register_eco.rst`). Release 1.4 passed at the release bars
in run 27, and from its documents commit on it is the signed-off release in
place of 1.3.

## Targets and results

Figures of release 1.4 come from run 27, `make signoff` at the release bars
on a clean clone of its design commit `484ae67`, which built and signed off
both releases (`runs/whole_signoff.rst`, excerpt in
`runs/excerpts/signoff_run27.txt`), and from run 23 of the fix
(`runs/release_register_eco.rst`) where the row says so. Figures of release
1.3 come from run 22 unless the row names another run. Figures marked
(est.) rest on the register files' typical-only timing view, or on their
power, which is only what their view and the limits state.

| target | limit | release 1.4 | release 1.3 |
|---|---|---|---|
| whole sign-off, `func` and `shift`, SS, TT and FF | SIGNOFF PASS | PASS at `--release`, 31 checks (run 27) | PASS at `--release`, 31 checks (run 22; PASS again in runs 25 and 27) |
| frozen comparison (1.4: with 1.3's layout; 1.3: with 1.2's) | 1.4: ports, pins, pin order, outline, base layers, clock tree, M5 to M9 and V4 to V8; 1.3: ports, pins, pin order, outline | pass, 0 cells added, removed, moved or resized, 29 nets rerouted | pass |
| masks that differ from 1.3, own GDS comparison | routing layers only; 1.4: M2 to M4 and V1 to V3 | M2, M3, M4, V1, V2, V3 (`make release-masks`, runs 23 and 27) | n/a |
| power, TT workload (goal) | at most 107.5 mW (est.) | 106.9 mW (est.) | 106.9 mW (est.) |
| register files' power | recorded | 38.7 mW (est.) | 38.7 mW (est.) |
| setup WNS, `func`, SS, extracted (goal) | at least +13.7 ps | +25.6 ps (est. on register-file paths) | +25.6 ps |
| hold WNS, FF (1.4 goal) | at least 0 | +6.7 ps (est. on register-file paths) | +6.7 ps |
| APB arcs into `apb_prdata[2]`, `[8]`, `apb_pslverr`, own script | 2 ns between the port budgets | worst setup slack +1,436 ps at SS, hold +66.6 ps at FF (run 23) | +1,526 ps, +60.8 ps |
| cell area (goal) | at most 15,496 um2 (1.4); 15,650 (1.3) | 15,496 um2 | 15,496 um2 |
| spare cells, own check | 300 um2 at most, every group whole, own ties, 25 um to every kind; 1.4: used inputs on signal nets | 14 used in 3 groups, 1,576 unused; every rule met (`make release-check-spares`) | 106 groups, 1,590 cells, 180.8 um2, at most 21.9 um |
| hold buffers, own script | at most 2,000 | 1,802 | 1,802 |
| hold buffers on input-port paths, own script | at most 1,100 | 1,070 | 1,070 |
| throughput, `bench_subband_cycles` | at most 2,560 | 2,384 | 2,384 |
| rotation, subbands received and waiting | 3 (all Gram buffers in use) | 3 | 3 |
| bit-exact weights, FIRST_FAULT and RELEASE, RTL and netlists | every bit | 12 of 12 runs, gate-level 24 of 24 | 12 of 12 runs, gate-level 24 of 24 |
| coverage, no exclusions | 90% of lines and branches | 99.7% lines, 99.3% branches | 99.7% lines, 99.3% branches |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (the same 3 survivors) | 28 of 30, 19 of 20 (3 survivors below) |
| planted faults, one per own check | every fault caught | 11 of 11 | 12 of 12 |
| cells, planned 78,000 | at most 156,000 | 89,603 synthesized (patched RTL), 104,095 placed | 89,756 synthesized, 104,095 placed |
| outline | 31,070 to 31,080 um2 | 197.10 x 157.68 um, 31,079 um2 | the same |
| port-register skew | 40.7 ps | 19.1 ps at SS | 19.1 ps |
| router violations, DRC, LVS | 0 | 0, 0 in the windows drawn, clean | 0, 0 in the windows drawn, clean |
| static IR drop | at most 3% | 0.89% on the worst rail (est.) | 0.89% (est.) |
| register-file paths, own script | none stated | setup +56.6 in, +38.0 out at SS; hold +18.7 in, +155.7 out at FF (est.) | the same |
| register-file gate enables, own script | no port path | +95.7 ps setup at SS, +103.7 ps hold at FF, no port path | the same |
| Vt mix, routed DEF | SLVT at most 32%, RVT at least 35% | RVT 71.5%, LVT 28.5%, SLVT 0% | the same |
| port registers, own clock report | within 30 ps of the mean | all within 30 ps | all within 30 ps |
| no unknown control output after reset | none | none, both release orders | none |
| scan shift through every chain | no mismatch | 8 chains, 16,317 registers, spare flops off the chains | the same |
| FIRST_FAULT at the counter wrap (own check) | as specified | pass | pass |
| equivalence, routed netlist to the RTL (own job) | proved | 8 s and 733 s (run 27) | 5 s and 474 s |
| rotation, macros and clock gates (own check) | pass | pass | pass |

The block is one level (`mmse`), so flat timing across a hierarchy does not
apply. Sign-off's DRC deck runs on 64 of the die's 320 windows of 10 um in
each run, so the DRC figure covers the windows drawn and not the whole die.
The setup goal of 1.3 is met with the ECO stage's setup margin raised from
10 to 20 ps; at the old margin the first layout with spares gave +13.2 ps
(run 20, `runs/spare_cells.rst`).

## Hand-off views

`make handoff` builds the views of release 1.4 from the fixed database into
`build/mmse_release/handoff` (`make handoff-1.3` those of 1.3 into
`build/mmse/handoff`), reads every view back and lists them in
`manifest.json` with their SHA-256 and source commit. Nothing it builds is
committed. On the clean clone of run 27, `make handoff` and `make
handoff-1.3` built the 19 views of each release side by side in 10 min 53 s,
all 20 read-backs of each passed, and both manifests name commit `484ae67`.
They first marked it dirty, because the run's own logs had been written
into the clone, and named it clean once the manifest step ran again with
the logs moved out. `make compare-views` found the LEF of 1.4 equal
to that of 1.3 line for line, and its six timing models changed only on
arcs of the APB ports (`runs/whole_signoff.rst`, run 27). `make
compare-views-fault` shows the comparison failing on a copy with one value
of a non-APB arc 1 ps larger and on a pin without its direction.

| view | file |
|---|---|
| layout | `mmse.gds` |
| abstract | `mmse.lef` (pins, obstructions on M1 to M7, supplies on the M7 straps, nothing on M8 or M9) |
| timing models | `mmse_func_SS.lib` to `mmse_shift_FF.lib`, one per mode and corner |
| netlist | `mmse.v`, with the scan chains and the spare cells |
| parasitics | `mmse.spef` (ASAP7 has one set of RC rules) |
| constraints | `mmse_func_SS.sdc` to `mmse_shift_FF.sdc`, with no file of this machine |
| Vt mix | `vt_mix.rpt` |

The LEF is read by the layout tool and a structural check, the GDS by
KLayout, the models and SDC files by the timing tool, and the netlist is
linked against the kit's libraries (not simulated there).
`doc/integration.rst` tells the SoC team what it needs and what changed in
1.4 (the masks of M2 to M4 and V1 to V3, the RELEASE register) and in 1.3
(the spare cells, nothing at the ports).

## What is signed off and what is open

Release 1.4 is signed off at the release bars by run 27: one `make signoff`
on a clean clone of the design commit `484ae67` with an empty build folder
built 1.3 and its metal fix and gave SIGNOFF PASS with `--release` for both,
31 checks each, in 196 min 31 s. For 1.4 these included the frozen comparison
with the 1.3 layout (base layers, clock tree and M5 to M9 kept; 0 cells
added, removed, moved or resized; 29 nets rerouted), the goals, the record
and the 11 planted faults. The project's own checks of both releases passed
after them, and for 1.4 the spare check of the fixed layout, the mask list
(M2 to M4 and V1 to V3 only) and the equivalence of the fixed netlist with
the patched RTL. The goals of 1.4 are met with the figures of 1.3, since no
cell changed: 106.9 mW against 107.5 mW (est.), 15,496 um2 against 15,496
um2, +25.6 ps against +13.7 ps, and +6.7 ps of hold at FF. The 1.3 database
rebuilt in the same run from its unchanged RTL and scripts and passed as
before. Release 1.4 took the place of 1.3 as the signed-off release with
its documents commit.

Release 1.3 was signed off at the release bars by run 22: one `make signoff`
on a clean clone of the design commit `05fc66a` with an empty build folder
gave SIGNOFF PASS with `--release` in 73 min 21 s (31 checks, the goals, the
frozen comparison with the 1.2 layout, the record and the 12 planted faults
among them), and the project's own checks passed (Vt mix, clock report,
register-file slack, hold buffers, spare check, four-state check, scan
shift, rotation, wrap, equivalence). The goals of 1.3 are met: 106.9 mW
against 107.5 mW (est.), 15,496 um2 against 15,650 um2, +25.6 ps against
+13.7 ps, and 1,802 and 1,070 hold buffers against 2,000 and 1,100. The
spares stand as the specification plans them, and the spare check holds
them in CI and after sign-off. The hand-off views were built on the same
clone. Runs 25 and 27 signed 1.3 off again, rebuilt from the commits of 1.4,
with the same figures.

Release 1.2 is signed off at the release bars by run 17 (commit `ae03788`),
release 1.1 by run 13 (commit `afd232a`), and release 1.0 by runs 9 and 13
(commit `b6bd174`). Run 13 was not one uninterrupted `make signoff`: its 1.0
part ran on `e4f3b22` and its 1.1 part on `afd232a` after a fix in the same
clone (`runs/whole_signoff.rst`).

Open:

* The `logic` item of the frozen comparison is not kept in 1.3. Against the
  routed netlist of 1.2 it reported 13,995 changes on a new layout of the
  same netlist, beginning with the register files and the lane registers
  behind their clock gates (run 20). Equivalence of the routed netlist with
  the RTL proves the function instead.
* What `--release` does with a row of the project's own in
  `signoff/pending` is untried: the one such row (the 300 hold buffers on
  input-port paths of 1.2) left with the new aim of 1,100, which 1.3 meets,
  so run 22 had no pending list.
* The equivalence job's proof of the synthesized netlist against the RTL
  has a wall budget of 1,800 s, and the patched RTL of 1.4 takes 609 to
  807 s of it alone. A CI run of `484ae67` that shared the machine with run
  27 and two mutant draws ran out of that budget, so CI failed there
  (`runs/README.rst`, section CI on a clean clone). CI passes only on a
  machine that it has to itself: alone, `1eb7f1b` passed in 28 min 11 s.
* To stay within 35 minutes, CI runs the bench, mutants and coverage on the
  patched copies of 1.4 only. Those of the unpatched 1.3 RTL with the
  locked bench run in `make signoff`, so a change that breaks only the
  locked bench on the 1.3 RTL is found there and not at landing.
* After the fix, the nearest unused spare of some kinds lies up to 37 um
  from a cell of the west band (`nor2` 35 um, `inv_0` 37 um), beyond the
  25 um of the plan, so the next APB fix takes groups one grid row further
  away. The fix measured what a metal fix costs: 72 to 112 ps on its APB
  arcs at SS, where the plan allowed 500 ps (design review K3).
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
* Further mutant draws of the 1.1 bench (`--seed 1` to `5`) left survivors
  that the locked bench could not catch. The bench patch of 1.4 adds a test
  for four of them, and its own draws on the fix's configuration with seeds
  1 to 5 (`runs/release_register_eco.rst`, mutant draws) all met the bars
  but still leave three of the four:
  - `round_negate`'s saturated value (seed 1: a constant bit of it; seed 3:
    the saturated flag of the imaginary part stuck at 0). It needs a weight
    whose rounded negation overflows, so that the saturated value reaches
    the output;
  - `port_beat[3]` in the input link's beat counter (seed 1). It needs a
    framing error at a beat whose count differs from a legal end only in
    bit 3;
  - the lane's `!rst_n` term of `busy` (seed 1). It needs a core reset while
    a lane is idle and its gated registers hold values that differ from
    their reset state, with a result read right after the release.

  The fourth, `flush_end` in the sequencer, did not survive. The draws also
  left survivors that no test targets yet, most of them in the sequencer's
  control (`issue_next_valid` in three draws, `load_end`, `back_shift` and
  `back_clamp`, `wb_last`, `occupancy`, `cluster_pending`, `set_state`,
  `gram_clip`, `load_begin`, `drain_was_fault`), the write link's
  `queue_data` reset and `busy` term, and clock-gate enables and test
  enables stuck at 1, which change only power. Each is listed with the test
  it needs in the record.

  The fifth survivor of the 1.1 draws, `solve_read_here` stuck at 0 in a macro's read enable, is no
  longer a survivor. Planted in a copy of the RTL, it failed all 12 bench
  runs (`signoff run --only design,bench` on a copy of commit `ea3ca4e`,
  351 s), each with its first
  weight all zeros at beat 0 of the first subband checked. In 1.2 and 1.3
  this term also opens the macro's read clock.
* The top-level bench cannot see which clear lands on the counting edge of
  SUBBAND_COUNT, and it captures subband numbers up to 24 only, so bits 5 to
  30 and the exact edge rest on `make wrap`.
* Sign-off's power counts the register files twice (the kit's view and the
  1.2 mW a macro of the limits): run 22 gives 38.7 mW to the register files
  of its 106.9 mW, 18 mW of it from the limits. IR passes with it.
  `doc/integration.rst` gives the SoC the figure without the double count.
  Power and IR are estimates either way.
* The hold model of `apb_psel` is up to 5.9 ps pessimistic against the flat
  block in 1.3 (6.1 ps in 1.1), and the cause is not traced
  (`runs/handoff_arcs.rst`).
* The equivalence job pairs the routed netlist with the synthesized one
  register by register, but not the synthesized netlist with the RTL. That
  step searches for the register relation, with the reader's one x (the
  default arm of an if/else chain) taken as a don't-care (`tools/README.rst`).
* Software cannot tell releases 1.1, 1.2 and 1.3 apart, nor 1.0 from 1.1
  except by `apb_pslverr` on 0x020 (design review E10). From 1.4 on, RELEASE
  at 0x024 gives the release number, and older releases answer it with
  `apb_pslverr` at 1.
* Sign-off's DRC deck covers the windows it draws, not the whole die.
* ASAP7 has no antenna rules, so none were checked.

## Test command

```
make ci
```

`.ci/run` installs what the tests use and runs it. Its wall time on a clean
clone is in `runs/README.rst`. `make ci` runs the model's self-test and the
factor timeline check and makes the patched copies of the RTL and bench of
release 1.4. It then runs two sequences side by side. On CPUs 8 to 14 run
the sign-off command's lock, design, bench, mutants and coverage checks on
the patched copies, the four-state reset simulation, the rotation check and
the unit check of the FIRST_FAULT wrap. On CPUs 0 to 7 runs the whole flow
of 1.3 from synthesis to GDS with the floorplan check and, beside the clock
tree and routing, `signoff run --early` on the placed DEF. Sign-off's
macros, grid, routing, slack and electrical checks on the routed DEF then
run beside the scan shift, the spare check, the metal fix of 1.4 on the
routed database, the spare check of the fixed layout and the equivalence
job, which proves the fixed netlist against the patched RTL on CPUs 8 to
11. Each stage reruns only when the content of its inputs changes. The
bench, mutants and coverage of the unpatched 1.3 RTL with the locked bench
are left to `make signoff`, whose sign-offs of both releases run them, so
that CI stays near 35 minutes.

`make signoff` builds everything from committed files, the final layout of
1.2 from commit `ae03788` as the frozen start of 1.3 among them, runs the
whole sign-off of 1.3 with `--release` and the project's own checks (the Vt
mix, the clock report, the register-file slack, the hold buffers, the spare
check, the four-state check, the scan shift, the rotation check, the wrap
check and equivalence), then the same for the metal fix of 1.4
(`signoff/mmse_release.toml`, `make release-checks`, which adds the mask
list). `make handoff` builds the views of 1.4, `make handoff-1.3` those of
1.3, and `make compare-views` compares the two. `make finish`, `make
release-layout`, `make bench` and the other targets run one step.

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
| `eco/` | the release register ECO of 1.4: RTL and bench patches, fix netlist, design file of the patched copy |
| `signoff/` | sign-off configurations of 1.3 and of the 1.4 fix, and the locked limits |
| `runs/` | run table, records and report excerpts |

## Tools

The project needs the installed sign-off command `signoff` (its checks are the
sign-off; only SIGNOFF PASS signs the block off), OpenROAD and its flow
scripts with the ASAP7 platform, Verilator, KLayout, ImageMagick's `convert`
for the picture, and Python 3 with numpy and pytest. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
in `tools/README.rst`.
