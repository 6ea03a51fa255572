# Deliberate test bug: remove every second cell

set db [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/final.odb"}]
read_db $db
set block [ord::get_db_block]

# The flow marks the port nets dont_touch, which forbids disconnecting their pins
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set removed 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

write_db $db
puts "Removed $removed cells from $db"
