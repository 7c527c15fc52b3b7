# ECO routing of changed nets
#
# The same incremental routing as the 1.0 ECO stage (flow/eco.tcl, whose copy of these procedures stays
# as it was frozen): the clock nets' non-default rule is held off every routed net while the router runs,
# since it reads a routed net back without its tapers, and the router runs step by step in its incremental
# mode, so that only nets without wires are routed. A DRT-1231 on an untouched neighbour costs that
# net its wires and another attempt, at most three more times.

# Steps: worker size in global cells, offset, maze iterations, DRC cost, marker cost, fixed shape cost,
# marker decay, rip-up mode (3: incremental, 0: the nets that markers name) and whether to follow the
# guides. The last three steps rip up the nets in the markers that the incremental steps leave: on the
# first 1.1 patch, seven incremental steps left two M2 shorts between new nets and routed neighbours.
set eco_route_steps {
  {7 0 3 8 0 8 0.95 3 1}
  {7 -2 3 8 8 8 0.95 3 1}
  {7 -5 3 8 8 8 0.95 3 1}
  {7 0 8 8 32 16 0.95 3 0}
  {7 -1 8 8 32 16 0.95 3 0}
  {7 -3 8 8 32 16 0.95 3 0}
  {7 -5 8 8 32 16 0.95 3 0}
  {7 0 8 8 32 16 0.95 0 0}
  {7 -2 8 8 32 16 0.95 0 0}
  {7 -4 8 8 32 16 0.95 0 0}
}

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

proc route_eco_nets {block steps} {
  for {set attempt 1} {1} {incr attempt} {
    set held [hold_routed_net_rules $block]
    puts "eco: routing attempt $attempt, non-default rule held off [expr {[llength $held] / 2}] routed nets"
    utl::teeStringBegin
    set failed [catch {
      detailed_route -verbose 1 -single_step_dr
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
      if {$violations != 0} {
        error "eco: detailed routing left $violations violations after [llength $steps] routing steps"
      }
      return
    }
    restore_net_rules $held
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt > 3 || ![string match *DRT-1231* $message] || $pins eq ""} {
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

