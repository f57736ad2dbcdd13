# Top upper grid

# Put the M7 straps on free tracks
# A strap is a single 0.032 um wire on track k with k mod 4 = 1, the middle of
# the three free tracks between reserved ones. The VSS strap follows by a
# multiple of four tracks, which keeps it on the same kind of track.
lassign [core_box] core_llx core_lly core_urx core_ury
set track [expr {int(ceil(($core_llx - $reserved_track_offset) / $reserved_track_pitch))}]
while {$track % $reserved_track_period != 1} {
  incr track
}
set m7_center [expr {$reserved_track_offset + $track * $reserved_track_pitch}]
set m7_offset [expr {$m7_center - $core_llx - $m7_strap_width / 2.0}]
set m7_spacing [expr {$m7_vss_tracks * $reserved_track_pitch - $m7_strap_width}]
puts [format "M7 straps on track %d at x = %.3f um, every %.2f um" $track $m7_center $m7_strap_pitch]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -spacing $m7_spacing -offset $m7_offset

# Lay the M8 and M9 mesh under the bump lattices
# The strap pitch divides the bump pitch, each VDD strap's centre lies on the
# VDD lattice and VSS runs half a pitch on, so every bump site lies on a
# crossing of an M8 and an M9 strap of its own net. The offset places the
# centre of the first strap, counted from the core's edge.
set upper_half [expr {$upper_strap_pitch / 2.0}]
set m8_offset [expr {fmod($vdd_bump_origin + $bump_shift_y - $core_lly + 100 * $upper_strap_pitch, $upper_strap_pitch)}]
set m9_offset [expr {fmod($vdd_bump_origin - $core_llx + 100 * $upper_strap_pitch, $upper_strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $upper_strap_pitch \
  -spacing [expr {$upper_half - $m8_strap_width}] -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $upper_strap_pitch \
  -spacing [expr {$upper_half - $m9_strap_width}] -offset $m9_offset -starts_with POWER

# Join M6 to M8 through single cuts on the M7 straps
# M6 and M8 both run across, so the stack goes through an M7 wire of minimum
# width, one cut at each crossing.
add_pdn_connect -grid core -layers {M6 M7} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M7 M8} -max_rows 1 -max_columns 1

# Space the M8 to M9 cuts as the deck wants
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Reach the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name partition -voltage_domains Core -macro -cells $block_master \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid partition -layers {M6 M7} -max_rows 1 -max_columns 1
