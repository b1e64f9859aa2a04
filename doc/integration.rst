Markermeer-MMSE integration notes
=================================

``mmse`` is a hard macro of 197.10 by 157.68 um (31,079 um2) with its outline
fixed at RTL freeze. Release 1.6 holds 104,503 placed cells and 15 register
files. The SoC carries four instances, one per 100 MHz carrier. The ports,
registers and their behaviour are specified in *Markermeer-MMSE interface*.

Every figure below is of release 1.6 at 1228.8 MHz and comes from whole
sign-off run 50 of ``runs/`` or from ``make handoff`` on the same
routed database, unless the text names another run. Release 1.7, the
1351.68 MHz grade, has a section of its own. Figures marked (est.) rest on
the register files' typical-only timing view, or on their power, which is
only what their view and the limits state.

Releases 1.6 and 1.7
--------------------

Releases 1.6 and 1.7 take the place of releases 1.4 and 1.5. Both are new
layouts of the 1.6 RTL in the outline of 1.4, with the same pins, pin order
and M7 supply straps, and sign-off's frozen comparison holds their ports,
pins, pin order and outline to the final layout of 1.4. Every mask and every
view is new: layout, abstract, netlist, parasitics, timing models and SDC.
``make compare-views`` and ``make grade-compare-views`` hold each grade's
LEF outline and pins and its models' pins to the views of 1.4, and record
the rest. RELEASE reads 0x00000106 in both grades, so software knows the RTL
from it and the SoC knows the grade from the views that it was given.

For software, a framing error right after a core reset is now counted once,
with its flag, and the first event after a core reset is counted at most
five ``apb_clk`` cycles after the 51st ``clk`` edge after ``rst_n`` rises or
after the event, whichever is later (*Markermeer-MMSE interface*, Counters).
For the SoC, ``rst_n`` has an assertion budget of 150 ps in 1.6 and 110 ps
in 1.7, where 1.4 and 1.5 promised 366 ps (see Resets), and the SDC of
``func`` enables timing through the reset synchronizer's clear arcs, a line
that a top's own constraints must carry too when it times the block flat.

Release 1.7: the 1351.68 MHz grade
----------------------------------

Release 1.7 is the grade of release 1.6 for an SoC that runs the core clock
at 1351.68 MHz (739.8 ps), eleven times the sample rate. Its figures come
from run 51, its whole sign-off at the release bars, or from ``make
grade-handoff`` on the same routed database. The port budgets keep their
picoseconds, and ``rst_n`` has 110 ps. The grade uses SLVT on its worst paths (6.8% of the cells, with
22.2% LVT and 71.0% RVT), within the SoC's limits of at most 32% SLVT and
at least 35% RVT. Its power is 114.3 mW at TT in the sustained workload
(est.), with the same double count of the register files as 1.6, and its
static drop 0.93% (est.) on the worst rail. The mean ``clk`` arrival at the
registers is 276.4 ps at SS, and the SoC balances its tree to that figure
for this grade. Each lane clock gate takes a buffer in front of its clock
pin, so that the lanes' registers, four fifths of all, are clocked with the
free-running ones, and the registers on port paths lie within 14.2 ps of
the mean at SS, against the 37.0 ps (5% of the period) that the limits
allow. Setup slack is +25.8 ps at SS and hold slack +4.1 ps at FF with the
budgets below. The hold model of ``in_data[0]`` asks for up to 10.5 ps more
than the flat block needs at SS.

Earlier releases
----------------

Release 1.5 was the 1351.68 MHz grade of the 1.4 RTL. Release 1.4 was
release 1.3 with the read-only register RELEASE at 0x024 (0x00000104) made
in the metal and via layers alone. Release 1.3 was a new layout of the 1.2
design with groups of spare cells, and release 1.2 gated every register
file's clocks by its port's access. Release 1.1 added FIRST_FAULT at 0x020.
Their notes are ``doc/release_1.1.rst`` to ``doc/release_1.5.rst``.
Software that finds ``apb_pslverr`` at 1 on a read of 0x024 knows that the
block is release 1.3 or older, and releases 1.1, 1.2 and 1.3 cannot be
told apart by software.

Views
-----

``make handoff`` builds the views from the routed database into
``build/mmse/handoff``, reads each one back and writes ``manifest.json`` with
the size, SHA-256 and source commit of every file. Nothing generated is
committed.

==============================  ==============================================================
view                            how it is made
==============================  ==============================================================
``mmse.gds``                    the merged layout that sign-off reads (cells, macros' LEF
                                shapes, fill)
