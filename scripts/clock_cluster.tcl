# Where the SRAM clock chains' cells (macro_clock_*) crowd: for each such cell, the chain cells within 5 um of it, and
# the five densest spots with their buffer sizes. Usage: DB=STAGE.odb openroad -exit scripts/clock_cluster.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {![string match macro_clock_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend cells [list [$inst getName] [[$inst getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}]]
}
if {![llength $cells]} {
  error "CLOCK CLUSTER FAILED: no macro_clock_* cells in $::env(DB)"
}
puts "macro clock cells: [llength $cells]"
set best {}
foreach c $cells {
  lassign $c n m x y
  set near {}
  foreach d $cells { lassign $d n2 m2 x2 y2; if {hypot($x2-$x,$y2-$y) <= 5.0} { lappend near $m2 } }
  lappend best [list [llength $near] $n $x $y $near]
}
set best [lsort -integer -decreasing -index 0 $best]
foreach b [lrange $best 0 4] {
  lassign $b k n x y near
  set bx12 [llength [lsearch -all $near BUFx12*]]; set bx4 [llength [lsearch -all $near BUFx4*]]
  puts [format "%3d within 5 um of %-48s (%.2f, %.2f): BUFx12 %d, BUFx4 %d, other %d" $k $n $x $y $bx12 $bx4 [expr {$k-$bx12-$bx4}]]
}
