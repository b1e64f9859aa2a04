Markermeer-MMSE interface
=========================

The hard macro ``mmse`` has two clock domains. The input link on the west
edge, the weight link on the east edge and the pass-through bus from the north
edge to the south edge all run on ``clk`` (1228.8 MHz). The APB slave on the
west edge runs on ``apb_clk`` (100 MHz), which is asynchronous to ``clk``.
The value of each data element is given in the *Markermeer-MMSE
specification*, section Formats.

Timing budgets
--------------

================  ======  =========  ===========  ============
interface         side    clock      input delay  output delay
================  ======  =========  ===========  ============
input link        west    clk        366 ps       366 ps
weight link       east    clk        326 ps       326 ps
bus in            north   clk        448 ps
bus out           south   clk                     407 ps
APB               west    apb_clk    4 ns         4 ns
rst_n             west    clk        150 ps
apb_rst_n         west    apb_clk    4 ns
================  ======  =========  ===========  ============

Budgets count from the mean clock arrival at the block's registers, not from
the clock pin, so the insertion delay of the block's clock tree cancels. The
resets' budgets are those of their assertion, which reaches ``in_ready`` and
``apb_pready`` in the same cycle. In the 1351.68 MHz grade ``rst_n`` has
110 ps. The integration notes give the reasons. The
port registers are kept on the balanced tree within 30 ps of that mean and get
no useful skew. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF.

Clocks, resets and test
-----------------------

============  =========  =====  =============  ================================================
port          direction  width  side           function
============  =========  =====  =============  ================================================
clk           in         1      north, middle  core clock, 813.8 ps
apb_clk       in         1      west           APB clock, 10 ns, asynchronous to ``clk``
rst_n         in         1      west           core reset, active low, at least 8 ``clk``
                                               cycles with ``clk`` running
apb_rst_n     in         1      west           APB reset, active low, at least 4 ``apb_clk``
                                               cycles with ``apb_clk`` running
scan_en       in         1      west           0 in ``func``, 1 in ``shift``
scan_mode     in         1      west           0 in ``func``, 1 in ``shift``
scan_in       in         8      west           chain inputs
scan_out      out        8      west           chain outputs
============  =========  =====  =============  ================================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. Chains 0 to 6 shift on ``clk`` and chain 7 on
``apb_clk``. In ``shift`` both clocks run at 10 ns. ``scan_en`` and
``scan_mode`` are constant within a mode and carry no budget, and
``scan_out`` has no function in ``func``.

Input link
----------

=========  =========  =====  ==========================================================
port       direction  width  function
=========  =========  =====  ==========================================================
in_valid   in         1      a beat is offered
in_ready   out        1      the block can take a beat
in_data    in         128    four 32-bit elements, element e in bits 32e+31:32e, real
                             part in the low 16 bits of each element
in_first   in         1      1 on beat 0 of a subband and on no other beat
in_exp     in         5      input exponent E of the subband, two's complement, read
                             on beat 0 only
=========  =========  =====  ==========================================================

A beat is taken at each rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both 1. ``in_ready`` comes from a register, gated only by the
reset synchronizer, and does not depend on any input of the link in the same
cycle. It can be 1 while no beat is offered, and it can fall while a beat is
offered, which then waits.

A subband is 290 beats:

=========  ===============================================================================
beats      content
=========  ===============================================================================
0 to 33    lower triangle of G in element order, beat n holding elements 4n to 4n+3, where
           element a(a+1)/2 + b is row a, column b (b <= a)
34 to 289  H^H in row-major order, beat 34 + 16k + j holding row k, columns 4j to 4j+3
=========  ===============================================================================

For example, g_10 is element 1 and travels in bits 63:32 of beat 0, g_15,15
is element 135 in bits 127:96 of beat 33, and row 0, columns 0 to 3 of H^H
arrive in beat 34.

G is taken at half rate. After each G beat is taken, ``in_ready`` is 0 for one
cycle, so the 34 G beats take at least 68 cycles and a whole subband at least
324 cycles. H^H is taken at one beat a cycle, so after an H^H beat other
than the last is taken, ``in_ready`` stays 1 in the next cycle.

