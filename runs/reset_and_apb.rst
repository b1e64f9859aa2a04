Reset synchronizer and APB read
===============================

The crossing check, run on the placed DEF, failed its reset item: it saw
``apb_rst_n`` reach ordinary APB registers. Synthesis had built the test
bypass of ``reset_sync`` (``scan_mode ? rst_n_in : second_stage``) as an
OA222 cell with a consensus term from the reset port, which case analysis on
``scan_mode`` cannot cut. The synchronizer now ORs ``scan_mode`` into its
output, so test mode holds the domain out of reset and the raw reset reaches
only the two synchronizer flops.

The bench found that the first APB read after ``apb_rst_n`` returned 0,
because the read data register was still in reset at the setup edge. Read
data is now decoded in the access phase.

.. code-block:: text

   Timing place func: setup WNS 26.3 ps, TNS 0.0 ps, hold WNS 10.2 ps (ideal clocks)
   Timing place shift: setup WNS 1487.7 ps, TNS 0.0 ps, hold WNS 11.5 ps (ideal clocks)
   Outline: cells 14134.0 um2 (scan), macros 4213.4 um2, core 192.78 x 153.36 um,
            die 197.10 x 157.68 um, aspect 1.250, utilization 62.1%

The crossing check has not been run again on this placement.
