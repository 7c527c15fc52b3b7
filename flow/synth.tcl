# Whittling-CHN synthesis
yosys -import
package require json
source flow/whittling_chn/setup.tcl
file mkdir $report_dir

# Take the sources from the design list, with the cell-level modules of flow/cells in place of their models
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set sources {}
foreach file [dict get $design files] {
  if {[file exists flow/cells/[file tail $file]]} {
    set file flow/cells/[file tail $file]
  }
  if {[file dirname $file] ne "macros"} {
    lappend sources $file
  }
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs {*}$macro_libs

set blackboxes {}
foreach name $macro_names {
  lappend blackboxes --blackboxed-module $name
}

# Read the RTL, with its own TAPS unless a trial synthesis sets another
set parameters {}
if {[info exists ::env(TAPS)] && $::env(TAPS) ne ""} {
  lappend parameters -G TAPS=$::env(TAPS)
}
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$parameters {*}$blackboxes {*}$sources
setattr -unset init
hierarchy -check -top $top

# Give each clock select a cell with a fixed name, so that each mode's constraints can choose the clock it passes:
# in a controller the multiplexer that scan_clk feeds, in a clock switch the OR gate that drives clk_out
yosys proc
proc name_clock_select {modules selection name} {
  set found [tee -q -s result.string select -list {*}[string map [list MODULE $modules] $selection]]
  if {![llength $found]} {
    error "no clock select found in $modules"
  }
  foreach line $found {
    set module [lindex [split $line /] 0]
    set cell [join [lrange [split $line /] 1 end] /]
    yosys cd $module
    yosys rename $cell $name
    yosys cd ..
    techmap -map flow/cells/clock_select.v $module/$name
  }
}
name_clock_select chn_occ* {MODULE/w:scan_clk %co1:+[A,B] MODULE/t:$mux %i} u_test_select
name_clock_select chn_clock_mux* {MODULE/w:clk_out %ci3 MODULE/t:$or %i} u_out

# Check that scan_clk enters each controller's select on B1, the pin that the mode constraints name
foreach line [tee -q -s result.string select -list chn_occ*/u_test_select] {
  set module [lindex [split $line /] 0]
  select -assert-count 1 $module/w:scan_clk {%co1:+[B1]} $module/u_test_select %i
}

# Elaborate and flatten
synth -top $top -flatten -booth -run :fine

# List the instances whose flops stay out of the scan chains
set handle [open $build_dir/1_synth_unscanned.txt w]
foreach module $scan_excluded_modules {
  foreach line [tee -q -s result.string select -list t:\$scopeinfo a:module=$module a:module=$module\$* %u %i] {
    puts $handle [lindex [split $line /] end]
  }
}
close $handle

# Map to generic gates, with parallel-prefix adders
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire t:\$_*DFF*_ t:\$_*DLATCH*_

# Map latches and flops
techmap -map $platform_dir/yoSys/cells_latch_R.v
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $synth_flop_lib {*}$dont_use
opt
setundef -zero

# Map logic for the dsp_clk period at the slow corner
set handle [open $build_dir/1_synth_abc.constr w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle
set liberty {}
foreach lib $slow_libs {
  lappend liberty -liberty $lib
}
abc -D $synth_period_ps -constr $build_dir/1_synth_abc.constr {*}$liberty {*}$dont_use

# Clean up, tie constants and buffer feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -locell {*}$tie_low_cell -hicell {*}$tie_high_cell
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -mapped -assert

# Report and write the netlist
foreach lib $macro_libs {
  lappend liberty -liberty $lib
}
tee -o $report_dir/1_synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
