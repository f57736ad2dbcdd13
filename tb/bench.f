tb/nile_ref_pkg.sv
tb/nile_tb.sv
