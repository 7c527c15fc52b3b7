# Whittling-CHN clock trees

# Buffer the trees with SLVT cells, which keep the insertion delay from the ports under 350 ps
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set register_clock_buffer BUFx8_ASAP7_75t_SL
set macro_clock_buffer BUFx16f_ASAP7_75t_SL

# Find the leaf net of a tree nearest a point, walking down through the tree's buffers from its root net
proc nearest_leaf_net {root x y} {
  set best $root
  set best_distance -1
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        set drives_register 1
      }
    }
    set driver [net_driver $net]
    if {!$drives_register || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Find the instance pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# List the gates of a domain's clock switch and select, walking back from its root net through a number of levels
proc clock_path_cells {root levels} {
  set found {}
  set nets [list $root]
  for {set level 0} {$level < $levels} {incr level} {
    set inputs {}
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        continue
      }
      lappend found $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
    }
    set nets $inputs
  }
  return [lsort -unique $found]
}

# Move a cell on a clock path to SLVT at a stronger drive
proc speed_up {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(AND2|OR2)x\d+_ASAP7_75t_\w+$} $name -> function]} {
    set faster ${function}x6_ASAP7_75t_SL
  } elseif {[regexp {^AND3x\d+_ASAP7_75t_\w+$} $name]} {
    set faster AND3x4_ASAP7_75t_SL
  } elseif {[regexp {^(AO22|ICG)x\d+_ASAP7_75t_\w+$} $name -> function]} {
    set faster ${function}x2_ASAP7_75t_SL
  } else {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $faster]
  return 1
}

# Speed up the controllers' clock selects and switches, three cells back from each domain's root net, and every clock gate
set block [ord::get_db_block]
set sped 0
foreach root {dsp_domain_clk pkt_domain_clk cfg_domain_clk} {
  foreach inst [clock_path_cells [$block findNet $root] 3] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      incr sped [speed_up $inst]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr sped [speed_up $inst]
  }
}
puts "clock: $sped cells on clock paths moved to SLVT"

# Place each controller next to its clock port, with the gates of its clock switch and the inverters and buffers that feed it alone.
# Global placement pulls them towards the scan ports on the north edge, over 100 um from the dsp_clk and pkt_clk ports.
set core [$block getCoreArea]
set clock_roots {dsp_clk dsp_domain_clk pkt_clk pkt_domain_clk cfg_clk cfg_domain_clk}
set margin [ord::microns_to_dbu 1.0]
foreach {port prefix} {dsp_clk u_dsp_occ pkt_clk u_pkt_occ cfg_clk u_cfg_clock_mux} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - 4 * $margin, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - 4 * $margin, ([$box yMin] + [$box yMax]) / 2))}]
  set cells [lmap iterm [[$block findNet $port] getITerms] { $iterm getInst }]
  lappend cells {*}[clock_path_cells [$block findNet [dict get $clock_roots $port]] 3]
  foreach inst [$block getInsts] {
    if {[string first $prefix. [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 3} {
        continue
      }
      set driver [net_driver $net]
      if {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
        lappend cells [$driver getInst]
      }
    }
  }
  foreach inst [lsort -unique $cells] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "clock: [llength [lsort -unique $cells]] cells of $prefix placed at the $port port"
}
detailed_placement

# Take the SRAM clock pins off their nets. The tree builder would put them on a macro tree of their own,
# which clocked them up to 150 ps ahead of their registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_clock_pins] SRAM clock pins taken off their nets"


# Build the trees from the controllers and the cfg clock switch
# Cluster up to 30 sinks a leaf within 60 um, against about 10 with the builder's defaults, which gave
# 1,329 leaves. Leaves 80 um across (rebuild_11) put 59 clock pins over sign-off's 60 ps slew at TT. Fewer leaves put more register-to-register links and chain links on one leaf, and take
# buffers off the tree. The builder's dummy loads, which only even out leaf loads, are left out.
set clock_leaf_sinks 30
set clock_leaf_diameter_um 60
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels \
  -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_diameter_um -dont_use_dummy_load
