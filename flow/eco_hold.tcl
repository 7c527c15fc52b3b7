# Routed hold repair in one mode
#
# Environment: MODE, IN and OUT (databases), SPEF (the routed stage's), MARGIN_PS. Each mode's constraints
# need a session of their own, since a port's input delay with a reference pin can't be replaced. With no
# endpoint under the margin, OUT is not written.
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
set mode $::env(MODE)
set margin $::env(MARGIN_PS)
load_stage $::env(IN) {slow fast}

# Constrain the mode on the routed trees and extracted wires
set ::clock_tree_built 1
read_sdc_strict $mode_sdc($mode)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_spef $::env(SPEF)

# Repair where routing left hold under the margin
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco hold: %s mode, worst hold %.1f ps before repair" $mode $worst]
if {$worst >= $margin} {
  puts "eco hold: $mode mode needs no repair"
  exit
}
allow_hold_cells
repair_timing -hold -hold_margin $margin
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco hold: %s mode, worst hold %.1f ps after repair, before legalization" $mode $worst]
write_db $::env(OUT)
