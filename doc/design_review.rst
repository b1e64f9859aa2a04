Design review
=============

The plan was reviewed before design work, by working concrete cases through
it and recomputing its budgets, and only faults that a case could show were
kept. Rows R1 to R10 are the faults of the first round, N1 is the finding
that was not taken as a fault, and S1 comes from a second round. Rows P1 to
P3 came from probes of the bench runs after RTL freeze, and rows F1 to F6
from reading the signed-off block against the requirements, which reopened
the RTL. The fixes are in the plan and in the *Markermeer-MMSE
specification*. A row is closed when the test or run that covers it has
passed in full.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - status
   * - R1
     - With ``rst_n`` held low for 64 cycles, the lane enable clears at the
       first edge and closes the lane clock gates. The gated lane registers
       (write-back valid, write address, load flag) then miss the synchronous
       reset and stay unknown.
     - high
     - The clock gates of a domain are held open while its synchronized reset
       is asserted. The minimum reset length of 8 ``clk`` cycles covers the
       synchronizer, the gate and the deepest pipeline.
     - four-state simulation with no control output unknown after reset;
       ``+test=core_reset`` and ``+test=both_resets`` at minimum length from
       a random start state
     - passes: reset check and +test=both_resets (commit 6c8033b)
   * - R2
     - A G beat is two words of one Gram macro, so G at full rate needs 68
       writes in 34 cycles through one write port and overruns the skid
       buffer by beat 3. Factor row 0 also produces 14 scaled entries in two
       cycles, each for a different word.
     - high
     - G is taken at half rate (68 cycles). Each lane holds its scaled
       entries in a 2-entry result buffer, and one common 32-bit path writes
       one element a cycle to the Gram buffer. The specification gives the
       bandwidth of each macro port.
     - ``+test=workload`` with ``in_valid`` held at 1; ``+test=stalls``;
       assertions in the top on every macro (read meeting a write on one word)
       and in the top (at most one write source per macro per cycle)
     - passes: +test=workload and +test=stalls with the assertions (commit 6c8033b)
   * - R3
     - From a pivot's final sum to the first use of l_{i+1,i} took 18 to 19
       cycles against the limit of 16. The count stopped at the broadcast
       register and left out the transfer to the lanes, the exponent shift
       and the rounding, and scaling l_{i+1,i} in a lane took an issue slot.
     - high
     - l_{i+1,i} is scaled beside the reciprocal by two multipliers of its
       own and loaded straight into the broadcast register. The chain is 13
       cycles.
     - assertion in the sequencer (pivot chain at most 16 cycles); placed
       timing at SS
     - closed: the assertion passes in every bench run, and routed timing is
       met at SS on the extracted layout (run 8)
   * - R4
     - Copying G into the lane factor stores went through the broadcast and
       took 136 issue slots, for 2,496 cycles a subband and 2.5% margin.
     - medium
     - A 64-bit load path from the factor's Gram buffer fills the lane stores
       in 68 cycles without issue slots.
     - ``+test=workload``, ``FIGURE subband_cycles`` at most 2,560
     - passes: FIGURE subband_cycles 2414 (commit 6c8033b)
   * - R5
     - If 8 lanes came out at 85,000 cells, picking the count nearest 78,000
       cells would give 7 lanes. Seven lanes need 10 column groups (2,710
       cycles) and have no slice or factor-store map.
     - high
     - Only 4 and 8 lanes are legal. ``LANES`` stays at 8 unless synthesis
       gives more than about 110,000 cells, and the 2,560-cycle goal is that
       of 8 lanes.
     - first synthesis run, recorded in the run table with its cell count
       and ``LANES``
     - closed: first synthesis 82,116 cells, LANES 8 (runs/)
   * - R6
     - The back substitution's scaling term r_i y_i must be shifted by the
       exponent of r_i before it is added to terms of fixed scale. Inside the
       one-cycle accumulate loop that path is about 1,080 ps against
       813.8 ps.
     - medium
     - An alignment stage between the product register and the accumulator
       shifts scaling terms by the reciprocal's exponent and plain terms by a
       fixed amount.
     - ``+test=directed`` (pivots across the exponent range); placed timing
       of the lane at SS
     - closed: +test=directed passes, and routed timing is met at SS on the
       extracted layout (run 8)
   * - R7
     - A positive definite G with d_1 = 2 gives l_21 = 50. With full-scale H^H
       rows the intermediate reaches y_{1,63} = -64,510, almost twice full
       scale, and no status shows it.
     - medium
     - L gets four guard bits and the intermediate one, derived from their
       bounds, and the specification states the regularization floor. Each
       write-back rounds and saturates, and a saturation sets ``wt_clip``
       and the sticky ``clip`` bit.
     - ``+test=directed`` (L overflow, intermediate overflow), bit for bit
       against the model with ``wt_clip`` expected; model self-test
     - passes: +test=directed, clip expected and seen
   * - R8
     - ``rst_n`` falls 300 ps after an edge in beat 150 with ``in_ready`` at
       1. The sender counts the beat at the next edge, but the writer resets
       at that edge and loses it. An APB write with ``apb_pready`` at 1 fails
       the same way.
     - medium
     - ``in_ready`` and ``apb_pready`` are gated by the output of their
       domain's reset synchronizer, which falls with the reset. The
       integration notes state the reset timing that the SoC keeps.
     - ``+test=core_reset`` and ``+test=apb_reset``, with the reset asserted
       in each cycle of a transfer; ``+test=both_resets``
     - passes: +test=core_reset and +test=apb_reset (commit 6c8033b)
   * - R9
     - A core reset of N cycles during fronthaul traffic held
       ``bus_out_valid`` low for N+2 cycles. The bus has a fixed latency and
       no stall, so those samples were lost.
     - medium
     - ``bus_pipe`` has no reset. ``bus_out_*`` is ``bus_in_*`` two cycles
       later in any reset state.
     - ``+test=bus``, with each reset asserted during bus traffic and each
       beat checked two cycles later
     - passes: +test=bus (commit 6c8033b)
   * - R10
     - The kit's macro view charges 1.345 pJ per clock edge (6.6 mW a macro
       at full rate), and sign-off adds the locked per-macro power on top. The
       macros were counted twice, against the 1.2 mW per macro that the IR
       target assumes.
     - medium
     - No run-time copy of the view was built. Sign-off's power counts the
       kit's view plus 1.2 mW a macro, so IR is judged on more current than
       the requirements assume, and the integration notes give the SoC the
       block's power with 1.2 mW a macro.
     - sign-off power and IR checks
     - closed by statement: run 8 charges 120.3 mW of 190.7 mW to the
       register files, and IR passes at 1.49% with it
   * - N1
     - Charging the whole clock insertion delay against the output budgets
       left too little time on ``bus_out_*``.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion delay cancels. Only the offset of the port registers
       from that mean is left, so they stay on the balanced tree within 30 ps
       of it with no useful skew, and the clock pin moved to the middle of
       the north edge to shorten the tree.
     - placed timing at SS; sign-off port budget and skew checks
     - closed: port-register skew 14.4 ps at SS, port budgets met (run 6)
   * - S1
     - Forward row 0 had no row-step, so y_0 kept the scale of H^H while rows
       1 to 15 of the intermediate carry one guard bit. Later rows read y_0
       at twice its value.
     - high
     - Forward row 0 is a one-term row-step that converts b_0 to the scale of
       the intermediate. It costs 8 cycles a subband, for 2,368 issue cycles
       in all.
     - ``+test=directed``, subband ``row-0 scale``; model self-test
     - passes: +test=directed and the model self-test (commit 6c8033b)
   * - P1
     - The third Gram buffer is never used. A receive starts only when no
       channel set is still RECEIVED, so at most two Gram buffers are busy,
       and the plan's overlap (q+2 received while q+1 is factored and q is
       solved) does not happen.
     - low
     - taken up as F1
     - see F1
     - closed with F1
   * - P2
     - The second entry of the input link's skid buffer is never filled,
       since ``in_ready`` rises only when the buffer will be empty or hold
       one H^H beat that the writer takes in the next cycle.
     - low
     - taken up as F2
     - see F2
     - closed with F2
   * - P3
     - A Gram buffer never waits in GRAM_RECEIVED, because ``load_begin``
       holds in the cycle it gets there.
     - low
     - taken up as F2
     - see F2
     - closed with F2
   * - F1
     - With ``in_valid`` held high in ``+test=workload``, Gram buffer 2 is
       never written, so one of the 15 macros holds no data and a fault in
       its paths passes every bench run. The receive rule of the Rotation
       section (no received subband still waiting) contradicts its own
       steady state, and lowest-free allocation never reaches the third
       buffer.
     - high
     - Gram buffer n and channel set n form slot n, taken in the fixed cyclic
       order 0, 1, 2 by a one-hot turn for receive and one for the load path.
       Receive starts when the slot of its turn is free, so q+2 is received
       while q+1 is factored or waits factored and q is solved. The solve
       takes its channel set by slot. The specification and the interface
       state the rule.
     - ``+test=workload`` (``waiting_subbands_max`` at least 3, at most
       2,560 cycles a subband), ``+test=stalls`` (``wt_ready`` low for
       12,000 cycles), resets with three subbands waiting in the core, APB
       and both-reset tests; ``make rotation`` (all three Gram buffers busy,
       every macro written and read)
     - closed: 3 subbands waiting, 2,384 cycles a subband, all 15 macros
       written and read, all three Gram buffers busy in 46,748 cycles of the
       workload; the earlier rotation fails both checks
   * - F2
     - The input link's second buffer entry and the GRAM_RECEIVED state are
       never reached by any input (P2, P3).
     - medium
     - The link buffer is one entry. An H^H beat leaves it in the cycle after
       it enters, and ``in_ready`` is 0 for a cycle after a start or a G
       beat, so a second entry could never fill. The overflow assertion
       stays. GRAM_RECEIVED is now where a received subband waits while the
       one before it is factored.
     - ``make rotation`` (cycles in GRAM_RECEIVED); the link buffer's
       overflow assertion in every bench run
     - closed: the entry is gone, and a Gram buffer waits in GRAM_RECEIVED
       in 39,724 cycles of the workload
   * - F3
     - CI did not prove the routed netlist equal to the RTL. One job with
       free registers ran out of its 30 minute budget on the routed netlist,
       so the check stood as a listed miss.
     - high
     - The RTL holds no x (the lane store's read past its end returns zero),
       and synthesis keeps register names and polarity. The routed netlist is
       proved against the synthesized one with registers paired one to one,
       and the synthesized netlist against the RTL with registers free.
     - ``make equiv`` in CI
     - closed: routed to synthesized in 5 s, synthesized to RTL in 508 s on
       four cores, on the database of run 8
   * - F4
     - The integration notes gave the block as about 166 by 133 um, said that
       the Makefile built the hand-off views, and said that power and IR read
       a macro view without internal power, none of which any run supported.
       Rows R3 and R6 still called routed timing open.
     - medium
     - The integration notes give the routed block's figures and name their
       run, ``make handoff`` builds the views, R3 and R6 are closed on run 8,
       and R10 states what sign-off's power counts.
     - the documents against run 8 and ``make handoff``
     - closed
   * - F5
     - Four mutants survived: the skid entry's pop, a lane clock-gate enable
       stuck at 1, the enable of ``issue_partner``, and a reset term of the
       unused Gram buffer's state.
     - medium
     - The skid entry is gone (F2) and the third Gram buffer is used (F1).
       ``make rotation`` checks each lane's gated clock against the lane's
       work, computed from its inputs and not from its enable, which the
       bench cannot reach. The ``issue_partner`` mutant lets that register
       load in cycles with no issue as well. Its only reader,
       ``partner_capture``, takes the copy of the ninth write-back stage
       only with that stage's valid bit, so no input tells the mutant
       apart.
     - ``make rotation`` (fails with the enable tied to 1); the mutants of
       run 8
     - closed: the README lists the survivors that are left and why no
       input can tell them apart
   * - F6
     - The README's picture showed only the upper metals, so the floorplan
       could not be read, and no excerpt of the worst paths was committed.
     - low
     - ``make floorplan-picture`` draws the cells by column with the metals
       left out, and ``make timing-excerpt`` lists the worst setup paths at
       SS and hold paths at FF of the whole sign-off.
     - ``doc/images/floorplan.png`` and ``runs/excerpts/timing_run8.rst``
     - closed

Release 1.1: FIRST_FAULT
------------------------

The FIRST_FAULT register and the ECO that builds it were reviewed in the same
way, from the requirements, the interface and the ECO's plan alone, before
the bench was finished. Rows E1 to E10 are its findings. The ECO's own run
record is *Runs*, section FIRST_FAULT ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - status
   * - E1
     - A core reset in the cycles after a faulty subband's request is raised
       resets the payload while the APB side still samples it, so
       SUBBAND_COUNT or FIRST_FAULT could take a mix of old and new bits.
     - high
     - None needed in the design: the payload register has no reset and
       loads only when a new request is raised, which the 1.0 RTL already
       does. The interface now says so. The bench cannot see the payload, and
       a zero-delay simulation would not show a sampling error anyway.
     - ``+test=core_reset`` seeds 1 and 2 and ``+test=both_resets`` assert
       ``rst_n`` in mid-traffic, and the 1.1 bench reads FIRST_FAULT during
       and in the first cycle after a core reset
     - closed by statement
   * - E2
     - A ``clear`` and a faulty subband's events at one edge: the FIRST_FAULT
       section said the register is written only while ``valid`` is 0, from
       SUBBAND_COUNT before the edge, which gives 0x80000007 or 0x00000000
       where the table of meeting requests gives 0x80000000.
     - medium
     - The section now states that the clear acts first, as for the
       counters, so the capture sees ``valid`` and SUBBAND_COUNT as the clear
       leaves them.
     - ``+test=apb`` of the 1.1 bench writes the clear at 20 times swept
       around a faulty subband's last beat and checks every register for
       the same side of it, and ``make eco-wrap`` puts the clear exactly on
       the counting edge (0x80000000 with SUBBAND_COUNT at 1)
     - closed, run 12
   * - E3
     - An APB reset much longer than its minimum lets two subband ends merge
       into one crossing, so after the reset SUBBAND_COUNT and FIRST_FAULT
       count fewer subbands than were sent.
     - medium
     - FIRST_FAULT now numbers the subbands counted, not those sent, which is
       what it can know. The interface already says that events during an
       APB reset can be lost.
     - ``+test=apb_reset`` of the 1.1 bench asserts ``apb_rst_n`` at five
       times around a faulty subband's end and checks FIRST_FAULT against the
       counters after it. A reset long enough to merge two subband ends is
       not tested.
     - closed by statement, run 12
   * - E4
     - A faulty subband that ends up to five ``apb_clk`` cycles before a
       clearing write can be counted after it, so "since the clear" is
       measured at the count, not at the last beat.
     - medium
     - The interface says so, and that software clears while the block is
       idle to number subbands exactly from the clear.
     - ``+test=apb`` of the 1.1 bench, as for E2
     - closed, run 12
   * - E5
     - Chain 7 grows from 137 to 169 registers, so a 1.0 scan pattern no
       longer fits, and neither the frozen comparison nor equivalence (scan
       held off) looks at the chains.
     - medium
     - The integration notes give chain 7's new length and order (the 137
       registers of 1.0, then the 32 new ones). The 32 scan flops invert an
       even number of times, so the chain's inversion is kept.
     - ``make eco-scan``: the scan shift through all 8 chains of the ECO
       netlist, traced against the ECO's chain report
     - closed
   * - E6
     - The new flops join the nearest ``apb_clk`` leaf without a hold
       repair, so a short path (the last chain-7 register to the first new
       SI, or a counter bit to its FIRST_FAULT bit) could miss hold at FF,
       and the stage would stop.
     - medium
     - The ECO stage stops on any negative slack, and sign-off then judges
       hold in both modes at FF on its own extraction.
     - the ECO stage's own timing (hold +10.5 ps at FF) and sign-off of
       release 1.1 (hold +10.1 ps at FF in both modes)
     - closed, run 12
   * - E7
     - The interface said that a crossing takes under 100 ``clk`` cycles,
       while its own figures give up to about 120.
     - low
     - The interface now derives the bound: at most ten ``apb_clk`` cycles,
       123 ``clk`` cycles, still well inside the 256 between two subband
       ends.
     - statement
     - closed
   * - E8
     - The interface did not say whether a subband that a core reset cuts
       short counts as sent.
     - low
     - It raises no event, so SUBBAND_COUNT and FIRST_FAULT count only
       complete subbands. The interface says so.
     - statement in the interface
     - closed by statement
   * - E9
     - The specification said "since the last reset or clear", while a core
       reset leaves FIRST_FAULT as it is.
     - low
     - It now says "since the last APB reset or clear".
     - statement
     - closed
   * - E10
     - Software cannot tell release 1.0 from 1.1 except by ``apb_pslverr``
       on 0x020, since ID and CONFIG are the same.
     - low
     - No change: the register set of 1.1 is FIRST_FAULT alone, and a new
       CONFIG field would change a value that 1.0 software reads. The
       integration notes tell software to probe 0x020 for ``apb_pslverr``.
     - statement in the integration notes
     - open, by decision

