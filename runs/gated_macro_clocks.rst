Gated register-file clocks and the port hold repair
===================================================

Release 1.2 is a new layout of the 1.1 design with the register files'
clocks gated and the input-port hold repair moved out of the global-route
stage (*Markermeer-MMSE specification*, section Clock gates, and
``runs/port_hold_repair.rst``). Four layouts decided how; two ran to the
end. Run 14 ran in the working build and run 15 in a build of its own, both
at 8 threads on CPUs 0 to 7. Timing below is the flow's own (``flow.sdc``,
its extraction), unless a row names sign-off.

Run 14: gates straight on the tree
----------------------------------

The first clock tree script hung each macro's two gates (``ICGx4``) on the
tree net one level above the leaf buffer nearest the pins. At the clock tree
stage the macros came out -11 to +39 ps from the register mean at SS. A
second version chose each gate's net by timing among the buffers within
60 um, which gave -12 to +13 ps, and the run went on. Its first try also
offered the lane gates' trees as taps, which would have clocked a macro only
while a lane was busy. That was seen in the log (``clknet_0_gen_lane_5_...``)
and stopped before routing.

Global routing then read -140 ps of setup (TNS -102,588 ps) and the routed
block -55 ps. The worst path ran from ``u_sequencer.load_data[9]`` to a lane
store, with its launch clock at 372 ps against 259 ps at the capture:

.. code-block:: text

   242.7 ^ clkbuf_4_3_0_clk/Y (BUFx8_ASAP7_75t_L)      fanout 8, 43.9 fF, slew 83.4 ps
   317.1 ^ clkbuf_5_3__f_clk/Y (BUFx12f_ASAP7_75t_L)   74.4 ps
   372.3 ^ u_sequencer.load_data[9]$_DFF_P_/CLK

Seven gates had chosen ``clknet_4_3_0_clk``, each over a branch of up to
40 um, and the net's slew slowed every register below it. The ECO stage then
added enough buffers to congest M6 and stopped with 86 router violations and
140 shorts in extraction (RCX-0577). Run 14 was dropped.

Port registers ahead of the tree (not kept)
-------------------------------------------

To cut the input-port hold buffers further, a clock tree script gave the 410
registers that capture ``in_data``, ``in_exp``, ``in_first`` and ``bus_in``
leaf buffers of their own, each moved by timing to a tree net that would
clock them 20 ps before the mean. The nets within reach of the west edge are
few and coarse, and the groups are wide, so the registers came out at -29.6
to +34.5 ps (37 outside the 30 ps limit of the clock report) and, with a
second round of choices, at -56.5 to +22.4 ps (120 outside). Both stopped at
the clock report, and the script was taken out. The bus would not have gained
in any case, since its hold then moves to the stage-one to stage-two and the
``bus_out`` paths, which have little slack of their own to give.

Run 15: one buffer a macro
--------------------------

Each macro now has one ``BUFx4f`` beside its pins that drives its two gates,
so a tree net carries one short branch a macro, and a net takes at most two
of them. The buffer's net is chosen by timing in two rounds, the second
after the parasitics of the first choice are estimated. The global-route
stage reads the SDC again on its own estimate, takes the input ports out of
its hold repair, and every hold repair keeps nothing beyond its margin
(``-hold_missed_only``).

=========================  =============  =============  =============  ============
stage                      setup SS ps    hold FF ps     hold buffers   macros from
                                                                        the mean, SS
=========================  =============  =============  =============  ============
clock tree (placement)     +20.2          +9.6           1,473          -7.9 to +20.4
global route               -146.6         -31.7 (ports)  1,600          -17.7 to +11.2
route (extracted)          -3.6           -22.3 (ports)  1,600          n/a
ECO and final              +14.5          +6.2           1,840          -11.0 to +14.5
=========================  =============  =============  =============  ============

``make hold-buffers`` on the final layout: 1,840 hold buffers, 1,069 of them
on the worst FF hold paths of the 1,151 endpoints behind input ports (256
on ``in_data``, 789 on ``bus_in``). ``make macro-slack``: setup +33.8 ps into
the register files and +14.4 ps out of them at SS, hold +20.1 ps in and
+158.1 ps out at FF, and the 30 gate enables at +100.0 ps of setup and
+96.3 ps of hold, with no path from a port.

Sign-off's slack, clocks, electrical, power, frozen, size and structure
checks on this layout (``--only``, not a release run) all passed: setup
+16.9 ps, hold +6.0 ps at FF, port skew 17.7 ps, clock skew 27.8 ps and
106.4 mW, of which 38.7 mW in the register files. The frozen comparison with
the placed database of release 1.1 passed on ports, pins, pin order and
outline.

Before and after
----------------

==============================  ===========================  ===========================
figure                          release 1.1 (run 13)         run 15
==============================  ===========================  ===========================
power, TT workload (est.)       188.6 mW                     106.4 mW
register files (est.)           120.3 mW                     38.7 mW
setup at SS                     +13.7 ps (run 12)            +16.9 ps
hold at FF                      +10.1 ps                     +6.0 ps
hold buffers                    4,504                        1,840
on input-port paths             2,439                        1,069
==============================  ===========================  ===========================

What missed
-----------

The aim of at most 300 hold buffers on input-port paths was missed three
times: by the global-route fix alone (1,314, on the 1.1 netlist), by early
port registers (no layout passed the clock report) and by run 15 (1,069).
What is left is needed at sign-off. A port's hold check runs from the
reference register's early arrival to the capturing register's late one, so
the 5% derates, 8 ps of uncertainty and the library's hold time ask about
45 ps of a path whose own delay is 21 ps on ``bus_in`` and 30 ps on
``in_data``. The flow's 10 ps margin comes on top. The ECO stage repairs
these paths on extracted parasitics, which time them within about 1 ps of
sign-off.

Not checked: the route stage of run 15 was not replayed, and the port paths'
buffers were not removed one by one to see how many sign-off could spare
beyond the flow's margin.
