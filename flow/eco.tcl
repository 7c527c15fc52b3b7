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
source flow/eco_nets.tcl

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

# Route the changed nets in detail, fill, extract and report, in sessions of their own
# (flow/eco_route.tcl, which says why), one a routing attempt, the last of which writes $eco_to.
write_db ${eco_to}_placed.odb
set touched_file ${eco_to}_touched.txt
set handle [open $touched_file w]
foreach net $touched_nets {
  puts $handle [$net getName]
}
close $handle
set access_pins ${eco_to}_access_pins.txt
file delete $access_pins $eco_to.odb
set rip_rounds [expr {[info exists ::env(ECO_ROUTE_RIP_ROUNDS)] ? $::env(ECO_ROUTE_RIP_ROUNDS) : 3}]
set rip_um [expr {[info exists ::env(ECO_ROUTE_RIP_UM)] ? $::env(ECO_ROUTE_RIP_UM) : 0.6}]
set ripped 0
set access_retries 0
set recreated_again 0
set route_in ${eco_to}_placed.odb
set options {}
for {set attempt 1} {1} {incr attempt} {
  set out ${eco_to}_route_$attempt.odb
  set status_file ${eco_to}_route_status.txt
  file delete $out $status_file
  puts "eco: routing attempt $attempt from [file tail $route_in] [join $options { }]"
  exec env IN=$route_in OUT=$out STATUS=$status_file TOUCHED=$touched_file TAG=$tag ECO_TO=$eco_to \
    THREADS=$eco_thread_count RIP_PINS=$access_pins {*}$options \
    openroad -no_init -no_splash -exit flow/eco_route.tcl >@ stdout 2>@ stderr
  if {![file exists $status_file]} {
    error "eco: routing attempt $attempt wrote no outcome"
  }
  set status [string trim [read_file_text $status_file]]
  set outcome [lindex [split $status] 0]
  set rest [lrange [split $status] 1 end]
  if {$outcome eq "done"} {
    break
  } elseif {$outcome eq "access"} {
    # The same input again, with these pins' nets taken off too
    if {[incr access_retries] > 3} {
      error "eco: routing stopped on DRT-1231 four times, last on: [join $rest { }]"
    }
    set handle [open $access_pins a]
    puts $handle [join $rest \n]
    close $handle
  } elseif {$outcome eq "violations"} {
    if {$ripped >= $rip_rounds} {
      error "eco: detailed routing left [lindex $rest 0] violations after its incremental steps and $ripped rounds of rerouting the nets at the markers ([file tail $out] keeps them)"
    }
    set report $report_dir/${tag}_route_drc_$attempt.rpt
    file copy -force $report_dir/${tag}_route_drc.rpt $report
    set options [list RIP_REPORT=$report RIP_UM=[expr {$rip_um * $ripped}]]
    incr ripped
    set route_in $out
  } elseif {$outcome eq "unrouted"} {
    if {[incr recreated_again] > 1} {
      error "eco: [llength $rest] changed nets still have no wires: [join $rest { }]"
    }
    set recreate_file ${eco_to}_recreate.txt
    set handle [open $recreate_file w]
    puts $handle [join $rest \n]
    close $handle
    set options [list RECREATE=$recreate_file]
    set route_in $out
  } else {
    error "eco: routing attempt $attempt ended with an unknown outcome: $status"
  }
}
if {![file exists $eco_to.odb]} {
  error "eco: the routing sessions wrote no $eco_to.odb"
}
report_stage_time "eco round $eco_round" $start