Release 1.2: register-file clock gates
--------------------------------------

Gating the register files' clocks changes the clock architecture, so the
plan of the change was reviewed from the requirements, the specification and
the plan alone, before the RTL was written. Rows C1 to C9 are its findings.
The reviewer also worked through an enable's setup at SS, glitches on the
enables, a core reset in any cycle and its release, power-up from unknown
state, both resets, scan shift and the shift-capture boundary, the
rotation's role changes, a read and a write in one cycle on one word and on
two, equivalence, the ports, IR drop and the pass-through bus, and found no
fault there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - status
   * - C1
     - A gate's clock-to-output delay sits between the tree and the macro
       where a buffer stood before. Fed from the leaf buffer's input net, the
       macro is then clocked after the flops that launch its 144 inputs, and
       each input needs more of the 50 ps of hold that the macro asks. A
       miss on ``ren_in`` or ``wen_in`` loses the access, because the gate
       has already taken the enable.
     - medium
     - The flow sizes each gate up (``ICGx4_ASAP7_75t_L``), places it beside
       its pin and then moves its clock to the tree net nearby whose arrival
       plus the gate's own delay clocks the macro closest to 5 ps before the
       register mean at SS. The macro hold budget is an estimate, because
       the macro's view is typical only.
     - sign-off hold at SS and FF in both modes, ``make macro-slack``, and
       the hold buffer count of the layout record
     - closed, run 15: sign-off hold +6.0 ps at FF, +20.1 ps into the register files
   * - C2
     - A later macro clock comes straight out of the one-cycle paths from
       ``rdata_out`` into the factor column's broadcast register and the
       lane operand registers.
     - medium
     - The clock placement of C1 serves here too.
     - ``make macro-slack`` (setup out of the register files at SS) and
       sign-off setup
     - closed, run 15: +14.4 ps out of the register files at SS
   * - C3
     - The flow step that takes ``rclk`` and ``wclk`` off the clock before
       the tree would no longer find them on ``clk``, and the tree would
       balance the gates' clock pins as sinks.
     - low
     - The step finds each macro pin's gate as the pin's driver, takes the
       gate off the clock before the tree and stops on a pin that no gate
       drives.
     - the clock tree stage's log, which gives every macro clock pin's
       arrival against the register mean
     - closed, run 15: macros -11.0 to +14.5 ps from the mean at SS
   * - C4
     - The plan put every enable in the sequencer, while the receive writes
       start in ``in_link`` and the drain reads in ``wt_link``. An enable
       that depended on ``wt_ready`` or ``in_ready`` in the same cycle would
       leave little time, or cut a clock pulse short as ``in_ready`` falls
       with the reset.
     - low
     - The specification lists each enable with its unit and its registers.
       ``gram_we`` and ``set_we`` are registers of ``in_link`` and ``set_re``
       one of ``wt_link``, so no enable depends on a port or on a reset
       synchronizer in the same cycle.
     - ``make macro-slack``, which fails if any input port reaches a gate
       enable and gives the enables' worst setup slack at SS
     - closed, run 15: enables +100.0 ps at SS, no port path
   * - C5
     - The plan's list of Gram read enables left out the factor's own
       broadcast reads. A gate decoding that list would give those reads no
       edge, and the factor would broadcast a stale word.
     - low
     - Each gate's enable is the wrapper input that drives ``ren_in`` or
       ``wen_in``, with no second decode.
     - the bench, bit-exact against the model, and the rotation check,
       which counts each macro clock edge against the access rebuilt from
       the units' own signals
     - closed, run 15 and the rotation check
   * - C6
     - The specification said that every clock gate of a domain is held open
       during its reset, and that both macro ports are on ``clk``. A reset
       test written from that text fails on all 30 macro gates.
     - low
     - Both sections are reworded. The lane gates are held open in reset so
       that the reset reaches their registers. A register-file gate opens
       only for an access, also in reset.
     - statement; the rotation check judges every access in reset too, but
       counts no macro edge inside a reset
     - closed by statement
   * - C7
     - Power analysis without activity on the gated nets would still charge
       every macro clock edge, and the SoC now sees a power that follows the
       workload.
     - low
     - Sign-off's workload runs on the final netlist and takes the activity
       of every pin, gated clock pins included. The integration notes give
       the power at the sustained rate and the share of it that the macros
       take, as estimates.
     - sign-off power of release 1.2 against ``runs/power_breakdown.rst``
     - closed, run 15: 106.4 mW, of which 38.7 mW in the register files
   * - C8
     - The wrapper's gate is an x1 cell, and each gate drives a 25 fF macro
       clock pin with no buffer after it.
     - low
     - The flow sizes the register-file gates to ``ICGx4_ASAP7_75t_L``. The
       lane gates keep their cell.
     - sign-off's slew and capacitance checks at every corner
     - closed, run 15: electrical check passed
   * - C9
     - If an enable were registered a cycle early for timing, nothing would
       make it 1 in every cycle with an access, and a write could be lost.
     - low
     - No enable needed it: every enable meets its setup at SS as it is, so
       each gate takes exactly the wrapper's enable.
     - ``make macro-slack``
     - closed, run 15

