# ============================================================================
# report.tcl   Placement figures, worst paths and congestion
# ============================================================================

# Worst late paths with their start, end and logic depth (cells on the path)
proc report_worst_paths {count} {
  set fp [open $::reports_dir/$::stage.paths w]
  puts $fp [format "%9s %5s  %-50s %s" slack_ps depth startpoint endpoint]
  foreach end [find_timing_paths -path_delay max -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set inst [get_full_name [$pin instance]]
      if {$inst ne "" && $inst ni $cells} {
        lappend cells $inst
      }
    }
    puts $fp [format "%9.1f %5d  %-50s %s" [get_property $end slack] \
      [expr {max(0, [llength $cells] - 1)}] \
      [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  close $fp
}

proc report_placement_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  array set area {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
  array set count {cells 0 taps 0 macros 0 fill 0 buffers 0 registers 0 SLVT 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set kind fill
    } else {
      set kind cells
      if {[string match *_ASAP7_75t_SL $name]} { incr count(SLVT) }
      if {[regexp {^(BUF|HB)} $name]} { incr count(buffers) }
      if {[regexp {^(DFF|SDF)} $name]} { incr count(registers) }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $size}]
  }
  set fp [open $::reports_dir/$::stage.figures w]
  puts $fp [format "core_area_um2     %10.1f" $core_area]
  puts $fp [format "cells             %10d" $count(cells)]
  puts $fp [format "cell_area_um2     %10.1f" $area(cells)]
  puts $fp [format "registers         %10d" $count(registers)]
  puts $fp [format "buffers           %10d" $count(buffers)]
  puts $fp [format "slvt_pct          %10.1f" [expr {100.0 * $count(SLVT) / max(1, $count(cells))}]]
  puts $fp [format "taps              %10d" $count(taps)]
  puts $fp [format "macros            %10d" $count(macros)]
  puts $fp [format "fill_cells        %10d" $count(fill)]
  puts $fp [format "utilization_pct   %10.1f" \
    [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]
  close $fp
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports_dir/$::stage.electrical.rpt
}

# Congestion from a global route that is not kept. Gcells over capacity are
# listed in the report file.
proc report_congestion {} {
  set file $::reports_dir/$::stage.congestion.rpt
  global_route -allow_congestion -congestion_report_file $file -verbose
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Early and late arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Count, spread and mean of the arrivals at a set of clock pins in one
# scene, and the largest offset of the port registers among them from the
# mean (empty when there are none). A pin that no clock reaches is left out.
proc clock_arrival_figures {pins scene {port_pins {}}} {
  set ports {}
  foreach name $port_pins {
    dict set ports $name 1
  }
  set mids {}
  set earlies {}
  set lates {}
  set port_mids {}
  foreach pin $pins {
    lassign [clock_arrival $pin $scene] early late
    if {$early eq ""} {
      continue
    }
    set mid [expr {($early + $late) / 2}]
    lappend mids $mid
    lappend earlies $early
    lappend lates $late
    if {[dict exists $ports [get_full_name $pin]]} {
      lappend port_mids $mid
    }
  }
  if {![llength $mids]} {
    error "no clock arrival at any of [llength $pins] clock pins in scene $scene"
  }
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set low [tcl::mathfunc::min {*}$mids]
  set high [tcl::mathfunc::max {*}$mids]
  set port_offset [expr {[llength $port_mids] ? [tcl::mathfunc::max {*}[lmap mid $port_mids {expr {abs($mid - $mean)}}]] : ""}]
  return [dict create count [llength $mids] low $low mean $mean high $high skew [expr {$high - $low}] \
    derated [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}] port_offset $port_offset]
}

# Clock pins of the flip-flops, without clock gates and macros
proc flop_clock_pins {} {
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell_name in $blocks || [string match ICG* $cell_name]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Clock pins of the registers that start or end a port path
proc port_register_clock_pins {} {
  set pins {}
  foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $end endpoint]
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $end startpoint]
  }
  set clock_pins {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  return [get_pins [lsort -unique $clock_pins]]
}

# Latency and skew of the flip-flops, the offset of the port registers from
# their mean, and the lead of each macro's clock over it, at every corner.
# Skew is the spread of the mean of early and late arrival; the derated
# spread takes the latest late against the earliest early arrival.
proc report_clock_figures {macros} {
  set fp [open $::reports_dir/$::stage.clock w]
  set flops [flop_clock_pins]
  set port_flops [lmap pin [port_register_clock_pins] {get_full_name $pin}]
  puts $fp [format "%-8s %6s %9s %9s %9s %8s %11s %12s" corner flops min_ps mean_ps max_ps skew_ps derated_ps \
    port_off_ps]
  set means {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set figures [clock_arrival_figures $flops $scene $port_flops]
    dict with figures {
      dict set means $scene $mean
      puts $fp [format "%-8s %6d %9.1f %9.1f %9.1f %8.1f %11.1f %12.1f" $scene $count $low $mean $high \
        $skew $derated $port_offset]
    }
  }
  puts $fp ""
  puts $fp [format "%-44s %-6s %-8s %10s %8s" macro pin corner arrival_ps lead_ps]
  foreach inst $macros {
    foreach pin {rclk wclk} {
      dict for {scene mean} $means {
        lassign [clock_arrival [get_pins [$inst getName]/$pin] $scene] early late
        set arrival [expr {($early + $late) / 2}]
        puts $fp [format "%-44s %-6s %-8s %10.1f %8.1f" [string map {\\ {}} [$inst getName]] $pin $scene \
          $arrival [expr {$mean - $arrival}]]
      }
    }
  }
  close $fp
  return $means
}

# Names of the instances, to tell the cells that a step adds
proc cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc new_cells {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

# Hold cells by the kind of pin that they delay: scan input, macro input or
# other data input
proc report_hold_cells {cells file} {
  set block [ord::get_db_block]
  array set count {scan 0 macro 0 data 0}
  foreach name $cells {
    set net [[[$block findInst $name] findITerm Y] getNet]
    set kind data
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set kind macro
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set kind scan
      }
    }
    incr count($kind)
  }
  set fp [open $file w]
  puts $fp [format "hold_cells        %6d" [llength $cells]]
  foreach kind {scan macro data} {
    puts $fp [format "at_%-14s %6d" ${kind}_inputs $count($kind)]
  }
  close $fp
}

# Worst hold slack at the macro inputs
proc report_macro_hold {macros scene} {
  set pins [get_pins -of_objects [get_cells [lmap inst $macros {$inst getName}]] -filter "direction == input"]
  set fp [open $::reports_dir/$::stage.macro_hold w]
  puts $fp [format "%9s  %s" slack_ps "endpoint ($scene corner)"]
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -to $pins] {
    puts $fp [format "%9.1f  %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
  close $fp
}
