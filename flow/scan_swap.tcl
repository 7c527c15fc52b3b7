# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Read the instances whose flops stay plain
set handle [open $build_dir/1_synth_unscanned.txt]
set unscanned [split [string trim [read $handle]] \n]
close $handle

# Tie the scan inputs low until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie_cell [odb::dbInst_create $block [$db findMaster [lindex $tie_low_cell 0]] scan_tie_low]
[$tie_cell findITerm [lindex $tie_low_cell 1]] connect $tie_net

# Replace each functional flop by its scan twin, keeping name, drive and threshold voltage
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master -> edge variant]} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set outside 0
  foreach prefix $unscanned {
    if {[string first $prefix. $plain] == 0} {
      set outside 1
    }
  }
  if {$outside} {
    incr kept
    continue
  }
  set twin [odb::dbInst_create $block [$db findMaster SDF$edge$variant] scan_swap_$swapped]
  foreach pin {CLK D QN} {
    [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept left plain in the clock controllers"
