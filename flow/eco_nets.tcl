# Procedures on nets shared by the routed-database ECO (flow/eco.tcl) and its routing sessions
# (flow/eco_route.tcl)

# Create a net anew under its own name, with its pins, inside the global router's incremental window.
#
# The global router's incremental mode doesn't take every net that a session before it created: on
# rebuild_12's database, with a pin of each changed net connected again inside the window, 52 of the
# 424 changed nets (hold and slew buffers' nets from the ECO's repair sessions) got no routing guides, so the
# detailed router left them without wires, in each of two rounds; which nets it leaves out was not
# traced. The same 52 nets, created anew inside a second window, all got guides. So every net that the
# repair sessions created is created anew inside the window, and a net that still has no guides after
# the window stops the stage before detailed routing.
proc recreate_net {block net} {
  set name [$net getName]
  $net rename ${name}_eco_old
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  return $fresh
}

# A net with two or more pins, so one that needs wires
proc net_needs_wires {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# Take the non-default rule off every routed net, and return the nets with their rules
proc hold_routed_net_rules {block} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend held $net $rule
      $net setNonDefaultRule NULL
    }
  }
  return $held
}

proc restore_net_rules {held} {
  foreach {net rule} $held {
    $net setNonDefaultRule $rule
  }
}

proc read_file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# The signal nets with wires whose guides reach within margin (database units) of one of the boxes,
# clock nets apart
proc nets_near_boxes {block boxes margin} {
  set windows [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"
        || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set near 0
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$rect xMax] >= $x0 && [$rect xMin] <= $x1 && [$rect yMax] >= $y0 && [$rect yMin] <= $y1} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# The signal nets named at the markers of the router's report, or an error for a marker with none; the
# markers' boxes (database units) go to the variable that boxes_var names
proc marker_nets {block report boxes_var} {
  upvar $boxes_var boxes
  set boxes {}
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set markers 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    incr markers
    set found 0
    # Split on blanks, not as a Tcl list, which would drop the report's backslashes
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      # The report escapes brackets with a backslash, as the database may keep them
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: the routing report names net $name, which is not in the block"
      }
      if {![$net isSpecial]} {
        lappend nets $net
        set found 1
      }
    }
    if {!$found} {
      error "eco: a routing marker names no signal net to route again: $line"
    }
  }
  # Each marker's box follows its sources: "bbox = (x0, y0) - (x1, y1) on Layer L"
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read_file_text $report]] {
    lappend boxes [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }]
  }
  if {[llength $boxes] != $markers} {
    error "eco: $report lists $markers markers but [llength $boxes] boxes"
  }
  close $channel
  if {$markers == 0} {
    error "eco: the router counted violations, but $report lists no marker"
  }
  return [lsort -unique $nets]
}
