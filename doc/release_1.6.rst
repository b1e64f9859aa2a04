Markermeer-MMSE releases 1.6 and 1.7
====================================

Release 1.6 is a new layout at 1228.8 MHz of a new RTL release, and release
1.7 is the 1351.68 MHz grade of the same RTL. Both take the place of release
1.4 in the SoC, with its outline, pins, pin order and M7 supply straps, and
replace releases 1.4 and 1.5. The RTL mends the event crossing after a core
reset, and both layouts now time the assertion of each reset through the
reset synchronizer. RELEASE reads 0x00000106 in both grades.

Releases 1.6 and 1.7 are named by commits of the branch ``main``: the
design commit ``74f1d88`` for the design, its flow and its sign-off
configurations (release 1.6 was signed off at ``e87974d``, and its layout
rebuilds byte for byte at ``74f1d88``, whose flow change touches only the
grade), and the commit that adds this note in its final form for the
documents. Release 1.6 gave SIGNOFF PASS at the release bars in run 50 and
release 1.7 in run 51, and both passed the project's own checks. Run 52,
``make signoff`` on a clean clone of ``74f1d88``, rebuilt both layouts byte
for byte and signed both off again with the same figures.

What changed for software
-------------------------

* A framing error right after a core reset is counted once, with its flag.
  Before, one taken up to about 12 ``clk`` cycles after ``in_ready``
  returned was counted twice, or not at all with STATUS.framing at 0,
  depending on how far the reset followed the last weight beat of a
  subband. The cause was the core side of the event crossing, which raised
  a new request and loaded a new payload while the APB side could still
  take the request that the reset had dropped.
* After a core reset the core side raises no request for 48 ``clk`` cycles
  after its synchronized reset ends, so the first event after the reset
  can be counted up to five ``apb_clk`` cycles after the 51st ``clk`` edge
  after ``rst_n`` rises, or after the event if that is later
  (*Markermeer-MMSE interface*, Counters).
  Events when no core reset came first keep their five ``apb_clk`` cycles.
* RELEASE reads 0x00000106 (major 1, minor 6) in both grades. Releases 1.4
  and 1.5 read 0x00000104.

What changed for the SoC
------------------------

* ``rst_n`` is asserted within 150 ps of the mean ``clk`` arrival at the
  block's registers in release 1.6 and within 110 ps in release 1.7, from a
  register on ``clk`` beside the block's west edge. ``apb_rst_n`` keeps its
  4 ns. Releases 1.4 and 1.5 promised 366 ps for ``rst_n`` without timing
  the path to ``in_ready``, and that promise cannot be met (integration
  notes, Resets).
* Every mask and every view is new. The abstract's outline, pins and pin
  order equal those of 1.4, which sign-off's frozen comparison holds.
* The SDC of ``func`` enables timing through the clear arcs of the reset
  synchronizer's flops (``set sta_preset_clear_arcs_enabled 1``), and the
  stand-alone SDC files carry the same line.

What changed in the design and the flow
---------------------------------------

* ``apb_regs``: a 6-bit count holds the core side of the event crossing for
  48 cycles after each core reset, and the release register joins the RTL
  (the patch of ``eco/release_register`` is no longer applied).
* Constraints: ``rst_n`` and ``apb_rst_n`` get input delays against their
  clocks, the timer follows the clear arcs, and only the second
  synchronizer flop's removal check is cut. Synthesis reads the constraints
  without the clear-arc line (``tools/README.rst``).
* Flow: the port buffers of ``rst_n`` and ``in_ready`` take LVT (SLVT in the
  grade). Register-file clock buffers take tree nets within 30 um, and leaf
  clusters stay within 40 um in both grades. The grade's last ECO round
  repairs only endpoints that miss, and gives a register clock pin that
  stays above 60 ps at SS behind the strongest leaf buffer and lies
  farther from it than the tree's cluster radius a clock buffer of its own
  (two spare flops in 1.7).
* make builds both layouts from the RTL itself. The metal fix of release
  1.4 and the sign-off of 1.3 stay in the tree and run at ``d08e0c2``,
  where ``make signoff`` builds and signs off releases 1.3, 1.4 and 1.5.
  ``make frozen-start`` rebuilds release 1.4 from that commit as the start
  of both frozen comparisons, and ``make handoff-1.4`` builds its views.

Results
-------

=========================================  ==================  ==================  ==================  ==================
figure                                     1.4 at 813.8 ps     1.6 at 813.8 ps     1.5 at 739.8 ps     1.7 at 739.8 ps
=========================================  ==================  ==================  ==================  ==================
run                                        27 (sign-off)       50 (sign-off)       37 (sign-off)       51 (sign-off)
setup WNS at SS                            +25.6 ps            +26.3 ps            +16.5 ps            +25.8 ps
hold WNS at FF                             +6.7 ps             +5.6 ps             +4.3 ps             +4.1 ps
``rst_n`` assertion budget, as timed       366 ps, untimed     150 ps, +78.5 ps    366 ps, untimed     110 ps, +71.0 ps
SLVT, LVT, RVT                             0, 28.5, 71.5%      0, 29.2, 70.8%      7.9, 22.7, 69.4%    6.8, 22.2, 71.0%
synthesized cells                          89,603              89,944              91,717              91,517
placed cells                               104,095             104,503             104,946             103,415
cell area                                  15,496 um2          15,543 um2          15,524 um2          15,399 um2
hold buffers, on input-port paths          1,802, 1,070        2,226, 891          2,081, 1,128        1,805, 749
clock insertion, mean at SS                284.7 ps            266.7 ps            284.2 ps            276.4 ps
port registers from the mean, sign-off     19.1 ps             38.9 ps             31.9 ps             14.2 ps
power, TT workload (est.)                  106.9 mW            106.7 mW            115.6 mW            114.3 mW
static IR drop, worst rail (est.)          0.89%               0.99%               1.02%               0.93%
=========================================  ==================  ==================  ==================  ==================

Release 1.6 passes every check of sign-off at the release bars in run 50,
and release 1.7 in run 51, among them the frozen comparison with the final
layout of 1.4 (ports, pins, pin order and outline), the goals, the record
and the planted faults (12 of 12 in 1.6, 13 of 13 in 1.7). The worst
register clock pin of 1.7 reads 49.0 ps of slew at TT against 60 (61.3 ps
on two spare flops in run 50, before their clock buffers). The own checks
of both passed after each sign-off: Vt mix, clock report, register-file
slack, hold buffers, spare check, four-state, scan shift, rotation, wrap,
equivalence of the routed netlist with the RTL and the reset paths. Runs 50
and 51 ran ``signoff`` and the own checks one by one in the working folder
on layouts that ``make`` had built there from the design commit's files;
the own checks of 1.6 that read only the RTL or an unchanged file ran in
run 47 on the same layout (*Runs*, reset mend). Run 52 ran the whole of
``make signoff`` on a clean clone of ``74f1d88``: it rebuilt release 1.4
from ``d08e0c2`` as the frozen start, built both layouts, signed off both
at the release bars and ran the own checks of both, which all passed.

Open
----

* ``rst_n``'s budget of 366 ps, which releases 1.4 and 1.5 promised,
  cannot be met, and ``tb/pending`` lists it.
* Release 1.6 has 2,226 hold buffers against 1,802 in 1.4, and its aim is
  2,300: its register files are clocked from -24.7 to +81.5 ps of the
  register mean at SS. Its port registers lie within 38.9 ps of the mean by
  sign-off's count, against 40.7 ps. The lane gate buffers of the grade were
  not tried on 1.6.
* The items of releases 1.4 and 1.5 that stand are listed in the README.
