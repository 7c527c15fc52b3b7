# Hold buffers by class
source flow/whittling_chn/setup.tcl
set odb [expr {[info exists ::env(HOLD_ODB)] ? $::env(HOLD_ODB) : "$build_dir/6_final.odb"}]
if {![file exists $odb]} {
  puts "FAIL hold buffers: $odb not found"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# Follow a net through hold buffers to the pins and ports that it reaches
proc hold_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[hold_sinks [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found port
  }
  return $found
}

# Name the class of one endpoint, looking through plain buffers to the pins behind them
proc endpoint_class {sink depth} {
  global sync_first_stage
  if {$sink eq "port"} {
    return port
  }
  set inst [$sink getInst]
  set master [[$inst getMaster] getName]
  set pin [[$sink getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {$pin eq "SI" || [string match scan_lockup_* [$inst getName]]} {
    return scan
  }
  if {[regexp {sync|bridge|u_fifo\.|stage\\?\[} [$inst getName]] && [[$inst getMaster] isSequential]} {
    return crossing
  }
  if {$depth < 8 && [regexp {^BUF} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
    set classes [lsort -unique [lmap next [hold_sinks [[$inst findITerm Y] getNet]] { endpoint_class $next [expr {$depth + 1}] }]]
    if {[llength $classes] == 1} {
      return [lindex $classes 0]
    }
    return functional
  }
  return functional
}

# Count each hold buffer once, under the first class in this order among the endpoints that it delays
set names {scan sram crossing port functional}
array set count {}
foreach name $names {
  set count($name) 0
}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set input_net [[$inst findITerm A] getNet]
  if {[llength [$input_net getBTerms]]} {
    incr count(port)
    continue
  }
  set classes [lsort -unique [lmap sink [hold_sinks [[$inst findITerm Y] getNet]] { endpoint_class $sink 0 }]]
  set class functional
  foreach name $names {
    if {$name in $classes} {
      set class $name
      break
    }
  }
  incr count($class)
}
set cells [llength [$block getInsts]]
puts [format "hold buffers in %s: %d of %d instances (%.1f%%)" $odb $total $cells [expr {100.0 * $total / max(1, $cells)}]]
puts [format "%-12s %8s" class buffers]
foreach name $names {
  puts [format "%-12s %8d" $name $count($name)]
}

# Hold the count to a bound when one is given
if {[info exists ::env(HOLD_BUFFER_LIMIT)]} {
  set limit $::env(HOLD_BUFFER_LIMIT)
  if {![string is integer -strict $limit]} {
    puts "FAIL hold buffers: bound '$limit' is not a count"
    exit 1
  }
  if {$total > $limit} {
    puts "FAIL hold buffers: $total, bound $limit"
    exit 1
  }
  puts "hold buffers: $total, within the bound of $limit"
}