A subband starts when the next slot of the rotation, a Gram buffer and the
channel set of the same number, is free and ``accept`` is 1. The start is
decided in the cycle after beat 0 is taken, or in the third cycle after a
beat 0 that cuts a subband, and again in each later cycle while the slot is
not free. It uses ``accept`` as the core sees it through its synchronizer in
that cycle, and a beat 0 whose start meets ``accept`` at 0 waits in the link
until ``accept`` is 1. With input waiting, the block holds three subbands at
once: it takes subband q+2 while q+1 is factored and q is solved.
``in_ready`` is a register and cannot look at the beat on offer, so while a
start waits the link still takes beat 0 into its buffer and then holds
``in_ready`` at 0 until the subband starts. No beat is lost.

``in_ready`` falls as soon as ``rst_n`` falls, so a beat offered in the cycle
in which the reset is asserted is not taken. It stays 0 until the third
``clk`` edge after ``rst_n`` rises. A subband that was being received is lost,
and the link then expects beat 0. If the sender carries on with the
interrupted subband, its remaining beats are dropped as one framing error.

Weight link
-----------

=========  =========  =====  ==========================================================
port       direction  width  function
=========  =========  =====  ==========================================================
wt_valid   out        1      a beat is offered
wt_ready   in         1      the SoC takes the beat
wt_data    out        128    four weights, element e in bits 32e+31:32e
wt_first   out        1      1 on beat 0 of a subband
wt_exp     out        6      output exponent, two's complement, 0 in a faulty subband
wt_fault   out        1      a pivot was zero or negative, and every weight is 0
wt_clip    out        1      a write-back saturated or a scaling shift was clamped,
                             0 in a faulty subband
=========  =========  =====  ==========================================================

A beat is taken at each rising edge of ``clk`` at which ``wt_valid`` and
``wt_ready`` are both 1. ``wt_valid`` does not depend on ``wt_ready`` in the
same cycle. Once ``wt_valid`` is 1, it and the other outputs of the link hold
until the beat is taken. The outputs other than ``wt_valid`` have a meaning
only while it is 1.

A subband is 256 beats. Beat 16k + j holds row k, columns 4j to 4j+3 of W.
``wt_exp``, ``wt_fault`` and ``wt_clip`` hold for all 256 beats. Subbands
leave in the order in which their beat 0 was taken, and a subband cut by a
framing error sends nothing. Once beat 0 is offered, ``wt_valid`` stays 1
until the last beat of the subband is taken, whatever ``wt_ready`` does, so
the link sends a beat in every cycle in which ``wt_ready`` is 1. Only a core
reset ends a subband early.

``wt_valid`` goes to 0 at the first ``clk`` edge after ``rst_n`` falls. A beat
offered at that edge with ``wt_ready`` at 1 is still taken, so the SoC can
receive a subband of fewer than 256 beats. If that beat is the last one, the
SoC holds the whole subband, but the subband is not counted in
SUBBAND_COUNT. The next subband starts with ``wt_first``. ``wt_valid`` stays 0 until the third ``clk`` edge after
``rst_n`` rises.

Pass-through bus
----------------

=============  =========  =====  ======  ===============================
port           direction  width  side    function
=============  =========  =====  ======  ===============================
bus_in_data    in         256    north   sample data
bus_in_valid   in         1      north   sample valid
bus_in_tag     in         7      north   antenna tag
bus_out_data   out        256    south   ``bus_in_data`` two cycles later
bus_out_valid  out        1      south   ``bus_in_valid`` two cycles later
bus_out_tag    out        7      south   ``bus_in_tag`` two cycles later
=============  =========  =====  ======  ===============================

Each ``bus_out_*`` port shows the value that its ``bus_in_*`` port had at the
``clk`` edge two edges earlier. The block does not interpret the bus, has no
handshake on it and does not stall it. Its two stages have no reset, so neither
reset changes the bus, and its outputs are known two edges after ``clk``
starts.

APB
---

============  =========  =====  ==============================================================
port          direction  width  function
============  =========  =====  ==============================================================
apb_psel      in         1      select
apb_penable   in         1      access phase
apb_pwrite    in         1      1 for a write
apb_paddr     in         12     byte address, bits 1:0 ignored
apb_pwdata    in         32     write data
apb_prdata    out        32     read data, valid in the access phase of a read
apb_pready    out        1      1 in every access phase while the APB side is out of reset
apb_pslverr   out        1      1 in the access phase of an access to an unmapped address
============  =========  =====  ==============================================================

