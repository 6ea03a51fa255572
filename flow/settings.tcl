# Flow settings by stage

# Design
set design rate_estimator
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set threads 8

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_names {fakeram7_64x256 fakeram7_128x64}

# Liberty files of one flavour at one corner
proc corner_libs {flavour corner} {
  global lib_dir
  set files {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*]
  }
  return $files
}

set macro_libs {}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_libs $lib_dir/$name.lib
  lappend macro_lefs $platform/lef/$name.lef
}

# Synthesis in LVT at the slow corner, leaving SLVT to timing repair
set synth_libs [corner_libs L SS]
set synth_period_ps 1000
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.898
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Physical views and corner libraries
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set slow_libs [concat [corner_libs L SS] [corner_libs SL SS] $macro_libs]
set fast_libs [concat [corner_libs L FF] [corner_libs SL FF] $macro_libs]

# Scan
set scan_chains 16
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_cfg_clock cfg_clk
set reset_pin_stage {u_*reset*pin_stage*}

# Floorplan
# The core is fixed at RTL freeze. It holds the scan netlist's 6,814 um2 of cells and 12,810 um2 of macros at 56%
# utilization and a height of 1.6 times the width, rounded to whole sites and to steps of eight rows.
set utilization 0.56
set aspect_ratio 1.6
set core_width 148.014
set core_height 237.600
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set manufacturing_grid 0.001
set die_margin 2.16
set channel_width 21.6
# Stack the CDF macros one row step apart, because each macro's lowest pin (rd_out[0]) lies 48 nm above its south
# edge, closer to the macro below than M4 spacing allows
set stack_gap 2.16
set dma_band 40.0
set macro_halo 2.0
set channel_density 60
set channel_mouth_depth 10.8

# Pins and port buffers
# A script that places the signal pins at the floorplan in place of place_pins; its pins then stay, with no second
# place_pins after the first global placement ("": place_pins at both, as in releases 1.0, 1.1 and 2.0)
set pin_script ""
set pins_horizontal_layer M4
set pins_vertical_layer M5
set port_buffer BUFx2_ASAP7_75t_L
# Give each output that a register drives through inverters or buffers shared with other loads a copy of that chain
# of its own, when the ports are buffered (0: leave the sharing)
set own_port_paths 0

# Power grid
set followpin_width 0.018
set macro_strap_width 0.216
set macro_strap_pitch 2.7
set core_strap_width 0.12
set core_strap_pitch 10.8
set mesh_width 1.6
set mesh_horizontal_spacing 5.0
set mesh_vertical_pitch 10.8
set write_band {19.5 31.8}
set write_band_clearance 0.3
# Limit the via stacks from M5 to M8 to eight cut rows, so that their M6 landings stay under the 640 nm height limit
set stack_cut_rows 8

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_layer_adjustment 0.25

# Placement
set place_density 0.62
set place_max_utilization 0.75
set setup_margin 0
set repair_max_fanout 24
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set max_slvt_share 0.32

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_buffers_max 24
# Move a flop that hangs farther than this from its leaf buffer to a nearer leaf of its tree
set clock_sink_max_distance 40
# Move each flop that the tree builder left on a trunk net (one that drives two or more tree buffers) to a leaf of its
# tree, or give it a leaf buffer of its own (0: leave it)
set clock_trunk_sinks_to_leaves 0
set macro_clock_advance 80
set macro_clock_repeater BUFx12_ASAP7_75t_L
set macro_clock_repeater_distance 60
# The buffer beside each SRAM clock pin, and the flops that the SRAM clock leads by the advance: the mean of all
# registers of clk (registers) or of each column's capturing flops (captures)
set macro_clock_pin_buffer $clock_delay_buffer
set macro_clock_reference registers
# Run one repeater chain to the middle of each macro column (column), or one to each macro (macro)
set macro_clock_group column
# Repair hold to 10 ps above zero, because the block's hold reads 4 to 6 ps worse in flat timing at the top than
# alone, and the placement estimate of the short hold paths is a few ps off the extracted wires
set hold_margin 10
# The SDC's hold uncertainty, and the extra hold allowed at the SRAM clock pins during repair at the clock tree stage
set hold_uncertainty 8
set sram_hold_allowance 60

# Detailed routing
set detail_route_iterations 64

# Fill and extraction
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set rcx_rules $platform/rcx_patterns.rules

# GDS, with the SRAM macros left as empty cells because the kit has no layout for them
set klayout_tech $platform/KLayout/asap7.lyt
set gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_empty_cells {fakeram7_.*}

# Hand-off views
set views_dir $build_dir/views

# Hooks: flow_hooks(NAME) lists scripts that a stage sources where it calls flow_hook NAME (flow/open.tcl). No
# release sets one; a derivative's settings may.
array set flow_hooks {}

# A derivative's own settings, read last so that they replace the release's (FLOW_SETTINGS is empty for 1.0 and 1.1)
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
