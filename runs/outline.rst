Outline at RTL freeze
=====================

The outline is fixed on the scan netlist of the frozen RTL (commit
``9effa8f``), as the floorplan stage of ``make floorplan`` computes it
(``flow/floorplan.tcl``, section Outline). The cell area counts every
standard cell of the synthesized netlist once the flops are swapped for scan
flops, before placement adds buffers. The macro area is the 15 register files
at 8.36 x 33.60 um each.

============================  ==================  ==============================
quantity                      value               from
============================  ==================  ==============================
scan netlist cell area        14,134.0 um2        floorplan log, ``Outline``
register files                4,213.4 um2         15 x 8.36 x 33.60 um
core target at 62%            29,592.6 um2        (14,134.0 + 4,213.4) / 0.62
core                          192.78 x 153.36 um  3,570 sites, 568 rows
core area                     29,564.7 um2
utilization                   62.06%              18,347.4 / 29,564.7
margin, each side             2.16 um             8 rows, on the M4 and M5 grid
die                           197.10 x 157.68 um  aspect 1.2500
============================  ==================  ==============================

We solve the die height for a core of the target area with the 2.16 um
margin and the 1.25 to 1 aspect, round the core to whole rows (0.27 um) and
sites (0.054 um), and take the die around it. Rounding leaves the core
28 um2 under the target, so utilization lands at 62.06%.

The rotation change after freeze (design review F1 and F2) left the outline
as it was. ``flow/settings.tcl`` fixes the core at 3,570 sites by 568 rows,
and the floorplan of the new netlist reports 14,010.8 um2 of scan cells, so
utilization at the floorplan is 61.6%. The floorplan check fails on any other
die size.

The routed block of run 6 holds 15,465 um2 of cells (taps, port buffers,
clock tree and repairs included, fill left out), which the placement check of
sign-off reports as 67.2% of the core with the macros and taps.

.. code-block:: text

   Outline: cells 14134.0 um2 (scan), macros 4213.4 um2, core 192.78 x 153.36 um,
            die 197.10 x 157.68 um, aspect 1.250, utilization 62.1%