The slave has no wait states. An access completes at the ``apb_clk`` edge that
ends its access phase (``apb_psel`` and ``apb_penable`` both 1). A write takes
effect at that edge. A read returns the register value of the access phase,
which is the value before any update at that edge.

``apb_pready`` falls as soon as ``apb_rst_n`` falls, so an access whose access
phase is cut by the reset does not complete and a write in it has no effect.
This holds for a master that is reset with the block. A master that keeps
``apb_psel`` and ``apb_penable`` at 1 through the reset, as APB wait states
allow, completes the access once ``apb_pready`` returns, against the reset
values, and a write in it takes effect then. ``apb_pready`` returns to 1
when the synchronized reset ends, two ``apb_clk`` edges after ``apb_rst_n``
rises. An access phase that follows completes normally against the reset
values.

Registers
---------

Registers are 32 bits wide at byte addresses. Reserved bits read 0 and
ignore writes.

=======  =============  ======  ============  ===================================================
address  name           access  reset         content
=======  =============  ======  ============  ===================================================
0x000    ID             RO      0x4D4D5345    identification ("MMSE" in ASCII)
0x004    CONFIG         RO      LANES         bits 7:0 hold ``LANES`` (0x00000008 when 8)
0x008    CONTROL        RW      0x00000001    ``accept`` and ``clear``
0x00C    STATUS         W1C/RO  0x00000000    sticky flags and ``busy``
0x010    SUBBAND_COUNT  RO      0x00000000    subbands whose last weight beat was sent
0x014    FAULT_COUNT    RO      0x00000000    subbands sent with ``wt_fault`` at 1
0x018    CLIP_COUNT     RO      0x00000000    subbands sent with ``wt_clip`` at 1
0x01C    FRAMING_COUNT  RO      0x00000000    framing errors
0x020    FIRST_FAULT    RO      0x00000000    the first faulty subband since the reset or clear
0x024    RELEASE        RO      0x00000106    the release number, from release 1.4
=======  =============  ======  ============  ===================================================

An access to any other address (0x028 to 0xFFF) has no effect, reads 0 and
ends with ``apb_pslverr`` at 1. A write to a read-only register is ignored and
ends with ``apb_pslverr`` at 0. Because bits 1:0 of the address are ignored,
0x001 reads ID and 0x027 reads RELEASE.

Earlier releases map fewer registers. Releases 1.0 to 1.3 have no RELEASE, so
a read of 0x024 there returns 0 and ends with ``apb_pslverr`` at 1, and a
write of it ends the same way. Release 1.0 has no FIRST_FAULT, so there 0x020
is unmapped as well. Software that finds ``apb_pslverr`` at 1 on a read of
0x024 therefore knows that the block is release 1.3 or older.

CONTROL
~~~~~~~

=====  ========  ============  =====  ==========================================================
bit    name      access        reset  function
=====  ========  ============  =====  ==========================================================
0      accept    RW            1      1 lets the input link start a new subband. At 0 no new
                                      subband starts, and one that has started runs to the
                                      end of its drain.
1      clear     write 1       0      writing 1 clears the four counters, STATUS bits
                                      2:0 and FIRST_FAULT, and the bit reads 0
31:2   reserved  RO            0
=====  ========  ============  =====  ==========================================================

A write of CONTROL sets ``accept`` from bit 0. To clear the counters while
the block keeps working, write 0x3. Writing 0x2 clears them and stops the
block from starting new subbands.

To stop the block cleanly, we write 0 to CONTROL, wait one ``apb_clk``
cycle, and then read STATUS until ``busy`` is 0. By then every subband that
has started has been drained. A beat 0 may still wait in the link (Input
link), and its subband starts when ``accept`` is 1 again. The idle cycle is
needed because a read right after the write returns ``busy`` as it was at
the write's own edge, while ``accept`` takes two to three ``clk`` cycles to
reach the core and a subband can still start in that time.

STATUS
~~~~~~

