# Deliberate test bug: a filter macro off the west edge
source flow/whittling_chn/setup.tcl
set path [expr {[info exists ::env(PLACE_ODB)] ? $::env(PLACE_ODB) : "$build_dir/3_place.odb"}]
read_db $path

# Move the coefficient macro 10.8 um east, on the placement grid
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_coef.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 10.8]}] $y
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] moved 10.8 um east"
    incr moved
  }
}
if {!$moved} {
  error "fault: no coefficient macro found in $path"
}
write_db $path
