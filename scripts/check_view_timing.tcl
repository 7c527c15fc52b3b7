# Timing view read-back
source flow/$::env(BLOCK)/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(CHECK_DIR)
set name ${design_name}_${mode}_$corner
file mkdir $work_dir

# A port's slack through the model may differ from the flat block's by this much, at the inputs and the
# outputs, in setup and in hold alike. OpenSTA's models leave the block's derates out; the views give the
# inputs' constraints the derates' share, and the hold view the clock-to-output tables, but the outputs'
# hold keeps the port load's delay twice (doc/integration.rst).
set tolerance_ps 45.0

# The resets reach recovery and removal checks, and in test mode pkt_rst_n reaches axis_tvalid through
# logic alone, which a model gives one delay table. Their slacks are reported and not compared.
set asynchronous_ports {dsp_rst_n pkt_rst_n cfg_rst_n}

# Read the kit and the block's abstract, then the corner's cells, the block's model for setup and its
# hold view for hold, as a chip's timer reads a late and an early library
puts "views: reading $views_dir/$design_name.lef, $views_dir/$name.lib and $views_dir/${name}_hold.lib"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $views_dir/$design_name.lef
suppress_message STA 1212
foreach lib [platform_libs [dict get {ss SS tt TT ff FF} $corner]] {
  read_liberty $lib
}
read_liberty -max $views_dir/$name.lib
read_liberty -min $views_dir/${name}_hold.lib

# Compare the abstract's pins with the model's ports
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "views: $views_dir/$design_name.lef holds no macro $design_name"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set faults {}
foreach library [list $name ${name}_hold] {
  set lib_cell [get_lib_cells $library/$design_name]
  set pins {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {![$pin is_bus] && [get_full_name $pin] ni $supplies} {
      dict set pins [get_full_name $pin] [get_property $pin direction]
    }
  }
  set arcs {}
  foreach arc_set [$lib_cell timing_arc_sets] {
    dict incr arcs [$arc_set role]
  }
  puts "views: $library arcs [join [lmap {role count} $arcs { string cat "$role $count" }] ", "]"
  if {$library eq $name} {
    set lib_pins $pins
    set model_arcs $arcs
  } elseif {$pins ne $lib_pins || $arcs ne $model_arcs} {
    lappend faults "${name}_hold.lib has other pins or arcs than $name.lib"
  }
}
dict for {pin direction} $lef_pins {
  if {![dict exists $lib_pins $pin]} {
    lappend faults "$pin is in the LEF but not in the model"
  } elseif {[dict get $lib_pins $pin] ne $direction} {
    lappend faults "$pin is $direction in the LEF and [dict get $lib_pins $pin] in the model"
  }
}
dict for {pin direction} $lib_pins {
  if {![dict exists $lef_pins $pin]} {
    lappend faults "$pin is in the model but not in the LEF"
  }
}
puts "views: [dict size $lef_pins] signal pins in the LEF, [dict size $lib_pins] in the model"

# Write a top with one instance of the block, each pin on a top port of the same name
set buses {}
dict for {pin direction} $lef_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $pin -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $pin {}
    dict set directions $pin $direction
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set indices [dict get $buses $base]
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base"
  lappend connections "    .$base\($base\)"
}
set top_file $work_dir/views_top.v
set handle [open $top_file w]
puts $handle "module views_top ("
puts $handle "[join $declarations ",\n"]\n);"
puts $handle "  $design_name u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $top_file
link_design views_top

# Constrain the top's ports as the block's SDC does. Commands on the block's own cells and pins have no
# object at the top and are left out, and so are the derates, which the model's arcs already hold.
set handle [open $views_dir/$name.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {get_cells|get_pins|get_lib_cells|get_nets|set_timing_derate|set_disable} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set top_sdc $work_dir/$name.top.sdc
set handle [open $top_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $top_sdc
puts "views: [llength $kept] constraints of $name.sdc applied at the top, $dropped derates and commands on the block's inner objects left out"

# Report the top's worst slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Ports that the SDC bounds by set_max_delay or cuts for hold are timed against the bound there, and
# against the model's clock latency here, so they are listed and not compared. Ports held by case
# analysis carry no data.
set bounded {}
set held {}
foreach line $kept {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $line -> port]} {
    dict set held $port 1
  }
  if {[regexp {^set_(max_delay|false_path)} $line]} {
    foreach port [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      if {![string match get_ports* $port]} {
        dict set bounded $port 1
      }
    }
  }
}

# Compare each port's worst slack through the model and hold view with the flat block's
set handle [open $views_dir/${name}_ports.txt]
set compared 0
set largest {}
set groups {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line port block_setup block_hold
  if {[dict exists $bounded $port] || [dict exists $held $port] || $port in $asynchronous_ports} {
    continue
  }
  set base [regsub {\[\d+\]$} $port ""]
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} block_slack [list $block_setup $block_hold] {
    set check [dict get {max setup min hold} $side]
    set slack [get_property [get_ports $port] slack_$side]
    set model_slack [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "-"}]
    if {$block_slack eq "-" && $model_slack eq "-"} {
      continue
    }
    if {$block_slack eq "-" || $model_slack eq "-"} {
      lappend faults "$port $check: block $block_slack, model $model_slack"
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    set kind "$direction $check"
    if {![dict exists $largest $kind] || abs($difference) > abs([dict get $largest $kind])} {
      dict set largest $kind $difference
    }
    incr compared
    if {abs($difference) > $tolerance_ps} {
      lappend faults [format "%s %s: block %.1f ps, model %.1f ps" $port $check $block_slack $model_slack]
    }
    set key [list $base $side]
    if {![dict exists $groups $key] || $model_slack < [lindex [dict get $groups $key] 1]} {
      dict set groups $key [list $block_slack $model_slack]
    }
  }
}
close $handle

# Report each port group's worst slack, flat and through the model
puts [format "%-12s %-6s %10s %10s %10s" group check block model difference]
foreach key [lsort [dict keys $groups]] {
  lassign $key base side
  lassign [dict get $groups $key] block_slack model_slack
  puts [format "%-12s %-6s %10.1f %10.1f %10.1f" $base [dict get {max setup min hold} $side] $block_slack $model_slack [expr {$model_slack - $block_slack}]]
}
dict for {kind difference} $largest {
  puts [format "views: %s slack, model less block, up to %+.1f ps" $kind $difference]
}
puts "views: [dict size $bounded] bounded ports not compared: [lsort -dictionary [dict keys $bounded]]"
foreach port $asynchronous_ports {
  puts [format "views: %s not compared, setup %s and hold %s through the model (ps)" $port \
    {*}[lmap side {max min} {
      set slack [get_property [get_ports $port] slack_$side]
      expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "none"}
    }]]
}
foreach fault $faults {
  puts "FAIL $name: $fault"
}
if {[llength $faults] || $compared == 0} {
  error "views: $name FAIL, [llength $faults] faults in $compared slacks compared"
}
puts [format "views: %s PASS, %d slacks within %.1f ps of the flat block's" $name $compared $tolerance_ps]
