Markermeer-MMSE release 1.2
===========================

Release 1.2 has the function, ports and abstract of release 1.1 and about
half its power. Each of the 15 register files now gets a clock edge on a port
only in a cycle in which that port reads or writes, where in 1.1 both clock
pins of every macro took the free-running clock, and the kit's view charges
every edge (*Markermeer-MMSE specification*, section Clock gates). The
layout is new, with the input-port hold repair moved out of the global-route
stage (*Runs*, port hold repair).

Release 1.2 is named by two commits of the branch ``main``: ``ae03788``
for the design, its flow and its sign-off configuration, and the commit that
adds this note in its final form for the documents. Run 17, one ``make
signoff`` on a clean clone of ``ae03788`` with an empty build folder, gave
SIGNOFF PASS at the release bars with 31 checks, the goals, the frozen
comparison, the record and the 9 planted faults among them, and every own
check of the project passed. ``make handoff`` built the views on the same
clone. With that pass, release 1.2 takes the place of 1.1 as the signed-off
release.

What changed
------------

* RTL: ``sram_2p_128x64`` clocks each port of its macro through ``clock_gate``
  with that port's enable, and ``scan_en`` as test enable. In ``shift`` both
  clock pins of every macro see every edge, as in 1.1. The locked testbench
  of 1.1 passes unchanged and bit-exact, at 2,384 cycles a subband.
* Clock tree: each macro has a buffer of its own beside its pins, driving its
  two gates, on the tree net whose arrival clocks the macro about 5 ps before
  the register mean at SS.
* Repair: the global-route stage reads the SDC again on its own estimate and
  leaves the input ports' hold to the clock tree and ECO stages, and hold
  repair keeps nothing in hand beyond its margin.
* Pins: the placement stage places the 906 signal pins of release 1.1 from a
  table that ``make frozen-pins`` writes from the 1.1 placement, rebuilt from
  commit ``afd232a``, and sign-off compares ports, pins, pin order and
  outline with that placement.
* No other register clock was gated. After the lanes, which were already
  gated, the largest register group was the pass-through bus at 1.7 mW, which
  must never stall (``runs/power_breakdown.rst``).

Before and after
----------------

The power groups come from ``make power-groups`` on the sign-off folders of
run 13 (1.1) and run 17 (1.2).

=====================================  ==============  ==============
figure                                 1.1             1.2
=====================================  ==============  ==============
power, TT workload (est.)              188.6 mW        106.4 mW
register-file clock pins               99.1 mW         17.5 mW
register-file other pins               1.2 mW          1.3 mW
limits' 1.2 mW a macro                 18.0 mW         18.0 mW
``macro_power_mw``                     120.3 mW        38.7 mW
registers, lanes                       25.5 mW         25.4 mW
registers, other units                 5.7 mW          5.6 mW
clock buffers and gates                11.1 mW         11.1 mW
logic, lanes                           17.3 mW         17.4 mW
logic, other units                     1.8 mW          1.9 mW
hold buffers                           1.0 mW          0.5 mW
other repair and port buffers          5.4 mW          5.4 mW
leakage                                2.0 mW          2.0 mW
placed cells                           105,376         102,785
cell area                              15,518 um2      15,318 um2
hold buffers                           4,504           1,840
hold buffers on input-port paths       2,439           1,069
setup WNS at SS                        +13.7 ps        +16.9 ps
hold WNS at SS                         +29.9 ps        +29.0 ps
hold WNS at FF                         +10.1 ps        +6.0 ps
port-register skew at SS               28.0 ps         17.7 ps
static IR drop (est.)                  1.49%           0.88%
=====================================  ==============  ==============

Power, IR drop and every path that touches a register file rest on the
macro's typical-only view and are estimates. The power of both releases
includes the 1.2 mW a macro that the limits add for the IR analysis on top
of the view's own power (18 mW for the block).

Sign-off runs
-------------

======  ===========================================================  ==============================
run     what                                                         result
======  ===========================================================  ==============================
14      first layout with gates on tree nets                         dropped, ECO stage failed
15      layout of the release flow, sign-off ``--only`` checks       all passed
16      sign-off ``--only`` with ``--record`` on run 15's layout     figures recorded
17      ``make signoff`` on a clean clone of ``ae03788``,            SIGNOFF PASS, 31 checks
        ``--release``
======  ===========================================================  ==============================

*Runs*, sections gated register-file clocks and whole sign-off, hold the
records, and ``runs/excerpts/signoff_run17.txt`` the sign-off's lines.

Open items
----------

* The aim of at most 300 hold buffers on input-port paths was missed in
  three attempts (best: 1,069 in run 15). The rest is needed at sign-off,
  where a port path must cover about 45 ps of hold with 21 to 30 ps of its
  own delay (*Runs*, gated register-file clocks). It stands in
  ``signoff/pending`` as a row of the project's own.
* Sign-off's power counts the register files twice, as in 1.1.
* Mutant survivors are listed in the README, with what a better test would
  drive. The bench is locked for this release.
* The hold model of ``apb_psel`` and the synthesized-to-RTL equivalence
  carry over from 1.1 as they were.
