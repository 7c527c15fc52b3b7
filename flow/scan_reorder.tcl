# Scan chain order by clock leaf

# Restitch each chain's runs of flops so that flops on one clock leaf follow each other, and each leaf is
# followed by one clocked no later where one lies near. The chains were stitched along strips before the
# trees were built, so 7,118 of 12,096 links joined flops of different leaves, up to 65 ps apart at SS,
# and the hold repair put about 4,000 buffers on the scan inputs. A link into an earlier leaf needs no
# hold delay. Each run keeps its flops and its ends, so the chains keep their lengths, their domains and
# their lockup latches.
proc scan_distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrival of each leaf net at the slow corner in ps, the latest of its registers
proc clock_leaf_arrivals {} {
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set key [$net getName]
      set time [expr {[dict get $corners slow] * 1e12}]
      if {![dict exists $arrivals $key] || [dict get $arrivals $key] < $time} {
        dict set arrivals $key $time
      }
    }
  }
  return $arrivals
}

# Order a run's flops leaf by leaf. The next leaf is the nearest one, with a detour charged for a leaf
# clocked later than the one before it, since a link into a later leaf needs hold delay and one into an
# earlier leaf does not. The first leaf is charged for being earlier than the run's latest. Within a leaf
# the flops follow each other by distance.
set scan_leaf_tolerance_ps 5.0
set scan_detour_um_per_ps 4.0
proc order_by_leaf {flops point arrivals} {
  global scan_leaf_tolerance_ps scan_detour_um_per_ps
  set per_ps [ord::microns_to_dbu $scan_detour_um_per_ps]
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set latest 0.0
  dict for {leaf members} $leaves {
    if {![dict exists $arrivals $leaf]} {
      error "scan reorder: no clock arrival on leaf $leaf"
    }
    set latest [expr {max($latest, [dict get $arrivals $leaf])}]
  }
  set current ""
  set ordered {}
  while {[dict size $leaves]} {
    set best_leaf ""
    set best_cost -1
    dict for {leaf members} $leaves {
      set time [dict get $arrivals $leaf]
      if {$current eq ""} {
        set late [expr {$latest - $time}]
      } else {
        set late [expr {max(0.0, $time - [dict get $arrivals $current] - $scan_leaf_tolerance_ps)}]
      }
      foreach inst $members {
        set cost [expr {[scan_distance $point [inst_point $inst]] + $late * $per_ps}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best_leaf $leaf
          set best_cost $cost
        }
      }
    }
    set members [dict get $leaves $best_leaf]
    dict unset leaves $best_leaf
    set current $best_leaf
    while {[llength $members]} {
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $members]} {incr i} {
        set distance [scan_distance $point [inst_point [lindex $members $i]]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend ordered $inst
      set point [inst_point $inst]
    }
  }
  return $ordered
}

# Read the stitched chains: kind, instance and domain of each element in shift order
proc read_scan_chains {file} {
  set handle [open $file]
  set chains {}
  set chain {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> k in out count]} {
      if {[llength $chain]} {
        lappend chains $chain
      }
      set chain [list $k $in $out $count {}]
    } elseif {[regexp {^  (flop|latch) (\S+) (\S+)$} $line -> kind name domain]} {
      lset chain 4 [concat [lindex $chain 4] [list [list $kind $name $domain]]]
    } elseif {$line ne "" && ![string match #* $line]} {
      error "scan reorder: unreadable line in $file: $line"
    }
  }
  if {[llength $chain]} {
    lappend chains $chain
  }
  close $handle
  return $chains
}

