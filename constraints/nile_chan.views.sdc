# Channel partition, timing views

set sdc_mode views
source [file join [file dirname [info script]] nile_chan.sdc]
