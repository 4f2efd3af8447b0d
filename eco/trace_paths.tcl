# The stages of the worst setup paths at the slow corner, to trace what the ECO cost the start paths.
# Without TRACE_THROUGH: the worst paths of each group on TRACE_LAYOUT. With it: on TRACE_LAYOUT, the
# path through the same pins as each path of that list (written by trace_paths.py). Each path is
# written as its endpoint and slack, the launch clock pin and its arrival, then each pin with its
# arrival and, for a driver, its net and the net's load count (ps).
read_db $::env(TRACE_LAYOUT)
foreach library $::env(TRACE_LIBS) {
  read_liberty $library
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TRACE_RC_RULES)
write_spef $::env(TRACE_OUT).spef
read_spef $::env(TRACE_OUT).spef
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

proc picoseconds {value} {
  return [format %.2f [expr {$value * 1e12}]]
}

proc write_path {path endpoint out} {
  puts $out "PATH $endpoint slack [picoseconds [$path slack]]"
  set first [get_full_name [[lindex [$path points] 0] pin]]
  set clock_pin [regsub {/[^/]+$} $first /CLK]
  set pins [get_pins -quiet $clock_pin]
  if {[llength $pins] == 1} {
    puts $out "CLOCK $clock_pin [get_property $pins arrival_max_rise]"
  } else {
    puts $out "CLOCK none"
  }
  foreach point [$path points] {
    set pin [$point pin]
    set line "[get_full_name $pin] [picoseconds [$point arrival]]"
    if {[sta::pin_direction $pin] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        append line " [get_full_name $net] [llength [get_pins -of_objects $net -filter direction==input]]"
      }
    }
    puts $out $line
  }
}

set out [open $::env(TRACE_OUT).stages w]
if {[info exists ::env(TRACE_THROUGH)]} {
  set file [open $::env(TRACE_THROUGH)]
  foreach line [split [string trim [read $file]] \n] {
    set pins [lrange $line 1 end]
    set missing 0
    foreach name $pins {
      if {[llength [get_pins -quiet $name]] != 1} {
        set missing 1
      }
    }
    if {$missing} {
      puts $out "PATH [lindex $line 0] none"
      continue
    }
    set through {}
    foreach name [lrange $pins 1 end-1] {
      lappend through -through [get_pins $name]
    }
    set found [catch {find_timing_paths -path_delay max -from [get_pins [lindex $pins 0]] {*}$through \
                        -to [get_pins [lindex $pins end]]} paths]
    if {$found == 0 && [llength $paths] > 0} {
      write_path [lindex $paths 0] [lindex $line 0] $out
    } else {
      puts $out "PATH [lindex $line 0] none"
    }
  }
  close $file
} else {
  foreach path [find_timing_paths -path_delay max -group_path_count $::env(TRACE_PATHS) -endpoint_path_count 1 \
                  -sort_by_slack] {
    write_path $path [get_full_name [[$path endpoint] pin]] $out
  }
}
close $out
puts "trace_paths: wrote $::env(TRACE_OUT).stages"