# Count the links of a flop list that change clock leaf
proc leaf_changes {flops} {
  set count 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

# Count the links of a flop list into a leaf clocked later than the tolerance
proc later_links {flops arrivals} {
  global scan_leaf_tolerance_ps
  set count 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set from [dict get $arrivals [[[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet] getName]]
    set to [dict get $arrivals [[[[lindex $flops $i] findITerm CLK] getNet] getName]]
    if {$to - $from > $scan_leaf_tolerance_ps} {
      incr count
    }
  }
  return $count
}

proc reorder_scan_chains {stitched listing sync_first_stage} {
  global scan_leaf_tolerance_ps
  set block [ord::get_db_block]
  set arrivals [clock_leaf_arrivals]
  set later_before 0
  set later_after 0
  set chains [read_scan_chains $stitched]
  if {![llength $chains]} {
    error "scan reorder: no chains in $stitched"
  }
  set before 0
  set after 0
  set links 0
  set handle [open $listing w]
  puts $handle "# chain, elements, then each element in shift order from scan_in: kind, instance, domain"
  puts $handle "# a flop passes SI to QN inverted, a lockup latch passes D to Q unchanged"
  puts $handle "# order after the clock trees: each run of flops between lockup latches goes leaf by leaf"
  foreach chain $chains {
    lassign $chain k in out count elements
    if {[llength $elements] != $count} {
      error "scan reorder: chain $k lists [llength $elements] elements, not $count"
    }

    # Split the chain into runs of flops between the lockup latches
    set runs {}
    set run {}
    set domains [dict create]
    foreach element $elements {
      lassign $element kind name domain
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan reorder: no instance $name"
      }
      if {$kind eq "latch"} {
        lappend runs $run [list latch $inst $domain]
        set run {}
      } else {
        lappend run $inst
        dict set domains $name $domain
      }
    }
    lappend runs $run

    # Keep each run's entry net and exit pin, then order its flops from the entry
    set first [lindex $runs 0 0]
    set entry_net [[$first findITerm SI] getNet]
    set result {}
    set last_index [expr {[llength $runs] - 1}]
    for {set r 0} {$r <= $last_index} {incr r} {
      set item [lindex $runs $r]
      if {[lindex $item 0] eq "latch"} {
        lassign $item kind latch domain
        lappend result [list latch $latch $domain]
        set entry_net [[$latch findITerm Q] getNet]
        continue
      }
      set flops $item
      set domain [dict get $domains [[lindex $flops 0] getName]]
      set tail [lindex $flops end]
      if {$r == $last_index} {
        set out_net [[$block findBTerm $out] getNet]
        set exit_pin NULL
        foreach iterm [$out_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set exit_pin [[$iterm getInst] findITerm A]
          }
        }
      } else {
        set exit_pin [[lindex $runs [expr {$r + 1}] 1] findITerm D]
      }
      if {$exit_pin eq "NULL" || [$exit_pin getNet] ne [[$tail findITerm QN] getNet]} {
        error "scan reorder: chain $k run $r does not end on the pin that its listing names"
      }
      incr before [leaf_changes $flops]
      incr later_before [later_links $flops $arrivals]

      # The last run keeps its last flop, which is never a synchronizer's first stage
      set fixed {}
      if {$r == $last_index} {
        set fixed [list $tail]
        set flops [lrange $flops 0 end-1]
      }
      set entry_driver ""
      foreach iterm [$entry_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set entry_driver [$iterm getInst]
        }
      }
      set point [expr {$entry_driver eq "" ? [inst_point [lindex $flops 0]] : [inst_point $entry_driver]}]
      set ordered [concat [order_by_leaf $flops $point $arrivals] $fixed]
      if {$r == $last_index && [regexp $sync_first_stage [[lindex $ordered end] getName]]} {
        error "scan reorder: chain $k would end on [[lindex $ordered end] getName]"
      }

      # Rewire the scan inputs along the new order, and the exit pin to the new last flop
      set net $entry_net
      foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        lappend result [list flop $inst $domain]
      }
      $exit_pin disconnect
      $exit_pin connect $net
      incr links [expr {[llength $ordered] - 1}]
      incr after [leaf_changes $ordered]
      incr later_after [later_links $ordered $arrivals]
      set entry_net $net
    }
    if {[llength $result] != $count} {
      error "scan reorder: chain $k came out with [llength $result] elements, not $count"
    }
    puts $handle "chain $k $in $out $count"
    foreach element $result {
      lassign $element kind inst domain
      puts $handle "  $kind [$inst getName] $domain"
    }
  }
  close $handle
  puts "scan reorder: [llength $chains] chains, links between clock leaves from $before to $after of $links"
  puts "scan reorder: links into a leaf clocked over $scan_leaf_tolerance_ps ps later, from $later_before to $later_after"
}
