# Release 1.7: the 1351.68 MHz grade of the release 1.6 RTL, in the place
# of release 1.4
include = ["signoff/mmse_fast.limits.toml", "signoff/mmse_common.toml"]
name = "mmse_fast"
design = "fast/design.json"

# Modes
# Scan shift runs at the tester's 10 ns in either grade, so the grade shares
# the shift constraints of release 1.3.
[[mode]]
name = "func"
sdc = ["fast/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# rst_n's assertion budget
# The assertion reaches in_ready through reset_sync in the same cycle, so the
# path shares the 739.8 ps period with in_ready's 366 ps output budget, the
# uncertainty and the derates, and the SoC asserts rst_n within 110 ps
# (integration notes, Resets).
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.11]

[files]
synth = "build/mmse_fast/synth.v"
def = "build/mmse_fast/final.def"
gds = "build/mmse_fast/final.gds"

# The SoC keeps the abstract of release 1.4, rebuilt by make frozen-start
# from its last commit.
[frozen]
start = "build/release_1.4/source/build/mmse_release/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Goals of the grade
# Release 1.4 gives 106.9 mW (an estimate, as is this goal). Its
# clock-dependent part scaled by 1351.68/1228.8 gives about 116 mW, and the
# grade's sizing and buffers may add about 5%. Its cell area of 15,496 um2
# may grow by about 5% for the same reason.
[[goal]]
figure = "power_mw"
max = 122

[[goal]]
figure = "cell_area_um2"
max = 16300

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Faults for the own checks of the grade
# The scripts of tests/faults damage the grade's build folder when it is
# named. The RTL patches reach the patched copy of the RTL, which is made
# afresh when an RTL file changes.
[[fault]]
name = "fast_apb_clk_on_east_edge"
build = "python3 tests/faults/apb_clk_east.py build/mmse_fast"
needs = ["build/mmse_fast/floorplan.def", "build/mmse_fast/place.def"]
command = "make grade-check-floorplan"
says = "apb_clk on east M4, not west M4/M6"

[[fault]]
name = "fast_rvt_to_slvt"
build = "python3 tests/faults/rvt_to_slvt.py build/mmse_fast"
needs = ["build/mmse_fast/final.def"]
command = "make grade-vt-mix"
says = "FAIL: SLVT above 32%, RVT below 35%"

[[fault]]
name = "fast_clock_leaf_resistance"
build = "python3 tests/faults/clock_leaf_resistance.py build/mmse_fast"
needs = ["build/mmse_fast/final.def", "build/mmse_fast/final.spef"]
command = "make grade-clock-report"
says = "more than 30.0 ps from the mean"

[[fault]]
name = "fast_wt_exp_no_reset"
patch = "tests/faults/wt_exp_no_reset.patch"
command = "make grade-xprop"
says = "unknown samples of"

[[fault]]
name = "fast_scan_flop_no_clock"
build = "python3 tests/faults/scan_flop_no_clock.py build/mmse_fast"
needs = ["build/mmse_fast/final.v"]
command = "make grade-scan"
says = "Scan shift: FAIL: 1 of 8 chains wrong"

[[fault]]
name = "fast_lane_gate_always_on"
patch = "tests/faults/lane_gate_always_on.patch"
command = "make grade-rotation"
says = "lane clock ran while idle"

[[fault]]
name = "fast_macro_gate_always_on"
patch = "tests/faults/macro_gate_always_on.patch"
command = "make grade-rotation"
says = "macro clock ran while idle"

[[fault]]
name = "fast_swapped_gate"
build = "python3 tests/faults/swapped_gate.py build/mmse_fast"
needs = ["build/mmse_fast/final.v", "build/mmse_fast/synth.v", "build/mmse_fast/synth_stages/*"]
command = "make grade-equiv-routed"
says = "final.v against synth.v: NOT-EQUIVALENT"

[[fault]]
name = "fast_wrap_bit30"
patch = "tests/faults/wrap_bit30.patch"
command = "make grade-wrap"
says = "FIRST_FAULT WRAP FAIL"

[[fault]]
name = "fast_spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py build/mmse_fast"
needs = ["build/mmse_fast/floorplan.def", "build/mmse_fast/final.def"]
command = "make grade-check-spares"
says = "no complete spare group within"

[[fault]]
name = "fast_spare_shared_tie"
build = "python3 tests/faults/spare_shared_tie.py build/mmse_fast"
needs = ["build/mmse_fast/floorplan.def", "build/mmse_fast/final.def"]
command = "make grade-check-spares"
says = "outside its group"

[[fault]]
name = "fast_gate_enable_from_port"
build = "python3 tests/faults/gate_enable_from_port.py build/mmse_fast"
needs = ["build/mmse_fast/final.def", "build/mmse_fast/final.spef"]
command = "make grade-macro-slack"
says = "ERROR a port reaches"

[[fault]]
name = "fast_extra_hold_buffers"
build = "make --no-print-directory grade-plant-extra-hold-buffers"
needs = ["build/mmse_fast/final.odb", "build/mmse_fast/final.spef"]
command = "make grade-hold-buffers"
says = "Hold buffers: FAIL"
