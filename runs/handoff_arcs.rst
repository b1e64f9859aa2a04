Port arcs of the hand-off models
================================

The SoC top times mmse by its Liberty models, one for each sign-off corner
(SS, TT and FF) and mode. We compared a few port arcs of each func model with
the flat block's own timing at the same corner, to see how far the top's view
of the block's ports can stray from the routed netlist.

These figures come from the routed block of an earlier commit, kept in
``build/baseline`` (``final.odb``, ``final.v`` and ``final.spef`` as written by
the finish stage). They will be made again on the final database.

How the arcs were timed
-----------------------

``make handoff`` writes each model in a run of its own with only that
corner's libraries loaded, on the final database with the extracted SPEF and
propagated clocks, from the mode's SDC less ``set_driving_cell``. Both sides of
the comparison then read the same stand-alone SDC of the func mode at that
corner, so driving cells, loads and derates are alike:

- flat: the final netlist linked against the kit's libraries, with the final
  SPEF (the read-back run of the stand-alone SDC),
- model: one instance of the model in a wrapper netlist, placed by the LEF
  abstract, as a top would read it.

On both sides the compared ports get a port delay of 0 at the ideal clock edge
and the clocks lose their uncertainty, so that a path's slack gives the arc.
Setup is the clock period less the setup slack of the paths from the input to
registers of its clock, hold is the negative hold slack, and a clock-to-output
arc is the period less the setup slack at the output (its early value is the
hold slack). A model arc passes within 5 ps of the flat one.

Results
-------

================  =======================  ======  =======  ========  ==========
port              arc                      corner  flat ps  model ps  difference
================  =======================  ======  =======  ========  ==========
wt_valid          clock to output, late    SS      518.15   518.80    +0.65
wt_valid          clock to output, early   SS      431.30   431.01    -0.29
bus_out_valid     clock to output, late    SS      518.75   519.26    +0.51
in_valid          setup to clk             SS      110.12   110.70    +0.58
in_data[0]        hold to clk              SS      138.25   138.10    -0.15
apb_psel          setup to apb_clk         SS      932.03   932.07    +0.04
apb_psel          hold to apb_clk          SS      -77.96   -71.78    +6.18
apb_pready        clock to output, late    SS      469.50   469.96    +0.46
apb_prdata[0]     from apb_paddr[2], late  SS      339.81   340.70    +0.89
wt_valid          clock to output, late    TT      368.67   368.92    +0.25
wt_valid          clock to output, early   TT      310.02   310.03    +0.01
bus_out_valid     clock to output, late    TT      366.43   366.69    +0.26
in_valid          setup to clk             TT      65.66    66.19     +0.53
in_data[0]        hold to clk              TT      114.39   114.48    +0.09
apb_psel          setup to apb_clk         TT      626.69   626.66    -0.03
apb_psel          hold to apb_clk          TT      -44.54   -40.56    +3.98
apb_pready        clock to output, late    TT      318.73   319.16    +0.43
apb_prdata[0]     from apb_paddr[2], late  TT      226.79   227.34    +0.55
wt_valid          clock to output, late    FF      284.23   284.51    +0.28
wt_valid          clock to output, early   FF      241.89   241.69    -0.20
bus_out_valid     clock to output, late    FF      280.45   280.76    +0.31
in_valid          setup to clk             FF      43.03    43.46     +0.43
in_data[0]        hold to clk              FF      101.71   101.84    +0.13
apb_psel          setup to apb_clk         FF      460.24   460.52    +0.28
apb_psel          hold to apb_clk          FF      -29.82   -27.01    +2.81
apb_pready        clock to output, late    FF      234.01   234.31    +0.30
apb_prdata[0]     from apb_paddr[2], late  FF      163.66   163.98    +0.32
================  =======================  ======  =======  ========  ==========

Every clock-to-output, setup and combinational arc lies within 0.9 ps of the
flat block, and the early clock-to-output of ``wt_valid`` shows that the models
carry their own early times, rather than the late ones at every corner.

The hold of ``apb_psel`` misses the 5 ps bar at SS by 1.2 ps, and the read-back
fails there::

    FAIL  arcs SS: 9 arcs, largest gap 6.18 ps (bar 5 ps)
    PASS  arcs TT: 9 arcs, largest gap 3.98 ps (bar 5 ps)
    PASS  arcs FF: 9 arcs, largest gap 2.81 ps (bar 5 ps)

The model asks for more hold than the flat block at all three corners, so the
top would see this input as tighter than it is. The writer warns that it
leaves out path exceptions with ``-through`` or ``-to``, and the func SDC has
``set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]``. A hold
path from ``apb_psel`` into the clk domain may therefore stand in the model.
We have not traced that path, so this cause is not confirmed.

What was not compared
---------------------

- The shift models, and every port but the nine above.
- Rise and fall separately: each figure is the worse of the two.
- Slew-dependent arcs at other input slews or loads than the SDC's BUFx2
  driver and 5 fF load.
- Whether the models fold the block's derates into their arcs. Both sides read
  the same derates, and the figures agree, but the two cases were not timed
  apart.
- Removing ``set_driving_cell`` made no difference with this writer: the SS
  func model written from the full SDC was byte for byte the one written
  without it.
