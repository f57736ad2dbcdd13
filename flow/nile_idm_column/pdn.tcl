# Column derivative upper grid

source [file join $flow_dir common top_grid.tcl]