``mmse.lef``                    abstract of the routed block: outline, every signal pin on its
                                layer and edge, obstructions on M1 to M7, the supply pins on
                                the M7 straps, nothing on M8 or M9
``mmse_MODE_CORNER.lib``        timing model for ``func`` and ``shift`` at SS, TT and FF, each
                                written in a run of its own with one corner loaded, from the
                                mode's SDC without ``set_driving_cell``
``mmse.v``                      the routed netlist with its scan chains, as the equivalence
                                job proves it
``mmse.spef``                   parasitics of the routed block. ASAP7 has one set of RC
                                rules, so one SPEF serves every corner
``mmse_MODE_CORNER.sdc``        the block's constraints with every value written out as a
                                number, so a top reads them with no file of this machine
``vt_mix.rpt``                  threshold flavours of the routed cells
==============================  ==============================================================

The read-backs are listed in ``readback.rpt`` beside the views. The LEF is
read by the layout tool and checked for its pins, layers and size, the GDS by
KLayout (top cell and bounding box), each Liberty model and each stand-alone
SDC by the timing tool, and the netlist is linked against the kit's libraries.
The netlist is not simulated there. Its equivalence with the RTL is the job
of ``make equiv``.

The read-back compares nine port arcs of each func model with the flat
block at the same corner (``runs/handoff_arcs.rst`` gives the method). Every
model figure of 1.6 lies on the safe side of the flat one. The largest gap
is the hold of ``apb_psel``, where the model asks for 2.8 to 6.0 ps more
than the block needs (2.7 to 5.9 ps in release 1.3). The shift models were
not compared.

``make handoff`` builds the views of 1.6 in ``build/mmse/handoff`` and
``make grade-handoff`` those of 1.7 in ``build/mmse_fast/handoff``.

The stand-alone SDC counts the port budgets from the mean register arrival
of its corner, written as a number, so there is one file per mode and
corner. The block's own constraints count from a reference pin at that
arrival instead, and the read-back found up to 14 ps more setup slack with
the stand-alone files than with the block's constraints (shift mode at SS).
A top that times the block flat with these files should keep that margin.

Pins
----

=====  =====================================================  ========
edge   ports                                                  layers
=====  =====================================================  ========
north  ``clk`` (M7, x = 99.47 um), ``bus_in_*``               M5, M7
south  ``bus_out_*``                                          M5, M7
west   ``in_*``, ``apb_*``, ``rst_n``, ``scan_*``             M4, M6
east   ``wt_*``                                               M4, M6
=====  =====================================================  ========

The bus pins on the north and south edges are aligned, so the SoC can route
the sample bus straight through. Signals inside the block use M1 to M7, and
M8 and M9 are left free over the whole block for the SoC's grid.

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driving it and every output
with 5 fF of load. A weaker driver or a heavier load at the top must be
checked in the SoC's timing or buffered next to the pin.

Clock
-----

``clk`` enters in the middle of the north edge, above the factor column, to
keep the block's clock tree short. The tree has bounded skew. Each register
file's two clock gates hang on the register tree through a buffer of their
own, so that the macro is clocked a little before the registers around it.

======  ====================================  ===========================
corner  ``clk``, mean arrival at registers    ``apb_clk``, mean arrival
======  ====================================  ===========================
SS      266.7 ps                                71.0 ps
TT      197.2 ps                                51.8 ps
FF      158.4 ps                                40.9 ps
======  ====================================  ===========================

The port budgets count from that mean arrival, so the SoC balances its tree
to the block's registers and not to the ``clk`` pin. The Liberty models carry
the insertion delay in their arcs. The registers on port paths lie within
38.9 ps of the mean at SS by sign-off's count, against the 40.7 ps (5% of
the period) that the limits allow, and within 30 ps on the project's own
clock report (19.1 ps in release 1.4).

============  =========  =========  ===============================
interface     in, max    out, max   counted from
============  =========  =========  ===============================
input link    366 ps     366 ps     mean ``clk`` arrival
weight link   326 ps     326 ps     mean ``clk`` arrival
sample bus    448 ps     407 ps     mean ``clk`` arrival
APB           4 ns       4 ns       mean ``apb_clk`` arrival
============  =========  =========  ===============================

The minimum input and output delays are 0 on every interface, and the
resets have the assertion budgets of Resets. Setup slack is +26.3 ps at SS
and hold slack +5.6 ps at FF with these budgets (+25.6 and +6.7 ps in
release 1.4). The worst setup path is the assertion of ``rst_n`` to a
register of the weight link at the east edge. Paths into and out of the
register files rest on their typical-only view, doubled in margin by the
constraints, so their slack is an estimate. On the flow's extraction
(``make macro-slack``) the worst of them has +33.6 ps of setup at SS into a
register file and +43.7 ps out of one, and +7.8 ps of hold at FF into one
and +149.0 ps out of one. The 30 register-file gate enables have +104.9 ps
of setup and +78.5 ps of hold, and no port reaches one.