=====  ========  ======  =====  ==============================================================
bit    name      access  reset  function
=====  ========  ======  =====  ==============================================================
0      fault     W1C     0      a subband was sent with ``wt_fault`` at 1
1      clip      W1C     0      a subband was sent with ``wt_clip`` at 1
2      framing   W1C     0      a framing error occurred
7:3    reserved  RO      0
8      busy      RO      live   a Gram buffer or channel set holds a subband that is being
                                received, factored, solved or drained. A beat 0 that waits
                                in the link does not count.
31:9   reserved  RO      0
=====  ========  ======  =====  ==============================================================

``busy`` reaches the APB side as a level through a two-stage synchronizer, so
it lags the core by two or three ``apb_clk`` cycles. The synchronizer is reset
with the APB side, so ``busy`` reads 0 in access phases that start before the
fourth ``apb_clk`` edge after ``apb_rst_n`` rises, and follows the core from
then on.

Counters
~~~~~~~~

The four counters are 32 bits, count up by one per event, wrap from
0xFFFFFFFF to 0 and are cleared by ``clear`` and by ``apb_rst_n``.

=====================  ====================================================  =======  =============
core event             raised when                                           flag     counter
=====================  ====================================================  =======  =============
subband sent           the last weight beat of a subband is taken            (none)   SUBBAND_COUNT
fault                  with the subband sent event, if ``wt_fault`` was 1    fault    FAULT_COUNT
clip                   with the subband sent event, if ``wt_clip`` was 1     clip     CLIP_COUNT
framing error          a subband is cut, or the first beat of a dropped run  framing  FRAMING_COUNT
                       is taken
=====================  ====================================================  =======  =============

Events cross to the APB side as a 4-bit payload under a four-phase request
and acknowledge. A flag and its counter change at most five ``apb_clk``
cycles after the event when no earlier crossing is in progress. Events that
occur while a crossing is in progress are merged and sent in the next one,
so each kind is counted at most once per crossing. A crossing takes at most
ten ``apb_clk`` cycles (100 ns, 123 ``clk`` cycles at 813.8 ps and 136 at
739.8 ps): up to one cycle before
the first edge, three edges for the request to pass its synchronizer, one
for the acknowledge, three for the request to fall and one for the
acknowledge to fall, and twice three ``clk`` cycles for the acknowledge to
reach the core. That is well inside
the 256 ``clk`` cycles between the ends of two subbands, so outside an APB
reset only a burst of framing errors can count fewer errors than occurred.
The ``framing`` flag is set in any case. A subband that a core reset cuts
short raises no event.

A core reset drops a request in flight, and the APB side may still take it,
with its payload, up to three ``apb_clk`` cycles later. The payload register
has no reset and loads only when a new request is raised, and after a core
reset the core raises no request before the 51st ``clk`` edge after
``rst_n`` rises (48 cycles after its synchronized reset ends, 39.1 ns at
1228.8 MHz and 35.5 ns at 1351.68 MHz). So a dropped request is counted at
most once, with its own payload, and an event raised after the reset is
counted at most five ``apb_clk`` cycles after that edge or after the event,
whichever is later.

FIRST_FAULT
~~~~~~~~~~~

FIRST_FAULT lets software find the subband that a non-positive pivot zeroed
without counting ``wt_fault`` beats itself.

=====  =======  ======  =====  =============================================================
bit    name     access  reset  function
=====  =======  ======  =====  =============================================================
31     valid    RO      0      a fault event was counted since the last ``apb_rst_n`` or
                               ``clear``
30:0   subband  RO      0      the number of subbands counted before that faulty subband
                               since the same reset or clear
=====  =======  ======  =====  =============================================================

The register is written at the ``apb_clk`` edge at which a fault event is
counted in FAULT_COUNT. A ``clear`` at the same edge acts first, as it does
for the counters. If ``valid`` is then 0, it becomes 1 and ``subband`` takes
bits 30:0 of SUBBAND_COUNT as the clear leaves them, that is the value just
before the edge, or 0 if the edge also clears. A fault event always crosses
together with the subband sent event of its own subband, so ``subband`` is
the number of subbands counted before it. Events are counted up to five
``apb_clk`` cycles after the last weight beat, or up to fifteen when a
crossing is already in progress then (a framing error just before it), so a
subband that ends just before a clearing write can still be counted after
it, in SUBBAND_COUNT, FAULT_COUNT, STATUS and FIRST_FAULT alike. To number
subbands exactly from a clear, we clear once the block is idle (``accept``
at 0 and ``busy`` at 0) and 15 more ``apb_clk`` cycles have passed.
For example,
if subbands 0 to 4 after a clear are good and subband 5 is faulty, FIRST_FAULT
reads 0x80000005, and it keeps that value through later faulty subbands until
``clear`` or ``apb_rst_n``. A core reset alone leaves it, as it leaves the
counters. A write to it is ignored and ends with ``apb_pslverr`` at 0, and a W1C
write of STATUS does not touch it.

