# ECO logic patch on the routed database
#
# Copies the cones that flow/eco/cones.py found into the frozen routed database: the cones' cells are
# created under new names, their inputs join the nets of the registers and ports that the synthesized
# netlist names, and each changed register input (or output port) is moved from its old cone to the new
# one. The old gates that then drive nothing are removed. Only new cells are placed, every other cell
# stays locked, and only the changed nets are routed. The result is written as the ECO build's routed
# stage, for the flow's own ECO and final stages to take over.
#
# Environment: IN (the frozen 6_final.odb), IN_SPEF (its extracted wires), PATCH (patch.json)
set start [clock seconds]
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/padding.tcl
source flow/eco/route.tcl
package require json

set eco_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 14}]
file mkdir $report_dir

# Load the frozen database, timed as the ECO stage times it
load_stage $::env(IN) {slow fast}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_strict $mode_sdc(func)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_spef $::env(IN_SPEF)
write_timing_summary $report_dir/5_0_patch_before_summary.txt "mode func, frozen 1.0 database" \
  {max slow setup min slow hold min fast hold}

set handle [open $::env(PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

# Pin and net helpers. The database keeps a bracket in an instance's name escaped with a backslash, as
# the Verilog reader left it, and a bus bit's brackets plain.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco logic: instance $name is not in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco logic: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]
}

proc is_state {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} [[$inst getMaster] getName]]
}

# The net that a state output or an input port gives new loads. An input port's buffer takes them, so
# that the port keeps one load.
proc boundary_net {ref} {
  if {[dict exists $ref inst]} {
    set net [[find_iterm [find_inst [dict get $ref inst]] [dict get $ref pin]] getNet]
  } else {
    set bterm [[ord::get_db_block] findBTerm [dict get $ref port]]
    if {$bterm eq "NULL"} {
      error "eco logic: port [dict get $ref port] is not in the database"
    }
    set net [$bterm getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 2 && [is_buffer [[lindex $loads 0] getInst]]} {
      set net [[net_driver_of_inst [[lindex $loads 0] getInst]] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco logic: no net on $ref"
  }
  return $net
}

proc net_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco logic: [$inst getName] has no output"
}

# The first pin on the way from a root back to its old cone that only this root uses: buffers (repair,
# hold) that serve the root alone stay in front of it
proc root_sink {sink} {
  while {1} {
    set net [$sink getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [net_loads $net]] != 1 || ![is_buffer [$driver getInst]]} {
      return $sink
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
      }
    }
  }
}

# Free the sites, and start routing incrementally
remove_fillers
global_route -start_incremental

# Create the patch's nets and cells
set new_nets {}
set new_insts {}
foreach cell [dict get $patch cells] {
  foreach {pin ref} [dict get $cell pins] {
    if {[dict exists $ref net] && ![dict exists $new_nets [dict get $ref net]]} {
      set net [odb::dbNet_create $block eco1_[dict get $ref net]]
      dict set new_nets [dict get $ref net] $net
    }
  }
}
foreach cell [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco logic: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  lappend new_insts $inst
  foreach {pin ref} [dict get $cell pins] {
    if {[dict exists $ref net]} {
      set net [dict get $new_nets [dict get $ref net]]
    } else {
      set net [boundary_net $ref]
    }
    [find_iterm $inst $pin] connect $net
  }
}
puts "eco logic: [llength $new_insts] cells and [dict size $new_nets] nets created"

# Move each root from its old cone to the new one. Nets go by name from here on, since the sweep below
# destroys some of them.
set touched_names [lmap net [dict values $new_nets] { $net getName }]
set freed_names {}
foreach root [dict get $patch roots] {
  set source [dict get $root source]
  if {[dict exists $source net]} {
    set net [dict get $new_nets [dict get $source net]]
  } else {
    set net [boundary_net $source]
  }
  if {[dict exists $root port]} {
    set bterm [$block findBTerm [dict get $root port]]
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [net_loads [$bterm getNet]]] != 1} {
      error "eco logic: output port [dict get $root port] has no buffer of its own to move"
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink [root_sink $iterm]
      }
    }
    set where "port [dict get $root port]"
  } else {
    set sink [root_sink [find_iterm [find_inst [dict get $root inst]] [dict get $root pin]]]
    set where "[dict get $root inst]/[dict get $root pin]"
  }
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $net
  lappend freed_names [$old_net getName]
  lappend touched_names [$net getName]
  puts "eco logic: $where now from [$net getName] at [[$sink getInst] getName]/[[$sink getMTerm] getName], was [$old_net getName]"
}

# Remove the old gates that now drive nothing, back through their cones. A net that keeps loads is
# routed again, since it loses the branch to a removed or moved pin.
set removed {}
set worklist $freed_names
while {[llength $worklist]} {
  set net [$block findNet [lindex $worklist 0]]
  set worklist [lrange $worklist 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {[llength [net_loads $net]] || $driver eq "NULL" || [is_state [$driver getInst]]} {
    lappend touched_names [$net getName]
    continue
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend worklist [[$iterm getNet] getName]
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco logic: [llength $removed] old gates removed"

# Place each new cell at the mean of its neighbours, the existing ones fixed, then legalize the new
# cells alone
set new_names [lmap inst $new_insts { $inst getName }]
proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [$other getInst]
      }
    }
  }
  return $points
}
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
array set position {}
foreach inst $new_insts {
  foreach other [neighbour_points $inst] {
    if {[lsearch -exact $new_names [$other getName]] < 0} {
      lassign [$other getLocation] x y
      set fixed_x [expr {$fixed_x + $x}]
      set fixed_y [expr {$fixed_y + $y}]
      incr fixed_count
    }
  }
}
if {$fixed_count == 0} {
  error "eco logic: the new cells touch no existing cell"
}
foreach inst $new_insts {
  set position([$inst getName]) [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbour_points $inst] {
      if {[info exists position([$other getName])]} {
        lassign $position([$other getName]) x y
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      set position([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  lassign $position([$inst getName]) x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_names [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pad_clock_buffers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_insts {
  lassign $position([$inst getName]) x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco logic: new cells legalized, moved up to %.2f um from their targets" \
  [expr {$moved / double([$block getDbUnitsPerMicron])}]]

# Reroute the changed nets: destroy their wires and reconnect a pin of each, so that the incremental
# global routing takes them
set touched_nets {}
foreach name [lsort -unique $touched_names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  lappend touched_nets $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco logic: [llength $new_insts] cells added, [llength $removed] removed, [llength $touched_nets] nets to route"
global_route -end_incremental

# Route the changed nets in detail, then fill, as the flow's ECO stage does
set_thread_count $eco_thread_count
route_eco_nets $block $eco_route_steps
check_antennas -verbose
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $filler_cells
global_connect
check_placement -verbose

# Record the patch
set handle [open $report_dir/5_0_patch.txt w]
puts $handle "cells added: [llength $new_insts]"
puts $handle "cells removed: [llength $removed]"
puts $handle "nets routed: [llength $touched_nets]"
foreach line $removed {
  puts $handle "removed $line"
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $handle [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
close $handle

# Write the routed stage for the ECO build, before extraction, which drops the router's patches
write_db $build_dir/5_route.odb

# Time the patched design from extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_parasitic_annotation
write_timing_summary $report_dir/5_0_patch_summary.txt "mode func, routed, after the logic patch" \
  {max slow setup min slow hold min fast hold}
report_checks -through [get_pins -of_objects [get_cells $new_names] -filter "direction == output"] \
  -path_delay max -group_path_count 5 -format end > $report_dir/5_0_patch_paths.txt
report_stage_time "eco logic" $start
