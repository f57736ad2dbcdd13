# Column derivative, functional mode

set sdc_mode func
source [file join [file dirname [info script]] nile_idm.sdc]
