# Clock tree synthesis and timing repair
set start [clock seconds]
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/clock_report.tcl
load_stage $build_dir/3_scan.odb {slow fast}

# Constrain the functional mode, with clock wires on M5 and above
read_sdc_strict $mode_sdc(func)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Build the trees
source flow/$::env(BLOCK)/clock.tcl
detailed_placement
write_db $build_dir/4_1_tree.odb

# Read the constraints again, so that port budgets count from the built trees' mean arrival
set ::clock_tree_built 1
read_sdc_strict $mode_sdc(func)
estimate_parasitics -placement
write_timing_summary $report_dir/4_cts_unrepaired_summary.txt "mode func, clock trees built, before repair" \
  {max slow setup min fast hold}

# Leave the scan ports out of functional repair. The scan flops check SI whatever SE holds, so the
# functional mode times scan_in and scan_out against the crossing bounds, which no repair can meet.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Repair setup at the slow corner and hold at the fast one with 10 ps to spare. The scan flops check
# SI hold in every mode, so the functional mode repairs the chains' hold too.
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10

# Legalize
detailed_placement
global_connect
check_supplies
check_placement -verbose

# Report the trees and the repaired timing
estimate_parasitics -placement
report_clock_trees $report_dir/4_cts_clocks.txt
write_timing_summary $report_dir/4_cts_func_summary.txt "mode func, clock trees built and repaired, estimated parasitics" \
  {max slow setup min slow hold min fast hold}
report_cell_summary $report_dir/4_cts_cells.txt
write_db $build_dir/4_cts.odb
save_layout_image $report_dir/4_cts.png
report_stage_time cts $start
