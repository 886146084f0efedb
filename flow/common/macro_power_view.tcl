# ============================================================================
# macro_power_view.tcl   Macro Liberty copy without placeholder energy
# ============================================================================

lassign $argv source_file target_file

set in [open $source_file r]
set out [open $target_file w]

# Every internal_power group is dropped and leakage is set to zero, so that
# power analysis counts only the fixed macro power that sign-off adds.
set skipping 0
set depth 0
while {[gets $in line] >= 0} {
  if {!$skipping && [regexp {^\s*internal_power\s*\(} $line]} {
    set skipping 1
    set depth 0
  }
  if {$skipping} {
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    if {$depth <= 0} {
      set skipping 0
    }
    continue
  }
  regsub {^(\s*)cell_leakage_power\s*:.*$} $line {\1cell_leakage_power : 0;} line
  puts $out $line
}

close $in
close $out
