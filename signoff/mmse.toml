# Release 1.6: the 1228.8 MHz layout
include = ["signoff/mmse.limits.toml", "signoff/mmse_common.toml"]
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# rst_n's assertion budget
# The assertion reaches in_ready through reset_sync in the same cycle, so the
# path shares the 813.8 ps period with in_ready's 366 ps output budget, the
# uncertainty and the derates, and the SoC asserts rst_n within 150 ps
# (integration notes, Resets).
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.15]

[files]
synth = "build/mmse/synth.v"
def = "build/mmse/final.def"
gds = "build/mmse/final.gds"

# Release 1.6 is a new layout in the place of release 1.4, whose abstract
# the SoC keeps: make frozen-start rebuilds 1.4 from its last commit. logic
# is not kept, since the RTL changed, and equivalence with the RTL proves
# the function instead.
[frozen]
start = "build/release_1.4/source/build/mmse_release/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Goals of release 1.6
# Release 1.4 gave 106.9 mW (an estimate, as is this goal), 15,496 um2 and
# +25.6 ps of setup at SS. The mend adds a few dozen cells, and the new
# reset budgets may add buffers.
[[goal]]
figure = "power_mw"
max = 107.5

[[goal]]
figure = "cell_area_um2"
max = 15650

[[goal]]
figure = "hold_slack_ns"
min = 0.0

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

[[fault]]
name = "spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py"
needs = ["build/mmse/floorplan.def", "build/mmse/final.def"]
command = "make check-spares"
says = "no complete spare group within"

[[fault]]
name = "spare_shared_tie"
build = "python3 tests/faults/spare_shared_tie.py"
needs = ["build/mmse/floorplan.def", "build/mmse/final.def"]
command = "make check-spares"
says = "outside its group"

[[fault]]
name = "extra_hold_buffers"
build = "make --no-print-directory plant-extra-hold-buffers"
needs = ["build/mmse/final.odb", "build/mmse/final.spef"]
command = "make hold-buffers"
says = "Hold buffers: FAIL"
