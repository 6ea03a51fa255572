# OpenROAD session setup

source flow/settings.tcl
set_thread_count $threads

# Libraries at the slow and fast corners
source $platform/liberty_suppressions.tcl
suppress_message STA 1140
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}

# Open a stage's checkpoint
proc open_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Read the technology and cell views for the first stage
proc read_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Read the functional constraints with the test inputs free, so that shift paths are timed and repaired
proc read_constraints {} {
  global platform
  set ::test_inputs_free 1
  read_sdc constraints/func.sdc
  source $platform/setRC.tcl

  # Limit repair to the allowed cells, and make it build trees for high fanout such as scan_en
  set_dont_use $::repair_dont_use
  set_max_fanout $::repair_max_fanout [current_design]
}

# Source the scripts that a derivative's settings list for a hook point, at global level (none by default)
proc flow_hook {name} {
  if {[info exists ::flow_hooks($name)]} {
    foreach script $::flow_hooks($name) {
      puts "Hook $name: $script"
      uplevel #0 [list source $script]
    }
  }
}
