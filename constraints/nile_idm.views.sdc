# Top level, timing views

# The top is timed as in functional operation, without the driving cells,
# which the timing model would count into every arc. They are skipped while
# the top's constraints are read.
set sdc_mode func
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] nile_idm.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
