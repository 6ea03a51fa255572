# Slack at SS, TT and FF in one mode

source flow/settings.tcl
set_thread_count $threads
source $platform/liberty_suppressions.tcl
suppress_message STA 1140
set db $::env(DB)
set spef $::env(SPEF)
set out $::env(OUT)
set mode $::env(MODE)

# Read the three corners' libraries, the database and its parasitics
define_corners ss tt ff
foreach {corner libs} [list ss $slow_libs tt [concat [corner_libs L TT] [corner_libs SL TT] $macro_libs] ff $fast_libs] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $db
foreach corner {ss tt ff} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1

# Report the worst slack of each corner, and every endpoint's slack for comparison
read_sdc constraints/$mode.sdc
set summary [open $out.$mode.slack.txt w]
set table [open $out.$mode.endpoints.tsv w]
puts $table "corner\tcheck\tendpoint\tslack_ps"
foreach corner {ss tt ff} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 100000]
    set worst_path [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst_path slack]} {
        set worst_path $path
      }
    }
    set line [format "%s %s %s: %.1f ps over %d endpoints, worst at %s" $mode $corner $check \
      [get_property $worst_path slack] [llength $paths] [get_full_name [get_property $worst_path endpoint]]]
    puts $line
    puts $summary $line
    foreach path $paths {
      puts $table [format "%s\t%s\t%s\t%.2f" $corner $check [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
}
close $table
close $summary
