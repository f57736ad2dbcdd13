# Manufacturability rules

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common rules.tcl]
source [file join $flow_dir common floorplan.tcl]
load_stage 3_taps

# Pad the busy cells and set the routing layers
set masters [apply_rules]
set listing [open [file join $results_dir padded_masters.txt] w]
puts $listing "# Cell masters with $padding_pin_count or more signal pins, written by flow/4_rules.tcl"
puts $listing [join $masters \n]
close $listing

# Define the clock tree's wire rule
create_ndr -name clock_tree -width $clock_ndr_width -spacing $clock_ndr_spacing
puts "Clock rule clock_tree: widths $clock_ndr_width, spacings $clock_ndr_spacing"

# Block the reserved M7 tracks
# Each reserved track gets an obstruction as wide as a chip wire, so the
# router keeps its own spacing to it: 0.032 um for a minimum wire beside it
# and 0.072 um for a wider shape. That is the keep-out of 0.048 and 0.088 um
# from the centreline.
if {[info exists reserved_track_layer]} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_track_layer]
  lassign [die_box] die_llx die_lly die_urx die_ury
  set half_width [expr {[$layer getWidth] / 2}]
  set count 0
  for {set k 0} {1} {incr k} {
    set center [dbu [expr {$reserved_track_offset + $k * $reserved_track_pitch}]]
    if {$center > [dbu $die_urx]} {
      break
    }
    if {$k % $reserved_track_period == $reserved_track_index} {
      odb::dbObstruction_create $block $layer [expr {$center - $half_width}] [dbu $die_lly] \
        [expr {$center + $half_width}] [dbu $die_ury]
      incr count
    }
  }
  puts "Blocked $count reserved tracks on $reserved_track_layer"
}

run_hook rules
save_stage 4_rules
