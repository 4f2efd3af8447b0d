set corner $::env(CHECK_CORNER)

proc fail {message} {
  puts "FAIL idle_power $::corner: $message"
  exit 1
}

source [file join [file dirname [info script]] layout.tcl]

if {[catch {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  read_layout $::env(CHECK_LAYOUT)
} error]} {
  fail "inputs not read ($error)"
}

set routed [routed]

# the constraints pick their derates by role
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner
if {[catch {
  read_sdc $::env(CHECK_SDC)
  if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
    set spef $::env(CHECK_WORK)/power_$corner.spef
    write_spef $spef
    read_spef $spef
    puts "parasitics $corner extracted from the routed layout"
  } else {
    source $::env(CHECK_RC_SETTINGS)
    estimate_parasitics -placement
    puts "parasitics $corner estimated from the placement, clocks ideal"
  }
} error]} {
  fail "constraints or parasitics failed ($error)"
}

# Standard cells alone count, so the macros' share is taken off the design total.
foreach {test vcd} $::env(POWER_VCDS) {
  if {[catch {read_vcd -scope $::env(POWER_SCOPE) $vcd} error]} {
    fail "activity of $test not read ($error)"
  }
  set groups [sta::design_power [sta::cmd_corner]]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  if {![string is double -strict $total] || ![string is double -strict $macro] || $total <= 0} {
    fail "no power for $test"
  }
  puts [format "power %s %s cells_mw %.4f macros_mw %.4f" $corner $test \
    [expr {($total - $macro) * 1e3}] [expr {$macro * 1e3}]]
}
