Markermeer-MMSE integration notes
=================================

``mmse`` is a hard macro of about 166 by 133 um, with its outline fixed at RTL
freeze. The SoC carries four instances, one per 100 MHz carrier. The ports,
registers and their behaviour are specified in *Markermeer-MMSE interface*.

Views
-----

The Makefile builds the hand-off views from the routed database.

=========  ==================================================================
view       content
=========  ==================================================================
GDS        layout of the block
LEF        abstract with the outline, the signal pins, obstructions on M1 to
           M7 and the supply pins on the M7 straps
Liberty    timing model of the block at the sign-off corners (SS and FF)
netlist    final Verilog netlist, scan chains included
SPEF       parasitics of the routed block
SDC        the block's constraints for the ``func`` and ``shift`` modes
=========  ==================================================================

The Vt-mix report of the same routed database goes with them.

Pins and clocks
---------------

======  ==================================================================
side    ports
======  ==================================================================
north   ``clk`` in the middle, ``bus_in_*``
south   ``bus_out_*``
west    ``in_*``, ``apb_p*``, ``apb_clk``, ``rst_n``, ``apb_rst_n``, ``scan_*``
east    ``wt_*``
======  ==================================================================

``clk`` enters in the middle of the north edge, above the factor column, to
keep the block's clock tree short. The port budgets count from the mean clock
arrival at the block's registers, so the SoC balances its tree to those
registers and not to the ``clk`` pin. The port registers sit within 30 ps of
that mean.

The block is constrained with a ``BUFx2_ASAP7_75t_R`` driving each input and
5 fF on each output. A weaker driver or a heavier load at the top has to be
checked in the SoC's timing or buffered next to the pin.

Power
-----

The block's supply pins are its M7 straps (``VDD`` and ``VSS``). Signals use
M1 to M7, and M8 and M9 are left free over the whole block for the SoC's
grid.

The IR analysis assumes SoC straps on M8 running east to west, one ``VDD`` and
one ``VSS`` strap every 20 um, and feeds the block at each crossing of such a
strap with a block M7 strap of the same net. This pitch is an assumption that
the SoC team must confirm, because a wider pitch raises the drop inside the
block. The limit of 3% per rail covers only the block, from those crossings
down to the cells. The drop in the SoC's grid adds to it and must be
budgeted at the top.

The kit's view of ``fakeregfile_128x64`` charges 1.345 pJ for each clock edge,
which is 6.6 mW a macro at full rate, and sign-off adds a fixed power per macro
on top. To avoid counting the 15 macros twice, the power and IR runs read a
copy of the macro view, made at build time without its internal power groups
and with its timing unchanged, and charge 1.2 mW per macro. The SoC's own
power analysis should make the same assumption. We estimate about 60 mW for
the block at TT, 18 mW of it in the macros.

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

A core reset loses the subbands in flight. The sender starts again with beat 0,
and the weight receiver must accept a subband of fewer than 256 beats
followed by a new ``wt_first``. The APB registers keep their values through a
core reset. An APB reset leaves the core running and sets ``accept`` back to 1.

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
edges in a corridor near the east edge, and the north and south pins are
aligned, so the SoC can route the bus straight through. The budgets are
448 ps at the north pins and 407 ps at the south pins.

Test
----

The block has full scan with eight chains, chains 0 to 6 on ``clk`` and
chain 7 on ``apb_clk``. In shift both clocks run at 10 ns with ``scan_en``
and ``scan_mode`` at 1. In functional operation the SoC holds both at 0.
