# Platform views

# Read the technology, cell and macro LEFs
proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Read the Liberty of each named corner, the macros' typical view in every one
proc read_timing_views {corners} {
  global corner_libs macro_libs

  # Quiet the kit's known warnings: timing groups on outputs, arcs that only the fast corner names, and macros read once a corner
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [concat $corner_libs($corner) $macro_libs] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Load a stage's database with the Liberty of the named corners
proc load_stage {odb corners} {
  global thread_count
  set_thread_count $thread_count
  read_timing_views $corners
  read_db $odb
}

# Print the time a stage took
proc report_stage_time {stage start} {
  puts [format "%s took %d s" $stage [expr {[clock seconds] - $start}]]
}
