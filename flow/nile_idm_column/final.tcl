# Column derivative supply feed points

source [file join $flow_dir common top_final.tcl]
