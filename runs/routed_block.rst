Routed block
============

The clock tree, routing, ECO and finish stages (flow scripts of commit
22bda5d) ran on a copy of the placement of run 3. Hold is at FF, overflow is
the global router's, and the DRC count is the router's.

The first global route overflowed by 1,081 tracks, 1,026 of them on M6. The
100 um register-file stacks block M1 to M4, so M6 is the only horizontal
layer over them, and 1,500 to 1,800 nets cross each stack. Lowering the
M6/M7 adjustment to 0.10 brought the overflow to 2. Detailed routing then
left about 3,100 violations at the pin edge of the R0 register files of
slices 2 and 3, while the mirrored ones were clean. Moving the R0 macros by
0 nm, 8 nm, 16 nm and 32 nm left 514, 1,872, 41 and 0 violations: at +32 nm
their pins sit on the M5 tracks as the mirrored macros' do.

============  ==================  ================  ===========================
stage         setup WNS, SS       hold WNS, FF      other
============  ==================  ================  ===========================
cts           +2.2 ps             +10.0 ps          port registers within 30 ps
global route  -2.8 ps             +10.8 ps          overflow 3 tracks
route         +17.2 ps extracted  +2.6 ps           0 router violations
eco, final    +17.2 ps            +10.3 ps          58 hold buffers
============  ==================  ================  ===========================

.. code-block:: text

   signoff --only placement,macros,grid,routing,slack,clocks,electrical
   PASS placement, grid, macros, routing (0 violations)
   PASS slack (setup +22.4 ps func SS, hold +10.2 ps func FF)
   PASS clocks (skew 54 ps, port skew 10.3 ps, clock slew 35 ps)
   FAIL electrical port_buffers: 37 ports with no buffer

Open: the 32 nm shift is not in ``flow/macros.tcl``, placement adds no port
buffers, and DRC, LVS, power, IR and the whole sign-off have not run.
