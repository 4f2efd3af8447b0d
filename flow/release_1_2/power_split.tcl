# Power split of a routed layout for the release 1.2 record: for each activity dump (full load and idle)
# at one corner, the whole design and its groups (sequential, combinational, clock, macros), each as
# internal, switching and leakage power, and the standard cells by threshold flavour (dynamic and
# leakage; fill, decap and tap cells apart). Reads the parasitics and activity dumps that the idle-power check wrote (mW).
proc fail {message} {
  puts "FAIL power_split: $message"
  exit 1
}

source [file join [file dirname [info script]] session.tcl]
open_layout power_split $::env(PS_LAYOUT) $::env(PS_LIBS) $::env(PS_SDC) $::env(PS_SPEF) $::env(PS_CORNER)

# standard cells by flavour
set flavours {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    dict lappend flavours fill_decap_tap $cell
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict lappend flavours $flavour $cell
  }
}
if {[dict size $flavours] == 0} {
  fail "no standard cell of a known flavour"
}

set corner [sta::cmd_corner]
set names {total sequential combinational clock macro pad}
foreach {activity vcd} $::env(PS_VCDS) {
  if {[catch {read_vcd -scope $::env(PS_SCOPE) $vcd} error]} {
    fail "activity $activity not read ($error)"
  }
  set groups [sta::design_power $corner]
  if {[llength $groups] < 24} {
    fail "the power report has [llength $groups] values, not 24"
  }
  foreach name $names index {0 1 2 3 4 5} {
    lassign [lrange $groups [expr {4 * $index}] [expr {4 * $index + 3}]] internal switching leakage total
    puts [format "power %s %s %s internal_mw %.3f switching_mw %.3f leakage_mw %.3f total_mw %.3f" \
      $::env(PS_CORNER) $activity $name [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
      [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  }
  dict for {flavour cells} $flavours {
    set dynamic 0.0
    set leakage 0.0
    foreach cell $cells {
      set power [sta::instance_power $cell $corner]
      set dynamic [expr {$dynamic + [lindex $power 0] + [lindex $power 1]}]
      set leakage [expr {$leakage + [lindex $power 2]}]
    }
    puts [format "power %s %s flavour_%s cells %d dynamic_mw %.3f leakage_mw %.3f" $::env(PS_CORNER) $activity \
      $flavour [llength $cells] [expr {$dynamic * 1e3}] [expr {$leakage * 1e3}]]
  }
}
