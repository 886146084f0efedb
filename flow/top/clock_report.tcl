# ============================================================================
# clock_report.tcl   Top clock figures by clock, and bank balance
# ============================================================================

# Clock pins of the flip-flops of one clock, without clock gates and banks
proc clock_flop_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Mean, low and high arrival of the bank's own flip-flops behind its clock
# pin, by corner, from the bank's clock report
proc bank_insertion {report} {
  set insertion {}
  set fp [open $report r]
  while {[gets $fp line] >= 0} {
    if {[regexp {^(slow|fast)\s+\d+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> corner low mean high]} {
      dict set insertion $corner [list $low $mean $high]
    }
  }
  close $fp
  return $insertion
}

# Latency and skew of each clock's flip-flops at every corner, the offset
# of its port registers from their mean, and for each bank the arrival at
# its clock pin. The bank's flops follow that pin by the bank's own
# insertion, which gives their offset from the top's mean and the skew
# across both levels.
proc report_top_clock_figures {clocks banks bank_report} {
  set insertion [bank_insertion $bank_report]
  set port_flops [lmap pin [port_register_clock_pins] {get_full_name $pin}]
  set fp [open $::reports_dir/$::stage.clock w]
  puts $fp [format "%-9s %-7s %6s %9s %9s %9s %8s %11s %12s" clock corner flops min_ps mean_ps max_ps skew_ps \
    derated_ps port_off_ps]
  set core_range {}
  foreach clock $clocks {
    set pins [clock_flop_pins $clock]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      set figures [clock_arrival_figures $pins $scene $port_flops]
      dict with figures {
        if {$port_offset eq ""} {
          set port_offset 0
        }
        if {$clock eq [lindex $clocks 0]} {
          dict set core_range $scene [list $low $mean $high]
        }
        puts $fp [format "%-9s %-7s %6d %9.1f %9.1f %9.1f %8.1f %11.1f %12.1f" $clock $scene $count $low $mean \
          $high $skew $derated $port_offset]
      }
    }
  }

  puts $fp ""
  puts $fp [format "%-8s %-7s %8s %10s %10s %10s" bank corner pin_ps flops_ps offset_ps "(bank flops behind the pin)"]
  set flat {}
  foreach inst $banks {
    foreach scene [dict keys $core_range] {
      lassign [clock_arrival [get_pins [$inst getName]/$::bank_clock_pin] $scene] early late
      set pin [expr {($early + $late) / 2}]
      lassign [dict get $insertion $scene] bank_low bank_mean bank_high
      lassign [dict get $core_range $scene] low mean high
      puts $fp [format "%-8s %-7s %8.1f %10.1f %10.1f" [$inst getName] $scene $pin [expr {$pin + $bank_mean}] \
        [expr {$pin + $bank_mean - $mean}]]
      dict lappend flat $scene [expr {$pin + $bank_low}] [expr {$pin + $bank_high}]
    }
  }

  puts $fp ""
  puts $fp [format "%-28s %-7s %8s" "" corner skew_ps]
  dict for {scene range} $core_range {
    lassign $range low mean high
    set all [concat $low $high [dict get $flat $scene]]
    puts $fp [format "%-28s %-7s %8.1f" "core_clk across both levels" $scene \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  close $fp
}
