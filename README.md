# Markermeer-MMSE

Markermeer-MMSE is an MMSE weight solver for one 100 MHz carrier of a
64T64R massive-MIMO baseband, built as an ASAP7 hard macro. For each
two-PRB subband it factors the 16x16 Gram matrix and sends the 16x64
weights, bit-exact against the reference model. Release 1.6 (1228.8 MHz)
and release 1.7 (its 1351.68 MHz grade, 739.8 ps) are new layouts of the
1.6 RTL in the outline of release 1.4, with its pins, pin order and M7
supply straps, so either fits the place of 1.4 in the SoC. The 1.6 RTL
counts an event right after a core reset once, and both layouts time the
assertion of each reset through the reset synchronizer. Both releases are
signed off at the release bars.

<img src="doc/images/floorplan.png" width="480" alt="Routed block by floorplan column">

Routed 1.6 by floorplan column; crosses are spare groups (`make
floorplan-picture`). The grade's layout is `doc/images/fast_floorplan.png`
(`make grade-floorplan-picture`).

## Targets and results

Figures of 1.6 come from run 50 and those of 1.7 from run 51: sign-off at
the release bars and the own checks, run one by one in the working folder
on layouts that make built there from the design commit's files (1.6 at
`e87974d`, whose layout `74f1d88` rebuilds byte for byte; 1.7 at
`74f1d88`). Run 52, `make signoff` on a clean clone of `74f1d88`, rebuilt
both layouts byte for byte and gave both verdicts and every sign-off figure
again (`runs/reset_mend.rst`). (est.) rests on the register files'
typical-only view or power.

| target | 1.6 (1228.8 MHz) | 1.7 (1351.68 MHz) |
|---|---|---|
| whole sign-off, both modes, SS, TT, FF | PASS at `--release`, 31 checks (run 50) | PASS at `--release`, 31 checks (run 51) |
| frozen comparison with 1.4 | ports, pins, pin order and outline unchanged | the same |
| power, TT: at most 107.5 mW, grade 122 mW | 106.7 mW (est.) | 114.3 mW (est.) |
| setup WNS, SS: at least 0 | +26.3 ps | +25.8 ps |
| hold WNS, FF: at least 0 | +5.6 ps | +4.1 ps |
| `rst_n` assertion budget, timed through the synchronizer | 150 ps, +78.5 ps in hand at SS | 110 ps, +71.0 ps in hand at SS (flow extraction) |
| framing error right after a core reset counted once | `core_reset` sweep passes, both seeds | the same RTL |
| cell area: at most 15,650 um2, grade 16,300 | 15,543 um2 | 15,399 um2 |
| hold buffers: aims 2,300 and 1,100, grade 1,900 and 800 | 2,226 and 891 | 1,805 and 749 |
| `bench_subband_cycles`: at most 2,560 | 2,384 | 2,384 |
| clock-pin slew at TT: at most 60 ps | 56.2 ps | 49.0 ps |
| bit-exact, RTL and netlists | 16 of 16 bench items, gate-level 24 of 24 | 16 of 16, gate-level 24 of 24 |
| coverage: 90% | 99.7% lines, 99.3% branches | the same RTL |
| mutants: 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | the same RTL |
| planted faults | 12 of 12 | 13 of 13 |
| cells: at most 156,000 | 89,944 synthesized, 104,503 placed | 91,517 synthesized, 103,415 placed |
| outline: 31,070 to 31,080 um2 | 197.10 x 157.68 um, 31,079 um2 | the same |
| port-register skew: at most 5% of the period | 38.9 ps at SS (limit 40.7) | 14.2 ps at SS (limit 37.0) |
| port registers, own clock report: within 30 ps of the mean | all within 30 ps | all within 30 ps |
| router, DRC, LVS: 0 | 0, 0 in the windows drawn, clean | 0, 0 in the windows drawn, clean |
| static IR drop: at most 3% | 0.99% on the worst rail (est.) | 0.93% (est.) |
| register-file paths | setup +33.6 in, +43.7 out at SS; hold +7.8 in, +149.0 out at FF (est.) | setup +97.3 in, +22.3 out; hold +9.6 in, +173.6 out (est.) |
| register-file gate enables | +104.9 ps setup, +78.5 ps hold, no port path | +100.9 ps setup, +80.5 ps hold, no port path |
| Vt mix: SLVT at most 32%, RVT at least 35% | RVT 70.8%, LVT 29.2%, SLVT 0% | RVT 71.0%, LVT 22.2%, SLVT 6.8% |
| unknown control output after reset | none, both release orders | the same RTL |
| scan shift through every chain | 8 chains, 16,321 registers | 8 chains, 16,321 registers |
| FIRST_FAULT at the wrap, rotation, macros, clock gates | pass | the same RTL |
| equivalence, routed netlist to RTL | 8 s and 576 s | 8 s and 505 s |

## Releases

