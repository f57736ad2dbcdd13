# Channel partition settings

set macro_masters {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64}

# Floorplan
# The core was sized at 54% utilization from the release 1.0 netlist, and the
# top places the partition at that outline. From release 2.0 the outline is
# fixed at the released size, so the netlist no longer moves it.
set target_utilization 0.54
set die_width 102.816
set die_height 82.620
set core_margin_x 1.296
set core_margin_y 1.350
set macro_halo 1.0
set macro_pin_keepout 5.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set m5_strap_offset 1.0
set m6_strap_offset 1.0
set macro_strap_width 0.12
set macro_strap_pitch 1.08
set macro_strap_offset 0.3
set supply_pin_layer M6

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Rules
set signal_layers M2-M6
set clock_layers M5-M6
set padding_pin_count 5
set padding_sites 1
set clock_ndr_width {M1:M4 *1 M5:M6 *2 M7:Pad *1}
set clock_ndr_spacing *2

# Scan
set scan_chains {clk_smp 0 16}
set scan_chain_limit 400
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_port_buffer {}
set port_buffer BUFx4_ASAP7_75t_R

# Placement
set place_density 0.62
set vt_dont_use {*_ASAP7_75t_SL}

# Spare cells
set spare_mix {
  flop  SDFHx1_ASAP7_75t_R   2
  inv   INVx1_ASAP7_75t_R    2
  nand2 NAND2x1_ASAP7_75t_R  1
  nor2  NOR2x1_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  ao21  AO21x1_ASAP7_75t_R   1
  oa21  OA21x2_ASAP7_75t_R   1
  ao22  AO22x1_ASAP7_75t_R   1
  xor2  XOR2x1_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R    2
  bufl  BUFx6f_ASAP7_75t_R   1
  hold  BUFx2_ASAP7_75t_R    2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 10
# A spare's detour may take 10% of the period, which at 833 ps is 24 um. The
# grid keeps 20 um as before and leaves 4 um for the spread of a group.
set spare_reach 24.0
set spare_spread 4.0
set spare_group_width 1.89
set spare_min_count 345

# Detailed placement
set repair_slew_margin 10
set repair_cap_margin 10

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_strap_clearance 0.45
set clock_strap_reach 1.4
# The two clock gates stand fixed below the clock pin, so their drivers come
# to them after the strap step.
set clock_gate_driver_reach 6.0
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_hung_masters $macro_masters
set clock_macro_buffer BUFx8_ASAP7_75t_L
set clock_macro_gate ICGx4_ASAP7_75t_R
set cts_setup_margin 10
set cts_hold_margin 15

# Global route
set route_setup_margin 5
set route_hold_margin 10

# Detailed route
set route_passes 4

# ECO
set eco_setup_margin 5
set eco_hold_margin 5

# Final
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Picture
set picture_resolution 0.2