Review of release 1.1
---------------------

Release 1.1 as handed off was read against the requirements once more. Rows
H1 to H5 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - status
   * - H1
     - The README's open list gave the register files' share as "120.3 mW of
       the 190.7 mW", but 190.7 mW is release 1.0's figure and the table
       above it gave 188.6 mW for 1.1.
     - low
     - Every figure of a paragraph now comes from the run that the paragraph
       names.
     - the README of release 1.2
     - closed
   * - H2
     - Run 13 was not one uninterrupted ``make signoff``: its 1.0 part ran on
       one commit and its 1.1 part on another after a fix.
     - medium
     - The release run of 1.2 is one ``make signoff`` on a clean clone of the
       release's design commit, with ``--release``.
     - run 17
     - closed, run 17
   * - H3
     - CI took 54 min 44 s on a clean clone of ``6150212``, against an aim
       of 30 minutes.
     - low
     - With one design at HEAD, CI runs one layout and one proof. Its time
       is recorded in *Runs*, section CI on a clean clone.
     - ``.ci/run`` on a clean clone of the landing
     - closed, 30 min 6 s on a clean clone of ``9e258e1``
   * - H4
     - The 1.1 hand-off manifest names a commit with uncommitted changes.
     - low
     - The 1.2 views are built on the clean clone of the release run, so the
       manifest names the release commit.
     - ``make handoff`` after run 17
     - closed, run 17
   * - H5
     - Five survivors of further mutant draws had no better test.
     - low
     - The bench is locked for release 1.2, so they stay listed in the README
       with the test that each needs.
     - the next change that opens the bench
     - open, by decision

