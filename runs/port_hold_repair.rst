Port hold repair
================

The input link on the west edge registers ``in_data``, ``in_exp``,
``in_first`` and ``in_valid`` in ``u_in_link``, a port buffer and a few gates
behind the pins. In the release 1.0 layout these are the worst setup paths at
SS (``in_data[10]`` at +12.9 ps), and each ``in_data`` path carries 6 to 12
hold buffers, while sign-off finds +58.7 to +89.4 ps of hold on the 106
``in_data`` endpoints at FF (mean +73.5 ps). The flow's hold repair therefore
saw a harder check at these ports than sign-off does. This record traces
where, on copies of the release 1.0 stage databases.

The port hold check
-------------------

Every port budget counts from the register nearest the mean clock arrival
(``at_mean_arrival``), so the ``-min 0`` input delay of a port starts at that
reference register's early clock arrival. The hold check of a port path is
thus the late clock arrival at the capturing register less the early arrival
at the reference register, plus 8 ps of uncertainty and the library hold
time. The flow repairs it to +10 ps. Both arrivals come from the timer and the
parasitics it holds when the check is made, and the SDC fixes neither.

The constraints are not the cause. Written back with ``write_sdc``, the clock
tree stage after both of its reads of ``constraints/flow.sdc``, the global
route stage and sign-off's ``constraints/func.sdc`` all hold 910
``set_input_delay`` lines, each with a ``-reference_pin``, with propagated
clocks, 8 ps of hold uncertainty, ``BUFx2`` drivers and 5% derates, and no
``set_clock_latency``, source latency or ``-add_delay`` of their own. The
second read in the clock tree stage replaces the unreferenced delays of the
first. On ``cts.odb`` one read or two give the same written SDC and +10.8 ps on
``in_data[10]``. On the final layout the flow's own timing of ``in_data[10]``
(``flow.sdc``, both corners, the flow's extraction) reads +85.9 ps, against
+84.7 ps under sign-off's constraints and extraction.

What the repair saw
-------------------

The clock tree stage was replayed from ``place.odb`` and the global route
stage from ``cts.odb``, with reports added before and after each repair. Both
replays ended exactly as the stage logs did (1,641 hold buffers in the clock
tree stage, 2,444 and 433 in the two global route rounds). The hold check of
``in_data[10]`` at FF, in ps:

==============================  =========  =======  =======  ========  =====  =======
view                            reference  data     capture  required  slack  hold
                                clock      arrival  clock                     buffers
==============================  =========  =======  =======  ========  =====  =======
clock tree, before hold repair  144.1      177.0    172.8    188.7     -11.7  0
global route, before round 1    166.4      222.0    275.6    291.7     -69.7  2
global route, end of stage      166.7      317.6    248.7    264.2     +53.4  11
final layout, ``flow.sdc``      148.9      299.1    197.6    213.3     +85.9  11
sign-off                        149.8      299.2    198.9    214.5     +84.7  11
==============================  =========  =======  =======  ========  =====  =======

The reference clock is the early arrival at the reference register, which is
``gen_lane[4].u_lane.ir_6[27]`` in the clock tree stage,
``gen_lane[4].u_lane.kind[9][1]`` in both global route rows,
``gen_lane[5].u_lane.store[16][16]`` in the flow's final timing and
``gen_lane[5].u_lane.buffer_data[50]`` at sign-off. The capture clock is the
late arrival at ``u_in_link.buffer_data[10]``.

Required time less the reference arrival is what the data path must cover:
44.6 ps in the clock tree stage, 125.3 ps before the first global route round
and 64.7 ps at sign-off. Over all 106 ``in_data`` endpoints the clock tree
stage asked 20.1 ps less than sign-off (``bus_in`` 2.7 ps less), so every
buffer that stage put on these paths is needed at sign-off. The first global route round asked
57.4 ps more on average (``bus_in`` 12.5 ps, ``wt_ready`` 18.8 ps), and it
added seven buffers to ``in_data[10]``.

The difference lies in the clock arrivals that the global routes give. The
capture branch towards the west edge is priced far slower there than the
extraction finds it, while the reference register sits in a lane near the
middle. The flow's timer at FF:

================================  ========  =========  ================================
parasitics                        mean      reference  ``u_in_link.buffer_data[10]``
================================  ========  =========  ================================
placement, ``cts.odb``            156.5 ps  156.5 ps   161.1 ps, +4.6 ps from the mean
global routes, before round 1     190.4 ps  180.1 ps   259.5 ps, +69.1 ps from the mean
extracted, final layout           162.2 ps  161.7 ps   184.4 ps, +22.2 ps from the mean
================================  ========  =========  ================================

Arrivals here are midway between early and late, as the mean counts them.

The clock nets on that capture path carry 52.0 fF (``clknet_1_0__f_clk``),
24.3 fF (``clknet_3_0_0_clk``) and 21.4 fF (``clknet_5_1__f_clk``) of wire on
the global routes, against 38.0, 13.6 and 16.7 fF extracted and 31.4, 10.5
and 13.0 fF on placement. A smaller part comes from the order of the global
route script, which reads the SDC on placement parasitics and so picks a
reference 10 ps before the mean of the global routes. Reading it again after ``estimate_parasitics -global_routing``
moves the reference to ``u_sequencer.drain_exp[5]`` at 177.9 ps and takes
``in_data[10]`` from -71.6 to -60.0 ps at the start of the stage.

The repair also went past its own aim. After round 1 the ``in_data`` endpoints
stood at +30.7 to +53.2 ps in the stage's own reports, and round 2 added two
more buffers to ``in_data[10]``, which read +44.2 ps before that round. Within
a round the capture arrival moves as repaired cells' clock nets are estimated
again and then rerouted (275.6 ps before round 1, 238.2 ps after its setup
repair in a replay that ran setup and hold apart, 248.5 ps after rerouting).
The repair does not print its own view, so this part is not resolved.

Effect
------

Hold buffers in the final layout, with the stage that inserted each:

=====================================================  =====  ========  =========
buffers                                                cells  area um2  stages
=====================================================  =====  ========  =========
all hold buffers                                       4,504  367.5     1,645 clock tree, 2,812 global route, 47 ECO
on the worst FF hold path of an input port's endpoint  2,439  200.6     1,008 clock tree, 1,431 global route
of which on ``in_data`` paths                          1,000  76.0      201 clock tree, 799 global route
of which on ``bus_in`` paths                           1,226  107.7     749 clock tree, 477 global route
=====================================================  =====  ========  =========

The eleven ``BUFx2`` on ``in_data[10]`` add 120.3 ps at FF and 289.8 ps at SS
to a path with +12.9 ps of setup slack. Sign-off's +84.7 ps of hold is 74.7 ps
above the flow's aim, which scaled by the chain's SS to FF ratio is about
180 ps of the chain at SS. Over the 55 ``in_data`` endpoints whose worst setup
and hold paths start at the same port, the chain averages 265 ps at SS, of
which about 155 ps is beyond sign-off's need. On ``bus_in`` it is 177 ps, of
which about 88 ps. These are linear estimates from the chains' delays, since
no buffer was removed and retimed.

How the numbers were taken
--------------------------

Every run was pinned to one CPU with one thread. OpenROAD cannot read the
layout tool's databases (schema 0.139 against 0.129), so the stage views ran
in the layout tool (``$(LAYOUT_TOOL)`` in ``tools/tools.mk``) and OpenROAD read
the final DEF. On the same parasitics the two timers agree on ``in_data[10]``
within 0.5 ps.

.. code-block:: text

   stage views      copies of flow/cts.tcl and flow/global_route.tcl on place.odb and cts.odb, with
                    report_checks -path_delay min -scenes fast -from [get_ports in_data[10]] -format full_clock_expanded
                    and the same from all data inputs (-group_path_count 100000 -endpoint_path_count 1)
                    before and after each repair_timing
   arrivals         mean_clock_arrival clk fast, report_arrival -scene fast PIN, report_net NET
   one or two reads read_sdc constraints/flow.sdc once or twice on cts.odb, then write_sdc and report_checks
   second read      read_sdc constraints/flow.sdc again after global_route and estimate_parasitics -global_routing
   sign-off         openroad -no_init: read_lef, read_liberty (the FF or SS files that sign-off reads),
                    read_def final.def, read_spef of the FF.spef or SS.spef that an earlier sign-off run extracted,
                    set clock_tree_built 1,
                    source constraints/func.sdc, set_propagated_clock, on-chip variation, report_checks as above
   buffer count     odb walk of final.odb, cts.odb and global_route.odb for hold* instances, and the hold*
                    cells on each input port's FF hold path of the sign-off run

The sign-off run matches sign-off's own figures for this layout (hold
+84.65 ps and setup +12.9 ps on ``in_data[10]``, hold WNS 10.1 ps). The
``signoff`` command itself was not run.