repair_clock_nets

# Remove the delay buffers that the tree builder puts ahead of the controllers' own flops. It balances
# them against their whole domain, which clocks them 550 ps after their own clock switch.
set delay_buffers [lmap inst [$block getInsts] { expr {[regexp {^delaybuf_\d+_(dsp|pkt|cfg|scan)_clk$} [$inst getName]] ? $inst : [continue]} }]
foreach inst $delay_buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "clock: [llength $delay_buffers] delay buffers removed from the controllers' own flops"

# Take the tree builder's two buffer levels and their dummy loads off the dsp_clk and pkt_clk port nets,
# which added about 40 ps (SS) ahead of every sink although the controller sits at its port. The
# controller's clock gates then hang on the port, and its own registers get one buffer of their own.
proc port_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend found {*}[port_buffers $output_net]
      }
    }
  }
  return $found
}
foreach port {dsp_clk pkt_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set buffers [port_buffers $port_net]
  foreach inst $buffers {
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    foreach iterm [$output_net getITerms] {
      if {[lsearch -exact $buffers [$iterm getInst]] < 0} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
  }
  foreach inst $buffers {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
  }
  set register_pins {}
  set gate_pins {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match clkload* [$inst getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[$master isSequential] && ![regexp {^(ICG|DLL|DHL)} [$master getName]]} {
      lappend register_pins [sta::find_pin $pin]
    } else {
      lappend gate_pins $pin
    }
  }
  insert_buffer -load_pins $register_pins -buffer_cell $register_clock_buffer \
    -buffer_name ${port}_register_buffer -net_name ${port}_register_clock
  puts "clock: [llength $buffers] buffers removed from the $port port net, [llength $register_pins] controller registers behind ${port}_register_buffer, on the port: [join $gate_pins { }]"
}

# Hang each SRAM clock pin on the nearest leaf net of its own tree, and size that leaf's driver up to
# BUFx16f at least. The SRAM clock pins put the leaves that they joined at 69 ps of slew at TT (limit 60).
set larger {BUFx4_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set sized {}
foreach item $macro_clock_pins {
  lassign $item iterm root
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf_net $root $x $y]
  $iterm connect $leaf
  set driver [[net_driver $leaf] getInst]
  set master [[$driver getMaster] getName]
  if {[lsearch -exact $sized $driver] < 0} {
    if {![dict exists $larger $master]} {
      error "clock: SRAM leaf driver [$driver getName] is $master, which has no larger size listed"
    }
    $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
    lappend sized $driver
  }
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName], driven by [$driver getName] ([[$driver getMaster] getName])"
}

