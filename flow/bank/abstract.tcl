# ============================================================================
# abstract.tcl   Abstract LEF of the routed bank
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
read_db $results_dir/6_2_final.odb

# The top routes over the bank on M7 alone, so every layer that the bank
# uses is closed over its whole area, its pins aside.
set lef $results_dir/views/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef

# ----------------------------------------------------------------------------
# Supply pins at the landing points
# ----------------------------------------------------------------------------
# The top joins the bank's M6 straps only where its M7 straps land. The
# supply pins are cut to a piece under each landing, so that the top's drop
# analysis feeds the bank at those points, as the bank's own sign-off does,
# and not at one point a strap.
set piece_half 1.0
set fp [open $lef]
set lines [split [read $fp] \n]
close $fp

set out {}
set supply ""
set layer ""
set pieces 0
foreach line $lines {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> name]} {
    set supply $name
  } elseif {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
    set supply ""
  } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
    set layer $name
  }
  if {$supply eq "" || $layer ne "M6"
      || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    lappend out $line
    continue
  }
  set first [expr {$top_m7_offset + ($supply eq "VSS" ? $top_m7_pitch / 2 : 0)}]
  for {set x $first} {$x < $x1} {set x [expr {$x + $top_m7_pitch}]} {
    if {$x - $piece_half >= $x0 && $x + $piece_half <= $x1} {
      lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {$x - $piece_half}] $y0 [expr {$x + $piece_half}] $y1]
      incr pieces
    }
  }
}
if {$pieces == 0} {
  error "no M6 supply pin of the abstract lies under a landing point"
}
set fp [open $lef w]
puts -nonewline $fp [join $out \n]
close $fp
puts "abstract: supply pins cut to $pieces pieces at the landing points"
