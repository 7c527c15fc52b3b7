# ECO on the routed database
#
# Each step fixes a class of sign-off miss that a rebuild can still leave, and changes nothing where there
# is none. Only the nets of new and resized cells are routed again (and the net of a neighbouring pin that
# the router finds without access); with no change the routed database passes through as it is.
#
# 1. Static control nets: test_mode and scan_en are constants under every mode's case analysis, so their
#    case analysis is lifted for one repair_design on the extracted wires.
# 2. Clock slew: each clock leaf driver whose sinks see over 55 ps at TT (sign-off's limit is 60 ps) moves
#    to the next larger SLVT clock buffer, and a leaf whose sinks reach 60 ps is also split in two
#    (flow/eco_drv.tcl).
# 3. Setup: in func and capture, on the extracted wires at the slow corner alone, where routing left it
#    under 15 ps, by sizing and threshold voltage alone, scan flops included (flow/eco_setup.tcl).
# 4. Hold: each mode in turn, on the extracted wires and at the fast corner alone (flow/eco_hold.tcl),
#    repairs hold where routing left it under 10 ps, with plain buffers, and keeps off the nets of paths
#    with under 60 ps of setup slack at SS in func or capture (flow/eco_guard.tcl). This extraction can
#    read hold better than sign-off's: with a 5 ps margin, sign-off's worst hold at FF was +6.4 ps on
#    rebuild_9, +5.5 ps on rebuild_10 and +1.0 ps on rebuild_11, so the margin is 10 ps. The routing
#    below routes only the changed nets, so a margin costs a few buffers.
#
# The stage runs in two rounds, a session each (ECO_ROUND 1 and 2, from the Makefile). Round 1 takes the
# routed database (5_route) through steps 1 to 4 and routes and extracts the result (5_3_eco_1). Round 2
# repeats steps 3 and 4 on round 1's own extraction and writes 5_3_eco. The hold sessions of round 1 time
# the nets that the slew repair split with their routed wires from before the split: on rebuild_12's
# database, shift hold on scan_en to u_packetizer.u_pool.queue_entry[31][4]/SE read over 10 ps there and
# -1.3 ps on the extraction after routing (sign-off read -0.03 ps on an earlier trial). Round 2 sees the
# routed wires of every change; with nothing under the margin it passes round 1's database through.
set start [clock seconds]
source flow/$::env(BLOCK)/setup.tcl
set eco_round $::env(ECO_ROUND)
if {$eco_round == 1} {
  set eco_from $build_dir/5_route
  set eco_to $build_dir/5_3_eco_1
} elseif {$eco_round == 2} {
  set eco_from $build_dir/5_3_eco_1
  set eco_to $build_dir/5_3_eco
} else {
  error "eco: ECO_ROUND must be 1 or 2, not $eco_round"
}
set tag [file tail $eco_to]
puts "eco: round $eco_round, from [file tail $eco_from] to $tag"

# The ECO's routing runs on 14 threads, as the route stage does, since nothing else of the build runs beside it
set eco_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 14}]
# A trial may set another margin (ECO_HOLD_MARGIN_PS)
set eco_hold_margin_ps [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 10}]
set clock_slew_target_ps 55
source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/clock_report.tcl
source flow/lib/padding.tcl

set eco_input $eco_from.odb
if {$eco_round == 1} {
  # Find the clock leaf drivers over the slew target at TT, in a session of that corner alone
  set slew_list $report_dir/5_3_eco_clock_slew.txt
  exec env IN=$eco_from.odb SPEF=$eco_from.spef OUT=$slew_list LIMIT_PS=$clock_slew_target_ps \
    openroad -no_init -no_splash -exit flow/clock_slew.tcl >@ stdout 2>@ stderr

  # 1 and 2. Repair slew and capacitance and size the listed clock leaf drivers, in a session ahead of the
  # hold repair
  set eco_input ${eco_to}_drv.odb
  file delete $eco_input
  exec env IN=$eco_from.odb OUT=$eco_input SPEF=$eco_from.spef SLEW_LIST=$slew_list \
    openroad -no_init -no_splash -exit flow/eco_drv.tcl >@ stdout 2>@ stderr
}

