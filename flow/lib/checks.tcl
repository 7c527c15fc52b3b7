# Flow checks that stop the build

# Every macro is placed inside the core, on the placement grid, and overlaps no other
proc check_macros {} {
  global x_grid_um y_grid_um core_margin_um
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set x [expr {[ord::dbu_to_microns [$box xMin]] - $core_margin_um}]
    set y [expr {[ord::dbu_to_microns [$box yMin]] - $core_margin_um}]
    if {abs($x / $x_grid_um - round($x / $x_grid_um)) > 1e-6 || abs($y / $y_grid_um - round($y / $y_grid_um)) > 1e-6} {
      lappend faults "$name is off the placement grid at ($x, $y)"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {[string compare [$other getName] $name] > 0
          && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
          && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n  [join $faults "\n  "]"
  }
  puts "check: [llength $macros] macros placed and legal"
}

# Every supply pin of every instance is on a supply net, and each supply net forms one grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins are unconnected, such as [lrange $faults 0 9]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "check: every supply pin is connected, and each supply grid is whole"
}

# Read an SDC file and stop at any object pattern that matches nothing
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set patterns [lindex $args end]
      set options [lrange $args 0 end-1]
      if {[llength $args] && ![string match -* $patterns] && [lindex $options end] ni {-filter -of_objects -hsc}
          && "-quiet" ni $options} {
        foreach pattern $patterns {
          if {![llength [::loose_QUERY {*}$options -quiet $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      return [::loose_QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $file} message options]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    return -options $options "$file: $message"
  }
}

# Stop on anything that check_setup reports, such as an unconstrained endpoint
proc check_constraints {report} {
  check_setup -verbose > $report
  set handle [open $report]
  set found [string trim [read $handle]]
  close $handle
  if {$found ne ""} {
    error "check_setup found problems, listed in $report:\n[join [lrange [split $found \n] 0 19] \n]"
  }
  puts "check: constraints complete, no unconstrained endpoint"
}
