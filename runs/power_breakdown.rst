Power by group and register-file port use
=========================================

Markermeer-MMSE holds 15 two-port register files (fakeregfile_128x64) on the core clock clk at 1228.8 MHz.
In release 1.1 both clock pins of every register file (rclk and wclk) take the free-running clock, so each
pin toggles on every cycle whether or not its port is used. This record splits the sign-off power of
release 1.1 by group and measures how often each port is used in the workload, to set the power goal
of the next release, which gates rclk and wclk by the read and write enable of their own macro.

Power by group
--------------

Every figure in this section comes from run 13, release 1.1 sign-off at the release bars (workload
test=workload, mode func, corner TT, 50,773 ns of gate-level activity with clk at 0.814 ns).
The groups were made by scripts/power_groups.py from the per-instance power table of that run.
Register and clock-tree membership is the timer's own (its GROUP lines), hold buffers are the instances
named hold*, and the repair buffers are the instances named rebuffer*, load_slew*, wire* and max_cap*.
Every other cell counts as logic of the unit that its top-level instance name gives.
Leakage is kept in one row. The macro clock-pin row is the energy per transition in the macro's Liberty
view (1.345 pJ on rise and on fall, independent of slew, on rclk and on wclk) times the transitions
that the workload put on those 30 pins (3,742,463 in 50,773 ns, so 2.457e9 a second each).

.. list-table:: Power by group, run 13, release 1.1 sign-off at the release bars
   :header-rows: 1

   * - Group
     - mW
     - How found
   * - Register-file clock pins (rclk, wclk)
     - 99.14
     - 1.345 pJ x transitions on the 30 pins
   * - Register-file other pins
     - 1.22
     - macro internal and switching power less the clock pins
   * - macro_mw of the limits (15 x 1.2 mW)
     - 18.00
     - power_mw less the sum of every instance
   * - Registers, gen_lane[0..7] together
     - 25.52
     - 3.12 to 3.22 mW a lane
   * - Registers, u_bus_pipe
     - 1.66
     -
   * - Registers, u_recip
     - 1.34
     -
   * - Registers, u_sequencer
     - 1.14
     -
   * - Registers, u_wt_link
     - 0.85
     -
   * - Registers, u_in_link
     - 0.67
     -
   * - Registers, u_apb_regs and other
     - 0.05
     -
   * - Clock buffers and clock gates
     - 11.05
     - timer's clock group (clkbuf*, 8 lane ICGs)
   * - Logic, gen_lane[0..7] together
     - 17.31
     - 2.14 to 2.19 mW a lane
   * - Logic, gen_set and gen_gram wrappers
     - 0.90
     - write and read multiplexers
   * - Logic, u_bus_pipe
     - 0.60
     -
   * - Logic, other (top level, remap*, eco*)
     - 0.49
     -
   * - Logic, u_sequencer, u_recip, u_wt_link, u_in_link, u_apb_regs
     - 0.29
     -
   * - Hold buffers (hold*)
     - 1.05
     - 4,504 buffers
   * - Other repair buffers
     - 4.63
     - rebuffer*, load_slew*, wire*, max_cap*
   * - Port buffers (input*, output*)
     - 0.77
     -
   * - Leakage, all cells and macros
     - 1.98
     - 1.93 mW of it is the 15 macros at 128.9 uW
   * - Sum
     - 188.63
     - power_mw 188.634