# 3. Repair setup in func and capture by sizing, a session each (flow/eco_setup.tcl), where routing left
# it under 15 ps at SS. Sign-off's goal is +7.4 ps, and the flow's extraction is not sign-off's.
set eco_setup_margin_ps 15
foreach mode {func capture} {
  set output ${eco_to}_setup_$mode.odb
  file delete $output
  exec env MODE=$mode IN=$eco_input OUT=$output SPEF=$eco_from.spef MARGIN_PS=$eco_setup_margin_ps \
    openroad -no_init -no_splash -exit flow/eco_setup.tcl >@ stdout 2>@ stderr
  if {[file exists $output]} {
    set eco_input $output
  }
}

# List the pins with under 60 ps of setup slack at SS in func and capture, a session each, which the
# hold repair keeps off (flow/eco_guard.tcl). On rebuild_14 two BUFx2 cost such a path 48.6 ps at SS.
set eco_setup_guard_ps 60
set guard_lists {}
foreach mode {func capture} {
  set guard_list $report_dir/${tag}_guard_$mode.txt
  exec env MODE=$mode IN=$eco_input SPEF=$eco_from.spef OUT=$guard_list GUARD_PS=$eco_setup_guard_ps \
    openroad -no_init -no_splash -exit flow/eco_guard.tcl >@ stdout 2>@ stderr
  lappend guard_lists $guard_list
}

# 4. Repair hold in shift, capture and func, a session each, since a mode's constraints can't be replaced
foreach mode {shift capture func} {
  set output ${eco_to}_$mode.odb
  file delete $output
  exec env MODE=$mode IN=$eco_input OUT=$output SPEF=$eco_from.spef MARGIN_PS=$eco_hold_margin_ps \
    GUARD=$guard_lists openroad -no_init -no_splash -exit flow/eco_hold.tcl >@ stdout 2>@ stderr
  if {[file exists $output]} {
    set eco_input $output
  }
}

load_stage $eco_input {slow fast}
set block [ord::get_db_block]

# Constrain the functional mode on the routed trees, with the routed stage's extracted wires. Extraction
# here would drop the router's patches from the wires.
set ::clock_tree_built 1
read_sdc_strict $mode_sdc(func)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_spef $eco_from.spef
write_timing_summary $report_dir/${tag}_before_summary.txt "mode func, after the ECO's repairs, before legalization and routing, routed stage's wires" \
  {max slow setup min slow hold min fast hold}

