# Clock tree report

# Write each clock's insertion delay and skew at every corner: over the domain's registers below the
# controllers, with the SRAMs added, and with the controllers' own flops, which sit ahead of the clock switch
proc report_clock_trees {path} {
  set controllers {u_dsp_occ.* u_pkt_occ.* u_cfg_clock_mux.*}
  set lines {}
  lappend lines [format "%-10s %-6s %-9s %9s %9s %9s %9s" clock corner sinks "min (ps)" "max (ps)" "mean (ps)" "skew (ps)"]
  foreach {label skip keep_controllers} [list "registers below the controllers" [::clock_arrival::macros] 0 \
      "with the SRAMs" {} 0 "with the SRAMs and the controllers' own flops" {} 1] {
    set all [::clock_arrival::latencies $skip]
    foreach clock [lsort [dict keys $all]] {
      set times {}
      dict for {pin corners} [dict get $all $clock] {
        set instance [get_full_name [$pin instance]]
        set inside 0
        foreach pattern $controllers {
          set inside [expr {$inside || [string match $pattern $instance]}]
        }
        if {$inside && !$keep_controllers} {
          continue
        }
        dict for {corner time} $corners {
          dict lappend times $corner [expr {$time * 1e12}]
        }
      }
      dict for {corner values} $times {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%-10s %-6s %-9s %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
      }
    }
    lappend lines "  (above: $label)" ""
  }
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
