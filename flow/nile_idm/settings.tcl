# Top settings

set macro_masters {fakeregfile_128x64}
set block_master nile_chan

# Floorplan
set aspect_ratio 1.6
set core_margin_x 1.296
set core_margin_y 1.350
set edge_ring 5.0
set channel_width 12.0
set bank_columns 4
set bank_rows 4
set macro_halo 1.0
set macro_pin_keepout 5.0
set block_halo 0.5
# M5 capacity beside the bank pin edges, as a share of the tracks taken away.
# The bank nets filled every M5 track 4.7 to 7.9 um west of the bank edges,
# and clock stages there reached M5 through M4 stubs of up to 1.4 um.
set macro_corridor_layer M5
set macro_corridor_width 8.0
set macro_corridor_adjustment 0.5

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set m5_strap_offset 1.0
set m6_strap_offset 1.0
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set macro_strap_offset 0.3
set m7_strap_width 0.032
set m7_strap_pitch 1.28
set m7_vss_tracks 8
set bump_pitch 30.0
set vdd_bump_origin 15.0
set vss_bump_origin 0.0
set bump_shift_y 0.0
set upper_strap_pitch 6.0
set m8_strap_width 1.0
set m9_strap_width 1.6
set m8_m9_cut_pitch 0.114
set supply_pin_layer M9

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Rules
set signal_layers M2-M7
set clock_layers M5-M7
set padding_pin_count 5
set padding_sites 1
set clock_ndr_width {M1:M4 *1 M5:M6 *2 M7:Pad *1}
set clock_ndr_spacing *2
set reserved_track_layer M7
set reserved_track_offset 0.016
set reserved_track_pitch 0.064
set reserved_track_period 4
set reserved_track_index 3

# Scan
set scan_chains {clk_smp 64 6 apb_pclk 70 2}
set scan_chain_limit 400
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_port_buffer BUFx4_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R

# Placement
set place_density 0.60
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
set spare_min_count 255

# Detailed placement
set repair_slew_margin 10
set repair_cap_margin 10
set place_setup_margin 10

# Clock tree
set clock_hung_masters {}
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_trunk_step 50.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_macro_buffer BUFx8_ASAP7_75t_L
set clock_macro_gate ICGx4_ASAP7_75t_L
set clock_branch_gate ICGx8DC_ASAP7_75t_L
set clock_tap_buffer BUFx12f_ASAP7_75t_L
set bank_column_buffer BUFx12f_ASAP7_75t_L
set bank_column_parts 1
set clock_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_match_step 40.0
set clock_match_limit 12
# Stage clock pins keep 0.65 um from the centres of the M5 straps, which stand
# 2.7 um apart over the bank array. At 0.45 um on the release 2.1 partition
# the router reached pins in the horizontal channel and the bank channels along
# M4 for up to 7.1 um.
set clock_strap_clearance 0.65
set clock_strap_reach 1.4
set clock_max_skew 25
# Top register lead over the partition registers, at the slow corner. The
# pixel hop into the steering flops read +2 ps of hold at the fast corner
# before repair (median +18 ps) with +105 ps of setup at the slow one, while
# the top's paths into the partitions kept +57 ps of hold at the fast corner.
set top_clock_lead 30.0
set clock_cluster_size 24
set clock_cluster_diameter 20
set cts_setup_margin 10
# Hold is repaired once, on the wires of global routing. Repaired on the
# placement's estimate first as well, the top carried 22 more hold buffers
# for the same hold slack after routing.

# Global route
set route_setup_margin 5
set route_hold_margin 15

# Detailed route
set route_passes 4

# ECO
# The ECO repairs setup at SS on sign-off's parasitics and constraints of the
# main mode. It pads the ends that miss hold in either mode at FF, each timed
# in a session of that one corner. Its hold margin of 12 ps keeps the top's
# 10 ps hold target at FF with 2 ps for the rerouted nets.
set eco_sdc constraints/nile_idm.func.sdc
set eco_corners SS
set eco_setup_margin 5
set eco_hold_margin 12
# The ECO writes more ends than the hold agreement pairs, so that an end
# near either bound on one side is found on the other.
set eco_report_margin 16
set eco_report_count 40
set eco_hold_pad BUFx2_ASAP7_75t_R
set eco_hold_modes {func shift}
set eco_hold_corners FF
set eco_mode_sdc constraints/nile_idm.%s.sdc

# Final
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Picture
set picture_resolution 0.3