Review of release 1.2
---------------------

Release 1.2 as handed off was read against the requirements once more. Rows
I1 to I5 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - status
   * - I1
     - ``signoff/pending`` listed the project's own miss under
       ``hold-buffers:input-ports``, but an own row takes a key without a
       colon.
     - low
     - The aim of 1.3 (at most 1,100 hold buffers on input-port paths)
       rests on the cause found in 1.2, and 1.3 meets it, so the row left and
       the file with it.
     - ``make hold-buffers``, which now fails above its aims
     - closed, run 21: 1,070
   * - I2
     - The own row was added after run 17, so no whole sign-off ran with it.
     - low
     - The row left with I1 before the release run of 1.3, so no release
       run has had an own row, and what ``--release`` does with one is
       untried.
     - none
     - closed, run 50: 1.6 gave SIGNOFF PASS at ``--release`` with an own
       row in ``tb/pending``
   * - I3
     - The comparison of the hand-off timing models with the flat block was
       not repeated on 1.2.
     - low
     - Repeated on the views of 1.3.
     - ``make handoff`` after run 22 (*Runs*, port arcs of the hand-off
       models)
     - closed, run 22: every arc within 1.1 ps but the hold of
       ``apb_psel`` (2.7 to 5.9 ps pessimistic)
   * - I4
     - The README said that ``solve_read_here`` stuck at 0 should be seen by
       the bench, with no run behind it.
     - low
     - The mutant was planted in a copy of the RTL, and all 12 bench runs
       failed, each with the first weight of the first subband checked all
       zeros. It is no longer listed as a survivor.
     - ``signoff run --only design,bench`` on the copy (351 s)
     - closed
   * - I5
     - ``runs/signoff.csv`` keeps rows of the 1.1 ECO configuration, which is
       no longer at HEAD, with nothing to say so.
     - low
     - *Runs* now says which release each group of rows belongs to.
     - statement
     - closed

