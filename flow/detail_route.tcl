# Detailed routing, antenna check and fill
set start [clock seconds]
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/clock_report.tcl

# RESUME=1 starts from the saved detailed routes and skips the router
set resume [expr {[info exists ::env(RESUME)] && $::env(RESUME)}]
load_stage $build_dir/[expr {$resume ? "5_2_droute" : "5_1_grt"}].odb {slow fast}

# Constrain the functional mode on the built trees
set ::clock_tree_built 1
read_sdc_strict $mode_sdc(func)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail on the signal and clock layers set above, M2 to M7, on 14 threads. Nothing else of the
# build runs beside this stage, and the 15th core is left to the machine.
if {!$resume} {
  set_thread_count 14
  detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
  report_stage_time "detailed route" $start
  write_db $build_dir/5_2_droute.odb
}

# Check antennas on the routed wires
check_antennas -verbose

# Fill the empty sites, with fillers of each threshold voltage, since the filler placer keeps each row's implant
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches (the metal it adds for minimum
# area and via enclosure) from the wires
write_db $build_dir/5_route.odb

# Time the routed design from extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Annotate the timer through a SPEF, since extraction alone leaves the nets unannotated
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_parasitic_annotation
write_timing_summary $report_dir/5_route_func_summary.txt "mode func, routed, extracted parasitics" \
  {max slow setup min slow hold min fast hold}
report_clock_trees $report_dir/5_route_clocks.txt
report_cell_summary $report_dir/5_route_cells.txt
save_layout_image $report_dir/5_route.png
report_stage_time route $start
