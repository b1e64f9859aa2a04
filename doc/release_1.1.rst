Markermeer-MMSE release 1.1
===========================

Release 1.1 is release 1.0 with one register more. FIRST_FAULT at 0x020 gives
software the number of the first subband since the last APB reset or
``clear`` that was sent with ``wt_fault`` at 1, so that it no longer counts
``wt_fault`` beats itself (*Markermeer-MMSE interface*, section FIRST_FAULT).
Release 1.0 has no FIRST_FAULT, and there 0x020 is unmapped.

Release 1.1 is named by two commits of the branch ``main``: ``afd232a`` for
the design, the ECO and its configuration, and the commit that adds this note
in its final form for the documents that describe it. The repository holds no
tag. The ECO's whole sign-off passed in run 12 (SIGNOFF PASS, 30 checks),
and run 13, ``make signoff`` on a clean clone, gave SIGNOFF PASS at the
release bars for release 1.0 and then for release 1.1 (31 checks), with the
project's own checks passing on both. Its 1.1 part first stopped because
``make signoff`` did not make the patched bench, and ran again once
``afd232a`` made it (*Runs*, whole sign-off, run 13).

How it was built
----------------

The change is a functional ECO on the routed database of release 1.0. The
1.0 RTL, testbench, constraints and flow scripts are unchanged, so ``make``
still rebuilds the 1.0 database and its sign-off. The RTL and bench changes
are the patches in ``eco/first_fault/``, which make applies to copies in the
build folder. The patched RTL is synthesized with the 1.0 settings, and
``flow/eco_first_fault.tcl`` copies the fan-in cones of the 32 new registers
and of the APB read data from that netlist into the 1.0 database. It sweeps
the 104 gates that they replace, places the 309 new cells beside the APB
registers with every other cell locked, joins the new flops to ``apb_clk``
leaves of the existing tree, appends them to scan chain 7 and routes only the
612 changed nets again. ``runs/first_fault_eco.rst`` is the run record.

What changed at the boundary
----------------------------

Nothing but the register. Ports, pins, pin order, outline and every 1.0 cell's
place are those of 1.0, which sign-off's frozen check compares with the 1.0
database, and the clock tree differs only by the 32 new sinks. Chain 7 now
holds 169 registers instead of 137, so a 1.0 scan pattern does not fit 1.1.
The timing and IR figures move by less than 1 ps and 0.01 points. Power
comes from the workload run of each release's bench:

============================  ============  ============
figure                        1.0           1.1
============================  ============  ============
setup WNS, func, SS           +12.9 ps      +13.7 ps
hold WNS, FF                  +10.1 ps      +10.1 ps
port-register skew, SS        27.7 ps       28.0 ps
power, TT (est.)              190.69 mW     188.63 mW
static IR drop (est.)         1.49%         1.49%
placed cells                  105,171       105,376
============================  ============  ============

Power and IR are estimates, since the register files' power is only what their
view and the limits state.

Sign-off runs
-------------

======  =========================================================  ======================
run     what                                                       result
======  =========================================================  ======================
11      drc of release 1.0 with ``--seed 1`` and ``--seed 2``      0 violations in both
12      the ECO stage and its whole sign-off with ``--record``     SIGNOFF PASS
13      ``make signoff`` on a clean clone, both releases,          1.0: SIGNOFF PASS;
        ``--release``                                              1.1: SIGNOFF PASS
======  =========================================================  ======================

Open items
----------

* The port hold buffers that the 1.0 flow's global route stage set on the
  input link and bus-in paths (about 2,439 cells, 155 ps of setup a path on
  ``in_data``) stay, since 1.1 is an ECO on that layout
  (*Runs*, port hold repair). The fix belongs to the next full layout.
* The ECO stage has no timing repair round and hangs each new flop on the
  nearest ``apb_clk`` leaf without a bound on the sinks a leaf gains.
* The three mutant survivors of release 1.0 remain, and further draws of the
  1.1 bench left five more outside FIRST_FAULT (README, open items).
* Software tells 1.0 from 1.1 only by ``apb_pslverr`` on 0x020.
* Power counts the register files twice, the ``apb_psel`` hold model is up
  to 6.1 ps pessimistic, and the synthesized netlists are proved against the
  RTL with registers free, as in release 1.0.
