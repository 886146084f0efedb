# ============================================================================
# pins.tcl   Bank pins grouped by interface on the south edge
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Vertical tracks of the pin layer, and the shortest pin that meets its
# minimum area
set layer [[ord::get_db_tech] findLayer $pin_layer]
set grid [$block findTrackGrid $layer]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set pin_length [expr {2 * ceil(double([$layer getArea]) / $dbu / $dbu / $pin_width / 2 * $dbu) / $dbu}]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $dbu}]
set pin_step [expr {$pin_track_step * double($track_step) / $dbu}]

proc snap_to_track {x} {
  expr {$::track_origin + round(($x - $::track_origin) / $::pin_step) * $::pin_step}
}

# Ports of a group in name order, bits of a bus in index order
proc group_ports {patterns} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
        lappend ports [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
        break
      }
    }
  }
  set ports [lsort -integer -index 1 $ports]
  set ports [lsort -index 0 $ports]
  return [lmap port $ports {lindex $port 2}]
}

proc place_group {ports x direction} {
  foreach name $ports {
    place_pin -pin_name $name -layer $::pin_layer -location [list $x [expr {$::pin_length / 2}]] \
      -pin_size [list $::pin_width $::pin_length]
    set x [expr {$x + $direction * $::pin_step}]
  }
  return $x
}

# ----------------------------------------------------------------------------
# Clock and reset in the middle, interfaces outwards
# ----------------------------------------------------------------------------
set placed [group_ports $pins_middle]
set x [snap_to_track [expr {$middle - $pin_step * ([llength $placed] - 1) / 2.0}]]
set east [place_group $placed $x 1]
set west [expr {$x - $pin_step}]

foreach patterns $pins_west {
  set ports [group_ports $patterns]
  set west [snap_to_track [expr {$west - $pin_group_gap}]]
  set west [place_group [lreverse $ports] $west -1]
  lappend placed {*}$ports
}
foreach patterns $pins_east {
  set ports [group_ports $patterns]
  set east [snap_to_track [expr {$east + $pin_group_gap}]]
  set east [place_group $ports $east 1]
  lappend placed {*}$ports
}

# Every signal port must have found a group.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] is in no pin group"
  }
}
puts [format "pins: %d from x = %.3f to %.3f um" [llength $placed] [expr {$west + $pin_step}] [expr {$east - $pin_step}]]

save_stage
