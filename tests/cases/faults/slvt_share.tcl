# Deliberate test bug: swap every second LVT cell to SLVT

set db [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/final.odb"}]
read_db $db
set block [ord::get_db_block]

set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regsub {_L$} [$master getName] _SL twin_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin ne "NULL" && [incr index] % 2 == 0} {
    $inst swapMaster $twin
    incr swapped
  }
}

write_db $db
puts "Swapped $swapped cells to SLVT in $db"
