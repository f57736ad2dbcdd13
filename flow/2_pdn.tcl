# Power grid

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common floorplan.tcl]
load_stage 1_floorplan

# Connect every supply pin
connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# Build the rails and the M5 and M6 straps
# VSS straps sit half a pitch from VDD on both layers, so the pattern looks the
# same in a mirrored copy of the block and the top can meet either with one
# strap pitch.
set half_pitch [expr {$strap_pitch / 2.0}]
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $strap_pitch \
  -spacing [expr {$half_pitch - $m5_strap_width}] -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $strap_pitch \
  -spacing [expr {$half_pitch - $m6_strap_width}] -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply pins to the M6 straps through M5 straps of their own
# The core's M5 straps run too far apart for an SRAM's current. Over the
# smallest SRAM only one strap of each net crossed it, and sign-off read a
# drop of 1.7% there.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}] -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Add the top's upper grid
if {[file exists [file join $flow_dir $level pdn.tcl]]} {
  source [file join $flow_dir $level pdn.tcl]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

run_hook pdn
save_stage 2_pdn
