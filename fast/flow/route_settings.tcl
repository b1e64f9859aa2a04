
# Settings of the 1351.68 MHz grade, read after those of the 1228.8 MHz layout

# Finish
# SLVT cells stand in rows of their own implant, so their gaps take SLVT fill.
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Clock tree
# A lane gate whose registers come more than 8 ps before the free-running
# registers takes a buffer of about 15 ps at SS in front of its clock pin
# (runs 45 and 48).
set lane_gate_buffer BUFx4f_ASAP7_75t_L

# Repair on the routed database
# The hold buffers of the ECO moved cells whose nets were routed again, and
# one lane result net to the sequencer came back round the Gram stack with
# 357 ps of slew and lost 64 ps. Setup and slew get one more round after the
# hold repair.
set eco_final_round 1