Release 1.3: spare cells
------------------------

Spare cells change the physical architecture, so the spare plan
(*Markermeer-MMSE specification*, section Spare cells, in its first form)
was reviewed from the requirements, the specification and the plan alone,
before the layout was judged. The reviewer worked through the 0x024
register, a one-gate fix in the sequencer and in a lane, a tie shared by
mistake, the spare flops in shift and at reset, and their cost. Rows J1 to
J14 are the findings. The delay figures in the rows come from the kit's
Liberty tables with the plan's wire capacitance, without wire resistance.
No fix was tried on a layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - status
   * - J1
     - A one-gate fix on a lane path cannot close. An RVT ``XOR2x1`` 25 um
       away costs about 60 ps at SS and the gate driving the new wire about
       29 ps more, against lane slack below 20 ps.
     - high
     - ``xor2`` and ``ao22`` are now LVT. Even so no lane path with its
       present slack takes a gate in metal, and SLVT spares would not change
       that, so the specification says that such a fix must leave the
       worst path or wait for a new base.
     - statement in the specification, section Spare cells
     - closed, by statement
   * - J2
     - The plan's delay figures were too low: a spare ``NAND2x1`` takes
       about 50 ps at SS, and the driver of the new wire loses about 26 ps,
       so a one-gate change at the bound costs 66 to 76 ps. That misses
       register-file input and port paths.
     - high
     - The specification now gives these figures and names the paths that
       a metal fix cannot reach.
     - statement; no metal fix was tried on the layout
     - closed, by statement
   * - J3
     - Equivalence of the routed netlist sees the spare cells. If they are
       left out by name, a spare that a later fix uses drops out too, and a
       wrong fix would pass.
     - high
     - Equivalence pairs registers and compares the logic between them, so
       a used spare takes part in the comparison under any name, and a wrong
       fix fails it. A metal fix keeps the names of the spares that it uses,
       since sign-off's ``base_layers`` compares cells by name and a renamed
       spare would read as a cell removed and one added. The row first said
       that the used spares are renamed (K2), and its equivalence runs
       against the patched RTL.
     - sign-off's equiv and rtl checks and ``make equiv`` on the routed
       netlist of 1.3; sign-off's equiv, rtl and frozen checks on the fix of
       1.4
     - closed, runs 20 and 21: all pass with no entry for the spares; run
       23: the fix passes with its used spares under their names
   * - J4
     - The 0x024 register is known before the base layers freeze, yet it is
       built from spares, and it takes every NAND2 and NOR2 of the three
       groups nearest the APB registers.
     - high
     - No change: the RTL and the testbench stay as they are in release 1.3,
       and the register is the planned metal-only change of the next
       release, which proves the spares. Further APB fixes take groups one
       grid row further along the west band.
     - the metal fix of the next release
     - open, by decision
   * - J5
     - The plan did not say how ``apb_prdata`` is made. It is decoded in the
       access phase with no register, so the fix lies on the 2 ns arc from
       ``apb_paddr`` to ``apb_prdata``, not a 10 ns path, and the timing
       models change.
     - medium
     - The specification names the arc and the added delay (about 0.5 ns).
       The fix delivers new timing models.
     - statement; the fix's own sign-off
     - closed, by statement
   * - J6
     - An ``apb_pslverr`` clear built from the read strobe would leave a
       write to 0x024 with an error, and a rebuilt strobe must match the
       patched RTL exactly.
     - medium
     - The clear is taken from the access strobe for reads and writes, and
       the specification counts up to 20 cells with rebuilt strobes.
     - statement; the fix's equivalence against the patched RTL
     - closed, by statement
   * - J7
     - The distance bound of 25 um did not follow from the plan's own
       figures above and below a macro stack (12.4 + 9.6 + 3.5 = 25.5 um).
     - medium
     - The bound is measured for every cell and role by the spare check of
       the layout, which fails above 25 um.
     - ``make check-spares``
     - closed, run 21: at most 21.9 um
   * - J8
     - Spare insertion and scan stitching both ran after global placement,
       so a stitcher could take the spare flops, and a full-scan count sees
       106 flops off the chains.
     - medium
     - The spares go in at the clock tree stage, after stitching. The
       floorplan check counts every scan flop but the spares on a chain, and
       the specification says how a fix links a used spare flop.
     - ``make check-floorplan``, ``make scan``
     - closed, run 21: 8 chains of 16,317 registers, 106 spare flops off
       them
   * - J9
     - A tie shared across groups, or a spare input left on a signal net,
       would not be caught, and a later fix could float another group's
       inputs or join two driven nets.
     - medium
     - The spare check holds every tie net to one driver, its own group's
       ``TIELOx1``, and loads on its own group's inputs only, with planted
       faults for a removed group and a shared tie.
     - ``make check-spares`` and its faults
     - closed: each fault fails the check on a copy of the layout, and
       sign-off's fault check plants both in run 22
   * - J10
     - Tied flop inputs may count as unconstrained endpoints, a tie driving
       30 inputs may break a fanout limit, and the spare flop was the one
       spare without ``dont_touch``.
     - medium
     - Every spare, the flop too, is now ``dont_touch``, which the flop
       allows since it joins the tree after the tree is built. No fanout
       limit applies. Sign-off's constraint checks run on the layout.
     - sign-off's constrained, sdc and electrical checks
     - closed, run 21: all pass with no entry for the spares
   * - J11
     - The plan did not say which layers a fix may change, and nothing
       checked that the base layers stay unchanged.
     - medium
     - A fix changes wires and vias from M1 to M7 only, and its own
       configuration keeps ``base_layers`` against this release's layout.
     - statement; the fix's frozen check
     - closed, by statement
   * - J12
     - A spare flop is on the free-running clock, so it cannot extend a lane
       pipeline, which stops while its gate is off, without a hold loop that
       costs two gate levels.
     - medium
     - No change: the specification states that a new lane state bit needs
       a new base.
     - statement
     - closed, by statement
   * - J13
     - The group had no TIEHI, and ``SDFHx1`` has only ``QN``.
     - low
     - A ``TIEHIx1`` joined every group, and the specification describes
       the flop's output and its reset gating.
     - ``make check-spares`` counts the roles
     - closed
   * - J14
     - The power figure counted the APB flops at the ``clk`` rate and left
       out the tree to the spares, about 0.17 mW in all.
     - low
     - The specification gives about 1 uW a flop.
     - sign-off power of release 1.3
     - closed, run 21: 106.9 mW against 106.4 mW in 1.2

