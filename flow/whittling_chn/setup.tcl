# Whittling-CHN flow settings

# Design
set design_name whittling_chn
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/whittling_chn"}]
set report_dir $build_dir/reports

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $platform_dir/lib/NLDM/$name.lib }]

# Liberty by corner and threshold voltage
set vt_flavors {L R SL}
proc platform_libs {corner} {
  global platform_dir vt_flavors
  set libs {}
  foreach vt $vt_flavors {
    set dir $platform_dir/lib/NLDM
    lappend libs \
      $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}
set corner_libs(slow) [platform_libs SS]
set corner_libs(fast) [platform_libs FF]
set slow_libs $corner_libs(slow)

# Cells the flow never picks: the platform's weak and scan-only cells, and the flops with Q, which have no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Delay cells for hold repair alone. The weak-cell pattern above bars them too, but hold repair picks the
# buffer with the most delay per area, and one HB4xp67 then stands where about three BUFx2 stood.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc allow_hold_cells {} {
  global hold_cells
  unset_dont_use $hold_cells
}

# Synthesis
set synth_period_ps 889
# Flops come from the LVT library, and logic is mapped over all three flavors
set synth_flop_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_driver BUFx2_ASAP7_75t_R
set synth_load_ff 3.9
set tie_low_cell {TIELOx1_ASAP7_75t_R L}
set tie_high_cell {TIEHIx1_ASAP7_75t_R H}

# OpenROAD runs on eight threads to leave the rest of the machine to other builds. A trial of a stage may
# set FLOW_THREADS, and a build that is recorded keeps the eight.
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Floorplan: the outline frozen with the RTL (doc/plan.rst derives it), 26,350 um2 of die
set core_width_um 144.45
set core_height_um 172.80
set core_margin_um 2.16
set site_name asap7sc7p5t
# Macros sit on the site grid across and on a grid of 8 rows and 45 M4 tracks up, so that their M4 pins meet the tracks
set x_grid_um 0.054
set y_grid_um 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance_um 25
set macro_halo_um 1.08
set buffer_zone_um 2.16
set west_gap_um 16.0
set east_gap_um 16.0
set bank_channel_um 14.0
set merge_gap_um 8.0
set capture_width_um 100.0
set capture_rows 4
set pin_pitch_tracks 4
set capture_pin_pitch_tracks 8

# Pins on M4 across the west and east edges and M5 across the north and south, which share their tracks
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_track_offset_um 0.012
set pin_track_pitch_um 0.048

# Macro groups: name, master, instance pattern and count
set macro_groups {
  history      fakeregfile_64x64  *u_history_*  2
  coefficients fakeregfile_128x64 *u_coef.*     1
  map          fakeregfile_128x64 *u_map.*      1
  reorder      fakeregfile_128x64 *reorder*     1
  fifo         fakeregfile_64x64  *u_words.*    1
  banks        fakeram_256x64     *             4
}

# Scan: clock controllers and reset synchronizers keep their plain flops
set scan_excluded_modules {chn_occ chn_clock_mux chn_reset_sync}
set sync_first_stage {\.stage\\?\[0\\?\]}

# Routing: signals up to M7, clocks on M5 and above
set signal_layers M2-M7
set clock_layers M5-M7

# Placement
set place_density 0.62
set wire_rc_clock_layer M5
set tie_bin_um 10
set port_buffer BUFx2_ASAP7_75t_R
set held_ports {test_mode scan_en}

# Timing
set mode_sdc(func) constraints/func.sdc
set mode_sdc(shift) constraints/shift.sdc
set mode_sdc(capture) constraints/capture.sdc
set path_count 20
