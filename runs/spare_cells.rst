Spare cells in the layout
=========================

Release 1.3 is a new layout of the 1.2 design with 106 groups of spare
cells (*Markermeer-MMSE specification*, section Spare cells). Three layouts
decided where in the flow the groups go in, and the third ran to the end.
All ran at 8 threads on CPUs 0 to 7. Timing below is the flow's own
(``flow.sdc``, its extraction) unless a row names sign-off.

Run 18: spares after global placement
-------------------------------------

The first script placed the groups FIRM right after global placement and
the scan chains, ahead of the placement stage's repair, with the spare flops
on ``clk`` and ``apb_clk`` before the tree. The tree came out different from
1.2's: 652 clock buffers against 753, the register arrivals spread over 50
ps against 27, and the macros -54 to +29 ps from the register mean. The
clock report failed with 10 input-link registers up to +35.1 ps from the
mean. The same placement with the spare flops taken off the clock before
the tree failed worse (175 ``bus_in`` registers outside the 30 ps), so the
flops were not the cause: any change to the placement gives the tree
builder a different tree here, and 1.2's tree kept its port registers
within 30 ps by a margin of about 12 ps only.

Run 19: spares after the placement repair
-----------------------------------------

With the groups placed once the logic was legal, and only the cells under
them moved aside, the tree was again different (735 buffers, 644 leaves)
and the clock report failed with 195 ``bus_in`` registers up to +35.6 ps.

Run 20: spares at the clock tree stage
--------------------------------------

The placement stage now only lays the sites out, while the floorplan's
column regions still stand, and keeps them on the block. The clock tree
stage places the groups once the tree and its repair stand, hangs each spare
flop on its nearest leaf net and legalizes. The placed database equals
1.2's line for line, and the tree is 1.2's, with the clock report's mean at
305.5 ps (1.2: 305.2) and every port register within 30 ps.

Sign-off ``--only`` on this layout found three things:

* Its netlist reader stopped on ``spare_g000_tie``, a cell with the name of
  its own tie net. The tie cell is now ``spare_gNNN_tielo``.
* ``[frozen]`` ``logic`` against 1.2's routed layout reported 13,995 changes,
  beginning with the register files and the lane registers behind their
  clock gates (``its logic differs from gen_lane[0].u_lane.u_clock_gate.u_icg.GCLK on``).
  The check does not take this new layout of the same netlist, so
  ``logic`` left the configuration and equivalence with the RTL proves the
  function.
* Slew at SS went over 320 ps on 9 pins, up to 360 ps, on nets of two lane
  flops and an ``AO332x1`` that the ECO stage's slew step had left as they
  were, since it sized up only buffers. The step now also makes a gate or
  flop the strongest cell of its own function and flavour. A lane flop so
  made ``SDFHx4`` then missed hold at FF by 0.7 ps on its scan path, once its
  net was routed afresh, so the ECO stage repairs hold once more on those
  routes.

The setup goal was then missed by 0.5 ps (+13.2 ps at sign-off). The worst
path ran from ``u_sequencer.gram_state[2][2]`` to ``load_data[39]`` through
an RVT ``AO332x1`` with 17.9 fF on its output and 282 ps of slew. The ECO
stage's repair had stopped at its margin of 10 ps, so that margin is now
20 ps, above the goal.

Run 21: the release layout
--------------------------

With those fixes the flow ended at +20.3 ps of setup at SS and +6.1 ps of
hold at FF. Sign-off ``--only`` with ``--record`` on this layout passed every
check that it ran (size, structure, placement, equiv, frozen, electrical,
parasitics, slack, corners, routing, power, ir, constrained, exceptions,
clocks, sdc) and met the three goals. The goal check also reported that the
run measured no ``bench_subband_cycles``, since the testbench was not among
its checks. The own checks passed as well (``make hold-buffers check-spares
clock-report macro-slack vt-mix scan equiv``). Structure and both
equivalence checks took the spare cells with no entry.

.. code-block:: text

   Hold buffers: PASS: 1802 in all (aim 2000), 1070 on input-port paths (aim 1100)
   ok    spare area 180.8 um2 (limit 300 um2): 106 groups (96 grid, 10 control), 1590 cells
   ok    tielo: farthest cell 21.87 um from a spare (limit 25 um), gen_lane[6].u_lane._10741_ at (161.41, 21.33)
   Clock report: PASS clk 284.7 ps mean insertion, apb_clk 72.4 ps, 1219 port registers, all within 30.0 ps of the mean

The farthest cells from a spare of every role (21.8 to 21.9 um) lie in the
rows below and above the macro stacks of slices 0 and 3, as the plan
expected.

What the spares cost
--------------------

=====================================  ==============  ==============
figure (sign-off unless named)         1.2, run 17     1.3, run 21
=====================================  ==============  ==============
placed cells                           102,785         104,095
cell area                              15,318 um2      15,496 um2
of which spare cells                   none            180.8 um2
utilization                            66.7%           67.3%
setup WNS at SS                        +16.9 ps        +25.6 ps
hold WNS at SS                         +29.0 ps        +28.7 ps
hold WNS at FF                         +6.0 ps         +6.7 ps
power, TT workload (est.)              106.4 mW        106.9 mW
clock power                            11.07 mW        11.19 mW
register-clock skew                    27.8 ps         34.7 ps
port-register skew at SS               17.7 ps         19.1 ps
static IR drop (est.)                  0.88%           0.89%
wire length                            978,390 um      987,490 um
hold buffers (own script)              1,840           1,802
hold buffers on input-port paths       1,069           1,070
=====================================  ==============  ==============

The spare cells cost their own area and 0.5 mW, of which 0.12 mW is clock
power at the spare flops' pins and leaf nets. The register-clock skew
that sign-off reports grows by 7 ps. The likely cause is the spare flops,
each at the end of a leaf net's wire that the tree builder did not balance,
though this was not traced. No data path reaches a spare flop, so such skew
times nothing. Wire length grows by 0.9%,
mostly in the tie nets and in the detours around the groups.

Congestion at global route is that of 1.2: 5 gcell edges over their
adjusted capacity by 5 tracks in all, and 17% of the die asking for more
than detailed routing can fill, up to 131% near (83.2, 53.6) um in the
factor column (133% near (88.9, 52.4) um in 1.2). In both congestion
pictures the five edges lie at the edges of the macro stacks (the Gram stack
and the stacks of slices 2 and 3 in 1.3, slices 1 and 2 and the Gram stack
in 1.2), where the spare groups are not. Detailed routing left no
violation.

The worst setup paths moved. In 1.2 they left the register files (+16.9 ps
to ``u_wt_link.queue_data[3][23]``). In the first layout of run 20, at the
ECO margin of 10 ps, the worst was the sequencer path through the RVT
``AO332x1`` above (+13.2 ps), which a cell moved aside by a spare group
lengthened. With the margin at 20 ps the ECO stage sped that path and the
register-file paths up, and the worst paths are now lane multiplier paths
(+25.6 ps from ``gen_lane[0].u_lane.operand_4[2]`` to ``ir_piece_5[0][18]``).
At equal margins the spares therefore cost about 3.7 ps of setup.

Not run on run 21: gatesim, rtl, crossings, macros, grid, drc, lvs and the
planted faults, which the release run covers. Gatesim, rtl, crossings,
macros and grid passed on the first layout of run 20.
