Markermeer-MMSE integration notes
=================================

``mmse`` is a hard macro of 197.10 by 157.68 um (31,079 um2) with its outline
fixed at RTL freeze. It holds 105,171 placed cells and 15 register files. The
SoC carries four instances, one per 100 MHz carrier. The ports, registers and
their behaviour are specified in *Markermeer-MMSE interface*.

Every figure below comes from whole sign-off run 9 of ``runs/`` (``make
signoff`` on a clean clone) or from ``make handoff`` on the same routed
database, unless the text names another run.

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

The read-backs are listed in ``build/mmse/handoff/readback.rpt``. The LEF is
read by the layout tool and checked for its pins, layers and size, the GDS by
KLayout (top cell and bounding box), each Liberty model and each stand-alone
SDC by the timing tool, and the netlist is linked against the kit's libraries.
The netlist is not simulated there. Its equivalence with the RTL is the job
of ``make equiv``.

A few port arcs of each func model were compared with the flat block at the
same corner (``runs/handoff_arcs.rst``). Every model figure lies on the safe
side of the flat one. The largest gap is the hold of ``apb_psel``, where the
model asks for 2.8 to 6.2 ps more than the block needs. The shift models were
not compared.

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
keep the block's clock tree short. The tree has bounded skew, and the
register files hang on the register tree.

======  ====================================  ===========================
corner  ``clk``, mean arrival at registers    ``apb_clk``, mean arrival
======  ====================================  ===========================
SS      274.5 ps                              71.1 ps
TT      202.6 ps                              51.9 ps
FF      162.7 ps                              40.9 ps
======  ====================================  ===========================

The port budgets count from that mean arrival, so the SoC balances its tree
to the block's registers and not to the ``clk`` pin. The Liberty models carry
the insertion delay in their arcs. The registers on port paths lie within
27.7 ps of the mean at SS, against the 40.7 ps (5% of the period) that the
limits allow.

============  =========  =========  ===============================
interface     in, max    out, max   counted from
============  =========  =========  ===============================
input link    366 ps     366 ps     mean ``clk`` arrival
weight link   326 ps     326 ps     mean ``clk`` arrival
sample bus    448 ps     407 ps     mean ``clk`` arrival
APB           4 ns       4 ns       mean ``apb_clk`` arrival
============  =========  =========  ===============================

The minimum input and output delays are 0 on every interface. Setup slack is
+12.9 ps at SS and hold slack +10.1 ps at FF with these budgets.

Power
-----

Sign-off gives 190.7 mW at TT for the workload run of the testbench (47.7 us
at the full clock rate). Of this, 120.3 mW is
charged to the 15 register files and 70.4 mW to the logic, of which 11.2 mW
is the clock tree and 2.0 mW leakage.

The register-file figure counts each macro twice. The kit's view charges
1.345 pJ for each clock edge (6.6 mW a macro at full rate), and the limits
add 1.2 mW a macro on top of that, which is what the IR target assumes for
a macro. The block's own IR drop is therefore judged on
more current than the requirements assume. The SoC's power analysis should
take 1.2 mW a macro, or about 88 mW for the block at TT.

The block's supply pins are its M7 straps (``VDD`` and ``VSS``). Sign-off
feeds each rail over the whole of these straps and reads a static drop of
1.49% on the worst rail at the power above, against the limit of 3%. This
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
* ``rst_n`` is asserted from a register on ``clk`` within the 366 ps input
  budget of the west edge, and ``apb_rst_n`` from a register on ``apb_clk``
  within 4 ns. ``in_ready`` and ``apb_pready`` then fall before the edge that
  would complete a transfer. An assertion from another source still resets
  the block, but a transfer at the nearest edge can be acknowledged and lost.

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
of G. Below the floor the block still matches the reference model bit for bit,
but the weights lose accuracy. Such a pivot clamps a scaling shift, so the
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

The block has full scan with eight chains of 16,285 registers in all.

=====  ===========  =========  ===========
chain  clock        registers  wire length
=====  ===========  =========  ===========
0      ``clk``      2,307      3,804 um
1      ``clk``      2,307      3,525 um
2      ``clk``      2,307      2,964 um
3      ``clk``      2,307      3,865 um
4      ``clk``      2,307      3,591 um
5      ``clk``      2,307      3,013 um
6      ``clk``      2,306      3,734 um
7      ``apb_clk``  137        201 um
=====  ===========  =========  ===========

The tester drives ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``clk`` and
``apb_clk`` and samples ``scan_out[7:0]``. In shift both clocks run at
10 ns with ``scan_en`` and ``scan_mode`` at 1, and every other port is timed
with 4 ns outside the block. ``scan_mode`` holds both synchronized resets
inactive. In functional operation the SoC holds ``scan_en`` and
``scan_mode`` at 0. ``make scan`` shifts a pattern through every chain of
the routed netlist.

Threshold flavours
------------------

The routed block holds 72,562 RVT cells (69.0%) and 32,609 LVT cells (31.0%)
and no SLVT, against the limits of at most 32% SLVT and at least 35% RVT.
Taps, fill and macros are left out of the count.

Open items
----------

* Sign-off's power counts the register files twice, as described under
  Power.
* The hold model of ``apb_psel`` is up to 6.2 ps pessimistic, and the cause
  is not traced.
* The LEF abstract carries no antenna data. ASAP7 has no antenna rules, so
  none were checked.