| release | design commit | documents commit | signed off by | rebuilt by |
|---|---|---|---|---|
| 1.6, 1228.8 MHz | `e87974d`, layout unchanged at `74f1d88` | the commit that holds this README | run 50 at the release bars | `make signoff`, `make handoff` |
| 1.7, 1351.68 MHz | `74f1d88` | the commit that holds this README | run 51 at the release bars | `make signoff`, `make grade-handoff` |
| 1.5, 1351.68 MHz | `ba75d2d` | `29a313a` | run 37 at the release bars | at `d08e0c2`: `make signoff`, `make grade-handoff` |
| 1.4 | `484ae67` | `58d5c78` | runs 27 and 37 | at `d08e0c2`: `make signoff`, `make handoff`; `make frozen-start` here |
| 1.3 | `05fc66a` | `8024d9a` | run 22 at the release bars | at `d08e0c2`: `make signoff-1.3`, `make handoff-1.3` |
| 1.2 | `ae03788` | `9e258e1` | run 17 at the release bars | at its design commit: `make signoff`, `make handoff` |
| 1.1 | `afd232a` | `7e91401` | runs 12 and 13 | at its design commit: `make signoff-1.1`, `make handoff` |
| 1.0 | `b6bd174` | `68f31f3` | runs 9 and 13 | at its design commit: `make signoff`, `make handoff` |

A release is named by its commits on `main`; there is no tag. Release notes
are `doc/release_1.0.rst` to `doc/release_1.6.rst` (1.6 and 1.7 share one).
The metal fix of 1.4 (`eco/release_register`, `flow/eco_release.mk`,
`flow/release_*.tcl`, `signoff/mmse_release.toml`) stays in the tree
outside the build and CI and runs at `d08e0c2`.

## Hand-off views

`make handoff` (1.6) and `make grade-handoff` (1.7) build the views (GDS,
LEF, Liberty and SDC for each mode and corner, netlist, SPEF, Vt mix), read
each back and list it in `manifest.json` with its SHA-256 and commit. `make
handoff-1.4` builds those of 1.4 from `d08e0c2`, and `make compare-views`
and `make grade-compare-views` hold each grade's outline, pins and model
pins to them. For the SoC: `doc/integration.rst`.

## Open

* `rst_n`'s assertion budget is 150 ps (1.6) and 110 ps (1.7), not the 366 ps that 1.4 and 1.5 promised, which no layout can meet (`tb/pending`, `doc/integration.rst`, Resets).
* 1.6 has 2,226 hold buffers (1.4: 1,802) and its aim is raised to 2,300, since its register files are clocked up to 81.5 ps after the register mean; its port registers lie within 38.9 ps of the mean by sign-off (limit 40.7). The lane gate buffers that balance the grade's tree were not tried on 1.6 (`runs/reset_mend.rst`).
* Grade: its APB control region holds no spare group of its own (`doc/release_1.5.rst`).
* The frozen comparison's `logic` is not kept from 1.3 on (`doc/release_1.3.rst`).
* Three survivors of the sign-off draw, within the bars (`runs/release_register_eco.rst`); the tests they need are worked out there but not written.
* The bench patch's tests miss three survivors of the draws with seeds 1 to 5 of release 1.4 (`round_negate`'s saturated value, `port_beat[3]`, the lane's `!rst_n` term of `busy`); the same record gives the test each needs.
* Software cannot tell 1.1, 1.2 and 1.3 apart (`doc/design_review.rst`, E10).
* FIRST_FAULT's bits 5 to 30 and clear edge rest on `make wrap` (`runs/first_fault_eco.rst`).
* Sign-off's power counts the register files twice (`doc/integration.rst`).
* The `apb_psel` hold model is up to 6.0 ps pessimistic (`doc/integration.rst`).
* Synthesized netlist to RTL is proved with registers free (`tools/README.rst`).
* The proof of synthesis against the RTL does not repeat: after the first CI of `e4c55e9` failed on it, 3 of 18 runs of the grade's job ended EQUIVALENT (378 to 663 s). CI now gives it four attempts of 900 s and can still fail on it: CI of `6989244` did, with three (`runs/README.rst`).
* DRC covers the windows drawn, not the whole die (`runs/whole_signoff.rst`, run 11).
* ASAP7 has no antenna rules (`doc/integration.rst`).

## Test command

```
make ci
```

`.ci/run` installs what the tests use and runs it (times in
`runs/README.rst`). After the model's checks, `make ci` runs the RTL checks
(`function`, `xprop`, `rotation`, `wrap`) on CPUs 8 to 14 beside the
grade's layout on CPUs 0 to 7, with the floorplan check and `signoff
--early`. Once routed, the grade's equivalence proof takes CPUs 0 to 3 of
its own, and the routed sign-off checks, scan shift and spare check CPUs 4
to 7.

`make signoff` rebuilds release 1.4 from `d08e0c2` as the start of the
frozen comparison, builds both layouts, signs off `mmse` (1.6) and
`mmse_fast` (1.7) with `--release` and runs the own checks of both. `make
standard-check` runs CI's layout checks on the 1.6 layout, before a change
to a file that only its flow reads lands. `make reset-paths` and `make
grade-reset-paths` report the reset assertion paths.

The project needs the installed `signoff` command (1.6d), the tools named
in `tools/README.rst`, OpenROAD, KLayout and Python 3 with pytest and
NumPy. Folders: `rtl/`, `tb/`, `model/`, `constraints/`, `fast/` (the
grade's constraints and settings), `flow/`, `scripts/`, `tests/`,
`signoff/`, `tools/`, `doc/`, `runs/`, `eco/`.
