Markermeer-MMSE specification
==============================

Markermeer-MMSE computes uplink MMSE detection weights for one 100 MHz carrier
of a 64T64R baseband. For every two-PRB subband it receives the regularized
16x16 Gram matrix G and the 16x64 matrix H^H, factors G = L D L^H, and solves
G W = H^H for the 16x64 weight matrix W. It is one hardened level, ``mmse``,
on a single core clock ``clk`` of 1228.8 MHz (813.8 ps), with an APB slave on
its own asynchronous clock ``apb_clk`` (100 MHz). The SoC carries four
instances, one per carrier.

A 0.5 ms slot is 614,400 core cycles and holds 137 subbands, so the SoC needs
one subband every 4,484 cycles. We design for one subband every 2,560 cycles
with eight lanes. That leaves margin for the SoC and lets a four-lane build
serve four-PRB subbands.

Ports, registers and what is seen at them are in :doc:`interface`. The review
table of the plan is in :doc:`design_review`.

Arithmetic
----------

Every operation is a row-step: one dot product of n terms, run on all lanes
at once. Each cycle the sequencer broadcasts one factor element f to every
lane, and each lane multiplies it by its own operand o and adds the product
into its complex accumulator. The first term of a row-step reloads the
accumulator, so row-steps follow each other with no idle cycle. The initial
value of a sum enters as a term whose factor is a constant, and the diagonal
scaling of the back substitution enters as a term whose factor is 1/d_i.

===========  ======================================================  ============  ====================  =====================
phase        row-step for row i                                      terms         operand source        result goes to
===========  ======================================================  ============  ====================  =====================
factor       y_ic = g_ic - sum_{k<i} l_ik y_kc, columns c >= i       i+1           lane factor store     lane factor store
factor       l_ci = conj(y_ic) r_i, columns c > i+1                  1             lane factor store     Gram buffer
forward      y_i = b_i - sum_{k<i} l_ik y_k, rows 0 to 15            i+1           channel set           channel set, in place
back         w_i = r_i y_i - sum_{k>i} conj(l_ki) w_k, rows 15 to 0  16-i          channel set           channel set, in place
===========  ======================================================  ============  ====================  =====================

Here d_i = Re(y_ii) is the pivot and r_i = 1/d_i. The element l_{i+1,i} is
scaled beside the reciprocal, not in a lane (see `Factor recurrence`_).
Forward row 0 is a one-term row-step that converts b_0 into the format of the
intermediate, so that every y_k that later rows read has the same scale.

Formats
~~~~~~~

