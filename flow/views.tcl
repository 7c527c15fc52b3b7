# Hand-off views of one mode at one corner
set start [clock seconds]
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set input_odb [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$build_dir/6_final.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set name ${design_name}_${mode}_$corner
file mkdir $views_dir

# Load exactly one corner. With several corners in one session, every model gets the slow corner's
# clock-to-output, which hides hold misses at the chip's level.
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
set corner_libs($corner) [platform_libs $kit_corner]
set thread_count 2
load_stage $input_odb $corner
puts "views: $name from $input_odb"

# Extract the routed wires with the platform's rules once for each corner, in the func session, and time
# every mode from that SPEF. Where the database is not routed, estimate the wires from placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
if {$routed} {
  set spef $views_dir/${design_name}_$corner.spef
  if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file delete $spef
    write_spef $spef

    # Stop where write_spef wrote nothing, since it reports a failed extraction only as a note
    if {![file exists $spef]} {
      error "views: no SPEF written to $spef"
    }
  }
  read_spef $spef
  report_parasitic_annotation
} else {
  set_wire_rc -clock -layer $wire_rc_clock_layer
  estimate_parasitics -placement
  puts "views: $input_odb is not routed, so parasitics are estimated from placement and no SPEF is written"
}
report_stage_time "parasitics $name" $start

# Constrain the mode on the built trees, leaving every port without a driving cell while the timing model
# is written. write_timing_model counts a port's driving cell into each of the port's arcs, and the chip's
# timer adds its own driver again: at the clock ports that was 24 to 29 ps at SS in every arc, and at a
# data input whose pin carries a long wire (smp_sync, 6.8 fF) it read that input's hold 20 ps optimistic
# and its setup 20 ps pessimistic. The data ports' driving cells are applied once the model is written,
# for the block's own slacks and the written SDC; the clock ports keep none, since the chip's own tree
# drives them. Record the cells whose inferred clock gating is not timed, because write_sdc leaves that
# command out.
set ::clock_tree_built 1
set clock_ports {}
set data_drives {}
set ungated_cells {}
rename set_driving_cell original_set_driving_cell
proc set_driving_cell {args} {
  global clock_ports data_drives
  set options [lrange $args 0 end-1]
  set data_ports [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set data {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $data_ports} {
      lappend data [get_full_name $port]
    } else {
      lappend clock_ports [get_full_name $port]
    }
  }
  if {[llength $data]} {
    lappend data_drives [list $options $data]
  }
}
rename set_disable_inferred_clock_gating original_set_disable_inferred_clock_gating
proc set_disable_inferred_clock_gating {cells} {
  global ungated_cells
  foreach cell $cells {
    lappend ungated_cells [get_full_name $cell]
  }
  original_set_disable_inferred_clock_gating $cells
}
read_sdc_strict $mode_sdc($mode)
foreach command {set_driving_cell set_disable_inferred_clock_gating} original {original_set_driving_cell original_set_disable_inferred_clock_gating} {
  rename $command {}
  rename $original $command
}
puts "views: driving cell left off [lsort -unique $clock_ports]"

# Write the timing model with no port driven
write_timing_model -library_name $name -cell_name $design_name $views_dir/$name.lib
report_stage_time "timing model $name" $start

# Drive the data ports as the SDC says, for the block's own slacks and the written SDC
set driven 0
foreach drive $data_drives {
  lassign $drive options ports
  set_driving_cell {*}$options [get_ports $ports]
  incr driven [llength $ports]
}
if {$driven == 0 && [llength [all_inputs -no_clocks]]} {
  error "views: the SDC of $mode drives no data port"
}
puts "views: driving cell set on $driven data ports after the model"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set worst_slacks [lmap side {max min} { format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]] }]

# Give a clock's arrival at a register pin, late for max and early for min, as OpenSTA takes it for a
# port delay with that -reference_pin
proc reference_arrival {pin_name clock side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
      set arrival [sta::time_sta_ui [$path arrival]]
      set found [expr {$found eq "" ? $arrival : ($side eq "max" ? max($found, $arrival) : min($found, $arrival))}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "views: $clock reaches no rising edge at $pin_name"
  }
  return $found
}

