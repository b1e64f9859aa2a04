Port arcs of the hand-off models
================================

The SoC top times mmse by its Liberty models, one for each sign-off corner
(SS, TT and FF) and mode. We compared a few port arcs of each func model with
the flat block's own timing at the same corner, to see how far the top's view
of the block's ports can stray from the routed netlist.

These figures come from ``make handoff`` on the routed block of whole
sign-off run 8 (RTL commit 5cabcf8, flow commit 5842ef6), in
``build/mmse/handoff/arcs.rst``. ``make handoff`` on the clean clone of run 9
(commit b6bd174) gave the same table, and its read-back report is
``runs/excerpts/handoff_run9.txt``.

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
hold slack). A model may be pessimistic by any amount, but the read-back
fails where it is more than 2 ps optimistic, since the top would then see
more slack than the block has.

Results
-------

=============  =======================  ======  =======  ========  =============
port           arc                      corner  flat ps  model ps  difference ps
=============  =======================  ======  =======  ========  =============
wt_valid       clock to output, late    SS      551.82   552.36    +0.54
wt_valid       clock to output, early   SS      456.84   456.57    -0.27
bus_out_valid  clock to output, late    SS      470.63   471.01    +0.38
in_valid       setup to clk             SS      110.47   110.77    +0.30
in_data[0]     hold to clk              SS      48.14    48.20     +0.06
apb_psel       setup to apb_clk         SS      971.30   972.39    +1.09
apb_psel       hold to apb_clk          SS      -82.81   -76.65    +6.16
apb_pready     clock to output, late    SS      519.59   519.71    +0.12
apb_prdata[0]  from apb_paddr[2], late  SS      322.35   323.94    +1.59
wt_valid       clock to output, late    TT      390.53   390.82    +0.29
wt_valid       clock to output, early   TT      328.66   328.66    +0.00
bus_out_valid  clock to output, late    TT      339.94   340.48    +0.54
in_valid       setup to clk             TT      55.97    56.19     +0.22
in_data[0]     hold to clk              TT      57.22    57.49     +0.27
apb_psel       setup to apb_clk         TT      664.75   665.37    +0.62
apb_psel       hold to apb_clk          TT      -47.88   -44.00    +3.88
apb_pready     clock to output, late    TT      351.86   352.02    +0.16
apb_prdata[0]  from apb_paddr[2], late  TT      216.03   217.25    +1.22
wt_valid       clock to output, late    FF      300.94   301.19    +0.25
wt_valid       clock to output, early   FF      255.34   255.17    -0.17
bus_out_valid  clock to output, late    FF      265.21   265.52    +0.31
in_valid       setup to clk             FF      34.77    34.92     +0.15
in_data[0]     hold to clk              FF      66.78    66.97     +0.19
apb_psel       setup to apb_clk         FF      493.79   494.28    +0.49
apb_psel       hold to apb_clk          FF      -32.31   -29.54    +2.77
apb_pready     clock to output, late    FF      256.56   256.86    +0.30
apb_prdata[0]  from apb_paddr[2], late  FF      156.95   157.89    +0.94
=============  =======================  ======  =======  ========  =============

Every clock-to-output, setup and combinational arc lies within 1.6 ps of the
flat block, and the early clock-to-output of ``wt_valid`` shows that the models
carry their own early times, rather than the late ones at every corner. No
arc is optimistic: each model figure lies on the safe side of the flat one::

    PASS  arcs SS: 9 arcs, largest gap 6.16 ps, most optimistic +0.00 ps (bar 2 ps)
    PASS  arcs TT: 9 arcs, largest gap 3.88 ps, most optimistic +0.00 ps (bar 2 ps)
    PASS  arcs FF: 9 arcs, largest gap 2.77 ps, most optimistic +0.00 ps (bar 2 ps)

The largest gap is the hold of ``apb_psel``, where the model asks for 2.8 to
6.2 ps more hold than the flat block at the three corners, so the top sees
this input as tighter than it is. The writer warns that it leaves out path
exceptions with ``-through`` or ``-to``, and the func SDC has
``set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]``. A
hold path from ``apb_psel`` into the clk domain may therefore stand in the
model. We have not traced that path, so this cause is not confirmed.

Release 1.3
-----------

The comparison was not written up for 1.2, whose read-back gave a largest
gap of 5.91 ps at SS. For 1.3 it was repeated, the same way, on the views
that ``make handoff`` built on the clean clone of run 22 (commit
``05fc66a``), from ``build/mmse/handoff/arcs.rst``:

=============  =======================  ======  =======  ========  =============
port           arc                      corner  flat ps  model ps  difference ps
=============  =======================  ======  =======  ========  =============
wt_valid       clock to output, late    SS      509.92   510.52    +0.60
wt_valid       clock to output, early   SS      431.76   431.52    -0.24
bus_out_valid  clock to output, late    SS      515.15   515.61    +0.46
in_valid       setup to clk             SS      69.05    69.17     +0.12
in_data[0]     hold to clk              SS      195.40   195.92    +0.52
apb_psel       setup to apb_clk         SS      855.58   855.66    +0.08
apb_psel       hold to apb_clk          SS      -88.58   -82.69    +5.89
apb_pready     clock to output, late    SS      514.10   514.54    +0.44
apb_prdata[0]  from apb_paddr[2], late  SS      387.06   388.15    +1.09
wt_valid       clock to output, late    TT      364.88   365.45    +0.57
wt_valid       clock to output, early   TT      311.69   311.78    +0.09
bus_out_valid  clock to output, late    TT      369.34   369.90    +0.56
in_valid       setup to clk             TT      31.01    31.01     +0.00
in_data[0]     hold to clk              TT      160.34   161.16    +0.82
apb_psel       setup to apb_clk         TT      591.02   591.09    +0.07
apb_psel       hold to apb_clk          TT      -52.64   -48.93    +3.71
apb_pready     clock to output, late    TT      345.19   345.55    +0.36
apb_prdata[0]  from apb_paddr[2], late  TT      256.59   257.20    +0.61
wt_valid       clock to output, late    FF      282.56   282.92    +0.36
wt_valid       clock to output, early   FF      243.59   243.53    -0.06
bus_out_valid  clock to output, late    FF      286.39   286.83    +0.44
in_valid       setup to clk             FF      12.55    12.53     -0.02
in_data[0]     hold to clk              FF      139.61   139.89    +0.28
apb_psel       setup to apb_clk         FF      443.69   443.73    +0.04
apb_psel       hold to apb_clk          FF      -35.78   -33.05    +2.73
apb_pready     clock to output, late    FF      249.85   250.25    +0.40
apb_prdata[0]  from apb_paddr[2], late  FF      184.69   185.17    +0.48
=============  =======================  ======  =======  ========  =============

.. code-block:: text

   PASS  arcs SS: 9 arcs, largest gap 5.89 ps, most optimistic +0.00 ps (bar 2 ps)
   PASS  arcs TT: 9 arcs, largest gap 3.71 ps, most optimistic +0.09 ps (bar 2 ps)
   PASS  arcs FF: 9 arcs, largest gap 2.73 ps, most optimistic +0.02 ps (bar 2 ps)

The picture is that of 1.0 and 1.1. Every clock-to-output, setup and
combinational arc lies within 1.1 ps of the flat block, and the largest gap
is again the hold of ``apb_psel``, 2.7 to 5.9 ps pessimistic at the three
corners. At TT and FF the most optimistic arc is 0.09 and 0.02 ps on the
unsafe side, within the bar of 2 ps. The cause of the ``apb_psel`` gap is still not traced.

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
