# Power of a listed set of cells against the whole, for each activity dump, at one corner: the ECO's
# added cells on release 1.1, or the cells that the ECO removed on release 1.0, so that the change of
# idle and full-load power between the releases can be split into the ECO's own cells and the rest.
# Reads the parasitics and the activity dumps that the idle-power check wrote.
proc fail {message} {
  puts "FAIL power_breakdown: $message"
  exit 1
}

read_db $::env(PB_LAYOUT)
foreach library $::env(PB_LIBS) {
  read_liberty $library
}
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $::env(PB_CORNER)
set ::env(SIGNOFF_ROLE) $::env(PB_CORNER)
read_sdc $::env(PB_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PB_SPEF)

set listed {}
set absent 0
foreach file $::env(PB_CELLS) {
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    set name [string map {\\ {}} [lindex [split $line] 0]]
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 1} {
      lappend listed $cell
    } else {
      incr absent
    }
  }
  close $handle
}
if {[llength $listed] == 0} {
  fail "none of the listed cells is in the layout"
}
puts "listed cells in the layout [llength $listed], listed but absent $absent"

set corner [sta::cmd_corner]
foreach {name vcd} $::env(PB_VCDS) {
  if {[catch {read_vcd -scope $::env(PB_SCOPE) $vcd} error]} {
    fail "activity $name not read ($error)"
  }
  set groups [sta::design_power $corner]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set dynamic 0.0
  set leakage 0.0
  foreach cell $listed {
    set power [sta::instance_power $cell $corner]
    set dynamic [expr {$dynamic + [lindex $power 0] + [lindex $power 1]}]
    set leakage [expr {$leakage + [lindex $power 2]}]
  }
  puts [format "power %s %s cells_mw %.4f macros_mw %.4f listed_dynamic_mw %.4f listed_leakage_mw %.4f" \
    $::env(PB_CORNER) $name [expr {($total - $macro) * 1e3}] [expr {$macro * 1e3}] [expr {$dynamic * 1e3}] \
    [expr {$leakage * 1e3}]]
}
