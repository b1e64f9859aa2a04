Events after a core reset and the reset assertion paths
=======================================================

Release 1.6 mends the event crossing of ``apb_regs`` after a core reset and
times the assertion of both resets through the synchronizer's clear arcs.
Release 1.7 is its 1351.68 MHz grade. Both are new layouts of the 1.6 RTL in
the outline and with the pins of release 1.4. Timing below is the flow's own
extraction at SS in ``func`` unless a line says sign-off, and hold is at FF.

The fault
---------

The bench's ``core_reset`` test sweeps a framing error right after a core
reset that follows a subband's last weight beat by 2 to 21 cycles. On the RTL
of release 1.4 it failed in both seeds with 20 errors (FRAMING_COUNT up by 2,
or by 0 with the flag low). After a core reset the core side of the event
crossing waited two cycles and raised a new request with a new payload while
the APB side could still take the request that the reset had dropped. The
core side now waits 48 cycles after its synchronized reset ends, and only
then raises a request while its synchronized acknowledge reads 0 (the
specification's section Crossings derives the figure). Both seeds of
``core_reset`` pass on the mended RTL (the locked bench with the RELEASE
cases and the value 0x00000106).

The reset assertion paths
-------------------------

The old constraints bounded ``rst_n`` and ``apb_rst_n`` by a
``set_max_delay`` of one period and no script asked the timer to follow the
synchronizer's clear arcs, so the path from ``rst_n`` to ``in_ready`` was
never timed. The constraints now give each reset an input delay against its
clock and enable the clear arcs. The promise of 366 ps for ``rst_n`` leaves
813.8 - 366 - 366 - 25 = 56.8 ps for that path at 1228.8 MHz and nothing at
1351.68 MHz. The first layouts show what it takes: on run 38's routed grade
the path is 40.7 ps in the ``rst_n`` port buffer, 78.5 ps through the clear
arc, 22.9 ps in a buffer, 8.2 ps in the gate and 49.3 ps in the ``in_ready``
port buffer, 199.6 ps, and the flow's timing counted the two port budgets
from reference arrivals 47.1 ps apart. The two port buffers alone take 90 ps, so no
change that keeps the locked bench's rule (``in_ready`` low at the first
edge at which it samples ``rst_n`` low) can meet 366 ps in either grade. The
block keeps the synchronizer's gating, takes a faster flavour for the two
port buffers on that path (LVT, and SLVT in the grade) and states the budget
that it meets: 150 ps at 1228.8 MHz and 110 ps at 1351.68 MHz. ``apb_rst_n``
keeps its 4 ns.

Layouts
-------

=====  ========  =========================================  ==============================================
run    grade     change                                     result
=====  ========  =========================================  ==============================================
38     1351.68   ``rst_n`` at 150 ps, RVT port buffers      routed: -51.0 ps on ``in_ready``, -0.2 ps on a
                                                            lane gate enable from ``rst_n``
39     1228.8    ``rst_n`` at 200 ps                        stopped at the clock report: 72 port registers
                                                            up to +33.4 ps from the register mean
40     1351.68   ``rst_n`` at 110 ps, SLVT port buffers     stopped at the clock report: 254 bus stage
                                                            registers up to +36.4 ps
41     1228.8    ``rst_n`` at 150 ps, LVT port buffers,     routed: -34.8 ps on the APB counters against
                 leaves within 40 um                        the crossing bound, -25.8 ps in the sequencer
42     1351.68   synthesis without the clear arcs, macro    routed: -49.5 ps on a reset path after the
                 taps within 30 um                          ECO's last round
43     1228.8    synthesis without the clear arcs           stopped at the clock report: 22 registers
                                                            up to +32.3 ps
44     1228.8    macro taps within 30 um                    routed: +23.9 ps, hold +6.9 ps; the layout
                                                            of release 1.6
45     1351.68   last ECO round repairs misses only         routed: +19.7 ps, hold +5.1 ps; own checks:
                                                            port registers up to +34.0 ps, 3,224 hold
                                                            buffers
46     both      sign-off's routed checks on 44 and 45      1.6: +26.3 ps, hold +5.6 ps; 1.7: +23.3 ps,
                                                            hold +2.6 ps; both pass
47     1228.8    whole sign-off of 1.6 at ``430226c``       FAIL: two planted faults and three record
                                                            figures (see below), 29 checks pass
48     1351.68   a buffer in front of each early lane gate  routed: +21.3 ps, hold +4.9 ps; port
                                                            registers within 30 ps, 1,805 hold buffers
