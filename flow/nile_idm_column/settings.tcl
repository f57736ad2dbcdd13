# Column derivative settings

# The derivative is the top in a tall outline, so it takes every setting of
# the 1.6:1 top and changes only those of its floorplan and constraints.
source [file join [file dirname [info script]] .. nile_idm settings.tcl]

# Floorplan
# The width follows from the bank columns and their shares of free width, the
# height from the four partitions and three channels.
set bank_columns 2
set bank_rows 8
set bank_share 4.0
set bank_gap 48.0
unset aspect_ratio

# Pins
set pin_pitch 0.192

# Power grid
# The bump lattices move 9.5 um north, so that every partition's middle lies
# as near a bump of each rail as in the 1.6:1 top.
set bump_shift_y 9.5

# Clock tree
# A column of eight banks is 290 um tall. Driven by one buffer, its gates
# came 25 to 37 ps after the registers that write the banks, and the top took
# 683 hold buffers, 253 of them at bank pins.
set bank_column_parts 2

# ECO
set eco_sdc constraints/nile_idm_column.func.sdc
set eco_mode_sdc constraints/nile_idm_column.%s.sdc
