# Settings of the clock tree, routing and finishing stages

# Threads
if {[info exists env(MMSE_THREADS)]} {
    set threads $env(MMSE_THREADS)
}

# Clock tree
# The tree is built of LVT buffers, which keep the insertion short, and its
# wires are priced as M5, where the tree will be routed.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The builder gathered the last few sinks of a region into leaf clusters up
# to 90 um across, and one put a bus stage register in the east corridor on
# the same leaf as reciprocal registers in the factor column, 38 ps after
# the register mean against the port registers' 30 ps. Leaves stay within
# 40 um.
set clock_cluster_diameter 40

# Register file clocks
# The macros want 50 ps of hold on a typical-only view, so each is clocked a
# little before the registers around it, from a tree net within reach of its
# buffer. The buffer drives only the two gates beside it. The reach is 30 um:
# at 60 um a macro buffer hung up to 70 um of wire on a net of the upper
# tree, and every leaf below it, bus stage registers among them, came up to
# 36 ps after the register mean against the port registers' 30 ps.
set clock_macro_buffer BUFx4f_ASAP7_75t_L
set clock_macro_gate ICGx4_ASAP7_75t_L
set macro_clock_lead 5
set macro_tap_reach 30
set taps_per_net 2
# Lane gates keep the clock that the tree builder gives them.
set lane_gate_buffer ""
set lane_gate_window 8.0

# Repair after the tree
# Hold is repaired to 10 ps, so that it stays met once the wires are
# extracted, also at the register files, which need 50 ps of hold and have a
# typical view only.
set hold_margin 10
set setup_margin 5

# Routing
# The macro stacks leave only M6 for east-west wires across them, and M6
# carries no pins, so it keeps more of its tracks than the lower layers.
set global_route_adjustments {M2-M5 0.25 M6-M7 0.10}
set detailed_route_layers {M2 M7}
set detailed_route_calls 6

# Repair on the routed database
# Sign-off extracts afresh, so the routed database keeps setup slack in hand,
# above the release's goal of +13.7 ps at sign-off.
set eco_setup_margin 20
set eco_hold_margin 5
# Sign-off read a slew of 327 ps against the limit of 320 on one gate input
# where the flow's own extraction saw none over, so slew and load are
# repaired with 10% in hand.
set eco_slew_margin 10
# No round of setup and slew repair after the last hold repair, and where
# there is one, it repairs only the endpoints that miss
set eco_final_round 0
set eco_final_setup_margin 0

# Finish
# A gap between cells takes fill of the same threshold flavour.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rc_rules $platform_dir/rcx_patterns.rules
