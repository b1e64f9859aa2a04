
# Settings of the 1351.68 MHz grade, read after those of the 1228.8 MHz layout

# Libraries
# SLVT joins from the floorplan on, so that every repair can swap the cells
# of the worst paths to it. The Vt limit allows up to 32% of the cells.
set threshold_flavours {RVT LVT SLVT}

# Placement
# The two port buffers between rst_n and in_ready take SLVT, since at 739.8 ps
# the assertion budget of rst_n is what that path leaves.
set reset_port_buffer_cell BUFx4_ASAP7_75t_SL