# Write the constraints as read. Port delays that count from a register's clock pin are written as numbers
# from the clock port, with that pin's arrival at this corner added to an input delay and taken from an
# output delay, so that the file reads without the block's registers and sources nothing.
set sdc_file $views_dir/$name.sdc
write_sdc -no_timestamp -digits 3 $sdc_file.written
set handle [open $sdc_file.written]
set written [split [read $handle] \n]
close $handle
file delete $sdc_file.written
# A set_max_delay -ignore_clock_latency to an output replaces the output delay's reference arrival
# with none, so such outputs keep their budget unchanged.
set unreferenced {}
foreach command [split [string map [list "\\\n" " "] [join $written \n]] \n] {
  if {[regexp {^set_max_delay -ignore_clock_latency .*-to (.*)$} $command -> objects]} {
    lappend unreferenced {*}[regexp -all -inline {get_ports \{[^\}]+\}} $objects]
  }
}
set unreferenced [lmap object $unreferenced { string range $object 11 end-1 }]
set referenced {}
set input_references {}
set held {}
set lines {}
foreach line $written {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $line -> port]} {
    lappend held $port
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min |-max )?(.*)-reference_pin \[get_pins \{(.+?)\}\] (.*)$} \
        $line -> command delay clock side options pin ports]} {
    lappend lines $line
    continue
  }
  set sides [expr {$side eq "" ? {min max} : [string range $side 1 end-1]}]
  set port [string range $ports 12 end-2]
  if {$command eq "set_input_delay"} {
    dict set input_references $port [list $clock $pin]
  }
  foreach side $sides {
    set arrival [expr {$command eq "set_output_delay" && $side eq "max" && $port in $unreferenced ? 0.0 : [reference_arrival $pin $clock $side]}]
    set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend lines [format "%s %.3f -clock \[get_clocks {%s}\] -%s %s%s" $command $value $clock $side $options $ports]
  }
  dict set referenced $clock [list [reference_arrival $pin $clock min] [reference_arrival $pin $clock max]]
}
set handle [open $sdc_file w]
puts $handle "# $design_name $mode mode at $corner, for the timing model $name"
puts $handle "#"
puts $handle "# Port delays count from the clock's edge at the clock port, which has no driving cell, as in the"
puts $handle "# model. Each is the block's budget, with the clock's arrival at its registers at this corner added"
puts $handle "# to an input delay and taken from an output delay (ps, early for -min and late for -max):"
dict for {clock arrival} $referenced {
  puts $handle [format "#   %-9s %8.1f %8.1f" $clock {*}$arrival]
}
puts $handle "set_units -time ps -capacitance fF"
puts $handle [join $lines \n]
foreach cell [lsort -unique $ungated_cells] {
  puts $handle "set_disable_inferred_clock_gating \[get_cells {$cell}\]"
}
close $handle
puts "views: $sdc_file written with [dict size $referenced] clocks' arrivals as numbers"

# Record each data port's worst setup and hold slack in the flat block, which the read-back compares
# with the model's. Ports held by case analysis carry no data in this mode.
set handle [open $views_dir/${name}_ports.txt w]
puts $handle "# $design_name $mode mode at $corner: worst slack of each data port in the extracted block (ps)"
puts $handle [format "# worst setup %s ps, worst hold %s ps" {*}$worst_slacks]
puts $handle [format "%-16s %10s %10s" "# port" setup hold]
foreach port [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]] {
  set slacks [lmap side {max min} {
    set slack [get_property [get_ports $port] slack_$side]
    expr {$port ni $held && [string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "-"}
  }]
  puts $handle [format "%-16s %10s %10s" $port {*}$slacks]
}
close $handle

# write_timing_model builds each clock-to-output table from the late arrival at the port alone, and
# without the block's derates, so hold at the outputs reads optimistic through the model. The hold view is
# the same model with every such table moved by the early arrival less the late one. The early arrival
# is the block's own, derated as its hold is timed, and the late one is taken as write_timing_model
# takes it, with the derates unset. Both count from the registers alone: OpenSTA can't unset an input
# delay with a reference pin, so paths from the inputs are told apart by their tags, which name no
# launching clock pin.
#
# write_timing_model leaves the derates out of the inputs' setup and hold constraints too, which read up
# to 50 ps optimistic at SS through the model. Each input's constraints are moved by its worst slack
# without the derates less its slack with them, measured on the flat block, less the change in the
# reference arrival that its input delay counts from, which the model's constraints do not include. A
# constraint of an input that has no finite slack of its kind in the block (a reset, pps's hold, the scan
# inputs in func) stays as written, and the session names the input.
proc input_slacks {} {
  global held
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$port_name ni $held && [string is double -strict $slack] && abs($slack) < 1e6} {
        dict set slacks $port_name $side $slack
      }
    }
  }
  return $slacks
}
set derated_slacks [input_slacks]
set arrivals {}
foreach side {min max} {
  if {$side eq "max"} {
    unset_timing_derate
  }
  sta::worst_slack_cmd $side
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) (\^|v) clk_src \S+ crpr_pin (\S+) } [$path tag] -> clock edge launch] || $launch eq "null"} {
          continue
        }
        set key [list $port_name [get_full_name [get_property [get_clocks $clock] sources]] $edge $transition]
        set arrival [sta::time_sta_ui [$path arrival]]
        if {[dict exists $arrivals $key $side]} {
          set known [dict get $arrivals $key $side]
          set arrival [expr {$side eq "min" ? min($known, $arrival) : max($known, $arrival)}]
        }
        dict set arrivals $key $side $arrival
      }
      $paths finish
    }
  }
}

