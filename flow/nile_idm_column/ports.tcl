# Column derivative port buffers

source [file join $flow_dir common top_ports.tcl]