Review of release 1.3
---------------------

Release 1.3 as handed off was read against the requirements and its own
record once more. Rows K1 to K3 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - status
   * - K1
     - Sign-off's register-clock skew grew from 27.8 ps in 1.2 to 34.7 ps in
       1.3, and the record named the spare flops as the likely cause without
       tracing it.
     - low
     - Traced with ``scripts/clock_spread.tcl`` on the final layouts at SS.
       The arrivals at the ``clk`` registers spread over 27.8 ps in 1.2 and
       38.0 ps in 1.3, and over 33.9 ps in 1.3 without its 103 spare flops
       on ``clk``. The latest register of 1.3 is ``spare_g039_flop`` (310.8
       ps, 4.1 ps after the latest data register), so the spare flops add
       about 4 ps at the late end. The other 6 ps come from the data
       registers' own arrivals, which moved by up to 4.3 ps at the late end
       and 1.8 ps at the early end when legalization made room for the
       groups. Every spare flop is clocked within 5.6 ps of the mean of the
       registers on its leaf net (``spare_g038_flop``, +5.6 ps against the 28
       registers of ``clknet_leaf_34_clk``), so a fix that uses a spare flop
       sees the skew of its leaf and no more. No change to the base.
     - ``scripts/clock_spread.tcl`` on the final layouts of 1.2, 1.3 and 1.4
     - closed, traced (run 23)
   * - K2
     - The specification said that a metal fix renames the spares that it
       uses (J3), but sign-off's structure and equivalence took the spares
       with no entry, and ``base_layers`` compares cells.
     - medium
     - Names are kept. The specification (section Metal fix of release 1.4)
       says why, and row J3 is corrected.
     - the fix's sign-off: frozen ``base_layers``, equiv and rtl
     - closed, run 23: ``base_layers`` 0 changes, equiv and rtl pass
   * - K3
     - The spare plan's delay figures (J1, J2, and 0.5 ns on the APB arc)
       were estimates from the kit's tables, with no metal fix tried.
     - medium
     - The fix of release 1.4 measures them. Its 29 nets hold 332 um of wire,
       the longest 23.3 um (``net7568``, the buffered ``apb_pwrite``), and its
       gates sit 5 to 19 um from the pins that they serve. The worst APB
       arcs at SS lost 72 to 112 ps of slack (``apb_prdata[8]`` from 1,526
       to 1,436 ps), where the plan allowed 500 ps, and their hold at FF
       rose by 6 to 24 ps. Four or five gate levels with up to 23 um of
       wire each cost about 18 to 28 ps a level, in line with J2's 30 ps a
       gate at 5 um and well under its 66 to 76 ps at the 25 um bound.
     - ``scripts/apb_arcs.tcl`` on the final layouts of 1.3 and 1.4,
       ``build/mmse_release/reports/release_wires.rpt``
     - closed, run 23

Release 1.4: metal fix
----------------------