set underated_slacks [input_slacks]
set constraint_shifts {}
dict for {port derated} $derated_slacks {
  foreach side [dict keys $derated] check [lmap side [dict keys $derated] { dict get {max setup min hold} $side }] {
    if {![dict exists $underated_slacks $port $side]} {
      error "views: $port has a $check slack with the derates and none without them"
    }
    set change [expr {[dict get $underated_slacks $port $side] - [dict get $derated $side]}]
    if {[dict exists $input_references $port]} {
      lassign [dict get $input_references $port] clock pin
      lassign [dict get $referenced $clock] early late
      set change [expr {$side eq "max" ? $change + [reference_arrival $pin $clock max] - $late
                                       : $change - ([reference_arrival $pin $clock min] - $early)}]
    }
    dict set constraint_shifts $port $check $change
  }
}

# Copy the model, moving each input's setup and hold constraints by the derates' share, into the model
# itself and the hold view, and in the hold view each clock-to-output delay table by its port's early
# less late arrival
set handle [open $views_dir/$name.lib]
set model [split [read $handle] \n]
close $handle
set model_lines {}
set constrained 0
set largest_constraint {setup 0.0 hold 0.0}
set lines {}
set group ""
set unmoved {}
set pin ""
set related ""
set type ""
set table ""
set moved 0
set largest 0.0
foreach line $model {
  set model_line $line
  if {[regexp {^library \((\S+)\) \{} $line]} {
    set line "library (${name}_hold) \{"
  } elseif {[regexp {^\s*(pin|bus)\("(.+)"\) \{} $line -> group pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\S*\) \{} $line -> table]} {
  } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")(.*)("\);)$} $line -> head values tail]} {
    set key [list $pin $related [dict get {rising_edge ^ falling_edge v} $type] [string range $table 5 end]]
    if {![dict exists $arrivals $key min] || ![dict exists $arrivals $key max]} {
      error "views: no early and late arrival at $pin from $related ($type, $table)"
    }
    set shift [expr {[dict get $arrivals $key min] - [dict get $arrivals $key max]}]
    set largest [expr {min($largest, $shift)}]
    set line $head[join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }] ,]$tail
    incr moved
  } elseif {[regexp {^(setup|hold)_(rising|falling)$} $type -> check] && $table in {rise_constraint fall_constraint}
            && [regexp {^\s*values\(} $line]} {
    if {$group ne "pin" || ![regexp {^(\s*values\(")(.*)("\);)$} $line -> head values tail]} {
      error "views: $group $pin's $type $table against $related is not a pin's table of one line: $line"
    }
    if {[dict exists $constraint_shifts $pin $check]} {
      set shift [dict get $constraint_shifts $pin $check]
      dict set largest_constraint $check [expr {max([dict get $largest_constraint $check], $shift)}]
      set line $head[join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }] ,]$tail
      set model_line $line
      incr constrained
    } else {
      dict set unmoved $pin 1
    }
  }
  lappend model_lines $model_line
  lappend lines $line
}
if {$constrained == 0} {
  error "views: the model of $name has no input constraint to move"
}
if {[dict size $unmoved]} {
  puts "views: constraints kept as written, for inputs with no finite slack of their kind in the block: [lsort [dict keys $unmoved]]"
}
foreach {file content} [list $views_dir/$name.lib $model_lines $views_dir/${name}_hold.lib $lines] {
  set handle [open $file w]
  puts -nonewline $handle [join $content \n]
  close $handle
}
puts [format "views: %s.lib and its hold view: %d input constraint tables moved by up to +%.1f ps (setup) and +%.1f ps (hold)" \
  $name $constrained [dict get $largest_constraint setup] [dict get $largest_constraint hold]]
puts [format "views: %s_hold.lib written, %d clock-to-output tables moved by up to %.1f ps" $name $moved $largest]
report_stage_time "hold view $name" $start

# Write the abstract and netlist once, with the main mode at the slow corner. The netlist leaves out
# the taps, fill and decaps, which have no Liberty view and would be black boxes at the chip's level.
if {$mode eq "func" && $corner eq "ss"} {
  set lef_file $views_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.written
  set handle [open $lef_file.written]
  set written [split [read $handle] \n]
  close $handle
  file delete $lef_file.written

  # Keep the obstructions on the signal layers, M1 to M7, and give the M8 straps as supply pin shapes
  # beside the M9 ones, so that a router over the block sees every strap of the grid
  set signal_obstructions {M1 M2 M3 M4 M5 M6 M7}
  set lines {}
  set section ""
  set keep 1
  foreach line $written {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set section pin
    } elseif {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {[regexp {^  END} $line]} {
      set section ""
      set keep 1
    }
    if {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set keep [expr {$layer in $signal_obstructions}]
    }
    if {$keep} {
      lappend lines $line
    }
    if {$section eq "pin" && [regexp {^    PORT} $line] && [[$block findBTerm $pin] getSigType] in {POWER GROUND}} {
      lappend lines "      LAYER M8 ;"
      foreach swire [[$block findNet $pin] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
            lappend lines [format "        RECT  %g %g %g %g ;" {*}[lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] { ord::dbu_to_microns $value }]]
          }
        }
      }
    }
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $lines \n]
  close $handle

  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$design_name.v
}
report_stage_time "views $name" $start
