# Deliberate test bug: tie one scan enable low

set netlist [expr {$argc ? [lindex $argv 0] : "build/flow/final.v"}]
set channel [open $netlist]
set lines [split [read $channel] "\n"]
close $channel

# Find the SE pin of the thousandth scan flop
set flops 0
set in_flop 0
set index 0
foreach line $lines {
  if {[regexp {^\s*SDF\S+\s} $line]} {
    set in_flop 1
    incr flops
  }
  if {$in_flop && $flops == 1000 && [regsub {\.SE\([^)]*\)} $line {.SE(1'b0)} changed]} {
    lset lines $index $changed
    break
  }
  if {[string match *\;* $line]} {
    set in_flop 0
  }
  incr index
}
if {$flops < 1000} {
  puts "only $flops scan flops in $netlist"
  exit 1
}

set channel [open $netlist w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "Tied SE of scan flop 1000 low in $netlist"
