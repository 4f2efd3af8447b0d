# Every buffer, inverter and rebuilt gate that layout added, with what it buys at the slow corner on
# the routed wires: name, master, worst setup slack through its output (ps), the loads of its output
# net (get_property gives ps), the loads of its input net, and whether it is an inverter that drives one inverter alone.
source [file join [file dirname [info script]] session.tcl]
open_layout added_cells $::env(DIAG_LAYOUT) $::env(DIAG_LIBS) $::env(DIAG_SDC) $::env(DIAG_SPEF) slow

set block [ord::get_db_block]
proc loads {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { incr count }
  }
  incr count [llength [$net getBTerms]]
  return $count
}

set out [open $::env(DIAG_OUT) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(rebuffer|remap|load_slew|hold|split|clone)[0-9]} $name]} { continue }
  set master [[$inst getMaster] getName]
  set slack none
  set fanout 0
  set pair 0
  set input_loads 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} { continue }
    if {[$pin isOutputSignal]} {
      set fanout [loads $net]
      set value [get_property [sta::db_to_sta_pin $pin] slack_max]
      if {[string is double -strict $value]} { set slack [format %.2f $value] }
      if {[string match INV* $master] && $fanout == 1} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} { set pair 1 }
        }
      }
    } elseif {[$pin isInputSignal] && $input_loads == 0} {
      set input_loads [loads $net]
    }
  }
  puts $out [list $name $master $slack $fanout $input_loads $pair]
}
close $out
puts "added_cells: written to $::env(DIAG_OUT)"
