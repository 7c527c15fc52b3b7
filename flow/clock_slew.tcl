# List the clock-tree drivers whose sinks see a slew over the limit at the typical corner, where the
# clock slew limit of sign-off binds. One corner a session, from the routed stage's SPEF.
#
# Environment: IN (database), SPEF, OUT (list to write: driver, its sinks' worst slew and its own output
# slew, in ps), LIMIT_PS (slew to stay under)
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
set corner_libs(typical) [platform_libs TT]
load_stage $::env(IN) {typical}
set ::clock_tree_built 1
read_sdc_strict $mode_sdc(func)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set limit $::env(LIMIT_PS)
set sinks [get_pins -of_objects [all_registers] -filter "is_clock == 1"]
foreach master $macro_names {
  foreach instance [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }
}
array set worst {}
set over 0
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} {
    continue
  }
  incr over
  set driver ""
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      set driver [get_full_name [get_cells -of_objects $other]]
      set driver_pin($driver) $other
    }
  }
  if {$driver eq ""} {
    error "clock slew: [get_full_name $pin] has no driving cell"
  }
  if {![info exists worst($driver)] || $worst($driver) < $slew} {
    set worst($driver) $slew
  }
}

# With each driver, its own output slew: what the sinks see above it comes from the wires, which a larger
# driver does not shorten
set handle [open $::env(OUT) w]
foreach driver [lsort [array names worst]] {
  puts $handle [format "%s %.1f %.1f" $driver $worst($driver) [get_property $driver_pin($driver) slew_max]]
}
close $handle
puts [format "clock slew: %d of %d clock pins over %.0f ps at TT, below %d drivers" $over [llength $sinks] $limit [array size worst]]
