Markermeer-MMSE release 1.0
===========================

Release 1.0 is the ASAP7 hard macro ``mmse`` as signed off by whole sign-off
run 9: ``make signoff`` on a clean clone of commit ``b6bd174`` with an empty
build folder, which gave SIGNOFF PASS in both modes at SS, TT and FF, with
the project's Vt-mix, clock-report, four-state and scan-shift checks passing.
Release 1.0 is named by two commits of the branch ``main``: ``b6bd174`` for
the design, constraint and flow files, and ``68f31f3`` for the documents that
describe it (this note in its first form, the README and the run records).
The commits in between change only documents and run records. The
repository holds no tag.

The block runs at 1228.8 MHz and sends one subband of weights every 2,384
cycles. It is 197.10 x 157.68 um with 15 register files, and it closes with
+12.9 ps of setup slack at SS and +10.1 ps of hold slack at FF on the
extracted layout. Paths through the register files rest on their
typical-only timing view, so their slack is an estimate: the worst of them
has +78.5 ps of setup at SS and +15.5 ps of hold at FF on the flow's
extraction (``make macro-slack``). Power (190.7 mW) and IR drop (1.49%) are
estimates too, since the register files' power is only what their view and
the limits state. Sign-off's DRC deck ran on 64 of the die's 320 windows of
10 um, so its 0 covers those windows; run 11 drew two more sets of 64 on the
same database with no violation. In run 13, ``make signoff`` on a clean
clone gave SIGNOFF PASS for release 1.0 at the release bars as well. The
routed netlist is proved equal to the RTL by the project's equivalence job.

What changed since the first signed-off block (run 7):

* The three Gram buffers and channel sets rotate by slot in a fixed cyclic
  order, so all 15 macros hold data and the block receives a subband while it
  factors the next and solves a third. Throughput went from 2,414 to 2,384
  cycles a subband.
* The input link's second buffer entry, which no input could fill, is gone,
  and the RTL holds no x value.
* The ECO takes the wires off every net of a changed cell and sizes up the
  drivers of slew-limited nets in a second round.
* The equivalence job proves the routed netlist, in two steps through the
  synthesized netlist, and CI runs it without a listed miss.
* ``make handoff`` builds and reads back the views for the SoC top.

The hand-off views are built by ``make handoff`` from the same commit and are
not committed. ``doc/integration.rst`` describes them and what the SoC team
must budget.

Open items:

* Three mutant survivors, within the bars, each with the reason no input
  tells it apart in the README.
* Sign-off's power counts the register files twice (120.3 mW of 190.7 mW).
  The integration notes give the SoC the figure without the double count.
* The hold model of ``apb_psel`` is up to 6.2 ps pessimistic, with the cause
  not traced.
* The equivalence of the synthesized netlist with the RTL searches for the
  register relation (8.5 to 11 minutes) instead of pairing registers.
