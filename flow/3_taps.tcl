# Well taps

source [file join [file dirname [info script]] common setup.tcl]
source [file join $flow_dir common floorplan.tcl]
load_stage 2_pdn

# Place taps in every row
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Fill the rows that tapcell leaves without taps
# Short rows beside a macro get none from tapcell. Every site must lie within
# the tap distance of a tap in its own row, so a tap is added at each end of a
# row that has none near, and between taps that stand too far apart.
proc add_missing_taps {master_name distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set tap_width [$master getWidth]
  set limit [dbu $distance]
  set by_row [cells_by_row]
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set occupied {}
    set taps {}
    if {[dict exists $by_row $row_y]} {
      foreach cell [dict get $by_row $row_y] {
        lassign $cell x1 x2 name
        if {$x2 <= [$box xMin] || $x1 >= [$box xMax]} {
          continue
        }
        lappend occupied [list $x1 $x2]
        if {$name eq $master_name} {
          lappend taps [expr {($x1 + $x2) / 2}]
        }
      }
    }
    set taps [lsort -integer $taps]
    set wanted {}
    set reach [$box xMin]
    foreach tap [concat $taps [list [expr {[$box xMax] + $limit}]]] {
      while {$tap - $reach > $limit} {
        set center [expr {min($reach + $limit, [$box xMax] - $tap_width / 2)}]
        lappend wanted $center
        set reach [expr {$center + $limit}]
      }
      set reach [expr {$tap + $limit}]
    }
    foreach center $wanted {
      set x [free_site $box $site_width $tap_width [expr {$center - $tap_width / 2}] $occupied]
      if {$x eq ""} {
        error "no free site for a tap in row [$row getName]"
      }
      set tap [odb::dbInst_create $block $master "TAP_FILL_${added}"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $row_y
      $tap setPlacementStatus FIRM
      lappend occupied [list $x [expr {$x + $tap_width}]]
      incr added
    }
  }
  puts "Added $added taps to rows that had none within $distance um"
}

add_missing_taps $tap_master $tap_distance

# Buffer the ports and place the buffers at their pins
if {[file exists [file join $flow_dir $level ports.tcl]]} {
  source [file join $flow_dir $level ports.tcl]
}

# Connect the taps to the grid
connect_supplies

run_hook taps
save_stage 3_taps
