# Routed hold repair in one mode, at the fast corner alone
#
# Environment: MODE, IN and OUT (databases), SPEF (the routed stage's), MARGIN_PS. Each mode's constraints
# need a session of their own, since a port's input delay with a reference pin can't be replaced. With no
# endpoint under the margin, OUT is not written.
#
# The session loads the fast corner alone, as sign-off times one corner at a time. With the slow corner
# loaded too, the clock controllers' generated clocks take the slow corner's latency up to their muxes at
# the fast corner as well: on rebuild_12's routed database the shift mode then showed 198 endpoints under
# the 10 ps margin against 43 at the fast corner alone, and the repair put HB4xp67 delay cells (about
# 110 ps at SS) on functional paths, which left func setup at SS at -80 ps (dsp) and -108 ps (pkt). The
# 43 endpoints have at least 206 ps of func setup slack at SS on the same database.
#
# The repair uses plain buffers only (the hold delay cells stay barred): routed misses are a few ps, and
# a session without the slow corner can't weigh a delay cell against setup.
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
set mode $::env(MODE)
set margin $::env(MARGIN_PS)
load_stage $::env(IN) {fast}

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
puts [format "eco hold: %s mode, worst hold %.1f ps at FF before repair" $mode $worst]
if {$worst >= $margin} {
  puts "eco hold: $mode mode needs no repair"
  exit
}
repair_timing -hold -hold_margin $margin
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco hold: %s mode, worst hold %.1f ps at FF after repair, before legalization" $mode $worst]
write_db $::env(OUT)
