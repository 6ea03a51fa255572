# Taps and power grid

source flow/open.tcl
open_stage 2_floorplan

# Insert taps and end caps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform/openRoad/tapcell.tcl

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $followpin_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $followpin_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -spacing 0.072 -pitch $core_strap_pitch -offset 0.3

# Mark the stretches of the core between the query macros' write-data bands, each band widened by half a strap and a
# clearance, so that no via stack through M6 lands where the refresh bus crosses a query macro
set block [ord::get_db_block]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set margin [expr {$mesh_width / 2.0 + $write_band_clearance}]
set bottoms {}
foreach inst [$block getInsts] {
  if {[string match u_cdf_query* [$inst getName]]} {
    lappend bottoms [ord::dbu_to_microns [[$inst getBBox] yMin]]
  }
}
set edges [list [expr {$core_bottom + $mesh_width}]]
foreach bottom [lsort -real $bottoms] {
  lappend edges [expr {$bottom + [lindex $write_band 0] - $margin}] \
    [expr {$bottom + [lindex $write_band 1] + $margin}]
}
lappend edges [expr {$core_top - $mesh_width}]

# Spread M8 straps evenly over each stretch, VSS and VDD in turn
set index 0
foreach {low high} $edges {
  set count [expr {int(ceil(($high - $low) / $mesh_horizontal_spacing)) + 1}]
  for {set strap 0} {$strap < $count} {incr strap} {
    set offset [expr {round(100 * ($low - $core_bottom + $strap * ($high - $low) / ($count - 1))) / 100.0}]
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $core_height -offset $offset -number_of_straps 1 \
      -nets [lindex {VSS VDD} [expr {$index % 2}]]
    incr index
  }
}

# Centre M9 straps over the context macro
set context_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_128x64] getWidth]]
set column_offset [expr {($context_width - $mesh_vertical_pitch / 2.0) / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_vertical_pitch -offset $column_offset

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid. Keep its via stacks to one column of cuts, because the deck flags V6 cuts that stand inside a wider
# M7 landing (V6.M7.AUX.2).
define_pdn_grid -name macros -macro -default -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_cut_rows -max_columns 1

# Build the grid
flow_hook power_grid
pdngen

# Connect and check supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

flow_hook power
write_db $build_dir/3_power.odb
