# Clock tree synthesis
set start [clock seconds]
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/padding.tcl
source flow/clock_report.tcl
source flow/scan_reorder.tcl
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

# Balance the fast domains' leaves on the built trees
set ::clock_tree_built 1
read_sdc_strict $mode_sdc(func)
foreach clock {dsp_clk pkt_clk} {
  puts "clock: [balance_clock_arrivals $clock $clock_window_ps 4] buffers ahead of early $clock leaves"
}

# Clock the SRAMs ahead of their registers, at least 15 ps after each domain's earliest register. Placed
# wires read the SRAM branches late: with 3 ps, rebuild_11's routed dsp tree clocked an SRAM 34 ps ahead
# of its earliest register, for 88.8 ps of skew.
puts "clock: [hang_macros_early 15.0] SRAM clock pins moved up their trees"

# Restitch the chains leaf by leaf on the built trees
reorder_scan_chains $report_dir/3_scan_chains.txt $report_dir/scan_chains.txt $sync_first_stage

# Give the clock controllers' shift latch a scan_en branch of its own, starting next to the port's buffer.
# Deep in the enable's tree it closed 52 ps into its borrowing window in shift at SS (rebuild_11), which
# sign-off reads as zero slack and the timing model as -235 ps.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]] || ![regexp {^u_(dsp|pkt)_occ\.} [$inst getName]]} {
    continue
  }
  set top [[$inst findITerm D] getNet]
  while {![llength [$top getBTerms]]} {
    set driver [net_driver $top]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      error "clock: [$inst getName]/D is not buffered from a port"
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      break
    }
    set top $input
  }
  set driver [net_driver $top]
  lassign [$driver getAvgXY] found x y
  insert_buffer -load_pins [sta::find_pin [$inst getName]/D] -buffer_cell BUFx12_ASAP7_75t_SL \
    -buffer_name scan_en_latch_buffer -net_name scan_en_latch_net
  set buffer [[net_driver [[$inst findITerm D] getNet]] getInst]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $top
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  puts "clock: [$inst getName]/D on its own scan_en buffer from [$top getName], next to [[$driver getInst] getName]"
}

# Buffer test_mode and scan_en to the controllers, which now sit at the clock ports. Both are constant
# under every mode's case analysis, so no repair sees their slew unless it is lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Legalize and report the trees
pad_clock_buffers
detailed_placement
estimate_parasitics -placement
report_clock_trees $report_dir/4_1_tree_clocks.txt
write_timing_summary $report_dir/4_1_tree_summary.txt "mode func, clock trees built, before repair" \
  {max slow setup min fast hold}
write_db $build_dir/4_1_tree.odb
report_stage_time "clock trees" $start