Not checked
-----------

The route and ECO stages were not replayed, and the ECO's 47 buffers were not
traced beyond their fan-in. Why round 1 overshot and round 2 padded a path
that met its aim was not pinned down. Shift mode, APB, the scan inputs and
hold at SS were not examined, except that ``in_data[10]`` holds +182.5 ps at
SS on the global routes. Whether the slow clock estimate on the global routes
comes from detours around the register file stacks was not looked into. The
fix below was not tried.

Fix for the next layout
-----------------------

``flow/global_route.tcl`` should read ``constraints/flow.sdc`` after
``estimate_parasitics -global_routing`` and keep the clocked data inputs out of
that stage's hold repair (``set_false_path -hold -from`` those ports, set in
that script only), so that the input port hold buffers are set by the clock
tree stage on placement parasitics and by the ECO on extracted ones, which
times ``in_data[10]`` within 1.2 ps of sign-off. By the clock tree stage's
20 ps shortfall on ``in_data`` the ECO would then add about two ``BUFx2`` to
each ``in_data`` path.

Fix in release 1.2
------------------

``flow/global_route.tcl`` now reads ``constraints/flow.sdc`` again after
``estimate_parasitics -global_routing`` and sets ``set_false_path -hold
-from [all_inputs -no_clocks]`` for its own session, and every hold repair
runs with ``-hold_missed_only``. A trial on the clock tree database of
release 1.1's netlist, carried to the final stage, left 2,706 hold buffers
(1,314 on input-port paths): the global-route stage added none to the
ports, but its setup repair took 112 of the clock tree stage's buffers off
the ``in_data`` paths and the ECO put them back with more. Release 1.2
keeps the fix; its layout (run 15, *Gated register-file clocks and the port
hold repair*) has 1,840 hold buffers, 1,069 of them on input-port paths.
