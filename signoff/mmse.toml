include = ["signoff/mmse.limits.toml", "signoff/mmse_common.toml"]
design = "design.json"

[files]
synth = "build/mmse/synth.v"
def = "build/mmse/final.def"
gds = "build/mmse/final.gds"

# Release 1.2 is a new layout of the 1.1 design behind the abstract of 1.1,
# whose ports, pins and outline the placement stage of 1.1 fixed. make
# frozen-start rebuilds that stage from the 1.1 design commit.
[frozen]
start = "build/release_1.1/source/build/mmse/place.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Goals of release 1.2
# Release 1.1 gave 188.6 mW, 15,518 um2 and +13.7 ps of setup at SS. The power
# goal rests on the register files' port use in the workload
# (runs/power_breakdown.rst), and like the figure it is an estimate.
[[goal]]
figure = "power_mw"
max = 115

[[goal]]
figure = "cell_area_um2"
max = 15400

[[goal]]
figure = "setup_slack_ns"
min = 0.0137

# Faults for the own checks
# Each damages one input of one check. The equivalence fault damages the
# routed netlist, which only the first of the check's two steps reads, so it
# runs that step alone.
[[fault]]
name = "apb_clk_on_east_edge"
build = "python3 tests/faults/apb_clk_east.py"
needs = ["build/mmse/floorplan.def", "build/mmse/place.def"]
command = "make check-floorplan"
says = "apb_clk on east M4, not west M4/M6"

[[fault]]
name = "rvt_to_slvt"
build = "python3 tests/faults/rvt_to_slvt.py"
needs = ["build/mmse/final.def"]
command = "make vt-mix"
says = "FAIL: SLVT above 32%, RVT below 35%"

[[fault]]
name = "clock_leaf_resistance"
build = "python3 tests/faults/clock_leaf_resistance.py"
needs = ["build/mmse/final.def", "build/mmse/final.spef"]
command = "make clock-report"
says = "more than 30.0 ps from the mean"

[[fault]]
name = "wt_exp_no_reset"
patch = "tests/faults/wt_exp_no_reset.patch"
command = "make xprop"
says = "unknown samples of"

[[fault]]
name = "scan_flop_no_clock"
build = "python3 tests/faults/scan_flop_no_clock.py"
needs = ["build/mmse/final.v"]
command = "make scan"
says = "Scan shift: FAIL: 1 of 8 chains wrong"

[[fault]]
name = "lane_gate_always_on"
patch = "tests/faults/lane_gate_always_on.patch"
command = "make rotation"
says = "lane clock ran while idle"

[[fault]]
name = "swapped_gate"
build = "python3 tests/faults/swapped_gate.py"
needs = ["build/mmse/final.v", "build/mmse/synth.v", "build/mmse/synth_stages/*"]
command = "make equiv-routed"
says = "final.v against synth.v: NOT-EQUIVALENT"

[[fault]]
name = "wrap_bit30"
patch = "tests/faults/wrap_bit30.patch"
command = "make wrap"
says = "FIRST_FAULT WRAP FAIL"

[[fault]]
name = "macro_gate_always_on"
patch = "tests/faults/macro_gate_always_on.patch"
command = "make rotation"
says = "macro clock ran while idle"