The plan of the fix (*Markermeer-MMSE specification*, section Metal fix of
release 1.4, in its first form with 18 cells, and the fix netlist) was
reviewed from the requirements, the specification, the interface and the
plan alone. The reviewer worked the decode through gate by gate for every
word, read and write, with and without an access phase, tied each used
input in turn, and recomputed the arcs from the kit's tables at SS and FF.
Rows L1 to L8 are the findings. The decode matched the interface in every
case, and so did the 14-cell fix that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - status
   * - L1
     - A tie cut on the wrong pin (``spare_g098_nor2_1/A`` for
       ``spare_g098_nor2_0/A``) leaves every output right, so equivalence
       passes while the cut pin floats. A used input cut and left open
       could pass too.
     - medium
     - The spare check of a fixed layout holds every input of an unused
       spare on its own tie net and every input of a used spare on one
       signal net, so a floating pin of either kind fails it. The fix stage
       cuts only pins that it then connects, in one step.
     - ``make release-check-spares`` and its planted fault
     - closed, run 23
   * - L2
     - Nothing checked the patched RTL against the interface. A patch that
       decoded the byte address 0x024 as a word, with a fix to match, would
       pass equivalence.
     - medium
     - The bench patch of the fix adds the RELEASE cases of the interface:
       reads of 0x024 to 0x027, a write ignored, 0x028 and up still an
       error, and reads after each reset alone, in mid-traffic and in the
       first access phase after each reset.
     - the fix's bench, gate-level runs on its netlists
     - closed, run 24
   * - L3
     - The plan told the SoC it gets new timing models and the same
       abstract, but the netlist, the GDS and the parasitics change too, and
       the abstract's sameness was not shown.
     - medium
     - The specification lists every view that is re-issued. The LEF of 1.4
       is compared with 1.3's and the models arc by arc.
     - ``make handoff`` and ``make compare-views``
     - closed, run 25
   * - L4
     - M1 was on the list of masks to re-make, though the plan's routes add
       no M1 shape, and M1 was outside the frozen layers.
     - medium
     - The GDS comparison lists the layers that differ: M2 to M4 and V1 to
       V3, with M1 unchanged, because the new vias land on the cells' own
       M1 pins. The mask check now fails on any other layer, M1 included.
       Sign-off's frozen check with M1 listed counted the 28 new vias from
       M1 to M2 as M1 changes, so M1 stays off its list and the mask check
       holds it.
     - ``make release-masks`` with its planted fault; sign-off's frozen
       check with M1 (tried once)
     - closed, run 23
   * - L5
     - The plan named the path from an address bit as the longest new one.
       The path from the 1.3 ``apb_pslverr`` logic through the fix is
       longer, since it comes after the whole 1.3 decode.
     - low
     - The specification names both paths, and the record gives the
       measured arcs.
     - ``scripts/apb_arcs.tcl``
     - closed, run 23
   * - L6
     - Two cells of the 18 (both bits 2 and 5) decided nothing: among the
       words with bits 3, 4 and 6 to 11 clear only 0x024 is unmapped, so
       ``both_2_5`` left on its tie changed no output, and equivalence
       could not see a fault there.
     - low
     - The fix drops bits 2 and 5 and takes the error term from the 1.3
       ``apb_pslverr`` directly: 14 cells, every input of which decides an
       output.
     - equivalence of the fixed netlist with the patched RTL
     - closed, run 23
   * - L7
     - The fix netlist names every cell RVT, but the three groups hold only
       three RVT ``nor2`` and the fix needs six.
     - low
     - The stage takes the nearest free spare of the same function in
       either flavour, and its report names the cell that each gate took.
       The specification says so.
     - the stage's report, ``make release-vt-mix``
     - closed, run 23
   * - L8
     - Section Planned use gave 17 cells and 0.5 ns, the first fix 18 cells.
     - low
     - Planned use keeps the estimate made before the fix and points to the
       14 cells of release 1.4.
     - statement
     - closed, by statement


Release 1.5: the 1351.68 MHz grade
----------------------------------

The plan of the grade (*Markermeer-MMSE specification*, section The 1351.68
MHz grade, in its first form) was reviewed from the requirements, the
specification, the grade's limits and the plan alone, before the layout was
judged. The reviewer recomputed the budgets from the kit's Liberty tables
on small netlists timed at SS and FF, with wires as capacitance only, so
its delays are estimates and its wire delays lower bounds. Rows M1 to M5
are the findings. The review also found sound the budget figures of every
other row, the SLVT gain (about 20% over LVT and 40% over RVT at SS), the
lane's 40-bit accumulate loop (+310 ps in LVT), the bus input budget (+97
ps over 120 um), hold with SLVT cells, SLVT leakage (at most about 0.4 mW
at TT), and the area against the fixed outline.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - status
   * - M1
     - The budget of a clock-gate enable took neither the uncertainty nor
       the gate's own setup (71 ps for an RVT ICG at SS) off, and for a
       lane gate not the gated subtree either, whose insertion puts the
       gate's clock 110 to 150 ps ahead of the lane registers. The lane
       gate enable that failed the retime has about 497 ps, not 615.
     - medium
     - The specification gives the register-file gate (about 584 ps) and
       the lane gate (about 497 ps) rows of their own, with what each
       subtracts. The repair swaps the enable's cells to SLVT like any
       other failing path.
     - the grade's layout at SS, ``make grade-macro-slack`` for the
       register-file gates, sign-off's slack with its gating checks
     - closed, run 31
   * - M2
     - SLVT on the whole cones of the lane class would take about 47% of
       the cells against the limit of 32%, and the plan's estimate of "a
       few thousand cells" was low by about three times: about 1,200 of a
       lane's 4,600 logic cells lie on paths that miss by 7%.
     - medium
     - The specification counts the negative-slack cells (about 12% for
       the lanes, 13 to 14% in all) and states that the share holds only
       because a repair swaps the cells of negative-slack paths alone. A
       class's miss is judged with SLVT on every cell of its negative-slack
       paths. The record counts the mix after every stage.
     - Vt-mix script on the DEF of every stage: 6.1% SLVT after
       placement, 8.0% after global routing, 7.9% on the final layout
     - closed, run 31
   * - M3
     - The lane class's -53.7 ps at 739.8 ps implies +20.3 ps at 813.8 ps,
       where 1.4 was signed off at +25.6 ps, so the before column and
       sign-off's figures come from two analyses.
     - low
     - The retime reads the flow's own extraction, which gave +20.3 ps for
       1.4, and the specification and the release note say so. Sign-off's
       figures of both releases stand beside it.
     - statement; release note's table
     - closed, by statement
   * - M4
     - The plan kept the register files in place because their paths stay
       inside a slice, but the drain reads all 12 channel macros into
       ``u_wt_link`` at the east edge, so most drain reads cross slices.
       Their 240 ps read also rests on a 10% derate of a typical view,
       while the kit's cells slow by about 1.5 times from TT to SS.
     - low
     - The specification names the drain as a path across the slices,
       carried by SLVT repeaters, and marks every register-file figure as
       an estimate with the 1.5-times case beside it.
     - ``make grade-macro-slack`` (register-file reads and writes at SS)
     - closed, run 31
   * - M5
     - The plan had no line on static IR drop, though the logic's current
       grows by about 13% through the same M7 straps.
     - low
     - The specification states 1.4's 0.89% on the worst rail and expects
       about 1.0% for the grade, against 3%.
     - sign-off's ir check on the grade
     - closed, run 37: 1.02% on VSS and 1.00% on VDD