The groups sum to 188.634 mW, which is power_mw, and they reproduce the timer's own groups
(macro 120.292, clock 11.051, sequential 31.232, combinational 26.059 mW).
The 1.2 mW a macro of the limits is not in the per-instance table, whose rows sum to 170.634 mW.
Sign-off adds it to every macro instance on top of the power that the Liberty view already gives
(the limits' own comment says it is meant for the static IR-drop check), so it enters both macro_power_mw
and power_mw. Because the view already carries clock, pin and leakage power (6.8 mW a macro), the 18 mW
counts the register files a second time. Note that more than half of power_mw (99.1 mW) is the clock
pins of the register files alone.

Port use in the workload
------------------------

The port use was measured on the RTL with tests/power/run.sh, which runs the testbench's workload test
(+test=workload, clk period 0.8138 ns given, 0.814 ns simulated at 1 ps resolution) with
tests/power/macro_use_probe.sv on top. The probe samples every enable on the falling edge of clk and
bins each cycle by the receive that it falls in. The window runs from the start of the third receive to
the start of the 24th, that is 21 subbands or 7 whole rotations, 50,370 cycles (614.6 ns to 41,615.8 ns).
The 25th receive is the faulty subband that the test sends after the workload and is left out with its tail.
The roles are the sequencer's buffer states: a Gram buffer is in receive while receiving or received,
in factor while loading or factoring, and in solve while factored or solving (this includes the factor
broadcast reads). A channel set is in receive while receiving or received, in solve while solving or
flushing, and in drain while solved or draining. The probe also gates a copy of clk per port with a
latch-based gate model and counts its rising edges, which equal the enabled cycles on every pin.

.. list-table:: Port use per register file, 50,370 cycles, RTL workload run (not a sign-off figure)
   :header-rows: 1

   * - Macro
     - Read %
     - Read % by role
     - Write %
     - Write % by role
     - Both %
     - Gated edges rclk / wclk
     - Gated clock pins mW
   * - gram0
     - 31.4
     - 0.0 / 2.7 / 28.7
     - 2.8
     - 0.9 / 1.9 / 0.0
     - 0.9
     - 15808 / 1433
     - 1.131
   * - gram1
     - 31.4
     - 0.0 / 3.0 / 28.5
     - 3.1
     - 0.9 / 2.1 / 0.0
     - 0.9
     - 15828 / 1538
     - 1.140
   * - gram2
     - 31.2
     - 0.0 / 2.7 / 28.5
     - 2.8
     - 0.9 / 1.9 / 0.0
     - 0.9
     - 15694 / 1428
     - 1.124
   * - set0_0
     - 32.3
     - 0.0 / 30.5 / 1.8
     - 5.4
     - 1.8 / 3.6 / 0.0
     - 3.4
     - 16272 / 2731
     - 1.247
   * - set0_1
     - 32.3
     - 0.0 / 30.5 / 1.8
     - 5.4
     - 1.8 / 3.6 / 0.0
     - 3.4
     - 16272 / 2731
     - 1.247
   * - set0_2
     - 32.3
     - 0.0 / 30.5 / 1.8
     - 5.4
     - 1.8 / 3.6 / 0.0
     - 3.4
     - 16272 / 2731
     - 1.247
   * - set0_3
     - 32.3
     - 0.0 / 30.5 / 1.8
     - 5.4
     - 1.8 / 3.6 / 0.0
     - 3.4
     - 16272 / 2731
     - 1.247
   * - set1_0
     - 32.0
     - 0.0 / 30.2 / 1.8
     - 5.3
     - 1.8 / 3.6 / 0.0
     - 3.3
     - 16128 / 2688
     - 1.235
   * - set1_1
     - 32.0
     - 0.0 / 30.2 / 1.8
     - 5.3
     - 1.8 / 3.6 / 0.0
     - 3.3
     - 16128 / 2688
     - 1.235
   * - set1_2
     - 32.0
     - 0.0 / 30.2 / 1.8
     - 5.3
     - 1.8 / 3.6 / 0.0
     - 3.3
     - 16128 / 2688
     - 1.235
   * - set1_3
     - 32.0
     - 0.0 / 30.2 / 1.8
     - 5.3
     - 1.8 / 3.6 / 0.0
     - 3.3
     - 16128 / 2688
     - 1.235
   * - set2_0
     - 32.0
     - 0.0 / 30.2 / 1.8
     - 5.3
     - 1.8 / 3.6 / 0.0
     - 3.3
     - 16128 / 2688
     - 1.235
   * - set2_1
     - 32.0
     - 0.0 / 30.2 / 1.8
     - 5.3
     - 1.8 / 3.6 / 0.0
     - 3.3
     - 16128 / 2688
     - 1.235
   * - set2_2
     - 32.0
     - 0.0 / 30.2 / 1.8
     - 5.3
     - 1.8 / 3.6 / 0.0
     - 3.3
     - 16128 / 2688
     - 1.235
   * - set2_3
     - 32.0
     - 0.0 / 30.2 / 1.8
     - 5.3
     - 1.8 / 3.6 / 0.0
     - 3.3
     - 16128 / 2688
     - 1.235

The roles are receive / factor / solve for the Gram buffers and receive / solve / drain for the
channel sets. The gated clock-pin power is 1.345 pJ x 2 transitions x passed edges, at 1228.8 MHz.
Over all 30 pins, 278,269 of 1,511,100 edges pass (18.4%).

Estimate after gating
---------------------

Gating both clock pins of every register file takes their power from 99.14 mW to about 18.26 mW
(the fractions above applied to the transition rate of run 13). The 30 gates were estimated with
OpenSTA on the TT Liberty of ICGx1_ASAP7_75t_R (the cell that the lane clock gates use), with a
free clock at 0.8138 ns on CLK, the enable activity of run 13 on ENA, the measured fraction on GCLK
and a 25 fF load (the macro clock pin, wire left out). They take 0.113 mW, of which 0.083 mW is the
switching of their outputs. The rest of run 13 is taken as unchanged, so the estimate is
188.63 - 99.14 + 18.26 + 0.11 = 107.9 mW, or 89.9 mW without the double-counted 18 mW.

Goal of release 1.2
-------------------

The estimate after gating is 107.9 mW. The layout of 1.2 uses ``ICGx4`` gates
rather than the ``ICGx1`` of this estimate, drives each gated net over a few
microns of wire, and is a new placement with its own repair. We allow about
7 mW (6.5%) for those and set the goal of release 1.2 to ``power_mw`` at most
115 mW, well under the 140 mW first asked for. ``macro_power_mw`` was
120.3 mW in run 13 and should fall to about 39.4 mW (18.3 mW of clock pins,
1.2 mW of other pins, 1.9 mW of leakage and the limits' 18 mW).

Not checked
-----------

The window and the fractions come from the RTL run, while the rest comes from the gate-level activity
of run 13 over the whole 50,773 ns, ramp-up and tail included. The window starts while the first
subbands still fill the rotation, so it is not exactly the testbench's steady state (which begins at
the fourth weight beat). The clock-tree buffers that now drive the macro clock pins (0.57 mW) are kept
at their present power, although after gating they drive the gates' CLK pins only. No layout, timing
or sign-off run was made with the gates.
