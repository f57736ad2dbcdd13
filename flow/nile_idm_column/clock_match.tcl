# Column derivative clock match

source [file join $flow_dir common top_clock_match.tcl]
