set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)
file mkdir $work

proc fail {message} {
  puts "FAIL views $::mode $::corner: $message"
  exit 1
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_property $clock name]
}

proc lap {step start} {
  puts [format "time %s %s %s %.1f s" $::mode $::corner $step [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# libraries and layout
set start [clock milliseconds]
if {[catch {
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }
  read_db $::env(VIEW_LAYOUT)
} error]} {
  fail "inputs not read ($error)"
}
lap read $start

# parasitics
set start [clock milliseconds]
if {[catch {
  extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
  write_spef $::env(VIEW_SPEF)
  read_spef $::env(VIEW_SPEF)
} error]} {
  fail "extraction failed ($error)"
}
lap spef $start

# The model writer adds the driving cell of the clock port into every arc, so the constraints are
# read without their set_driving_cell lines.
set source [open $::env(VIEW_SDC)]
set lines {}
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend lines $line
  }
}
close $source
set model_sdc $work/${mode}_$corner.sdc
set sink [open $model_sdc w]
puts $sink [join $lines \n]
close $sink

# The constraints pick their derates by role, as in sign-off. scan_en is held at 0 by case analysis in
# func and timed in shift, as in sign-off, and free only in the flow.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
if {[catch {
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
} error]} {
  fail "constraints not read ($error)"
}

# constraints as the session holds them
set written $work/${mode}_${corner}_written.sdc
write_sdc -no_timestamp $written
set source [open $written]
set written_text [read $source]
close $source

# block timing at the ports
set start [clock milliseconds]
set report [open $::env(VIEW_TIMING) w]
puts $report "session $design $mode $corner"
foreach line [split $written_text \n] {
  if {[regexp {^set_clock_uncertainty -(setup|hold) ([-0-9.]+) (\S+)$} $line -> side value clock]} {
    puts $report "uncertainty $clock $side $value"
  } elseif {[regexp {^set_timing_derate ((?:-\w+ )+)([-0-9.]+)$} $line -> options value]} {
    set side [expr {"-late" in $options ? "late" : "early"}]
    foreach kind {cell net} {
      if {"-${kind}_delay" in $options || !("-cell_delay" in $options || "-net_delay" in $options)} {
        puts $report "derate $kind $side $value"
      }
    }
  } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
    puts $report "load $port $value"
  }
}

# clocks, then each port's worst path at each edge
set clock_ports {}
foreach clock [all_clocks] {
  set source [get_full_name [get_property $clock sources]]
  lappend clock_ports $source
  puts $report "clock [get_property $clock name] $source [get_property $clock period]"
  puts $report "mean_arrival [get_property $clock name] [mean_clock_arrival [get_property $clock name]]"
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  puts $report "port $name $direction"
  if {$name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    foreach side {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      foreach path $paths {
        set points [get_property $path points]
        puts $report [format "path %s %s %s %s %s %.4f %.4f %.4f" $name $edge $side \
          [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
          [get_property $path slack] [get_property [lindex $points 0] arrival] \
          [get_property [lindex $points end] arrival]]
      }
    }
  }
}
close $report
lap timing $start

# timing model
set start [clock milliseconds]
if {[catch {
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $::env(VIEW_MODEL)
} error]} {
  fail "timing model not written ($error)"
}
lap model $start
