# Routing of the routed-database ECO, one attempt in a session of its own (flow/eco.tcl runs it)

# Environment: IN (database), OUT (database written when the router ran to its end), STATUS (file for
# the outcome), TOUCHED (file of the changed nets' names), TAG and ECO_TO (the ECO round's report tag and
# database path), THREADS, and the nets to take off first: RIP_PINS (file of pins that stopped the router
# with DRT-1231), RIP_REPORT with RIP_UM (a router report, whose markers' nets lose their wires, with
# the signal nets whose guides reach within RIP_UM um), RECREATE (file of changed nets left without wires,
# created anew in the global router's incremental window). The outcome in STATUS: done, access PINS,
# violations N, or unrouted NETS.
set start [clock seconds]
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/clock_report.tcl
source flow/eco_nets.tcl
set tag $::env(TAG)
set eco_to $::env(ECO_TO)
# Detailed routing of the changed nets only, for flow/eco.tcl: one attempt of the router in a session of
# its own.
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
# ECO did not touch: that net's wires are destroyed, in this attempt and every later one, so that the
# router takes it from its guides, and routing runs again, at most three more times. Any other error, or
# a DRT-1231 whose pin can't be read from the log, stops the stage.
#
# Markers can also outlive every step. On rebuild_16's database 14 stayed from the third step to the last:
# shorts between slew-repair buffers' new nets (up to 21 pins, scan_en among them) and routed nets that
# the incremental steps may not move, and which the two rip-up steps did not clear either. With
# violations left after the last step, the next attempt takes the nets at the markers off: in the first
# such round every signal net named at a marker loses its wires, in the second and third also every
# other signal net whose guides reach within ECO_ROUTE_RIP_UM of a marker (0.6 um, about one
# global-routing cell, then twice that), clock nets apart. Violations left after the last round
# (ECO_ROUTE_RIP_ROUNDS, 3), or a marker that names no signal net, stop the stage.
#
# Each attempt runs in a session of its own, since the router keeps the design that it read at its first
# call for the rest of the session: a later call in the same session doesn't read the database again (no
# DRT-0150 in the log), so wires destroyed between the calls stayed in its view. In rebuild_17's ECO,
# two rounds in one session left the same 14 markers at the nets' old places, where the written
# database held none of their shapes any more.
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


proc write_status {text} {
  set handle [open $::env(STATUS) w]
  puts $handle $text
  close $handle
  puts "eco route: $text"
}

proc read_lines {path} {
  lmap line [split [read_file_text $path] \n] { expr {[string trim $line] eq "" ? [continue] : [string trim $line]} }
}

# A net by the name that a log or report writes, brackets escaped with a backslash as the database may keep them
proc find_net_named {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco route: no net $name in the block"
  }
  return $net
}

load_stage $::env(IN) {slow fast}
set block [ord::get_db_block]

# Constrain the functional mode on the routed trees, for the antenna check and the timing of the result
set ::clock_tree_built 1
read_sdc_strict $mode_sdc(func)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Take the nets off that this attempt routes again
set lose {}
if {[info exists ::env(RIP_PINS)] && [file exists $::env(RIP_PINS)]} {
  foreach pin [read_lines $::env(RIP_PINS)] {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco route: DRT-1231 named $pin, whose instance is not in the block"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    lappend lose $net
    puts "eco route: DRT-1231 named $pin, net [$net getName] loses its wires"
  }
}
if {[info exists ::env(RIP_REPORT)]} {
  set named [marker_nets $block $::env(RIP_REPORT) boxes]
  set near {}
  if {$::env(RIP_UM) > 0} {
    set near [nets_near_boxes $block $boxes [expr {round($::env(RIP_UM) * [$block getDbUnitsPerMicron])}]]
  }
  set all [lsort -unique [concat $named $near]]
  puts "eco route: [llength $boxes] markers, [llength $named] nets at them and [expr {[llength $all] - [llength $named]}] more within $::env(RIP_UM) um lose their wires: [join [lmap net $named { $net getName }] { }]"
  lappend lose {*}$all
}
foreach net [lsort -unique $lose] {
  if {![llength [$net getGuides]]} {
    error "eco route: net [$net getName] has no guides to be routed again from"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[info exists ::env(RECREATE)]} {
  global_route -start_incremental
  set renewed [lmap name [read_lines $::env(RECREATE)] { recreate_net $block [find_net_named $block $name] }]
  global_route -end_incremental
  set unguided [lmap net $renewed { expr {[net_needs_wires $net] && ![llength [$net getGuides]] ? [$net getName] : [continue]} }]
  if {[llength $unguided]} {
    error "eco route: global routing left [llength $unguided] nets without guides: [join $unguided { }]"
  }
  puts "eco route: [llength $renewed] changed nets without wires created anew"
}

# One attempt of the router
set_thread_count $::env(THREADS)
set held [hold_routed_net_rules $block]
puts "eco route: non-default rule held off [expr {[llength $held] / 2}] routed nets"
utl::teeStringBegin
set failed [catch {
  detailed_route -verbose 1 -single_step_dr -output_drc $report_dir/${tag}_route_drc.rpt
  set violations -1
  foreach step $eco_route_steps {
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
restore_net_rules $held
if {$failed} {
  set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] { set pin }]
  if {![string match *DRT-1231* $message] || ![llength $pins]} {
    error "eco route: detailed routing failed: $message"
  }
  write_status "access [join $pins { }]"
  exit
}
if {$violations != 0} {
  write_db $::env(OUT)
  write_status "violations $violations"
  exit
}

# Every changed net must have wires. On rebuild_11 the router left a capture-mode hold buffer's output
# net without any, and only sign-off's open check saw it. Such nets go back to global routing once.
set unrouted [lmap name [read_lines $::env(TOUCHED)] {
  set net [find_net_named $block $name]
  expr {[$net getWire] eq "NULL" && [net_needs_wires $net] ? $name : [continue]}
}]
if {[llength $unrouted]} {
  write_db $::env(OUT)
  write_status "unrouted [join $unrouted { }]"
  exit
}
# and so must every other signal net with two or more pins, those that lost their wires here included
set bare [lmap net [$block getNets] {
  expr {![$net isSpecial] && [$net getWire] eq "NULL" && [net_needs_wires $net] ? [$net getName] : [continue]}
}]
if {[llength $bare]} {
  error "eco route: [llength $bare] nets have no wires after routing: [join [lrange $bare 0 19] { }]"
}

# Fill, as the route stage does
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
write_status done
report_stage_time "eco routing session" $start
