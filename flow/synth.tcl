# Synthesis

yosys -import
source flow/settings.tcl
set rtl_files $::env(RTL_FILES)
file mkdir $build_dir

# Read the cells and the macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$synth_libs {*}$macro_libs

# Read the RTL
set blackboxes {}
foreach name $macro_names {
  lappend blackboxes --blackboxed-module $name
}
read_slang -D SYNTHESIS --top $design --keep-hierarchy --compat=vcs --ignore-assertions {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Keep the macros, whose outputs may not be read yet
foreach name $macro_names {
  setattr -set keep 1 t:$name
}

# Keep the units apart until mapping, so that instance names carry the hierarchy. Merge no flop into a table's read
# port (-nordff), because memory_dff took the query port's size register into the decode tables and memory_map
# rebuilt it after them as start_node. It did the same to the commit queue's first-row entries, and 35 registers of
# the RTL had no partner in the netlist (sign-off rtl check, r11).
synth -run :fine -nordff
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell
keep_hierarchy -min_cost 500
synth -flatten -run coarse:fine -noabc -nordff -extra-map $adder_map
synth -top $design -run fine: -noabc -nordff -extra-map $adder_map
chformal -remove
delete t:\$print

# Name every flop after its register bit
splitnets
yosys rename -wire
opt -purge

# Map flops, with no DFFHQx4 because it has no scan twin
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lsearch -inline $synth_libs *SEQ*] {*}$dont_use
opt
setundef -zero

# Map logic for delay at the slow corner
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script -D $synth_period_ps -constr $constraints {*}$liberty_args {*}$dont_use

# Name the mapped cells inside each unit, so that flattening puts the unit's name in front of them
yosys rename -enumerate -pattern _%_ t:*
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# Report cells and area
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

# Count logic cells by unit as the size check does
proc cell_names {selection} {
  set names {}
  foreach line [split [tee -q -s result.string select -list {*}$selection] "\n"] {
    if {[string match "$::design/*" $line]} {
      lappend names [string range $line [string length "$::design/"] end]
    }
  }
  return $names
}

set macros [llength [cell_names [join [lmap name $macro_names {string cat t:$name}]]]]
set aside [llength [cell_names "t:BUF* t:TIE*"]]
set flops [llength [cell_names "t:DFF*"]]
set units [dict create]
foreach name [cell_names "t:* t:BUF* %d t:TIE* %d [join [lmap name $macro_names {string cat t:$name " %d"}]]"] {
  regsub {^\\} $name {} name
  set unit [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  if {![regexp {^(u|g)_} $unit]} {
    set unit top
  }
  dict incr units $unit
}
set channel [open $build_dir/synth_units.txt w]
set total 0
foreach unit [lsort [dict keys $units]] {
  puts $channel [format "%-24s %7d" $unit [dict get $units $unit]]
  incr total [dict get $units $unit]
}
puts $channel [format "%-24s %7d" "logic cells" $total]
puts $channel [format "%-24s %7d" "buffers and ties" $aside]
puts $channel [format "%-24s %7d" "flops" $flops]
puts $channel [format "%-24s %7d" "macros" $macros]
close $channel
puts [exec cat $build_dir/synth_units.txt]

write_verilog -noexpr -nohex -nodec -noattr $build_dir/1_synth.v