Power
-----

Sign-off gives 106.7 mW (est.) at TT for the workload run of the testbench
(the sustained workload at the full clock rate), against 106.9 mW in
release 1.4 and 188.6 mW in release 1.1. Of this, 38.7 mW is charged to the
15 register files and the rest to the logic, of which 11.4 mW is the clock
tree and 2.0 mW leakage. The spare cells add about 0.5 mW, mostly at the
spare flops' clock pins.

The register files' power now follows their use. The kit's view charges
1.345 pJ for each clock edge on each of a macro's two clock pins, and a pin
now sees an edge only in a cycle with an access on its port: about 31% of
cycles for a read port and 3 to 5% for a write port in the sustained
workload (``runs/power_breakdown.rst``). At full rate with every port idle
the 30 clock pins draw nothing but leakage, and with every port busy they
would draw about 99 mW as in 1.1. A top that budgets power by activity
should take the port use of its own traffic.

The register-file figure counts each macro twice. The limits add 1.2 mW a
macro, which is what the IR target assumes for a macro, on top of the kit's
view. The SoC's power analysis should take the view's share alone, or about
88.7 mW for the block at TT in this workload.

The block's supply pins are its M7 straps (``VDD`` and ``VSS``). Sign-off
feeds each rail over the whole of these straps and reads a static drop of
0.99% (est.) on the worst rail at the power above, against the limit of 3%. This
drop covers only the block, from its M7 straps down to the cells. The drop in
the SoC's grid down to the M7 straps comes on top and must be budgeted at the
top, with straps on M8 dense enough to feed every M7 strap of the block.

Resets
------

The SoC keeps the following reset timing:

* ``rst_n`` is low for at least 8 ``clk`` cycles and is released with ``clk``
  running.
* ``apb_rst_n`` is low for at least 4 ``apb_clk`` cycles and is released with
  ``apb_clk`` running.
* Either reset can be asserted in any cycle, and the two can be released in
  either order.
* ``rst_n`` is asserted from a register on ``clk`` within 150 ps of the
  mean ``clk`` arrival at the block's registers (110 ps in the 1351.68 MHz
  grade), and ``apb_rst_n`` from a register on ``apb_clk`` within 4 ns.
  ``in_ready`` and ``apb_pready`` then fall before the edge that would
  complete a transfer, and every register of the domain takes the reset at
  that edge. An assertion from another source still resets the block, but a
  transfer at the nearest edge can be acknowledged and lost.

The assertion reaches ``in_ready`` through the reset synchronizer's clear arc
in the same cycle, so the path from ``rst_n`` to ``in_ready`` shares the
period with ``in_ready``'s output budget of 366 ps, the 25 ps of
uncertainty and the derates between the two budgets' reference arrivals
(about 47 ps at SS). The path itself takes about 170 ps in the grade and
200 ps at 1228.8 MHz, of which the two port buffers are half. Releases 1.4
and 1.5 promised 366 ps for ``rst_n`` and did not time the path. That
promise leaves 56.8 ps for it at 1228.8 MHz and nothing at 1351.68 MHz, and
no release meets it. The SoC should assert ``rst_n`` from a register placed
beside the block's west edge (``rst_n`` is 23.6 um up that edge).

A core reset loses the subbands in flight, up to three of them. The sender
starts again with beat 0, and the weight receiver must accept a subband of
fewer than 256 beats followed by a new ``wt_first``. The APB registers keep
their values through a core reset. An APB reset leaves the core running and
sets ``accept`` back to 1.

Rotation and throughput
-----------------------

With input waiting, the block holds three subbands: it receives subband q+2
while q+1 is factored and q is solved. The testbench's sustained workload
gives one subband every 2,384 cycles, against the goal of 2,560. While
``wt_ready`` stays low the block takes no more than three subbands and then
holds ``in_ready`` at 0 after beat 0 of the fourth.

Regularization floor
--------------------

The SoC must keep every pivot at or above 2^-8 of full scale (128 as a stored
integer), which it does by keeping sigma^2 at or above 2^-8 of the full scale
of G. Above the floor the error against exact arithmetic grows with the
condition of G, from under 1% for full-rank channels to about 35% of W and
8% of the detected signal W H for rank-1 channels at the floor (the
specification's section Guard bits and the regularization floor gives the
figures). Below the floor the block still matches the reference model bit
for bit, but the weights lose accuracy. Such a pivot clamps a scaling shift, so the
subband leaves with ``wt_clip`` at 1 and is counted in CLIP_COUNT. A pivot at
or below 0 gives ``wt_fault`` and zero weights instead.