# Tell whether a net is driven from a port through buffers alone
proc driven_from_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Delay scan_clk into the cfg clock switch. In shift, the cfg domain's small tree near the scan_clk port clocks
# it about 135 ps (SS) ahead of the dsp and pkt domains, whose controllers take scan_clk from the far edges, and
# that fails hold on every register bridge path. Six SLVT buffers of about 22 ps each take up the difference.
set cfg_scan_delay_buffers 6
foreach inst [clock_path_cells [$block findNet cfg_domain_clk] 3] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [driven_from_port [$iterm getNet] scan_clk]} {
      set scan_pin "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
for {set i 0} {$i < $cfg_scan_delay_buffers} {incr i} {
  insert_buffer -load_pins [get_pins $scan_pin] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name cfg_scan_delay_$i -net_name cfg_scan_delay_net_$i
}
puts "clock: $cfg_scan_delay_buffers buffers ahead of $scan_pin"

# Sink window of the fast trees at SS before repair, 25 ps inside the 80 ps skew target, for routing. With
# 65 ps, rebuild_11's routed trees spread a register on a port path 41.8 ps ahead of scan_clk's mean in
# shift (sign-off's bar is 40 ps).
set clock_window_ps 55

# Delay the early leaves of a tree so that every sink lies within a window below the latest one. The tree
# builder balances the clock gates' branches against the free-running ones coarsely, and the gated branches
# of dsp_clk arrived up to 104 ps after the others at SS. Each early leaf driver gets buffers ahead of its
# input, which delays that leaf alone; clock pins of the controllers' own flops are left out, since they
# sit ahead of the clock switch.
proc balance_clock_arrivals {clock window_ps rounds} {
  set block [ord::get_db_block]
  set step_ps 15.0
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} {
      error "balance: $clock reaches no register"
    }
    set leaves [dict create]
    set latest 0.0
    set earliest 1e9
    dict for {pin corners} [dict get $all $clock] {
      set name [get_full_name $pin]
      if {[regexp {^(u_dsp_occ|u_pkt_occ|u_cfg_clock_mux)\.} $name] || ![dict exists $corners slow]} {
        continue
      }
      set time [expr {[dict get $corners slow] * 1e12}]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [net_driver $net]
      set key [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
      if {![dict exists $leaves $key] || [dict get $leaves $key] < $time} {
        dict set leaves $key $time
      }
      set latest [expr {max($latest, $time)}]
      set earliest [expr {min($earliest, $time)}]
    }
    puts [format "balance: %s round %d, sinks from %.1f to %.1f ps at SS, skew %.1f ps" $clock $round $earliest $latest [expr {$latest - $earliest}]]
    if {$round == $rounds || $latest - $earliest <= $window_ps} {
      break
    }
    set floor [expr {$latest - $window_ps}]
    set count 0
    dict for {key time} $leaves {
      if {$time >= $floor || $key eq ""} {
        continue
      }
      set driver [$block findInst $key]
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|ICG)} $master]} {
        continue
      }
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set buffers [expr {min(6, int(ceil(($floor - $time) / $step_ps)))}]
      set load [sta::find_pin $key/$input]
      if {$load eq "NULL"} {
        error "balance: no pin $key/$input"
      }
      for {set i 0} {$i < $buffers} {incr i} {
        insert_buffer -load_pins $load -buffer_cell BUFx4_ASAP7_75t_SL \
          -buffer_name clock_balance_${clock}_$inserted -net_name clock_balance_net_${clock}_$inserted
        incr inserted
      }
      incr count
    }
    puts "balance: $clock round $round, $count leaves delayed"
    if {$count == 0} {
      break
    }
  }
  return $inserted
}

# Clock each SRAM ahead of its registers, no earlier than the earliest register of its domain. The SRAM
# inputs need 50 ps of hold at every corner, and on a register leaf each SRAM was clocked 3 to 21 ps (FF)
# after its launch flops, which took about 1,900 hold buffers in release 1.1. Setup into the SRAMs has at
# least 220 ps to spare at SS. Each SRAM clock pin gets a buffer of its own, hung from the highest net on
# its leaf's path that keeps the pin within its domain's register arrivals, so no mode's skew widens. The
# buffer sits at that net's nearest pin and drives the long wire itself, which leaves the net's other
# branches as balanced. Each such buffer is a BUFx16f, since a BUFx8 on that wire gave up to 143 ps of
# slew at TT (rebuild_11).
proc pin_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $times]} {
    sta::worst_slack_cmd min
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  }
  foreach clock [dict keys $times] {
    if {[dict exists $times $clock slow]} {
      return [expr {[dict get $times $clock slow] * 1e12}]
    }
  }
  error "clock: no arrival at [get_full_name $pin]"
}

