# ============================================================================
# pins.tcl   Top pins by interface on their die edges
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
open_stage 2_4_pdn

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Free tracks along each edge
# ----------------------------------------------------------------------------
# A track is free where no supply strap of its layer lies within the
# clearance, so that the pin's wire runs straight on into the die.
proc strap_spans {layer_name axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$axis eq "x"} {
          lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        } else {
          lappend spans [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

proc free_tracks {layer_name axis low high step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set keep_off [expr {$::strap_clearance + double([$layer getWidth]) / $dbu / 2}]
  set spans [strap_spans $layer_name $axis]
  set tracks {}
  for {set index 0} {$index < $count} {incr index $step} {
    set position [expr {double($origin + $index * $pitch) / $dbu}]
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$position > [lindex $span 0] - $keep_off && $position < [lindex $span 1] + $keep_off} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Every edge keeps its free tracks and marks those taken
proc open_edge {edge tracks} {
  set ::tracks($edge) $tracks
  set ::taken($edge) [lrepeat [llength $tracks] 0]
}

# Takes n neighbouring free tracks, centred as near the given position as
# they can be: anywhere (side 0), wholly below it (-1) or above it (1).
# Tracks within the group gap of each end are taken along with them.
proc take_tracks {edge count centre side} {
  set tracks $::tracks($edge)
  set taken $::taken($edge)
  set total [llength $tracks]
  set best ""
  set run 0
  for {set last 0} {$last < $total} {incr last} {
    set run [expr {[lindex $taken $last] ? 0 : $run + 1}]
    if {$run < $count} {
      continue
    }
    set first [expr {$last - $count + 1}]
    set low [lindex $tracks $first]
    set high [lindex $tracks $last]
    if {($side < 0 && $high > $centre) || ($side > 0 && $low < $centre)} {
      continue
    }
    set distance [expr {abs(($low + $high) / 2.0 - $centre)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $first $last]
    }
  }
  if {$best eq ""} {
    error "no $count free tracks on the $edge edge near $centre um"
  }
  lassign $best distance first last
  set low [expr {[lindex $tracks $first] - $::pin_group_gap}]
  set high [expr {[lindex $tracks $last] + $::pin_group_gap}]
  for {set index 0} {$index < $total} {incr index} {
    set position [lindex $tracks $index]
    if {$position >= $low && $position <= $high} {
      lset taken $index 1
    }
  }
  set ::taken($edge) $taken
  return [lrange $tracks $first $last]
}

# ----------------------------------------------------------------------------
# Ports by group
# ----------------------------------------------------------------------------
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

# Result ports of one lane, lane b holding bits [b W/8 +: W/8] of each bus
proc lane_ports {patterns lane lanes} {
  set ports [group_ports $patterns]
  array set width {}
  foreach name $ports {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
    set bit [expr {$bit eq "" ? 0 : $bit}]
    set width($base) [expr {max([info exists width($base)] ? $width($base) : 0, $bit + 1)}]
  }
  set chosen {}
  foreach name $ports {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
    set bit [expr {$bit eq "" ? 0 : $bit}]
    if {$bit / ($width($base) / $lanes) == $lane} {
      lappend chosen $name
    }
  }
  return $chosen
}

proc place_ports {ports positions edge} {
  foreach name $ports position $positions {
    set layer [expr {$edge in {north south} ? $::edge_pin_layer : $::side_pin_layer}]
    set length $::pin_length($layer)
    set width $::pin_width($layer)
    switch $edge {
      north { set location [list $position [expr {$::die_height - $length / 2}]]; set size [list $width $length] }
      south { set location [list $position [expr {$length / 2}]];                  set size [list $width $length] }
      west  { set location [list [expr {$length / 2}] $position];                  set size [list $length $width] }
      east  { set location [list [expr {$::die_width - $length / 2}] $position];   set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend ::placed $name
    puts $::report [format "%-24s %-5s %-3s %9.3f %9.3f" $name $edge $layer {*}$location]
  }
}

# The shortest pin that meets the layer's minimum area
foreach name [list $edge_pin_layer $side_pin_layer] {
  set layer [$tech findLayer $name]
  set pin_width($name) [expr {double([$layer getWidth]) / $dbu}]
  set area [expr {double([$layer getArea]) / $dbu / $dbu}]
  set pin_length($name) [expr {2 * ceil($area / $pin_width($name) / 2 * $dbu) / $dbu}]
}

# Bank columns and the spine, from the placed banks
set columns {}
for {set column 0} {$column < $bank_columns} {incr column} {
  set box [[$block findInst u_bank$column] getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set spine_y0 [expr {double([[[$block findInst u_bank$bank_columns] getBBox] yMax]) / $dbu}]
set spine_y1 [expr {double([[[$block findInst u_bank0] getBBox] yMin]) / $dbu}]
set middle [expr {$die_width / 2}]

open_edge north [free_tracks $edge_pin_layer x 0 $die_width $edge_pin_step]
open_edge south [free_tracks $edge_pin_layer x 0 $die_width $edge_pin_step]
open_edge west  [free_tracks $side_pin_layer y $spine_y0 $spine_y1 $side_pin_step]
open_edge east  [free_tracks $side_pin_layer y $spine_y0 $spine_y1 $side_pin_step]

set placed {}
set report [open $reports_dir/$stage.pins w]
puts $report [format "%-24s %-5s %-3s %9s %9s" port edge layer x_um y_um]

# ----------------------------------------------------------------------------
# North: reconstructed blocks over the hash generator
# ----------------------------------------------------------------------------
set ports [group_ports $pins_north]
place_ports $ports [take_tracks north [llength $ports] $middle 0] north

# ----------------------------------------------------------------------------
# South: clock and reset in the middle, probes on both sides of them
# ----------------------------------------------------------------------------
set ports [group_ports $pins_south_middle]
place_ports $ports [take_tracks south [llength $ports] $middle 0] south

set ports [group_ports $pins_south_centre]
set half [expr {[llength $ports] / 2}]
place_ports [lrange $ports 0 $half-1] [take_tracks south $half $middle -1] south
place_ports [lrange $ports $half end] [take_tracks south [expr {[llength $ports] - $half}] $middle 1] south

# Ring and test pins from the west edge of the banks
set ports [group_ports $pins_south_west]
place_ports $ports [take_tracks south [llength $ports] $die_margin 1] south

# Result lanes b and b + 4 under column b, as near its middle as is free
for {set column 0} {$column < $bank_columns} {incr column} {
  set ports [concat [lane_ports $result_ports $column $result_lanes] \
                    [lane_ports $result_ports [expr {$column + $bank_columns}] $result_lanes]]
  place_ports $ports [take_tracks south [llength $ports] [lindex $columns $column] 0] south
}

# ----------------------------------------------------------------------------
# West and east: the reference bus at the middle of the spine
# ----------------------------------------------------------------------------
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
set ports [group_ports $pins_west]
place_ports $ports [take_tracks west [llength $ports] $spine_middle 0] west
set ports [group_ports $pins_east]
place_ports $ports [take_tracks east [llength $ports] $spine_middle 0] east
close $report

# Every signal port must have found a group.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] is in no pin group"
  }
}
puts "pins: [llength $placed] placed"

save_stage