51     1351.68   a clock buffer of its own for a clock pin  routed: +21.3 ps, hold +4.9 ps; two spare
                 far from the strongest leaf buffer         flops behind buffers; the layout of
                                                            release 1.7
=====  ========  =========================================  ==============================================

Run 39's and run 40's late port registers hung below upper tree nets that
had taken a register-file buffer with up to 70 um of new wire. The flow moves
each register-file buffer to the tree net within reach that clocks its macro
closest to its target, and the reach was 60 um. The added wire slowed every
leaf below the net, and the bus stage registers in the corridor lay below
such nets (run 40: ``clknet_3_2_0_clk`` took buffers 71 um and 14 um away and
fed the leaf of ``u_bus_pipe.stage_data``). Trials of the clock tree stage on
run 40's placement, each taking the placed database as it was: a leaf span
of 30 um and a skew bound of 15 ps gave the same tree (the builder saw 3.8 ps
of skew either way), one macro buffer a net failed with 102 registers, a
step that moved late port-register leaves to other nets made it worse
(+52.9 ps, it loaded the same slow net), and a reach of 30 um passed with
every port register within +20.0 ps. Both grades now take 30 um
(``flow/route_settings.tcl``), which also fixed run 43.

Run 41 missed the crossing bound of one clk period on the APB counters by
34.8 ps. Synthesis had read the line of the constraints that enables the
clear arcs and built the counters' increment as a ripple chain, 539 ps over
the bound in its own estimate (FLOW-040), and the netlist differed
elsewhere too: read without that line the constraints gave the netlist of
the constraints before it, 89,959 cells against 89,633. Synthesis now reads
a copy without the line (``tools/synth.tcl``), and layout and sign-off time
the clear arcs.

Run 42's last ECO round started at +19.7 ps and chased the 20 ps margin of
the earlier rounds. Its repair inserted 26 buffers although the round asks
for sizing alone, the incremental route of 1,237 nets around them took four
passes of the router, and a reset net to ``u_sequencer.load_write[7]`` came
back with 96 ps of wire and -49.5 ps. Two gate inputs in ``u_wt_link`` then
read 359.7 and 342.3 ps of slew against 320. The last round now repairs only
endpoints that miss (``eco_final_setup_margin``).

Run 45 put the grade's port registers up to +34.0 ps after the register mean
on the flow's extraction, against the plan's 30 ps, and its hold repair
added 3,224 buffers, 602 of them on scan hops in the lanes. The lanes'
registers, four fifths of all, came 264 to 300 ps at SS after routing
(lanes 3, 5 and 7 earliest), while the free-running registers came about
295 ps, so the mean sat early and the scan hops from early to late lanes
needed hold delay. Once the tree stood, every lane came 9 to 12 ps before
the free-running registers: the builder balances a gated subtree against
the free tree coarsely. In run 48 each lane gate that came more than 8 ps
early took a ``BUFx4f`` of about 14 ps in front of its clock pin, which put
the lanes 2.4 to 5.0 ps after the free-running registers at the tree, the
port registers from -8.2 to +6.8 ps of the mean there, and after routing
within 30 ps (own report) with 1,805 hold buffers. A first try that moved
each lane gate to another tree net within 30 um spread the lanes from -33
to +94 ps and was dropped. Release 1.6 keeps its lanes as the builder left
them: its port registers lie within 30 ps on its own report.

Run 47, the first whole sign-off of 1.6, failed on two planted faults and
the record. The hold-buffer fault could not be shown, since the clean check
already failed (2,226 hold buffers against the aim of 2,000 of release 1.3),
and the swapped-gate fault found an AND3 that its script had no complement
for. The aims of 1.6 are now 2,300 and 1,100: its register files are
clocked from -24.7 to +81.5 ps of the register mean at SS (1.4: -10.7 to
+14.3), since their buffers take tree nets within 30 um, and about 190 more
hold buffers sit on the channel sets' write data. The record moved with the
new design (16 exceptions against 18, 678 excepted endpoints against 684,
and 3% less wire), and run 49 renewed it with ``--record``.

The reset paths on sign-off's extraction of run 44 (``make reset-paths``
with sign-off's SPEF, SS):