# Move a buffer next to the pin of a net that lies nearest a point, so that the net's wire grows little
proc place_near_net {buffer net x y} {
  set best ""
  set best_distance -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  lassign $best px py
  $buffer setLocation [expr {int($px)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
}

proc hang_macros_early {guard_ps} {
  global macro_clock_pins macro_clock_buffer
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set earliest [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow] || [regexp {^(u_dsp_occ|u_pkt_occ|u_cfg_clock_mux)\.} [get_full_name $pin]]} {
        continue
      }
      set time [expr {[dict get $corners slow] * 1e12}]
      if {![dict exists $earliest $clock] || $time < [dict get $earliest $clock]} {
        dict set earliest $clock $time
      }
    }
  }

  # List each pin's nets up its leaf's path, two levels above the leaf and higher, while the expected
  # arrival stays within the bound
  set master [[ord::get_db] findMaster $macro_clock_buffer]
  set moves {}
  foreach item $macro_clock_pins {
    lassign $item iterm root
    set clock [dict get {dsp_domain_clk dsp_clk pkt_domain_clk pkt_clk} [$root getName]]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set now [pin_arrival [sta::find_pin $name]]
    set driver [[net_driver [$iterm getNet]] getInst]
    set stage [expr {$now - [pin_arrival [sta::find_pin "[$driver getName]/A"]]}]
    set bound [expr {[dict get $earliest $clock] + $guard_ps}]
    set nets {}
    set level 0
    while {[string match BUF* [[$driver getMaster] getName]]} {
      set upper [net_driver [[$driver findITerm A] getNet]]
      if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
        break
      }
      set expected [expr {[pin_arrival [sta::find_pin "[[$upper getInst] getName]/A"]] + 2 * $stage}]
      if {$expected < $bound - $stage} {
        break
      }
      if {[incr level] > 1 && $expected < $now - 5.0} {
        lappend nets [[$upper getInst] findITerm Y]
      }
      set driver [$upper getInst]
    }
    if {![llength $nets]} {
      continue
    }
    set nets [lmap term $nets { $term getNet }]
    lassign [$iterm getAvgXY] found x y
    set index [llength $moves]
    set buffer [odb::dbInst_create $block $master clock_macro_buffer_$index]
    set output [odb::dbNet_create $block clock_macro_net_$index]
    $output setSigType CLOCK
    place_near_net $buffer [lindex $nets end] $x $y
    [$buffer findITerm A] connect [lindex $nets end]
    set leaf [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    lappend moves [dict create iterm $iterm name $name leaf $leaf nets $nets buffer $buffer output $output now $now bound $bound x $x y $y]
  }

  # Step each pin down its list while it comes before the bound, and put it back on its leaf where no
  # net gains
  set count [llength $moves]
  for {set round 1} {$round <= 4 && [llength $moves]} {incr round} {
    estimate_parasitics -placement
    set pending {}
    foreach move $moves {
      set time [pin_arrival [sta::find_pin [dict get $move name]]]
      set nets [dict get $move nets]
      set iterm [dict get $move iterm]
      set buffer [dict get $move buffer]
      if {$time >= [dict get $move bound] && $time < [dict get $move now] - 5.0} {
        puts [format "clock: %s from %.1f to %.1f ps at SS (bound %.1f), on %s" [dict get $move name] \
          [dict get $move now] $time [dict get $move bound] [[lindex $nets end] getName]]
        continue
      }
      set nets [lrange $nets 0 end-1]
      [$buffer findITerm A] disconnect
      if {[llength $nets] && $time < [dict get $move bound]} {
        place_near_net $buffer [lindex $nets end] [dict get $move x] [dict get $move y]
        [$buffer findITerm A] connect [lindex $nets end]
        dict set move nets $nets
        lappend pending $move
        continue
      }
      puts [format "clock: %s stays on %s, %.1f ps at SS a level up (bound %.1f)" [dict get $move name] \
        [[dict get $move leaf] getName] $time [dict get $move bound]]
      $iterm disconnect
      $iterm connect [dict get $move leaf]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy [dict get $move output]
      incr count -1
    }
    set moves $pending
  }
  foreach move $moves {
    puts "clock: [dict get $move name] stays on [[dict get $move leaf] getName] after four rounds"
    [dict get $move iterm] disconnect
    [dict get $move iterm] connect [dict get $move leaf]
    odb::dbInst_destroy [dict get $move buffer]
    odb::dbNet_destroy [dict get $move output]
    incr count -1
  }
  estimate_parasitics -placement
  return $count
}