Pass-through bus
----------------

The 264-bit uplink sample bus (``bus_in_data``, ``bus_in_valid`` and
``bus_in_tag``) enters at the north edge and leaves at the south edge two
``clk`` cycles later. The latency is fixed, the bus is not stalled and
neither reset affects it. Its outputs are known two edges after ``clk``
starts. The two register stages sit about 30 um inside the north and south
edges in a corridor near the east edge.

Test
----

The block has full scan with eight chains of 16,321 registers in all.

=====  ===========  =========  ===========
chain  clock        registers  wire length
=====  ===========  =========  ===========
0      ``clk``      2,308      3,690 um
1      ``clk``      2,308      3,617 um
2      ``clk``      2,308      2,959 um
3      ``clk``      2,308      3,867 um
4      ``clk``      2,308      3,521 um
5      ``clk``      2,308      3,007 um
6      ``clk``      2,304      3,803 um
7      ``apb_clk``  169        248 um
=====  ===========  =========  ===========

The tester drives ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``clk`` and
``apb_clk`` and samples ``scan_out[7:0]``. In shift both clocks run at
10 ns with ``scan_en`` and ``scan_mode`` at 1, and every other port is timed
with 4 ns outside the block. ``scan_mode`` holds both synchronized resets
inactive. In functional operation the SoC holds ``scan_en`` and
``scan_mode`` at 0. ``make scan`` shifts a pattern through every chain of
the routed netlist. Each new layout stitches its chains afresh by location,
so a pattern of 1.4 does not fit 1.6 or 1.7, and the 1.6 RTL has four
registers more (the wait of the event crossing). The spare flops are on
none of the chains, and neither are the register files.
In shift their clock gates are open, so both clock pins of every macro see
every shift edge and the macros are written wherever the shifted state
leaves an enable high. Their content is undefined after shift.

Spare cells
-----------

From release 1.3 the block carries groups of spare cells for metal-only
fixes after tape-out, as *Markermeer-MMSE specification*, section Spare
cells, plans them. Each group holds two NAND2, two NOR2, an AOI21, an OAI21,
an AOI22, an XOR2, an AO22, a scan flop, two inverters, a BUFx4, a TIEHI
and its own TIELO, which ties every input but the flop's clock. The groups stand on a
grid over every floorplan column, twice as dense in the control regions, and
no standard cell is more than 25 um from a spare of each kind. Spare cells
are named ``spare_gNNN_ROLE``. They sit inside the block's outline, so the
SoC's abstract (pins, outline and obstructions) does not change.

The spare flops hang on leaf nets of the clock tree, on ``clk`` or, near
the APB registers, on ``apb_clk``. They are on no scan chain, and their
``D``, ``SI`` and ``SE`` are tied low. A metal fix that uses spares changes
wires and vias from M1 to M7 only, and is delivered as a new GDS, netlist,
SPEF and timing models with the same LEF.

Threshold flavours
------------------

The routed block holds 73,936 RVT cells (70.8%) and 30,567 LVT cells (29.2%)
and no SLVT, against the limits of at most 32% SLVT and at least
35% RVT.
Taps, fill and macros are left out of the count.

Open items
----------

* Sign-off's power counts the register files twice, as described under
  Power.
* The hold model of ``apb_psel`` is up to 6.0 ps pessimistic in the views of
  1.6 (the read-back's arc comparison with the flat block, 2.8 to 6.0 ps
  from FF to SS), and the cause is not traced.
* The input link and bus-in port paths carry 891 hold buffers in 1.6 and
  749 in 1.7, which sign-off needs: the 5% derates, the hold uncertainty and
  the library's hold time ask about 45 ps of a port path whose own delay is
  21 to 30 ps (*Runs*, gated register-file clocks).
* ``rst_n`` cannot have the 366 ps that releases 1.4 and 1.5 promised (see
  Resets). The block meets 150 ps in 1.6 and 110 ps in 1.7.
* Release 1.6 has 2,226 hold buffers in all, against 1,802 in 1.4, since its
  register files are clocked from -24.7 to +81.5 ps of the register mean at
  SS. Its port registers lie within 38.9 ps of the mean by sign-off's count,
  close to the 40.7 ps allowed. The lane gate buffers that keep the grade's
  tree balanced were not tried on 1.6.
* The LEF abstract carries no antenna data. ASAP7 has no antenna rules, so
  none were checked.