# Detailed routing of the changed nets only.
#
# The router reads a routed net back without the taper that it gave a net with a non-default rule inside
# each pin's taper box (the clock nets' rule: double spacing, the layers' own widths), and then checks
# every shape of the net at the doubled spacing. Read back so, rebuild_5's routed database showed some
# 3,600 M1 and M2 spacing markers at the clock balance buffers, which no router iteration could clear
# (runs/closure_record.rst). The rule is taken off each net that keeps its wires for the routing pass
# and put back afterwards. Its widths are the layers' own, so no shape changes.
#
# The router then runs step by step (-single_step_dr, which the router's Tcl marks as meant for algorithm
# development, and drt::step_dr) in its incremental mode first, which routes the nets without wires (the
# new and changed ones) and never rips up a routed net. Its first two steps pass over the die to route
# and check; each later step works only where markers are left. On rebuild_12's database one M2 short
# outlived all seven incremental steps, since they may not move the routed net in it; two last steps
# (rip-up mode 0) may rip up and reroute the nets at the markers that are left, and only those. A net
# rerouted there is routed without its non-default rule, which is held off (below). Violations left
# after the last step stop the stage.
#
# The router can stop with DRT-1231 (a pin without an access point) on a net next to a new cell that the
# ECO did not touch: that net's wires are destroyed, so that the router takes it from its guides, and
# routing runs again, at most three more times. Any other error, or a DRT-1231 whose pin can't be read
# from the log, stops the stage.
#
# Markers can also outlive every step. On rebuild_16's database 14 stayed from the third step to the last:
# shorts between slew-repair buffers' new nets (up to 21 pins, scan_en among them) and routed nets that
# the incremental steps may not move, and which the two rip-up steps did not clear either. Rerouting only
# the nets named at the markers from their guides gave the same 18 markers again in a trial, since their
# routed neighbours still closed the way. So, with violations left after the last step, every signal net
# named at a marker loses its wires, and so does every other signal net whose guides reach within
# ECO_ROUTE_RIP_UM of a marker (0.6 um, about one global-routing cell; twice that in the second round),
# clock nets apart; then routing runs again, at most twice (ECO_ROUTE_RIP_ROUNDS). Violations left then,
# or a marker that names no signal net, stop the stage.
#
# Steps: worker size in global cells, offset, maze iterations, DRC cost, marker cost, fixed shape cost,
# marker decay, rip-up mode (3: incremental; 0: the nets at markers) and whether to follow the guides.
set eco_route_steps {
  {7 0 3 8 0 8 0.95 3 1}
  {7 -2 3 8 8 8 0.95 3 1}
  {7 -5 3 8 8 8 0.95 3 1}
  {7 0 8 8 32 16 0.95 3 0}
  {7 -1 8 8 32 16 0.95 3 0}
  {7 -3 8 8 32 16 0.95 3 0}
  {7 -5 8 8 32 16 0.95 3 0}
  {7 0 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0}
}
# A fault trial may keep only the first steps (ECO_ROUTE_STEP_COUNT) and no rip-up round
# (ECO_ROUTE_RIP_ROUNDS=0), to see the stage stop on violations
if {[info exists ::env(ECO_ROUTE_STEP_COUNT)]} {
  set eco_route_steps [lrange $eco_route_steps 0 [expr {$::env(ECO_ROUTE_STEP_COUNT) - 1}]]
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

proc route_eco_nets {block steps} {
  set rip_rounds [expr {[info exists ::env(ECO_ROUTE_RIP_ROUNDS)] ? $::env(ECO_ROUTE_RIP_ROUNDS) : 2}]
  set rip_um [expr {[info exists ::env(ECO_ROUTE_RIP_UM)] ? $::env(ECO_ROUTE_RIP_UM) : 0.6}]
  set ripped 0
  set access_retries 0
  set ripped_nets {}
  for {set attempt 1} {1} {incr attempt} {
    set held [hold_routed_net_rules $block]
    puts "eco: routing attempt $attempt, non-default rule held off [expr {[llength $held] / 2}] routed nets"
    utl::teeStringBegin
    set failed [catch {
      detailed_route -verbose 1 -single_step_dr -output_drc $::report_dir/${::tag}_route_drc.rpt
      set violations -1
      foreach step $steps {
        drt::step_dr {*}$step
        set violations [drt::detailed_route_num_drvs]
        puts "eco: routing step {$step}, $violations violations"
        if {$violations == 0} {
          break
        }
      }
      drt::step_end
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      restore_net_rules $held
      if {$violations == 0} {
        # A net that lost its wires at a marker must have them again
        set bare [lmap net $ripped_nets { expr {[$net getWire] eq "NULL" && [net_needs_wires $net] ? [$net getName] : [continue]} }]
        if {[llength $bare]} {
          error "eco: [llength $bare] nets rerouted at markers have no wires: [join $bare { }]"
        }
        return
      }
      if {$ripped >= $rip_rounds} {
        # Keep the routed database with its markers for a look at them
        write_db ${::eco_to}_route_failed.odb
        error "eco: detailed routing left $violations violations after [llength $steps] incremental steps and $ripped rounds of rerouting the nets at the markers"
      }
      incr ripped
      set named [marker_nets $block $::report_dir/${::tag}_route_drc.rpt boxes]
      set margin [expr {round($rip_um * $ripped * [$block getDbUnitsPerMicron])}]
      set nets [lsort -unique [concat $named [nets_near_boxes $block $boxes $margin]]]
      lappend ripped_nets {*}$nets
      foreach net $nets {
        if {![llength [$net getGuides]]} {
          error "eco: net [$net getName] at a routing marker has no guides to be routed again from"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      puts "eco: $violations violations left, round $ripped: [llength $named] nets at the markers and [expr {[llength $nets] - [llength $named]}] more within [expr {$rip_um * $ripped}] um lose their wires, routing again: [join [lmap net $named { $net getName }] { }]"
      continue
    }
    restore_net_rules $held
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[incr access_retries] > 3 || ![string match *DRT-1231* $message] || $pins eq ""} {
      error "eco: detailed routing failed on attempt $attempt: $message"
    }
    foreach {match pin} $pins {
      # The log writes the instance's name as the database keeps it, brackets escaped with a backslash
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $pin, whose instance is not in the block"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: DRT-1231 on $pin, net [$net getName] loses its wires, routing again"
    }
  }
}

# Remember each routed instance and its master, to find new and resized cells afterwards, and each
# routed net's name, to find the nets that the sessions above created
array set master_before {}
array set routed_net {}
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $eco_from.odb
foreach inst [[[$routed_db getChip] getBlock] getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
foreach net [[[$routed_db getChip] getBlock] getNets] {
  set routed_net([$net getName]) 1
}
odb::dbDatabase_destroy $routed_db

# Create a net anew under its own name, with its pins, inside the global router's incremental window.
#
# The global router's incremental mode doesn't take every net that a session before it created: on
# rebuild_12's database, with a pin of each changed net connected again inside the window, 52 of the
# 424 changed nets (hold and slew buffers' nets from the sessions above) got no routing guides, so the
# detailed router left them without wires, in each of two rounds; which nets it leaves out was not
# traced. The same 52 nets, created anew inside a second window, all got guides. So every net that the
# sessions above created is created anew inside the window, and a net that still has no guides after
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

# Free the sites, and route the changed nets incrementally
remove_fillers
global_route -start_incremental
set touched_nets {}

# Legalize: only new and resized cells move, the others stay locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
      && $master_before($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pad_clock_buffers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute every net on a new or resized cell, and the port nets
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    incr added
  } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets $net
    }
  }
}
set touched_nets [lsort -unique $touched_nets]

# Destroy each touched net's wires. A net that the sessions above created is created anew (recreate_net);
# on each other touched net a pin is connected again, so that global routing takes it too.
set recreated 0
set touched_nets [lmap net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![info exists routed_net([$net getName])]} {
    incr recreated
    recreate_net $block $net
  } else {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    set net
  }
}]
puts "eco: $added cells added, $resized resized, [llength $touched_nets] nets to reroute, $recreated of them created anew"
global_route -end_incremental

