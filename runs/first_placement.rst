First placement
===============

The first synthesis of the whole RTL at eight lanes gave 82,116 cells with
14,438 registers, so ``LANES`` stays at 8 (four lanes gave 52,993). The first
placement on the designed floorplan missed the clock by far:

.. code-block:: text

   Timing place func: setup WNS -176.5 ps, TNS -66764.4 ps, hold WNS 10.3 ps (ideal clocks)
     769  -114.1  gen_lane[*].u_lane
     152  -176.5  u_recip
     158  -159.6  u_sequencer
     559   -89.6  u_wt_link

The worst paths were single-cycle 18x8 and 18x12 multipliers in the lanes and
the reciprocal, which end in a ripple of AOI/OAI cells (about 850 ps of logic
for 19x8). The sequencer spent its cycle on a multiply for the Gram element
index behind the issue decision, and ``wt_ready`` reached 128 data registers
through the output queue's write-position logic.

The fix went into the RTL, not into the flow settings. See the next record.