RELEASE
~~~~~~~

=====  ========  ======  =====  ==============================================================
bit    name      access  value  function
=====  ========  ======  =====  ==============================================================
7:0    minor     RO      0x06   minor release number
15:8   major     RO      0x01   major release number
31:16  reserved  RO      0
=====  ========  ======  =====  ==============================================================

RELEASE is a constant of the layout with no register behind it, so no reset
touches it. It reads 0x00000106 in release 1.6 in every access phase of a
read, the first one after ``apb_rst_n`` ends included, and a core reset
leaves it as it leaves every other APB register. A write to it is ignored
and ends with ``apb_pslverr`` at 0.

RELEASE gives the release of the RTL, not of the layout. Release 1.7 is the
1351.68 MHz grade of the 1.6 RTL, a layout of the same RTL, so both grades
read 0x00000106. Releases 1.4 and 1.5, the two grades of the 1.4 RTL, read
0x00000104. The SoC knows the grade from the views that it was given (its
timing models name the period), not from this register.

Where requests meet
-------------------

Two requests can meet on one address or resource in the places below. Where
the outcome depends on their order, the table gives it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - A read and a write of one macro word in one cycle
     - Does not happen by schedule. The data read would be undefined, and an
       assertion in the top fails on it for every macro.
   * - Two write sources for one macro in one cycle
     - Does not happen. An assertion in the top allows at most one write
       source per macro per cycle.
   * - Gram write port, used by the receive (G beats) and the factor result
       path
     - They do not meet on one buffer, because the rotation gives a buffer
       one owner at a time.
   * - Set write port, used by the receive (H^H beats) and the solve
       write-back
     - They do not meet on one set, by the rotation.
   * - Set read port, used by the solve operands and the drain
     - They do not meet on one set, by the rotation.
   * - Gram read port, used by the load path and the broadcast
     - They do not meet on one buffer in one cycle. The load path fills the
       lane stores before the factor on that buffer starts, and the solve
       broadcasts from another buffer.
   * - Issue slot and broadcast register, used by the factor and the solve
     - The factor has priority. A solve row-step starts only if it ends before
       the next factor row-step of the timeline, so the solve waits and the
       factor keeps its timeline.
   * - Result path to the Gram buffer, used by the lane result buffers
     - One element a cycle in the order of the factor timeline, which is
       checked so that no result buffer overflows.
   * - A subband arrives while the rotation is full
     - Beat 0 is taken into the link buffer, and ``in_ready`` then stays 0
       until the Gram buffer and the channel set of the next slot are free.
       No beat is lost.
   * - ``accept`` is cleared in the middle of a subband
     - The subband is received, factored, solved and drained. The next
       subband waits in the link with its beat 0 taken and ``in_ready`` at 0.
       The new value
       reaches the core two to three ``clk`` cycles after the write, and a
       subband that starts before that runs to the end.
   * - A beat with ``in_first`` at 1 cuts a subband while ``accept`` is 0
     - The cutting beat is kept in the link, and its subband starts when
       ``accept`` is 1 again. ``in_ready`` falls once the link buffer is
       full. No beat is lost.
   * - Framing error, ``in_first`` at 1 in beats 1 to 289
     - The subband ends, its buffers are released unused and it sends no
       weights. The beat is beat 0 of a new subband, with its ``in_exp``.
       One framing error.
   * - Framing error, ``in_first`` at 0 where beat 0 is expected
     - The beat is dropped, and so are the beats up to the next one with
       ``in_first`` at 1. The beats are taken while ``in_ready`` is 1. One
       framing error for the run.
   * - ``rst_n`` falls during an input transfer
     - ``in_ready`` falls with the reset, and a beat offered in that cycle is
       not taken.
   * - ``rst_n`` falls during a weight transfer
     - A beat offered at the next edge with ``wt_ready`` at 1 is taken, and the
       subband ends short.
   * - ``apb_rst_n`` falls during an access
     - ``apb_pready`` falls and the access does not complete. A master that
       holds ``apb_psel`` and ``apb_penable`` at 1 through the reset
       completes it once ``apb_pready`` returns, against the reset values
       (APB).
   * - APB accesses during a core reset
     - Registers work as usual. ``busy`` reads 0 once the reset has crossed,
       the counters and flags keep their values, and ``accept`` reaches the
       core when it leaves reset. An event raised less than one crossing
       (ten ``apb_clk`` cycles) before the reset can be lost, because the
       reset drops the request and the events waiting behind it, and so can
       an event raised in the wait after a core reset when another core
       reset follows. A dropped request that the APB side still takes is
       counted once. The first event after the reset is counted as Counters
       gives.
   * - Core traffic during an APB reset
     - The core keeps running. Registers and counters return to their reset
       values, and ``accept`` returns to 1. Events during the reset can be
       lost. A request still high when the reset ends is counted once, so a
       counter can read 1 straight after the reset.
   * - Both resets at once
     - Each domain behaves as above, and the releases can come in either
       order. When the later one has ended, the control outputs
       (``in_ready``, ``wt_valid``, ``apb_pready``, ``apb_pslverr``) are
       known and the crossings are idle.
   * - A core event in the same ``apb_clk`` cycle as a ``clear`` or a W1C
       write of its flag
     - The event wins, and the flag ends at 1. After a ``clear`` the counter
       ends at 1. A W1C write does not touch the counter, which counts the
       event.
   * - A read of a flag or counter in the cycle in which an event updates it
     - The read returns the value before the update.
   * - A ``clear`` and a faulty subband's events at one ``apb_clk`` edge
     - The events win, as for the counters. SUBBAND_COUNT and FAULT_COUNT end
       at 1, and FIRST_FAULT ends at 0x80000000, since no subband was sent
       between the clear and the faulty one. A ``clear`` with only a good
       subband's event leaves FIRST_FAULT at 0.
   * - A read and a write of RELEASE (0x024)
     - Accesses complete one at a time, so they meet only in sequence. The
       read returns 0x00000106 with ``apb_pslverr`` at 0. The write is
       ignored, returns no read data and ends with ``apb_pslverr`` at 0, and
       a read after it returns 0x00000106 again.
   * - A read of RELEASE in the first access phase after ``apb_rst_n`` ends
     - It returns 0x00000106 with ``apb_pslverr`` at 0, since the value has
       no register to reset. In release 1.3 and older the same read returns
       0 with ``apb_pslverr`` at 1.
   * - A read of RELEASE during a core reset, or in the first access phase
       after ``rst_n`` ends
     - It returns 0x00000106 with ``apb_pslverr`` at 0. A core reset alone
       changes nothing on the APB side but ``busy`` and the events.
   * - The access phase of the write that clears
     - The write returns no read data (``apb_prdata`` is 0 in the access phase
       of every write), so FIRST_FAULT cannot be read in it. The clear takes
       effect at the edge that ends that phase, and the next read, whose
       access phase comes two cycles later at the earliest, returns the
       cleared value or a fault captured since.
   * - A faulty subband's events cross during an APB reset
     - As for the counters, the event can be lost while the reset is
       asserted. A request still high when the reset ends passes the
       synchronizer again and is counted once, a few ``apb_clk`` cycles after
       the first access that the reset allows. Reads before that return 0,
       and reads after it return 0x80000000, together with SUBBAND_COUNT and
       FAULT_COUNT at 1.
   * - SUBBAND_COUNT wraps
     - ``subband`` holds bits 30:0 of the count, so it numbers subbands modulo
       2^31. A fault on the subband counted as SUBBAND_COUNT goes from
       0xFFFFFFFF to 0 gives 0xFFFFFFFF (``subband`` 0x7FFFFFFF), and one on
       the subband after it gives 0x80000000.
   * - Pass-through bus against either reset or any other traffic
     - They do not interact, and the bus does not wait.
