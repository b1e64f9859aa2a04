# Release 1.1: the FIRST_FAULT ECO on the routed database of release 1.0
include = ["signoff/mmse.limits.toml", "signoff/mmse_common.toml", "signoff/mmse_eco1_frozen.toml"]
name = "mmse_eco1"
design = "eco/first_fault/design.json"

[files]
synth = "build/mmse_eco1/synth.v"
def = "build/mmse_eco1/final.def"
gds = "build/mmse_eco1/final.gds"

# Bounds of the ECO, from the patch's synthesized cones before the layout:
# 277 gates and 32 registers come in, and the 1.0 cones of the same outputs
# hold 114 gates. The nets that change are the cones' own 309, their 152
# leaf nets, the 114 of the replaced gates, up to 32 apb_clk leaf nets and 2
# scan nets, 609 in all, and the bound leaves 15% for leaf nets of the 1.0
# cones that the new ones do not read.
[[goal]]
figure = "cells_added"
max = 309

[[goal]]
figure = "cells_removed"
max = 114

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

# Faults for the own checks on the ECO
# The scripts of tests/faults damage the ECO's build folder when it is named.
# The RTL patches reach the ECO's copy of the RTL, which is made afresh when
# an RTL file changes.
[[fault]]
name = "eco_frozen_unlisted"
build = "python3 tests/faults/eco_frozen_unlisted.py"
command = "make eco-frozen-check"
says = "does not list the gates that the ECO removed"

[[fault]]
name = "eco_rvt_to_slvt"
build = "python3 tests/faults/rvt_to_slvt.py build/mmse_eco1"
needs = ["build/mmse_eco1/final.def"]
command = "make eco-vt-mix"
says = "FAIL: SLVT above 32%, RVT below 35%"

[[fault]]
name = "eco_clock_leaf_resistance"
build = "python3 tests/faults/clock_leaf_resistance.py build/mmse_eco1"
needs = ["build/mmse_eco1/final.def", "build/mmse_eco1/final.spef"]
command = "make eco-clock-report"
says = "more than 30.0 ps from the mean"

[[fault]]
name = "eco_wt_exp_no_reset"
patch = "tests/faults/wt_exp_no_reset.patch"
command = "make eco-xprop"
says = "unknown samples of"

[[fault]]
name = "eco_scan_flop_no_clock"
build = "python3 tests/faults/scan_flop_no_clock.py build/mmse_eco1"
needs = ["build/mmse_eco1/final.v"]
command = "make eco-scan"
says = "Scan shift: FAIL: 1 of 8 chains wrong"

[[fault]]
name = "eco_lane_gate_always_on"
patch = "tests/faults/lane_gate_always_on.patch"
command = "make eco-rotation"
says = "lane clock ran while idle"

[[fault]]
name = "eco_swapped_gate"
build = "python3 tests/faults/swapped_gate.py build/mmse_eco1"
needs = ["build/mmse_eco1/final.v", "build/mmse_eco1/synth.v", "build/mmse_eco1/synth_stages/*"]
command = "make eco-equiv-routed"
says = "final.v against synth.v: NOT-EQUIVALENT"

[[fault]]
name = "eco_wrap_bit30"
build = "python3 tests/faults/eco_wrap_bit30.py"
command = "make eco-wrap"
says = "FIRST_FAULT WRAP FAIL"
