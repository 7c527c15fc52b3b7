# Timing of the placed design in one mode
set start [clock seconds]
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
set mode $::env(MODE)
set prefix $report_dir/3_place_$mode
load_stage $build_dir/3_place.odb {slow fast}

# Constrain the mode, with ideal clocks and wires estimated from placement, clock wires on M5
read_sdc_strict $mode_sdc($mode)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
estimate_parasitics -placement
check_constraints ${prefix}_check_setup.txt

# Worst paths, setup at the slow corner and hold at both
report_checks -path_delay max -corner slow -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -corner slow -group_path_count $path_count -digits 1 > ${prefix}_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count $path_count -digits 1 > ${prefix}_hold_fast.rpt

# Summarize setup at the slow corner and hold at both
write_timing_summary ${prefix}_summary.txt "mode $mode, placed, ideal clocks, estimated parasitics" \
  {max slow setup min slow hold min fast hold}
report_stage_time "timing $mode" $start
