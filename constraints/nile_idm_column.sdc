# Column derivative constraints

# The derivative is the top in another outline, so every clock, mode and
# port budget is the top's.
source [file join [file dirname [info script]] nile_idm.sdc]
