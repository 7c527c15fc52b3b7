# Design summaries

# Write cell counts, area, threshold-voltage shares and utilization to a report and the log
proc report_cell_summary {path} {
  set block [ord::get_db_block]
  set count [dict create cells 0 flops 0 latches 0 clock_gates 0 buffers 0 ties 0 taps 0 macros 0 L 0 R 0 SL 0]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr count macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      dict incr count taps
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    dict incr count cells
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr count $vt
    if {[string match ICG* $name]} {
      dict incr count clock_gates
    } elseif {[string match DLL* $name] || [string match DHL* $name]} {
      dict incr count latches
    } elseif {[$master isSequential]} {
      dict incr count flops
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      dict incr count buffers
    } elseif {[string match TIE* $name]} {
      dict incr count ties
    }
  }
  set lines {}
  lappend lines [format "standard cells        %8d   %9.1f um2" [dict get $count cells] $cell_area]
  lappend lines [format "  flops               %8d" [dict get $count flops]]
  lappend lines [format "  latches             %8d" [dict get $count latches]]
  lappend lines [format "  clock gates         %8d" [dict get $count clock_gates]]
  lappend lines [format "  buffers, inverters  %8d" [dict get $count buffers]]
  lappend lines [format "  ties                %8d" [dict get $count ties]]
  foreach vt {L R SL} {
    lappend lines [format "  %-4s cells          %8d   %5.1f%%" ${vt}VT [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / max(1, [dict get $count cells])}]]
  }
  lappend lines [format "taps and end caps     %8d   %9.1f um2" [dict get $count taps] $tap_area]
  lappend lines [format "macros                %8d   %9.1f um2" [dict get $count macros] $macro_area]
  set core [$block getCoreArea]
  if {[$core dx] > 0} {
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    lappend lines [format "core                  %.3f x %.3f um, %.1f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
    lappend lines [format "utilization           %.1f%% (cells, taps and macros over the core)" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  }
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# Sum slack by clock for one check, with the corner left out where only one is loaded
proc slack_by_clock {side corner} {
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set worst [dict create]
  set total [dict create]
  foreach end [find_timing_paths -path_delay $side {*}$where -group_path_count 100000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $end slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0.0) + min($slack, 0.0)}]
  }
  return [list $worst $total]
}

# Name the unit of a pin: the first level of its instance name, or the register's name where synthesis
# named it after a top-level signal
proc unit_of {pin} {
  set instance [lindex [split $pin /] 0]
  if {[string first . $instance] < 0} {
    return [lindex [split $instance {[$}] 0]
  }
  return [lindex [split $instance .] 0]
}

# Sum failing setup slack by unit, taken from the endpoint, or from the startpoint where the endpoint is a top-level register
proc slack_by_unit {corner} {
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set worst [dict create]
  set count [dict create]
  foreach end [find_timing_paths -path_delay max {*}$where -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $end endpoint]]
    set unit [unit_of $pin]
    if {![string match u_* $unit]} {
      set start [unit_of [get_full_name [get_property $end startpoint]]]
      set unit [expr {[string match u_* $start] ? $start : $unit}]
    }
    set slack [get_property $end slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
    dict incr count $unit
  }
  return [list $worst $count]
}

# Write worst and total negative slack by clock for each {side corner check}, then failing setup by unit
proc write_timing_summary {path title checks} {
  set handle [open $path w]
  puts $handle $title
  puts $handle [format "%-10s %-6s %-6s %10s %12s" clock check corner "WNS (ps)" "TNS (ps)"]
  foreach {side corner check} $checks {
    lassign [slack_by_clock $side $corner] worst total
    foreach clock [lsort [dict keys $worst]] {
      puts $handle [format "%-10s %-6s %-6s %10.1f %12.1f" $clock $check $corner [dict get $worst $clock] [dict get $total $clock]]
    }
  }
  lassign [slack_by_unit [lindex $checks 1]] worst count
  puts $handle "\nfailing setup endpoints by unit"
  puts $handle [format "%-24s %10s %10s" unit "WNS (ps)" endpoints]
  foreach unit [lsort -command [list compare_slack $worst] [dict keys $worst]] {
    puts $handle [format "%-24s %10.1f %10d" $unit [dict get $worst $unit] [dict get $count $unit]]
  }
  close $handle
  puts [exec cat $path]
}

# Order two units by their worst slack
proc compare_slack {worst a b} {
  return [expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}]
}

# Write a picture of the layout without the supply grid
proc save_layout_image {path} {
  save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $path
}