Release 1.6: events after a core reset and the reset budgets
------------------------------------------------------------

The wait of the event crossing after a core reset and the new reset
assertion budgets (*Markermeer-MMSE specification*, sections Crossings and
Clocks and resets, and the interface's sections Timing budgets and
Counters) were
reviewed from the requirements, the specification, the interface, the
integration notes and the two functional SDCs alone, before sign-off. The
reviewer worked the crossing through every ``apb_clk`` phase at both
periods, with first stages resolving either way, and timed a small netlist
of the ``in_ready`` path with the kit's cells at SS, without wires. Rows T1
to T7 are the findings. The review found sound the length of the wait at
both periods (the first new request comes at least 57 ``clk`` cycles after
the drop, 42.2 ns at 739.8 ps, against 33.3 ns by which any acknowledge of
the dropped request has come and gone), that a dropped request is counted at
most once with its own payload, that an APB reset needs no wait, the
latency after the wait, every other path from the reset ports, and that the
timer's clear-arc setting survives into the SDC that the views carry.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - status
   * - T1
     - The integration notes still promised 366 ps for ``rst_n`` while the
       SDCs assumed 150 and 110 ps, and the interface gave no reset budget.
       At 366 ps the ``in_ready`` path has 56.8 ps at 813.8 ps and -17.2 ps
       at 739.8 ps, and a small netlist of it takes 157 ps at SS without
       wires, so ``in_ready`` is still 1 at the SoC's edge and a beat is
       taken and lost.
     - high
     - The interface's budget table and the integration notes give both
       resets' assertion budgets by grade and say why 366 ps cannot be met.
     - sign-off's slack of both grades with the new SDCs
     - closed, run 50: ``rst_n`` to ``in_ready`` +78.5 ps at SS in 1.6 and
       +71.0 ps in 1.7 on the flow's extraction
   * - T2
     - Cutting the hold check of both synchronizer flops also cuts stage
       1's removal check. A release at 0 ps after the mean arrival reaching
       stage 1 before its edge makes ``in_ready`` and ``wt_valid`` rise at
       the second edge after ``rst_n`` rises, not the third, and the first
       request at the 50th edge.
     - medium
     - Only the second flop's removal check is cut (its data input holds 0
       when the reset ends). The first keeps it, so the edge counts hold
       for a release within the SDC's budget.
     - sign-off's removal checks at FF
     - closed, run 50: sign-off's slack check passes with the removal check
       of the first flop
   * - T3
     - Clearing after a clean stop does not number subbands exactly: a
       framing error just before a faulty subband's last beat keeps a
       crossing busy, and the subband's events are counted up to about
       150 ns after the last beat while ``busy`` reads 0 by 30 ns.
     - medium
     - The interface counts events up to fifteen ``apb_clk`` cycles after
       the last beat when a crossing is in progress, and clears for exact
       numbering once ``busy`` is 0 and 15 more ``apb_clk`` cycles have
       passed.
     - statement
     - closed, by statement
   * - T4
     - The specification compared 35.5 ns with 30 ns and two ``clk``
       cycles, left out the crossing wire's bound of one cycle and the
       acknowledge's fall (40 ns + 4T by its own figures), and did not say
       that the core waits for a synchronized acknowledge of 0.
     - low
     - The specification gives the chain from the drop: the last take at
       T + 20 ns, the acknowledge seen by 20 ns + 5T and gone by 30 ns +
       4T, the first new request at least 57T after the drop and only
       while the synchronized acknowledge reads 0.
     - ``+test=core_reset`` (both seeds), with its sweep of a framing error
       2 to 21 cycles after a subband's last beat
     - closed, runs 46, 47 and 50: both seeds pass
   * - T5
     - "An event raised in the last cycles before the reset can be lost"
       had no bound, though an event merged behind a crossing up to 136
       cycles earlier, or held in the wait when a second core reset comes,
       is lost too.
     - low
     - The interface bounds it by one crossing (ten ``apb_clk`` cycles)
       and names the second reset.
     - statement
     - closed, by statement
   * - T6
     - The table of the interface still said that an access cut by
       ``apb_rst_n`` does not complete, against the new paragraph on a
       master that holds it through the reset.
     - low
     - The table gives both cases.
     - statement
     - closed, by statement
   * - T7
     - A crossing of 100 ns was given as 123 ``clk`` cycles, true at
       813.8 ps only. At 739.8 ps it is 136.
     - low
     - Both figures are given.
     - statement
     - closed, by statement
