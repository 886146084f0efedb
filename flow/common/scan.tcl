# ============================================================================
# scan.tcl   Scan flip-flop swap and clock gate test enables
# ============================================================================

# Each DFFHQNx* becomes the SDFHx* of the same drive and Vt. The two cells
# differ in pins, so the new cell is made beside the old one, takes over
# its nets and then its name. SI stays open until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> size suffix]} {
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
