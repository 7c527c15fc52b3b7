# Routed slew and capacitance repair, and clock leaf sizing
#
# Environment: IN and OUT (databases), SPEF (the routed stage's), SLEW_LIST (clock leaf drivers over the
# slew target, from flow/clock_slew.tcl). This runs ahead of the hold sessions, since a driver that it
# sizes up speeds the paths behind it: on rebuild_11 it took a hold buffer on scan_en from BUFx2 to BUFx3
# after the shift session had repaired that path, and sign-off read -26.7 ps there.
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/views.tcl
source flow/lib/checks.tcl
load_stage $::env(IN) {slow fast}

# Constrain the functional mode on the routed trees and extracted wires
set ::clock_tree_built 1
read_sdc_strict $mode_sdc(func)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_spef $::env(SPEF)
set block [ord::get_db_block]

# Repair slew and capacitance with the static controls free, then restore the mode's constraints
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
read_sdc_strict $mode_sdc(func)

# Split a clock leaf: a second driver of the same master, on the same input net, takes the sinks on the
# far side of the widest gap between sinks along the leaf's longer side, each side keeping at least a
# quarter of them, and starts at their centre (the ECO's legalization places it). Its output net is a
# new clock net. Halves by count served a leaf of one cluster, but on rebuild_17 leaf 2 held 10 sinks
# around y = 47 um (the coefficient register file and its flops), one at 71 um and 22 around 87 um, near
# its driver; the lower half by count took the first 11 and 6 of the 22, the new driver stood between
# the clusters with 55 um of wire, and sign-off read 93.3 ps of clock slew at TT there (limit 60 ps).
# Each sink counts at its pin: at its instance's centre the register file's clock pins (y = 77 um)
# counted at 62 um, the widest gap fell above u_pfb.coef_c[46] (71 um), the new driver took it with the
# lower cluster, and sign-off read 101.0 ps there. By pins, leaf 2 splits off the 8 flops around 48 um.
proc split_leaf {block inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output $iterm
    } elseif {[$iterm getIoType] eq "INPUT"} {
      set input $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    error "eco: clock driver [$inst getName] has no connected input or output"
  }
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] < 2} {
    error "eco: clock driver [$inst getName] has [llength $sinks] sinks, too few to split"
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $along $sinks]
  set count [llength $sorted]
  set first [expr {max(1, ($count + 3) / 4)}]
  set last [expr {$count - $first}]
  set cut $first
  set widest -1
  for {set index $first} {$index <= $last} {incr index} {
    set gap [expr {[lindex $sorted $index $along] - [lindex $sorted [expr {$index - 1}] $along]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  set box [$inst getBBox]
  set here [expr {$along == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  set mean_low [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $along}]] / double([llength $low])}]
  set mean_high [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $along}]] / double([llength $high])}]
  set moved [expr {abs($mean_low - $here) > abs($mean_high - $here) ? $low : $high}]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]] / double([llength $moved]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 2}]] / double([llength $moved]))}]

  set name [$inst getName]_split
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  $twin setOrient [$inst getOrient]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  $twin setSourceType TIMING
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  set twin_net [odb::dbNet_create $block [$net getName]_split]
  $twin_net setSigType CLOCK
  [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  puts "eco: [$inst getName] split, $name takes [llength $moved] of [llength $sinks] sinks on [$twin_net getName]"
}

# Move each listed clock leaf driver to a larger SLVT clock buffer. A larger driver lowers only its own
# part of the sinks' slew, and little where the leaf's wire is resistive: on rebuild_13,
# clkbuf_leaf_27_dsp_domain_clk_regs went from BUFx16f to BUFx24 for 65.0 ps at TT on 32 sinks, whose
# net runs 43 um on M3 with 538 ohm in one segment, and sign-off still read 65.7 ps there (limit 60 ps),
# while the two leaves sized for 60.4 and 60.7 ps passed. A leaf whose sinks reach sign-off's limit
# itself is therefore split in two as well (split_leaf), which halves both its load and its wire.
set signoff_clock_slew_ps 60
set larger {BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set handle [open $::env(SLEW_LIST)]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "eco: slew list line '$line' is not a driver, its sinks' slew and its own slew"
  }
  lassign $line name slew own
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: clock driver $name not found"
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $larger $master]} {
    error "eco: clock driver $name ($master, $slew ps at TT) has no larger buffer listed"
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
  puts [format "eco: %s from %s to %s (%.1f ps at TT on its sinks, %.1f ps at its output)" \
    $name $master [dict get $larger $master] $slew $own]
  if {$slew >= $signoff_clock_slew_ps} {
    split_leaf $block $inst
  }
}
close $handle
write_db $::env(OUT)
