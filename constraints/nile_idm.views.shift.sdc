# Top level, timing views in scan shift mode

# As the functional views, without the driving cells, which the timing model
# would count into every arc.
set sdc_mode shift
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] nile_idm.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