::

   Reset paths SS: rst_n to in_ready        slack   +78.5 ps, endpoint in_ready
   Reset paths SS: rst_n to registers       slack   +26.3 ps, endpoint u_wt_link.queue_data[1][61]$_SDFFE_PP0P_/D
   Reset paths SS: rst_n to clock gates     slack   +33.7 ps, endpoint gen_lane[6].u_lane.u_clock_gate.u_icg/ENA
   Reset paths SS: apb_rst_n to apb_pready  slack +1709.5 ps, endpoint apb_pready
   Reset paths SS: apb_rst_n to registers   slack +4797.1 ps, endpoint u_apb_regs.subband_count[31]$_SDFF_PP0_/D

   rst_n (in)                                         442.9
   input7747/Y (BUFx4_ASAP7_75t_L)            31.4    474.3
   u_reset_sync_core.second_stage/QN (clear)  77.7    552.0
   rebuffer5918/Y (INVx2_ASAP7_75t_L)         15.6    567.6
   _6043_/Y (OAI21x1_ASAP7_75t_L)             16.7    584.3
   _6044_/Y (INVx1_ASAP7_75t_L)               12.0    596.2
   output8055/Y (BUFx4_ASAP7_75t_L)           37.7    634.0
   in_ready (out)                                     634.8

The path from ``rst_n`` to ``in_ready`` takes 194.4 ps, and sign-off's two
port budgets count from the same reference pin, so the 150 ps budget keeps
78.5 ps in hand. The flow's own timing counted the two budgets from
different pins, 47 ps apart with the derates, which is why its layouts
aimed lower. The worst assertion path to a register is the block's worst
setup path, to the weight link at the east edge. With the clear-arc line
taken out of the SDC, the script finds no path from ``rst_n`` to
``in_ready`` and fails.

Runs 49 and 50: record and sign-off
-----------------------------------

Run 49 renewed the record of both configurations with ``--only
exceptions,routing --record`` on the layouts of runs 44 and 48 (16
exceptions against 18, 678 excepted endpoints against 684, and the wire
length). Run 50 then signed off both at the release bars in the working
folder at ``e87974d``, one configuration after the other, and ran their own
checks. The layouts were those that ``make`` had built there from the
files of that commit: ``make finish`` rebuilt the 1228.8 MHz layout from
the clock tree on after the lane gate step joined the flow, with
``lane_gate_buffer`` empty, and its DEF, netlist and SPEF came out byte for
byte those of run 44. Its GDS differs in 1,188 bytes of equal length, as
two merges of one DEF do, which write their time stamps. The own
checks of 1.6 that read only the RTL or the unchanged netlist (four-state,
scan shift, rotation, wrap, equivalence) are those of run 47 on the same
files.

Run 50 gave, for 1.6, SIGNOFF PASS with 31 checks at the release bars
(+26.3 ps of setup at SS, +5.6 ps of hold at FF, 106.7 mW and 0.99% of IR
drop, both estimates, port registers within 38.9 ps of the mean against
40.7, clock-pin slew 56.2 ps at TT, 12 of 12 planted faults, 19 of 19 record
figures), and its own checks passed: hold buffers 2,226 and 891 against the
aims of 2,300 and 1,100, register-file slack, clock report, Vt mix, spare
check and reset paths (``rst_n`` to ``in_ready`` +77.5 ps at SS and +72.2 ps
at FF on the flow's extraction, the removal check of the first synchronizer
flop +8.1 ps at FF). For 1.7 it gave SIGNOFF FAIL:

::

   FAIL  clocks       14 of 16 items passed, 2767 s
           fail slew/func/TT: 61.306 ps (at most 60), spare_g051_flop/CLK; 2 of 16443 pins over
           fail slew/shift/TT: 61.306 ps (at most 60), spare_g051_flop/CLK; 2 of 16443 pins over
   FAIL  faults       12 of 13 items passed, 645 s
           fail fast_extra_hold_buffers: the command exited with 0 and did not print 'Hold buffers: FAIL'
   SIGNOFF FAIL mmse_fast (not signed off): 29 passed; failed: clocks, faults; not applicable: antenna, rebuilt, levels

Its own checks passed, ``rst_n`` to ``in_ready`` with +71.0 ps at SS on the
flow's extraction (the FF corner of that report was still running when this
record was written). Every other sign-off check passed, with +26.2 ps of
setup at SS, +2.9 ps of hold at
FF, 114.3 mW and 0.93% (est.), and port registers within 14.1 ps of the mean
(31.9 ps in release 1.5). The clock-leaf step of the ECO had already made
the leaf buffer of ``spare_g051_flop`` the strongest of its flavour, so that
spare flop needs a nearer leaf, which is the next layout's work. The planted
fault adds 120 hold buffers on ``in_data[0]``, and the grade now has 1,805
and 749, so the aims of 1.5 (2,100 and 1,150) held them. The aims are now
1,900 and 800, which the planted buffers exceed, but no sign-off has run
with them. Both items stand in ``tb/pending``. The hand-off views of both
grades read back 20 of 20, and ``make compare-views`` and ``make
grade-compare-views`` hold their outline, pins and model pins to those of
1.4 (7 of 7 each). No run of ``make signoff`` on a clean clone was made for
these releases; run 50 ran its steps one by one.

