# Netlist to database
set start [clock seconds]
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/reports.tcl

read_physical_views

# Link against the LEF masters alone, since timing is not needed here
suppress_message ORD 2011
read_verilog $build_dir/1_synth.v
link_design $design_name
report_cell_summary $report_dir/1_synth_cells.txt
write_db $build_dir/1_synth.odb
report_stage_time link $start
