# Placement
set start [clock seconds]
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/ties.tcl
source flow/lib/reports.tcl
load_stage $build_dir/2_floorplan.odb slow
file mkdir $report_dir

# Constrain the functional mode, with estimated wires and clock wires on M5
read_sdc_strict $mode_sdc(func)
check_constraints $report_dir/3_place_check_setup.txt
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Buffer the ports, including those that case analysis holds in this mode
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $held_ports {
  insert_buffer -net [get_nets $port] -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Place globally, timing-driven
global_placement -timing_driven -density $place_density
check_macros

# Give the scan inputs and other constants one tie cell for each bin of their loads
split_tie_nets $tie_bin_um

# Repair slew, capacitance and fanout, with scan_en released from case analysis so that its net to every scan flop is buffered too
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Keep the worst paths as the RTL gave them, then repair setup by sizing and buffering
report_checks -path_delay max -group_path_count $path_count -format full -digits 1 > $report_dir/3_place_unrepaired.rpt
write_timing_summary $report_dir/3_place_unrepaired_summary.txt "mode func, globally placed, before timing repair" {max "" setup}
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement
global_connect
check_supplies
check_placement -verbose
report_cell_summary $report_dir/3_place_cells.txt
report_worst_slack -max
report_tns
write_db $build_dir/3_place.odb
save_layout_image $report_dir/3_place.png
report_stage_time place $start