Run 51: the grade's far clock pins and its sign-off
---------------------------------------------------

The two pins of run 50 were ``spare_g051_flop/CLK`` and
``spare_g052_flop/CLK``. Their spare groups lie in one row at y = 88.56 um
with three others, and ``flow/spares.tcl`` hung all five on the nearest leaf
net that no clock gate drives, ``clknet_leaf_51_clk``, whose buffer stood at
(96.8, 86.1) um beside its other 26 registers: 34.1 um from the first pin
and 24.2 um from the second, in x plus y. The ECO's clock-leaf step had made
that buffer a BUFx12f, so a stronger driver was no answer. The last ECO
round of the grade now gives such a pin a buffer of its own: a register
clock pin that still reads above 60 ps at SS after the leaf step and lies
farther from its leaf buffer than the tree's cluster radius (20 um) gets a
BUFx4f of the leaf buffer's flavour beside it, and the leaf net is routed
again without the long branch (``flow/eco.tcl``). Pins within the radius
keep their place, since a buffer after the last hold repair would move
their clock. In the rebuilt grade the step took exactly those two pins
(69.7 and 69.4 ps at SS before it); the router and the antenna check stayed
clean, and the flow's figures stayed at +21.3 ps of setup and +4.9 ps of
hold. ``make finish`` rebuilt the 1228.8 MHz layout from its ECO stage
after the change, since the stage's script changed, and its DEF came out
byte for byte that of run 50: its settings have no last round.

Run 51 signed off the grade at the release bars in the working folder at
``74f1d88``, which also takes the grade's two clock rows and its fault row
out of ``tb/pending``, and ran its own checks after it:

::

   PASS  clocks       16 of 16 items passed, 2100 s
   PASS  faults       13 of 13 items passed, 642 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mmse_fast: 31 passed; not applicable: antenna, rebuilt, levels

The worst register clock pin reads 49.0 ps at TT (``spare_g044_flop/CLK``),
setup +25.8 ps at SS, hold +4.1 ps at FF (+2.9 ps in run 50), 114.3 mW and
0.93% (est.), and the port registers lie within 14.2 ps of the mean. The
planted 120 extra hold buffers now exceed the aims of 1,900 and 800
(``Hold buffers: FAIL``), which run 50 had not tried. The own checks passed:
Vt mix (6.8% SLVT of 103,415 cells), clock report, register-file slack,
hold buffers (1,805 and 749), spare check, four-state, scan shift,
rotation, wrap, equivalence (8 s and 505 s) and the reset paths (``rst_n``
to ``in_ready`` +71.0 ps at SS and +64.7 ps at FF on the flow's
extraction). ``runs/excerpts/signoff_run51.txt`` holds the excerpt.
``make grade-handoff`` rebuilt the views of 1.7 on this layout: 20 of 20
read-backs (the largest gap of a port arc against the flat block 10.5 ps at
SS, as in run 50), and ``make grade-compare-views`` holds the outline, pins
and model pins to those of 1.4 (7 of 7).

Run 52: ``make signoff`` on a clean clone
-----------------------------------------

Run 52 ran ``make signoff`` on a clean clone of ``74f1d88`` with an empty
``HOME`` and a fresh build folder: ``make frozen-start finish grade-finish
bench-source`` on CPUs 8 to 14 beside run 51 (43 minutes), then, once run
51 had ended, ``make signoff`` alone (2 hours 1 minute). It rebuilt release
1.4 from ``d08e0c2`` as the frozen start and both layouts, whose DEFs came
out byte for byte those of runs 50 and 51 (the grade's netlist and SPEF
too). Both sign-offs passed at the release bars with 31 checks each and the
figures of runs 50 and 51 to the last digit (1.6: +26.3 ps, +5.6 ps,
106.7 mW, 0.99%, port registers 38.9 ps, clock-pin slew 56.2 ps; 1.7:
+25.8 ps, +4.1 ps, 114.3 mW, 0.93%, 14.2 ps, 49.0 ps), and ``make`` ended
with status 0 after the own checks of both (``checks`` and
``grade-checks``): equivalence 8 s and 617 s for 1.6, 5 s and 508 s for
1.7. ``make signoff`` does not run the reset-path reports; runs 50 and 51
ran them on the same layouts.
