# ============================================================================
# supplies.tcl   Supply nets and their connection rules
# ============================================================================

foreach name {VDD VSS} {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSpecial
    $net setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  }
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