# Every touched net that needs wires must have guides now
set unguided [lmap net $touched_nets { expr {[net_needs_wires $net] && ![llength [$net getGuides]] ? [$net getName] : [continue]} }]
if {[llength $unguided]} {
  error "eco: global routing left [llength $unguided] changed nets without guides: [join $unguided { }]"
}

# Pass the routed database through where nothing changed
if {$added + $resized == 0} {
  file copy -force $eco_from.odb $eco_to.odb
  file copy -force $eco_from.spef $eco_to.spef
  puts "eco: nothing to change, the routed database passes through"
  report_stage_time "eco round $eco_round" $start
  exit
}

# Route the changed nets in detail, then fill, as the route stage does
set_thread_count $eco_thread_count
route_eco_nets $block $eco_route_steps

# Every touched net must have wires. On rebuild_11 the router left a capture-mode hold buffer's output
# net without any, and only sign-off's open check saw it. Such nets go back to global routing once.
for {set round 1} {1} {incr round} {
  set unrouted [lmap net $touched_nets { expr {[$net getWire] eq "NULL" && [net_needs_wires $net] ? $net : [continue]} }]
  if {![llength $unrouted]} {
    break
  }
  if {$round > 1} {
    error "eco: [llength $unrouted] changed nets still have no wires: [join [lmap net $unrouted { $net getName }] { }]"
  }
  puts "eco: [llength $unrouted] changed nets have no wires, routing them again: [join [lmap net $unrouted { $net getName }] { }]"
  global_route -start_incremental
  set renewed [lmap net $unrouted { recreate_net $block $net }]
  global_route -end_incremental
  set touched_nets [concat [lmap net $touched_nets { expr {[lsearch -exact $unrouted $net] < 0 ? $net : [continue]} }] $renewed]
  route_eco_nets $block $eco_route_steps
}
check_antennas -verbose
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches from the wires
write_db $eco_to.odb

# Time the patched design from extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_to.spef
read_spef $eco_to.spef
report_parasitic_annotation
write_timing_summary $report_dir/${tag}_summary.txt "mode func, routed, after the ECO" \
  {max slow setup min slow hold min fast hold}
report_clock_trees $report_dir/${tag}_clocks.txt
report_cell_summary $report_dir/${tag}_cells.txt
save_layout_image $report_dir/$tag.png
report_stage_time "eco round $eco_round" $start
