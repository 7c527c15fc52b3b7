# Whittling-CHN scan shift mode
source constraints/clocks.sdc

# Test clocks; scan_en stays free and is timed
set_case_analysis 1 [get_ports test_mode]

# Pass scan_clk alone through the controllers and the cfg clock switch. Case analysis on test_mode is
# not enough, because the timer traces clocks through a select whatever its value, so the functional
# side of each switch and the capture pulses are cut.
set_disable_timing -from A -to Y [get_cells {u_dsp_occ.u_mode.u_out u_pkt_occ.u_mode.u_out u_cfg_clock_mux.u_out}]
set_disable_timing -from A1 -to Y [get_cells {u_dsp_occ.u_test_select u_pkt_occ.u_test_select}]

# Time no gating of clock 1 in the clock switches of the controllers and the cfg domain. A switch's
# enable changes only with its select, which test_mode holds while the selected clock runs, and the
# switch keeps clock 1 low across the change.
foreach switch {u_dsp_occ.u_mode u_pkt_occ.u_mode u_cfg_clock_mux} {
  set_disable_inferred_clock_gating [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $switch.u_out/B]] -filter "direction == output"]]
}

# Every port against scan_clk, 40% of its period, as the tester drives and strobes them
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Clock crossings
source constraints/crossings.sdc
