# Routed slew and capacitance repair, and clock leaf sizing
#
# Environment: IN and OUT (databases), SPEF (the routed stage's), SLEW_LIST (clock leaf drivers over the
# slew target, from flow/clock_slew.tcl). This runs ahead of the hold sessions, since a driver that it
# sizes up speeds the paths behind it: on rebuild_11 it took a hold buffer on scan_en from BUFx2 to BUFx3
# after the shift session had repaired that path, and sign-off read -26.7 ps there.
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
load_stage $::env(IN) {slow fast}

# Constrain the functional mode on the routed trees and extracted wires
set ::clock_tree_built 1
read_sdc_strict $mode_sdc(func)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_spef $::env(SPEF)
set block [ord::get_db_block]

# Repair slew and capacitance with the static controls free, then restore the mode's constraints
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
read_sdc_strict $mode_sdc(func)

# Move each listed clock leaf driver to a larger SLVT clock buffer
set larger {BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set handle [open $::env(SLEW_LIST)]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name slew
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: clock driver $name not found"
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $larger $master]} {
    error "eco: clock driver $name ($master, $slew ps at TT) has no larger buffer listed"
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
  puts "eco: $name from $master to [dict get $larger $master] ($slew ps at TT)"
}
close $handle
write_db $::env(OUT)
