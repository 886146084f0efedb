# ============================================================================
# cell_count.tcl   Cell counts, Vt shares and area of a netlist
# ============================================================================

set netlist [lindex $argv 0]
set top     [lindex $argv 1]
set lefs    [lrange $argv 2 end]

# Cell sizes from LEF
array set size {}
foreach lef $lefs {
  set fp [open $lef r]
  while {[gets $fp line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {[info exists macro] && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set size($macro) [expr {$width * $height}]
    }
  }
  close $fp
}

# Instances of the top module
set fp [open $netlist r]
set text [read $fp]
close $fp
set start -1
foreach header [list "\nmodule $top\(" "\nmodule $top " "\nmodule \\$top "] {
  set start [string first $header $text]
  if {$start >= 0} {
    break
  }
}
if {$start < 0} {
  puts stderr "cell_count: no module $top in $netlist"
  exit 1
}
set body [string range $text $start [string first "\nendmodule" $text $start]]

array set count {cells 0 logic_area 0.0 registers 0 clock_gates 0 blocks 0 block_area 0.0 LVT 0 RVT 0 SLVT 0}
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*\)\s*)?\\?\S+\s*\($} $body] {
  if {$master in {module input output inout wire reg assign}} {
    continue
  }
  if {![string match *_ASAP7_75t_* $master]} {
    incr count(blocks)
    if {[info exists size($master)]} {
      set count(block_area) [expr {$count(block_area) + $size($master)}]
    }
    lappend block_masters $master
    continue
  }
  incr count(cells)
  if {[info exists size($master)]} {
    set count(logic_area) [expr {$count(logic_area) + $size($master)}]
  }
  switch -glob -- $master {
    *_ASAP7_75t_SL { incr count(SLVT) }
    *_ASAP7_75t_L  { incr count(LVT) }
    *_ASAP7_75t_R  { incr count(RVT) }
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    incr count(registers)
  }
  if {[string match ICG* $master]} {
    incr count(clock_gates)
  }
}

puts [format "%-18s %s" netlist $netlist]
puts [format "%-18s %d" cells $count(cells)]
puts [format "%-18s %d" registers $count(registers)]
puts [format "%-18s %d" clock_gates $count(clock_gates)]
puts [format "%-18s %.1f" cell_area_um2 $count(logic_area)]
foreach vt {LVT RVT SLVT} {
  puts [format "%-18s %d (%.1f%%)" $vt $count($vt) [expr {100.0 * $count($vt) / max(1, $count(cells))}]]
}
puts [format "%-18s %d" blocks $count(blocks)]
puts [format "%-18s %.1f" block_area_um2 $count(block_area)]
if {$count(blocks) > 0} {
  puts [format "%-18s %s" block_masters [lsort -unique $block_masters]]
}