Every stored element is 32 bits: the real part in bits 15:0 and the imaginary
part in bits 31:16, both 16-bit two's complement. The table gives the value
that a stored integer m stands for. E is the subband's input exponent
``in_exp`` (5-bit two's complement, -16 to 15).

=================  =================================  ==========================================
quantity           value of the stored integer m      note
=================  =================================  ==========================================
H^H element b      m * 2^(E-15)                       input
G element g        m * 2^(2E-15)                      input; the Gram matrix of a 2^E-scaled H
factor y_ic        m * 2^(2E-15)                      same scale as G
L element l        m * 2^-11                          4 guard bits, so abs(l) < 16
intermediate y_i   m * 2^(E-14)                       1 guard bit, so abs(y) < 2 * 2^E
reciprocal r_i     r_m * 2^(s-16) * 2^-2E             r_m 18 bits, s 6 bits
weight w           m * 2^(wt_exp-15)                  output, with the subband exponent wt_exp
=================  =================================  ==========================================

Because W = G^-1 H^H and G carries 2^2E while H^H carries 2^E, the true weights
carry 2^-E, which ``wt_exp`` includes. In the rest of this section we drop E
and work with the stored integers.

A reciprocal is kept in one 32-bit slot: r_m in bits 17:0 and s in bits 23:18,
bits 31:24 zero. The Gram buffer stores it in place of g_ii.

Products, alignment and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Factor f is complex with 18-bit parts, operand o complex with 16-bit parts.
The product is P = f * o, exact. The alignment stage turns P into the term T
that is added into the 40-bit accumulator:

* a plain term: T = P * 4 (shift left by 2);
* a scaling term (factor is a reciprocal, imaginary part 0): each part of P is
  shifted right arithmetically by k (rounding toward minus infinity).

A scaling term in the factor multiplies the conjugate operand, so there
P = (r_m * Re(y), -(r_m * Im(y))). In the back substitution it is
P = (r_m * Re(y), r_m * Im(y)).

Each part of the accumulator A is written back as
``sat16(rne(A / 2^13))``: division by 2^13 rounded to nearest, ties to even,
then saturated to -32768..32767. Every write-back, not only that of the
weights, works this way. The accumulator never wraps. The largest possible
sum, 16 products of full-scale 18-bit and 16-bit parts shifted by 2, needs 39
bits.

Term by term:

===================================  ========================  =====================================
row-step                             first term                other terms
===================================  ========================  =====================================
factor row i, column c               f = 2048, o = g_ic        f = -l_ik, o = y_kc, k = 0 .. i-1
factor scaling l_ci                  f = r_i, o = conj(y_ic),  (none)
                                     k = 7 - s_i
forward row i, column c              f = 1024, o = b_ic        f = -l_ik, o = y_kc, k = 0 .. i-1
back row i, column c                 f = r_i, o = y_ic,        f = -conj(l_ki), o = w_kc,
                                     k = e_w + 2 - s_i         k = 15 down to i+1
===================================  ========================  =====================================

Here g_ic for c >= i is the conjugate of the received lower-triangle element
g_ci. The lane stores g_ci as received and negates the imaginary part of the
product, so the conjugate is exact even for an imaginary part of -32768. The
constants 2048 and 1024 put g and b on the scale of the products that follow
them. A shift k below 0 is replaced by 0 and counts as a
saturation.

The sequencer orders the terms of each row-step so that the newest element is
the last term (see `Schedule`_). The order does not change the result,
because the accumulator is exact.

Reciprocal
~~~~~~~~~~

The reciprocal unit takes d = Re(y_ii), the 16-bit real part of the written-back
pivot.

* If d <= 0 the subband is faulty: r_m = 0 and s = 0.
* Otherwise let p be the position of the leading one of d (0 to 14), s = 14 - p
  and x = d * 2^s, so that 2^14 <= x < 2^15.
* Seed: j = bits 13:7 of x, and t = floor((2^32 + m) / (2 m)) with
  m = 2^14 + 128 j + 64. The table has 128 entries, all between 2^16 and 2^17.
* One Newton-Raphson step: e = floor((2^31 - x t) / 2^8), which lies within
  16 bits for every x, and r = t + floor((t e + 2^22) / 2^23).
* r_m = min(r, 131071).

The value of r_m * 2^(s-16) is 1/d with a relative error below 2^-14 (the
model's self-test measures it over every positive d). The factor's scaling
shift k = 7 - s is not negative for d >= 128, which is the regularization
floor below.

Output exponent
~~~~~~~~~~~~~~~

Once the factor of a subband ends, s_max is the largest s of its 16 pivots,
and the weights are written with the internal exponent
``e_w = ((s_max + 1) >> 1) + 1``, between 1 and 8. The port carries
``wt_exp = e_w - E`` (6-bit two's complement). Weights of a consistent input
are bounded by about 1/sqrt(d_min), which is where e_w puts the top of the
range. The back substitution's scaling shift k = e_w + 2 - s_i is not negative
for every s_i <= 7.

Guard bits and the regularization floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For G = H H^H + sigma^2 I with abs(g) < 1, the factor obeys
abs(y_ic) <= sqrt(g_ii g_cc) < 1, so y keeps the scale of G with no guard bit.
L obeys abs(l_ci) <= sqrt(g_cc / d_i), and d_i >= sigma^2. We give L four guard
bits, so that abs(l) < 16 holds while sigma^2 >= 2^-8. The SoC must keep every
pivot at or above 2^-8 of full scale (d >= 128 as a stored integer), which it
does by keeping sigma^2 >= 2^-8 times the full scale of G. The intermediate
z = L^-1 b of a column of a consistent input obeys abs(z_i) <= sqrt(d_i) < 1;
we give it one guard bit for inputs whose G does not come from their H^H.

Above the floor the weights are exact to the model's bits, not to the
exact W = G^-1 H^H of the same inputs. Their error grows with the condition
of G, because L keeps only 11 fractional bits beside its four guard bits and
the solve multiplies what they lose by up to about cond(G). The model's
figures (``model/accuracy.py``, 12 subbands a case, relative Frobenius norm,
median and largest in parentheses, "at the floor" meaning sigma^2 within 25%
above 2^-8):

=============================  ===========  ===============  ===============
channel                        cond(G)      error of W       error of W H
=============================  ===========  ===============  ===============
rank 16, sigma^2 2^-5 to 2^-3  21 (62)      0.22% (0.32%)    0.21% (0.42%)
rank 16, sigma^2 2^-8 to 2^-5  110 (158)    0.51% (0.67%)    0.70% (0.84%)
rank 2, sigma^2 at the floor   684 (1,100)  18.8% (24.6%)    8.2% (11.9%)
rank 1, sigma^2 at the floor   924 (1,730)  34.5% (51.4%)    8.5% (23.4%)
=============================  ===========  ===============  ===============

W H is the detected signal, so a rank-deficient channel regularized at the
floor loses up to about a quarter of it to rounding, while a full-rank channel
stays under 1%. An SoC that needs more accuracy for such channels must keep
sigma^2 higher.

Below the floor the block still runs and still gives the model's bits, but
its results are not accurate. Any write-back that saturates, and any scaling
shift that is clamped at 0, sets the subband's clip flag. So a clipped result
never leaves unflagged.

Faults and flags
~~~~~~~~~~~~~~~~

A pivot d <= 0 makes the subband faulty. The factor and the solve still run on
it, with r = 0, and the drain sends 256 beats of zeros with ``wt_fault`` = 1,
``wt_clip`` = 0 and ``wt_exp`` = 0. In any other subband ``wt_clip`` is 1 when
any write-back of the subband saturated or a scaling shift was clamped, in the
factor or in the solve. Both flags and the exponent hold for all 256 beats of
the subband. The APB status keeps sticky copies and counters, and from
release 1.1 the FIRST_FAULT register gives the number of the first faulty
subband since the last APB reset or ``clear`` (see :doc:`interface`).

Memories
--------

All 15 macros are ``fakeregfile_128x64``: one read port and one write port, 128
words of 64 bits, each behind the wrapper ``sram_2p_128x64``. Both ports run on
``clk``, each through a clock gate of its own that passes only the edges at
which the port is used (section Clock gates). A read returns the word at the read address one cycle
later. A write with a bit mask writes only the masked bits. A read of a word
in the cycle that it is written returns an undefined value. The schedule never
does that, and an assertion on every macro in the top checks it.

=============  =====  ===================================================================
memory         count  word layout
=============  =====  ===================================================================
Gram buffer    3      word n holds lower-triangle elements 2n (bits 31:0) and 2n+1
                      (bits 63:32), with element a(a+1)/2 + b for row a and column b <= a;
                      136 elements in words 0 to 67. The factor overwrites g_ab (a > b)
                      with l_ab and g_aa with r_a.
channel set    3      word 16g + k of macro m holds row k, columns 8g+2m (bits 31:0) and
                      8g+2m+1 (bits 63:32). A set is four macros. H^H, then Y in place,
                      then W in place.
=============  =====  ===================================================================

Rotation
~~~~~~~~

Each Gram buffer moves RECEIVE, FACTOR, SOLVE and back to RECEIVE. Each channel
set moves RECEIVE, SOLVE, DRAIN and back to RECEIVE. A buffer changes owner
only when its owner reports that it is done, and subbands leave in the order
in which they came. The rotation is kept as a registered occupancy count with
one state register per buffer, as in a banked queue, and never as pointer
arithmetic.

Gram buffer n and channel set n form slot n, and subbands take the slots in
the fixed cyclic order 0, 1, 2, 0 and so on. Receive and the load path each
hold a one-hot turn register that steps to the next slot when that role takes
one. The later roles need no turn of their own, because each of them is held
by at most one buffer at a time.

* Receive starts a subband when the slot of its turn has both its Gram
  buffer and its channel set free. Until then the first beat waits in the
  link and ``in_ready`` stays low. A subband that is cut keeps the turn, so
  the next one goes to the same slot.
* The factor starts on the received Gram buffer of the load path's turn once
  no other factor is running and no factored buffer still waits for its
  solve. It first copies G into the lane stores. Until then the subband waits
  in GRAM_RECEIVED.
* The solve starts on the factored slot when the previous solve is done. Its
  channel set was received with its Gram buffer.
* The drain of a subband starts when its solve is done and the previous drain
  is done.

In steady state subband q+2 is received while q+1 is factored or waits
factored and q is solved, so all three Gram buffers hold data. The drain of
q-1 ends early in the solve of q and frees the channel set that q+2 takes.
Two channel sets can then be received at once, which is why the solve takes
its set by slot. The rotation never deadlocks when ``wt_ready`` stays low:
the solved subband waits for the drain, the next solve runs and waits in its
flush, and receive waits for the slot of its turn.

Bandwidth per port and cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =============================================  ===========================================
port           users                                          use
=============  =============================================  ===========================================
set write      receive; solve write-back                      one H^H beat (two macros) a cycle; one word
                                                              (four macros) a row-step
set read       solve operands; drain                          one word a cycle; one word every two beats
Gram write     receive; factor result path                    one word a cycle, so a G beat (two words)
                                                              takes two cycles; one element a cycle
Gram read      load path; broadcast                           one word a cycle each, never both on one
                                                              buffer in one cycle
=============  =============================================  ===========================================

Units
-----

=================  ======================  ===============================================================
unit               module                  contents
=================  ======================  ===============================================================
input link         ``in_link``             registered ready, one-entry link buffer, beat counter, framing,
                                           half-rate G, writes G and H^H to the receiving buffers
lane array         ``lane`` x LANES        operand select, factor store and its load port, 18x16 complex
                                           multiplier, alignment, accumulator, write-back, result buffer,
                                           clock gate
factor column      ``recip``               pivot capture, normalize, seed table, Newton-Raphson step,
                                           critical-element scaler, exponent tracking, fault
sequencer          ``sequencer``           rotation, load path, factor and solve issue, broadcast,
                                           result path to the Gram buffer
output link        ``wt_link``             drain of the draining set, zeroes a faulty subband, 4-entry
                                           beat queue whose head drives the east pins
pass-through bus   ``bus_pipe``            two register stages with no reset, never stalled
APB slave          ``apb_regs``            identification, control, sticky status, counters, crossings,
                                           first fault (release 1.1)
wrappers           ``sram_2p_128x64``,     the only modules that name kit cells or macros
                   ``clock_gate``,
                   ``sync_2ff``,
                   ``reset_sync``
=================  ======================  ===============================================================

The sizing parameter is ``LANES``, 8 planned. Only 4 and 8 are legal, because
the 64 columns must split into whole column groups and a set word of eight
columns into whole lane pairs. The first synthesis picks the legal value
nearest 78,000 cells, which keeps 8 unless synthesis gives more than about
110,000 cells (runs/ keeps the count). This implementation is written for 8
lanes. A 4-lane build would need its own factor store map and is not built.

Lanes
~~~~~

Lane p holds columns p and 15-p of the upper triangle of G in its factor
store: 17 elements, rows 0 to p of column p and rows 0 to 15-p of column
15-p. The load path copies the Gram buffer into the stores, one word (two
elements) a cycle, in 68 cycles. Each element of the lower triangle goes,
conjugated, to the lane that holds its column, and a store takes up to two
elements a cycle.

In the solve, lane l works on column 8g+l of H^H and reads its operand from
macro l/2 of the set word, half l mod 2. All lanes finish a solve row-step in
the same cycle, and their eight results form one set word.

The lane pipeline, counted in clock edges from the issue register:

=========  ====================================================================
edge       stage
=========  ====================================================================
0          issue: factor source address, operand address, controls
1          Gram and set macros, lane store read; the factor column picks the
           element, negates or conjugates it
2          broadcast register in the factor column; lane operand register
3          broadcast repeater register
4          lane factor register and operand register (first use)
5, 6       18x16 complex multiplier, two stages
7          alignment
8          accumulator (one-cycle loop, 40-bit carry-propagate add)
9          write-back: rounding and saturation
10         write: lane store, set macros, or lane result buffer
=========  ====================================================================

A lane's pipeline is clock gated through ``clock_gate`` with the lane enable
of the sequencer. While the core reset is asserted the gate is held open, so
that the synchronous reset reaches the gated registers (section Clock
gates).

Factor recurrence
~~~~~~~~~~~~~~~~~

The pivot of row i gates row i+1. Only the element l_{i+1,i} is on the
critical path, so it is scaled beside the reciprocal and loaded straight into
the broadcast register. From the pivot's final sum in the accumulator to the
first use of l_{i+1,i} in the lanes takes 13 cycles:

===============================================================  ======
step                                                             cycles
===============================================================  ======
pivot and y_{i,i+1} to the factor column (write-back, transfer)  2
normalize (leading one and shift)                                1
reciprocal (seed table and one Newton-Raphson step)              5
scaler (multiply, shift, round to 16 bits)                       3
broadcast register to the lane factor registers                  2
total to first use                                               13
===============================================================  ======

The plan allows at most 16. An assertion in the sequencer measures the chain
of every pivot and fails above 16.

Schedule
--------

Factor
~~~~~~

Row i of the factor runs as up to two passes of the same broadcast sequence:
the low pass works on column p of each lane p with p >= i, and the high pass
on column 15-p of each lane with 15-p >= i. Rows 8 to 15 have no low pass.
The pivot sits in the low pass for rows 0 to 7 and in the high pass for rows
8 to 15, and y_{i,i+1} sits in the same pass as the pivot, except in row 7,
where lane 7 holds both columns 7 and 8. Row 7 therefore runs its high pass
first. Each pass ends with the critical term l_{i,i-1} y_{i-1,c}.

The scaling of row i (l_ci for c > i+1) runs as one single-term row-step for
each pass that holds such a column, after the passes of row i+1. Its results
wait in the lanes' 2-entry result buffers and drain to the Gram buffer through
a shared 32-bit path, one element a cycle, together with r_i and l_{i+1,i}.

The factor runs on a fixed timeline, which a generated table gives
(rtl/factor_schedule_pkg.sv, made by model/factor_schedule.py). Its generator
checks every dependency of the timeline against the pipeline above: every
operand written before it is read, every element drained to the Gram buffer
before it is broadcast, no result buffer overflowing, and each chain at 13
cycles.

Solve and issue
~~~~~~~~~~~~~~~

The solve runs the eight column groups row by row: forward row i for groups 0
to 7, then row i+1, and back rows 15 down to 0 in the same way. That is 136
forward and 136 back cycles a group, 2,176 a subband. A result is written 10
cycles after the issue of its row-step's last term, so a term that reads it
must issue at least 10 cycles after that. Behind the one-term rows (forward
row 0 and back row 15) this does not hold by itself, so the sequencer leaves
one empty slot before forward row 1 of group 0 and before back row 14 of
group 0, and two before back row 15 of group 7. That costs 4 cycles a
subband.

The factor of subband q+1 runs in the free issue slots of the solve of
subband q and has priority. The sequencer starts a solve row-step only when
it ends before the next factor row-step of the timeline, so the factor is
never delayed and its chains stay at 13 cycles. The factor takes 192 issue
slots. The hand-over between subbands (last write, rotation update, first
broadcast read) takes about 12 cycles.

=======================================  ======
item                                     cycles
=======================================  ======
forward, 8 groups                        1,088
back, 8 groups                           1,088
factor of the next subband               192
total issue                              2,368
budget                                   2,560
left for stalls and the hand-over        192
=======================================  ======

The throughput figure is measured by the testbench's sustained workload as
``FIGURE subband_cycles N``: the cycles between the first weight beats of
consecutive subbands in steady state.

Input link
----------

A subband is 290 beats of 128 bits: 34 beats of the lower triangle of G,
four elements a beat in element order, then 256 beats of H^H in row-major
order, four columns a beat (beat 16k + j holds row k, columns 4j to 4j+3).
Element e of a beat is ``in_data[32e+31:32e]``. ``in_first`` is 1 on beat 0
only, and ``in_exp`` is read on beat 0.

A G beat is two words of one Gram macro, so G is accepted at half rate:
after each accepted G beat ``in_ready`` is low for one cycle.

Framing errors
~~~~~~~~~~~~~~

* A beat with ``in_first`` = 1 in the middle of a subband ends that subband:
  its buffers are released unused, no weights are sent for it, and the beat
  starts a new subband.
* A beat with ``in_first`` = 0 when a subband should start is dropped, and so
  is every beat after it up to the next ``in_first``.

Each dropped run or cut subband counts one framing error.

Output link
-----------

The weight link sends 256 beats a subband in the order of H^H: beat 16k + j
holds w for row k, columns 4j to 4j+3. ``wt_first`` marks beat 0, and
``wt_exp``, ``wt_fault`` and ``wt_clip`` hold for every beat of the subband.
The drain reads one set word every two beats into a 4-entry beat queue whose
head drives the east pins from registers. Two entries cannot cover the read
latency at full rate, so the queue has four, and the drain reads a word only
when the queue can hold its two beats.

Pass-through bus
----------------

``bus_out_*`` is ``bus_in_*`` delayed by exactly two ``clk`` cycles. The two
stages have no reset and no enable, so the latency holds whatever either reset
does, and the output is known two edges after ``clk`` starts.

Clocks and resets
-----------------

========  =========  ===================================================
clock     period     use
========  =========  ===================================================
clk       813.8 ps   everything but the APB slave
apb_clk   10 ns      APB slave; asynchronous to clk
========  =========  ===================================================

Each reset (``rst_n`` for ``clk``, ``apb_rst_n`` for ``apb_clk``) is asserted
asynchronously and released through a two-stage synchronizer
(``reset_sync``) in its own domain. Every other register resets
synchronously, because the kit's scan flops have no asynchronous reset.
While the core's synchronized reset is asserted, the lane clock gates are
held open, so that the reset reaches the gated registers. The register-file
clock gates are not, since the macros hold no reset state.

``in_ready`` and ``apb_pready`` are gated by their domain's synchronizer
output, which falls with the reset itself, so neither port accepts a
transfer at the edge at which its logic resets. That holds when the
assertion arrives in time. The SoC asserts ``rst_n`` from a register on
``clk`` within 150 ps of the mean clock arrival at the registers (110 ps at
739.8 ps) and ``apb_rst_n`` within 4 ns, and the constraints time the
assertion through the synchronizer flops' clear arcs to ``in_ready``,
``apb_pready``, every synchronous reset and the lane gate enables. The
``rst_n`` budget is what ``in_ready``'s own budget of 366 ps, the
uncertainty and the derates leave of the period beside the path, whose two
port buffers alone take about 90 ps at SS in RVT.

=============  ==================  ==============================================================
reset          minimum low time    what it does alone
=============  ==================  ==============================================================
rst_n          8 clk cycles        clears the rotation, link, lane and sequencer state; subbands
                                   in flight are lost, and ``in_ready`` and ``wt_valid`` stay low
                                   until the third clk edge after release; APB registers keep
                                   their values
apb_rst_n      4 apb_clk cycles    clears the APB registers and counters; the core keeps running
                                   and events that arrive during it may be lost
both           the longer of the   every control output is known at the end
               two
=============  ==================  ==============================================================

The minimum of 8 clk cycles covers the synchronizer (2), the clock gate and
the deepest pipeline; the SoC keeps it and releases the reset with the clock
running. ``rst_n`` may be asserted at any time. The SoC releases ``rst_n`` and
``apb_rst_n`` in any order.

Clock gates
~~~~~~~~~~~

Every clock gate is the kit's integrated clock gate behind ``clock_gate``. Its
latch is open while ``clk`` is low, so the enable it holds at a rising edge is
the one of the cycle that the edge ends, and a glitch on the enable while
``clk`` is low never reaches the gated clock. The test enable of every gate is
``scan_en``.

===================  =====  ======================================  ==========================
gate                 count  enable                                  gated pins
===================  =====  ======================================  ==========================
lane                 8      the lane's work (issue, load write,     the lane pipeline
                            result grant, a valid stage) or the
                            core reset
Gram read            3      ``gram_read_enable`` of the sequencer   ``rclk`` of a Gram buffer
                            (lane load, factor broadcast, solve
                            broadcast)
Gram write           3      ``gram_we`` of ``in_link`` with the     ``wclk`` of a Gram buffer
                            receive select, or the factor
                            write-back of the sequencer
channel-set read     12     ``set_re`` of ``wt_link`` with the      ``rclk`` of a set macro
                            drain select, or the solve read of
                            the sequencer
channel-set write    12     ``set_we`` of ``in_link`` with the      ``wclk`` of a set macro
                            receive select and half, or the solve
                            write-back of the sequencer
===================  =====  ======================================  ==========================

A register-file gate takes the same enable as the macro's ``ren_in`` or
``wen_in``, so a macro sees a rising edge on a port's clock exactly at the
edges at which that port reads or writes. Every enable is decoded from
registers by a few gates (the deepest is the factor write-back's 7-bit word
compare against the broadcast), and no enable depends on a port or on a reset
synchronizer in the same cycle. At SS the enable must
reach the gate one setup time before the gate's clock edge, which arrives
about one gate delay (60 ps) before the macro's. That leaves about 690 ps of
the 813.8 ps period, less 25 ps of uncertainty, for the enable's
clock-to-output delay, two gates and the wire to the macro's edge.

The gates stand beside the macros' clock pins, and each takes its clock from
the tree net whose arrival clocks its macro about 5 ps before the register
mean at SS. The macros want about 50 ps of hold on their inputs, and their
timing view is typical only, so the macro budgets are estimates.

In ``shift`` the test enable opens every gate, so both clock pins of every
macro see every shift edge, and the macros are written wherever the shifted
state leaves an enable high. They are not on the chains and hold nothing that
a test needs.

Crossings
~~~~~~~~~

Events of the core (subband done, fault, clip, framing error) cross to the
APB side as a 4-bit payload under a four-phase request and acknowledge, each
through ``sync_2ff``. The payload loads only with a new request and is held
while the request is high. After a reset of either side the handshake
returns to idle. An APB reset drops the acknowledge and counts a request
that is still high once. The core side holds its request and payload until
it sees the acknowledge, and an acknowledge lasts at least one ``apb_clk``
cycle, so nothing changes under the APB side when it leaves reset.

A core reset drops the request, but the APB side is not reset with it. The
last ``apb_clk`` edge that can still catch the request high comes at most
one ``clk`` cycle T after the drop (the crossing wire's bound), and a first
stage that goes metastable there may resolve to 1. The APB side can then
take the request, with the payload, at the second ``apb_clk`` edge after
that one, at most T + 20 ns after the drop. Its acknowledge rises at that
edge, reaches the core by 20 ns + 5T after the drop and is seen high there
for the last time by 30 ns + 4T.
So after its reset the core side raises no request and loads no payload for
48 ``clk`` cycles after its synchronized reset ends, and then only while its
synchronized acknowledge reads 0. With the 8 cycles of the shortest reset
and the two of the synchronizer, the first new request comes at least 57T
after the drop, 42.2 ns at 739.8 ps and 46.4 ns at 813.8 ps, against the
33.3 ns by which any acknowledge of the dropped request has come and gone.
The dropped request is therefore taken once or never, with its own payload,
and its acknowledge cannot end a new request. Without the wait a framing
error right after a core reset could be counted twice, or lost with its
flag. The wait follows every core reset, so the first event after one is
counted later than usual (interface, Counters). The control bit ``accept``
and the status bit ``busy`` cross as static levels through ``sync_2ff``.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
with ``scan_en`` and ``scan_mode`` held at 1. In ``func`` both are 0. Scan
is full scan with eight chains: chains 0 to 6 on ``clk`` and chain 7 on
``apb_clk``, stitched by location after global placement. No chain ends on a
synchronizer's first stage. The clock gates' test enable is ``scan_en``.
``scan_mode`` holds both synchronized resets inactive, so each domain's reset
is tested through the scan chains and the raw reset ports reach nothing but
the synchronizer flops.

Spare cells
-----------

From release 1.3 the layout carries spare cells, so that a late logic fix can
be made in the metal and via layers alone once the base layers are frozen.
The clock tree stage adds them once the tree and its repair stand, and
legalization then moves only the cells that a group lands on, so the logic
and the tree keep the places that they have without spares. The RTL and the
synthesized netlist do not contain the spares, so coverage and mutants are
unchanged, and the routed netlist holds them beside the logic. Every spare
is placed FIRM and is ``dont_touch``, so later stages neither move nor
resize them. Sign-off's structure, equivalence, RTL and gate-level checks
take the open outputs, the tied inputs and the spare flops, which the
synthesized netlist lacks, with no entry in their allow or except lists. The
project's floorplan check leaves the spare flops, by their names, out of its
count of scan flops on a chain.

Group
~~~~~

Every group holds the same fifteen cells (1.71 um2):

===========  ======================  ====  ==============================================
role         cell                    Vt    use in a fix
===========  ======================  ====  ==============================================
``nand2_0``  ``NAND2x1``             RVT   decode and enable terms
``nand2_1``  ``NAND2x1``             LVT   the same on a path with less slack
``nor2_0``   ``NOR2x1``              RVT   decode and enable terms
``nor2_1``   ``NOR2x1``              LVT   the same on a path with less slack
``aoi21``    ``AOI21x1``             RVT   an enable or a clear merged into a term
``oai21``    ``OAI21x1``             RVT   the same with the other polarity
``aoi22``    ``AOI22x1``             RVT   a two-way select or a wider decode
``xor2``     ``XOR2x1``              LVT   a datapath bit: an inversion, a parity or a compare
``ao22``     ``AO22x1``              LVT   a multiplexer bit, with ``inv_0`` on the select
``flop``     ``SDFHx1``              RVT   a register bit, on the clock tree
``inv_0``    ``INVx2``               RVT   polarity, a select, or delay for hold
``inv_1``    ``INVx2``               LVT   polarity on a path with less slack
``buf``      ``BUFx4``               LVT   drive on a long fix wire, or delay for hold
``tiehi``    ``TIEHIx1``             RVT   a constant 1 for a fix
``tielo``    ``TIELOx1``             RVT   ties every input of the group
===========  ======================  ====  ==============================================

The kit has no two-input multiplexer, so ``ao22`` and an inverter stand in.
The flavour of a cell cannot change in metal, so the datapath cells and one
of each gate are LVT for fixes on the lanes, whose worst paths have less than
20 ps at SS. The Vt mix moves by less than 0.1 point.

Every input of a group's cells, the flop's clock aside, is tied to that
group's own ``TIELOx1``, and every output is left open. A fix cuts the tie
wire at the cells that it uses and leaves the rest of the group tied, and no
other group and no signal net changes. The spares are named
``spare_gNNN_ROLE`` and their tie net ``spare_gNNN_tie``, so that checks and
the metal fix find them by name.

Spare flops
~~~~~~~~~~~

The spare flop is the design's own scan flop, with ``QN`` only. Its clock
pin is on the clock tree, since a fix that had to bring a clock to a tied
flop would add a new branch, with skew that nobody balanced. It joins the
built tree on the leaf net whose buffer is nearest, so the tree builder
balances only the registers that carry data, and the spare flop is clocked
within a few picoseconds of the registers of its leaf. Groups near the APB
registers take ``apb_clk`` and all others the free-running ``clk``. Where
the nearest leaf buffer stands farther than the radius of the tree's
clusters (20 um) and the flop's clock pin would exceed the slew limit, the
layout's last ECO round puts a clock buffer of its own in front of it. In
release 1.7 that holds for ``spare_g051_flop`` and ``spare_g052_flop``,
which are clocked about 30 ps after the registers of their leaf at SS
(22 ps at TT, 18 ps at FF, sign-off run 51); a fix that uses them counts
that.
``D``, ``SI`` and ``SE`` are tied low, so the flop holds 0 (``QN`` at 1)
after the first edge in either mode, and it has no reset pin. A fix that
needs a reset value gates ``D`` with the synchronized reset through the
group's ``aoi21`` or ``nor2``. A lane register behind its clock gate cannot
be extended by a spare flop, which is on the free-running clock, without a
hold loop through ``ao22`` on its ``D``. That costs two gate levels, more
than a lane path has, so a new lane state bit needs a new base.

The spare flops are on no scan chain. They observe and control nothing, and
linking them would change the chains' lengths and order. A fix that uses one
links it at the end of a chain of its own clock (chain 7 for ``apb_clk``),
with ``SE`` on ``scan_en``, or lists it as unscanned, and the scan-shift run
is redone. The scan-shift check of 1.3 therefore sees the same eight chains,
and 106 scan flops off the chains, all spares. The clock report and
sign-off's clock figures count the spare flops among their clock's
registers. Power sees their clock pins switch at every edge, about 1 uW a
flop at TT, and no other switching, since each tie is constant.

Placement
~~~~~~~~~

Groups stand on a grid that covers every floorplan column, and more densely
in the control regions. The placement stage lays the grid out from the
database while the floorplan's column regions still stand, and keeps it on
the block for the clock tree stage.

* Columns. The slice columns and the east band are the placement regions of
  the floorplan. The west band, the factor column and the corridor lie
  between them. In a column with a macro stack, the stack and its halo are
  taken off, and the free part gets one x position for every started 16 um
  of width, at the middle of equal parts: two in each slice and one in every
  other column, twelve in all.
* Rows. Eight rows of groups at a pitch of 1/8 of the core height
  (19.17 um), halfway between the core's edges and each other.
* Control regions. The middle half (in x and in y) of the placed cells of
  ``u_sequencer``, of ``u_apb_regs`` with the reset synchronizers, of
  ``u_in_link`` and of ``u_wt_link``, and the whole factor column. Inside
  each, a group also stands halfway between two grid rows at every x
  position of the grid, and a region with no x position of the grid gets one
  at its middle, so the grid there is twice as dense.

Each group takes two adjacent rows, about 3.6 um long, at the free place
nearest its grid point, clear of taps and macro halos. That gives 96 groups
on the grid and, with the placement of 1.2, 10 more in the control regions.

No standard cell lies more than 25 um (Manhattan, from the cell's origin to
the spare's) from a spare cell of every role. Most of that bound is the 24.8
um between the x positions on either side of a slice's macro stack, half of
which a cell above or below the stack sees, plus half a grid row (9.6 um)
and the length of a group. The check of the layout measures it for every
cell and role.

What a fix at that distance costs at SS follows from the kit's timing and
the wire's 0.17 fF/um. A spare ``NAND2x1`` 25 um away takes about 50 ps
(about 40 ps in LVT) with 4.3 fF of wire on its output, and the gate that
now drives the 25 um wire to it loses about 26 ps, so a one-gate change at
the bound costs 66 to 76 ps, and about 30 ps when the group is 5 um away.
That fits the register-file gate enables (+100 ps) and every path with more
slack than that. It does not fit a path into a register file or from an
input port, whose slack is a few tens of picoseconds, nor a lane path, which
even the LVT ``xor2`` 5 um away would miss. Such a fix must move the change
off the worst path or wait for a new base. APB paths run at 10 ns.

Budget
~~~~~~

The spares may take at most 300 um2 of cell area, 2% of release 1.2's
15,318 um2. 106 groups take 181 um2 and 1,590 cells, which adds 0.6 points
to the core's utilization.

Planned use
~~~~~~~~~~~

The first planned fix is the read-only register at 0x024 (word 9), which
gives the release number. ``apb_prdata`` is decoded in the access phase with
no register, so the fix lies on the port-to-port arc from ``apb_paddr`` to
``apb_prdata``, which has 2 ns between the 4 ns budgets at either end. It
needs the decode of ``apb_paddr[11:2]`` equal to 9 (four ``nor2`` on the
zero bits, three ``nand2`` and two more ``nor2`` with an ``inv`` to combine
them with bits 5 and 2), a ``nand2`` of that decode with the read strobe, an
``inv`` and a ``nand2`` for every bit of the value that is 1, and an
``aoi21`` with an ``inv`` that clears ``apb_pslverr`` at that address for
reads and writes, from the access strobe. For a value with two bits at 1
that is 17 cells, or about 20 if the strobes must be rebuilt from the APB
ports, from the three or four groups within 20 um of the APB registers. The
new gates add about 0.5 ns to the arc at SS and only add delay to its hold.
Release 1.4 made this fix with 14 cells, as section Metal fix of release 1.4
describes.

Other late fixes that a block like this usually needs are a changed decode
or enable term in the sequencer, the factor column or a link (control
regions, twice the grid density), an inverted or re-selected datapath bit
(``xor2``, ``ao22``), one more state bit outside the lanes (``flop``), and
drive or hold repair on a fix wire (``buf``, ``inv``).

A metal fix changes wires and vias from M1 to M7 and no cell, fill or tap.
Its own sign-off configuration keeps ``base_layers`` against this release's
layout, so that the base layers are checked unchanged, and its equivalence
compares the fixed netlist with the patched RTL. M8 and M9 belong to the SoC.

Metal fix of release 1.4
------------------------

Release 1.4 adds the RELEASE register at 0x024 (:doc:`interface`) to the
routed layout of release 1.3 in the metal and via layers alone. The RTL of
1.3 gains one case item in ``apb_regs`` (word 9 reads 0x00000104), which
the ECO keeps as a patch of a copy. Every cell of 1.3, with its place,
orientation and size, and every tap and filler stay as they are.

Logic
~~~~~

Synthesis of the patched copy, compared output by output with the 1.3
netlist, changes exactly ``apb_prdata[2]``, ``apb_prdata[8]`` and
``apb_pslverr``. Each of them leaves the block through an output buffer, so
the fix cuts the net in front of that buffer, reads the 1.3 value there and
drives the buffer with the new one:

* ``apb_prdata[b] = before[b] | (word9 & read)`` for b = 2 and 8
* ``apb_pslverr = before & !word9``

Here ``word9`` is ``apb_paddr[11:2]`` equal to 9. At an unmapped address the
1.3 value of ``apb_pslverr`` is the access strobe, and of the words whose
bits 1, 2 and 4 to 9 (address bits 3, 4 and 6 to 11) are clear, words 0, 1
and 8 are mapped and word 9 is not. So an access with those bits clear and
the 1.3 ``apb_pslverr`` at 1 is an access to word 9, and ``read`` is that
value with ``apb_pwrite`` low. The fix therefore needs no strobe and no
address bit 2 or 5, and reads only eight buffered address bits, the
buffered ``apb_pwrite`` and the three nets in front of the output buffers.
The address bits are taken behind their input buffers, which are already
there. The fix depends on the decode of 1.3 in this way, and the
equivalence of the fixed netlist with the patched RTL proves the result.

The gates are written in ``eco/release_register/fix.v`` from the patched
RTL, 14 cells in all:

=========================  ==============  ================================================
gates                      cells           function
=========================  ==============  ================================================
zero pairs                 4 ``nor2``      address bits 3 and 4, 6 and 7, 8 and 9, 10 and 11 clear
zero bits                  2 ``nand2``,    all eight bits clear
                           1 ``nor2``
read at an unmapped word   1 ``inv``,      ``before`` of ``apb_pslverr`` with ``apb_pwrite`` low
                           1 ``nor2``
value bits                 2 ``aoi21``,    ``before[b] | (zero bits & read)``
                           2 ``inv``
error                      1 ``aoi21``     ``before & !(zero bits & before)``
=========================  ==============  ================================================

That takes 6 ``nor2``, 2 ``nand2``, 3 ``inv`` and 3 ``aoi21``, and every
input of every gate decides some output, so a gate left on its tie changes
the function. A group holds two of each simple gate and one ``aoi21``, so
the three groups nearest the APB logic are enough: ``spare_g098`` (about
6 um east of the APB cells), ``spare_g072`` (about 8 um north-east) and
``spare_g060`` (about 12 um south-east). The fix netlist names the RVT
cells, and the ECO stage assigns each gate, in the order of the fix
netlist, to the free spare of the same function in either flavour nearest
to the pins that its nets already have. The choice is made by query and
written to the stage's report.

Connections
~~~~~~~~~~~

A used spare keeps its name, place and size. Sign-off's ``base_layers``
compares cells by name, so a renamed spare would read as a cell removed and
one added. Names do not matter to equivalence, which pairs registers and
compares the logic between them, so the used spares need no entry there
either. Each input that the fix uses leaves its group's tie net, and every
input of a used gate is used. The rest of the group stays on its tie. The
nets that change are the 14 gate outputs, the 12 nets of 1.3 that gain or
lose a pin (eight address bits, ``apb_pwrite`` and the three nets in front
of the output buffers) and the three tie nets: 29 in all. They lose their
wires and are routed again, and no other net changes.

Layers
~~~~~~

The router may use M1 to M4 and V1 to V3 for the fix. The pins of the
spares and of the APB cells lie on M1 and are reached through V1 from M2,
and M2 and M3 carry the short wires between the groups. M4 is needed as
well, because a rerouted net loses its old wires too, and the address nets
and tie nets of 1.3 already reach M4. The new vias land inside the cells'
own M1 pins, so the M1 mask stays as it is, and the masks that change are
M2 to M4 and V1 to V3. M5 to M9 and V4 to V8 are frozen, and the fix's
sign-off compares them shape by shape with the 1.3 layout. The router holds
every other net as it is: for the routing session, every unchanged net
becomes a special net with its wires as fixed shapes, and only the routes of
the 29 nets are replayed into the 1.3 database.

Timing
~~~~~~

The fix lies on the port-to-port arcs into ``apb_prdata[2]``,
``apb_prdata[8]`` and ``apb_pslverr``, which have 2 ns between the 4 ns
budgets at either end. An address bit passes four new gates (``nor2``,
``nand2``, ``nor2``, ``aoi21``) and an ``inv`` in front of the output
buffer. The 1.3 value of ``apb_pslverr``, which comes last among the fix's
inputs, passes the ``inv``, the ``nor2`` of the read, an ``aoi21`` and an
``inv``. Section Planned use allows about 0.5 ns of the 2 ns for the fix,
and the arcs have about 1.5 ns of slack at SS in 1.3, so the fix fits with
room to spare. Its hold at FF only gains delay. No register and no clock
pin changes, so every other path keeps its 1.3 timing.

For the SoC the abstract stays the same. The layout, the netlist, the
parasitics and the timing models are new, and the models change only on the
APB arcs. The SoC re-makes the masks of M2 to M4 and V1 to V3 and keeps the
others.

The 1351.68 MHz grade
---------------------

The grade is a faster layout of the same RTL for an SoC that runs the core
clock at eleven times the 122.88 Msps sample rate, 1351.68 MHz (we time it
at 739.8 ps). It was first release 1.5, of the 1.4 RTL, and is now release
1.7, of the 1.6 RTL, in the outline of 1.4, with the pins, pin order and M7
supply straps of 1.4, so that either grade fits the same place in the SoC.
Every other target stays as it is: the port budgets in picoseconds, the
uncertainties, the 5% derates, the APB clock, the modes, the Vt limits and
the IR limit. ``rst_n``'s assertion budget is 110 ps, what ``in_ready``'s
366 ps leave (section Clocks and resets). RELEASE reads the same in both
grades, because it names the release of the RTL, and the SoC knows the grade from
the views that it was given. Where the rest of this section gives figures
of a layout, they are those of release 1.5 that planned the grade.

The grade closes by implementation alone: SLVT on the worst paths, sizing,
placement and the clock tree's arrivals. A path class that cannot close
with SLVT on every cell of its paths, the best placement and the clock
arrivals available stays a listed miss, and the RTL change that it would
need is written down for a later RTL release.

Budgets at 739.8 ps
~~~~~~~~~~~~~~~~~~~

The budgets are derived as for 813.8 ps. Setup uncertainty takes 25 ps, so
a register-to-register path has 714.8 ps for clock-to-output, logic, wire
and setup, and the 5% late derate on cells and nets costs about 5% of what
it spends. The register files have a typical view only, which we derate by
10%: a read starts 240 ps after the macro's clock (218 ps in the view) and
a write must arrive 55 ps before it (50 ps). Port budgets keep their
picoseconds, so the time left inside the block shrinks by the full 74 ps.

========================  ===========  ============  ============================================
path                      813.8 ps     739.8 ps      what is left inside the block at 739.8 ps
========================  ===========  ============  ============================================
register to register      788.8        714.8         clock-to-output, logic and setup
register-file read        548.8        474.8         wire, logic and setup after the macro
register-file write       733.8        659.8         clock-to-output, logic and wire
register-file gate        about 658    about 584     enable logic and wire, less the gate's setup
enable                                               (71 ps in RVT at SS) and the 60 ps by which the
                                                     gate's clock leads the macro's
lane gate enable          about 570    about 497     the same, less the gated subtree's insertion,
                                                     by which the gate's clock leads the lane
                                                     registers (about 110 to 150 ps)
``in_*`` input            422.8        348.8         input buffer, wire and setup
``wt_ready`` input        462.8        388.8         input buffer, wire and setup
``bus_in_*`` input        340.8        266.8         input buffer, wire to the first bus stage
``wt_*`` output           462.8        388.8         clock-to-output, wire and output buffer
``bus_out_*`` output      381.8        307.8         clock-to-output, wire and output buffer
========================  ===========  ============  ============================================

These are estimates where a register file is involved, because its view is
typical only.

Failing classes and their plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We retimed the routed layout of release 1.4 at 739.8 ps, with its extracted
parasitics and no change to the layout (``scripts/timing_classes.tcl`` at
SS). Setup fails at 1,491 endpoints with a worst slack of -53.7 ps and a
total of -26.8 ns. A path counts in the first class below whose rule it
meets. The retime reads the flow's own extraction, which gave 1.4 a worst
slack of +20.3 ps at 813.8 ps where sign-off's gave +25.6 ps, so these
misses are about 5 ps larger than sign-off would see.

==========================  =========  ==========  =================================================
class                       endpoints  worst (ps)  plan
==========================  =========  ==========  =================================================
lane pipeline               1,212      -53.7       SLVT on the multiplier's partial products and
                                                   reduction, synthesis for 739.8 ps
factor broadcast            80         -47.2       SLVT and sizing on the load and broadcast nets to
                                                   the eight lanes
lane to sequencer           8          -45.8       SLVT on the result grant
clock gate enable           1          -45.5       SLVT on the issue decode in front of the lane gate
reciprocal                  136        -44.0       SLVT on the Newton-Raphson multiplier
sequencer                   21         -37.0       SLVT and sizing
register-file read          17         -36.0       SLVT on the drain path into ``u_wt_link``
``in_*`` ports              5          -28.5       SLVT on the first gates behind the input buffers
``wt_*`` ports              8          -27.9       SLVT on ``wt_ready``'s fan-out to the read index
register-file write         2          -17.4       sizing of the lane result drivers
lane to reciprocal          1          -11.5       sizing
bus stages                  0          none        none
==========================  =========  ==========  =================================================

Every class misses by at most 7.5% of the period. An SLVT cell is about 20%
faster than its LVT twin at SS and about 40% faster than its RVT twin, so
SLVT on the cells of the failing paths covers each class without a change
to the floorplan. A path that cannot close with SLVT on every cell of its
negative-slack part stays a listed miss. The register files keep their
places, because their classes miss by less than the lanes do. The lane
reads and writes stay inside a slice, but the drain reads every channel set
into ``u_wt_link`` at the east edge, so its worst read crosses up to three
slices, and SLVT repeaters carry it. The register-file clocks keep the
scheme of release 1.2: each macro's buffer takes the tree net that clocks
the macro about 5 ps before the register mean.

The register-file figures are estimates. The kit's cells slow by about 1.5
times from TT to SS, and a macro that did the same would read in about 325
ps, not the 240 ps that the 10% derate of its typical view gives.

Vt mix
~~~~~~

Synthesis maps to RVT and LVT as before, with the grade's period, and the
SLVT libraries join the layout from the floorplan on, so that each repair
can swap the cells of a failing path. Release 1.4 has 71.5% RVT, 28.5%
LVT and no SLVT. A lane's multiplier maps to about 4,600 logic cells, and
about 1,200 of them lie on paths that miss by the lane class's 7%, so the
eight lanes give about 12% of the block and the other classes 1 to 2% more.
SLVT on the whole cones would take about 47%, so the share holds only
because a repair swaps the cells of negative-slack paths alone. We expect 5
to 15% SLVT, far from the limit of 32%. SLVT cells come mostly from LVT, so
RVT should stay above 55% against its floor of 35%. The Vt-mix script
counts the routed layout as for 1.4, and the record counts it after each
stage.

Hold at FF
~~~~~~~~~~

SLVT cells go only onto setup-critical paths, which are long, so hold at FF
should change little. The hold margins of 1.3 stay. The grade's clock tree
is its own, though, and it decides how much hold delay the port paths and
the register-file inputs need. The aims of at most 2,000 hold buffers, 1,100
of them on input-port paths, stay unless a layout shows a cause. The grade's
layout showed two: its tree clocks the input link's registers 13 to 30 ps
after the register mean at SS (1.4: -1.5 to +11.4 ps), which costs about 126
more buffers on ``in_data``, and some register files are clocked up to 58
ps before the mean, which costs hold delay on their inputs. The grade's
aims are therefore 2,100 and 1,150.

Power
~~~~~

Release 1.4 gives 106.9 mW (estimate). The switching part scales with the
clock, about 116 mW at 1351.68 MHz, and the grade's sizing, SLVT leakage
and extra buffers are allowed about 5% more, so the goal is at most 122 mW.
Cell area may grow by about 5% from 15,496 um2, to at most 16,300 um2.

The macros stay at the 1.2 mW each of the limits, so the current through the
M7 straps grows with the logic's power, by about 13%. Release 1.4 drops
0.89% on its worst rail, so the grade should drop about 1.0% against the
limit of 3%, with the grid unchanged.
