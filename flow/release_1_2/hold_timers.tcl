# Fast-corner hold slack, in OpenROAD's timer, of each end that the diagnosis found padded by hold
# cells (hold_cells.tcl's list, timed there by the router's timer), on the same layout, parasitics and
# constraints. OpenROAD reads the layout as DEF. Writes one line an end: the end and its slack in ps,
# or "none" where no hold path ends there.
proc fail {message} {
  puts "FAIL hold_timers: $message"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
    read_lef $platform/lef/$macro.lef
  }
  foreach library $::env(HT_LIBS) {
    read_liberty $library
  }
  read_def $::env(HT_DEF)
  set ::env(SIGNOFF_ROLE) fast
  set ::clock_tree_built 1
  read_sdc $::env(HT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(HT_SPEF)
} error]} {
  fail "layout not read ($error)"
}

set in [open $::env(HT_ENDS)]
set lines [split [string trim [read $in]] \n]
close $in
if {[llength $lines] == 0} {
  fail "no end in $::env(HT_ENDS)"
}
set out [open $::env(HT_OUT) w]
foreach line $lines {
  set end [string map {\\ {}} [lindex $line 0]]
  set pin [get_pins -quiet $end]
  if {![llength $pin]} {
    set pin [get_ports -quiet $end]
  }
  if {![llength $pin]} {
    fail "end $end is not in the layout"
  }
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [list $end none]
  } else {
    puts $out [list $end [format %.2f [expr {[[lindex $paths 0] slack] * 1e12}]]]
  }
}
close $out
puts "hold_timers: [llength $lines] ends written to $::env(HT_OUT)"
