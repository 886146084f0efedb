# ============================================================================
# scan.tcl   Scan flip-flop swap, gate test enables and chains
# ============================================================================

# Each DFFHQNx* becomes the SDFHx* of the same drive and Vt. The two cells
# differ in pins, so the new cell is made beside the old one, takes over
# its nets and then its name. SI stays open until the chains are stitched.
# Flops whose instance names match a kept pattern stay as they are.
proc swap_scan_flops {scan_enable {kept {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> size suffix]} {
      continue
    }
    if {[matches_any [string map {\\ {}} [$inst getName]] $kept]} {
      continue
    }
    set master [$db findMaster SDFHx${size}_$suffix]
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $master "${flop_name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    incr count
  }
  return $count
}

# Synthesis ties the test enable of the clock gates that it infers low.
# Each such SE is moved to the design's test enable, and the tie cells
# that are left without loads go.
proc connect_clock_gate_tests {test_enable} {
  set block [ord::get_db_block]
  set enable [$block findNet $test_enable]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL" || $net eq $enable} {
      continue
    }
    set drivers [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]}
    }]
    if {[llength $drivers] != 1 || ![string match TIELO* [[lindex $drivers 0] getName]]} {
      continue
    }
    $se disconnect
    $se connect $enable
    incr count
  }
  foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm L] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Scan flip-flops as {x y inst}, centres in um
proc scan_flop_entries {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set entries {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
  }
  return $entries
}

# A share of flops, sorted by x, is cut into an even number of stripes
# that the chain runs up and down, starting at the stripe nearest the pin
# (x, y) where it enters, so that it ends at that edge too. Returns the
# stripe count and the order as {stripe key x y inst}.
proc serpentine_order {share stripe_width pin_x pin_y} {
  set x0 [lindex $share 0 0]
  set x1 [lindex $share end 0]
  set y_low [tcl::mathfunc::min {*}[lmap entry $share {lindex $entry 1}]]
  set y_high [tcl::mathfunc::max {*}[lmap entry $share {lindex $entry 1}]]
  set stripes [expr {max(2, 2 * round(($x1 - $x0) / $stripe_width / 2))}]
  set width [expr {max(1e-3, ($x1 - $x0) / $stripes)}]
  set from_east [expr {abs($pin_x - $x1) < abs($pin_x - $x0)}]
  set rising_first [expr {$pin_y <= ($y_low + $y_high) / 2}]
  set keyed {}
  foreach entry $share {
    lassign $entry x y inst
    set stripe [expr {min($stripes - 1, int(($x - $x0) / $width))}]
    if {$from_east} {
      set stripe [expr {$stripes - 1 - $stripe}]
    }
    set rising [expr {($stripe % 2 == 0) == $rising_first}]
    set key [expr {$rising ? $y : -$y}]
    lappend keyed [list $stripe $key $x $y $inst]
  }
  return [list $stripes [lsort -integer -index 0 [lsort -real -index 1 $keyed]]]
}

# A flop that must not end a chain trades places with the one before.
proc keep_off_end {order patterns} {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [matches_any [[lindex $order $end 4] getName] $patterns]} {
    set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
    incr end -1
  }
  return $order
}

# QN of a flop, on a net of its own if it drives none yet
proc scan_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# Each QN drives the next SI. Returns the last flop.
proc link_scan_flops {order} {
  set previous [lindex $order 0 4]
  foreach entry [lrange $order 1 end] {
    set inst [lindex $entry 4]
    [$inst findITerm SI] connect [scan_output_net $previous]
    set previous $inst
  }
  return $previous
}

# The scan output port's own buffer takes the last QN, and its tie is
# dropped.
proc drive_scan_output {out_port last_flop} {
  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set last_net [scan_output_net $last_flop]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "[$out_port getName] has no port buffer to take over"
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $last_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

# Scan input port into the first SI, through a buffer at the height y
# under the pin
proc drive_scan_input {in_port first_flop port_buffer name y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set in_net [$in_port getNet]
  [$first_flop findITerm SI] connect $in_net
  set in_box [$in_port getBBox]
  insert_buffer -net [$in_net getName] -buffer_cell $port_buffer \
    -buffer_name scan_in_buffer_$name -net_name scan_in_net_$name \
    -location [list [expr {double([$in_box xMin]) / $dbu}] $y]
}

proc write_chain_flops {fp chain first_index order} {
  set index $first_index
  foreach entry $order {
    lassign $entry stripe key x y inst
    puts $fp [format "  %-5d %5d %9.3f %9.3f  %s" $chain $index $x $y [string map {\\ {}} [$inst getName]]]
    incr index
  }
}

# The scan flip-flops are split by x into equal shares, one a chain, each
# entered at its scan_in pin. ASAP7's SDFH has only QN, so every stage
# inverts.
proc stitch_scan_chains {chain_count stripe_width port_buffer keep_off_end report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  set flops [lsort -real -index 0 [scan_flop_entries $flops]]
  set total [llength $flops]

  set fp [open $report_file w]
  puts $fp "# Every stage inverts: scan_out\[c\] gives the last flop's QN."
  puts $fp [format "# %-5s %5s %9s %9s  %s" chain index x_um y_um instance]
  set summary {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set share [lrange $flops $first $last]

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_box [$in_port getBBox]
    lassign [serpentine_order $share $stripe_width \
               [expr {([$in_box xMin] + [$in_box xMax]) / 2.0 / $dbu}] \
               [expr {([$in_box yMin] + [$in_box yMax]) / 2.0 / $dbu}]] stripes order
    set order [keep_off_end $order $keep_off_end]

    drive_scan_input $in_port [lindex $order 0 4] $port_buffer $chain $core_y0
    set previous [link_scan_flops $order]
    drive_scan_output $out_port $previous

    write_chain_flops $fp $chain 0 $order
    lappend summary [list $chain [llength $order] $stripes [[lindex $order 0 4] getName] [$previous getName]]
  }
  close $fp
  return $summary
}
