Pipelined multipliers
=====================

From the paths of the first placement we changed the RTL:

* Every multiplier works on 4-bit pieces of its 16-bit operand in its first
  stage, and the pieces are summed in the second. The complex product's own
  add moved into the alignment stage, so the lane latency stays 10 edges.
* The reciprocal's Newton-Raphson step keeps 16 bits of its error term
  (e = (2^31 - x t) / 2^8). Its worst relative error stays at 2^-15.7 (model
  self-test) and no case file changed. The specification and model follow.
* The critical element's negation, needed by the broadcast, is formed beside
  its rounding instead of after it.
* The sequencer keeps running triangle bases and a running Gram element index,
  and its receive targets are registers.
* The output queue forms both next states from registers, and ``wt_ready``
  only picks one.

.. code-block:: text

   Timing place func: setup WNS 23.4 ps, TNS 0.0 ps, hold WNS 13.0 ps (ideal clocks)
   Timing place shift: setup WNS 4995.5 ps, TNS 0.0 ps, hold WNS 13.0 ps (ideal clocks)

=================  ==========  ===========
figure             before      after
=================  ==========  ===========
setup WNS (func)   -176.5 ps   +23.4 ps
failing endpoints  1,640       0
cells              82,116      89,658
=================  ==========  ===========

The cells grew by 9%, mostly in the wider partial-product registers.
