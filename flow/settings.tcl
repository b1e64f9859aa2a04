# Layout settings of mmse, by stage

set build_dir $env(MMSE_BUILD)
set platform_dir $env(FLOW_HOME)/platforms/asap7
set threads 8

# Libraries
# The slow corner only: placement times at SS. SLVT stays out until the
# final repair of the worst paths.
set lib_dir $platform_dir/lib/NLDM
set threshold_flavours {RVT LVT}
set macro_master fakeregfile_128x64

# Floorplan
# Core of 3,570 sites by 568 rows, fixed at RTL freeze
set core_sites 3570
set core_rows 568
# 8 rows and 5 x 0.432 um, so rows, sites and the M4 and M5 tracks all start
# in step at the core's corner.
set core_margin 2.16
set site asap7sc7p5t
set macro_halo 2.0
# The grid's keep-out around a macro stays inside the rows' halo, so that
# the first rail beside a macro still meets a strap.
set macro_grid_halo 1.0
set edge_band_min_width 15.0
set corridor_width 15.0
set bus_stage_inset 30.0
set bus_stage_height 16.0

# Pins
set pin_layers_west_east {M4 M6}
set pin_layers_north_south {M5 M7}
set bus_pin_pitch_m5 0.096
set bus_pin_pitch_m7 0.128

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0}
set macro_m5_strap {-width 0.12 -spacing 0.36 -pitch 1.92 -offset 0.6}
# pdngen's default M6-M7 via arrays break V6 spacing, so the cuts are spread.
set m6_m7_cut_pitch 0.078

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set port_buffer_cell BUFx4_ASAP7_75t_R
set reset_port_buffer_cell BUFx4_ASAP7_75t_L
set place_density 0.68
set setup_margin 0
# After the scan swap every register is a scan flop, and repair must keep it so.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQNx* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDFLx* ICG*}
