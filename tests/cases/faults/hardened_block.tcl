# Deliberate test bug: add a hardened block

set db [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/final.odb"}]
read_db $db
set block [ord::get_db_block]

# Place a 10 um square block in the die's corner
set library [lindex [[ord::get_db] getLibs] 0]
set master [odb::dbMaster_create $library rate_partition]
$master setType BLOCK
$master setWidth [ord::microns_to_dbu 10.0]
$master setHeight [ord::microns_to_dbu 10.0]
$master setFrozen
set inst [odb::dbInst_create $block $master u_partition]
$inst setLocation 0 0
$inst setPlacementStatus FIRM

write_db $db
puts "Added u_partition (rate_partition) to $db"
