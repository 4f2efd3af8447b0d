set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set limit $::env(CLOCK_SLEW_LIMIT_PS)
set tag "$mode $corner"

proc fail {message} {
  puts "FAIL clock_slew $::tag: $message"
  exit 1
}

source [file join [file dirname [info script]] layout.tcl]

if {[catch {
  foreach library $::env(CHECK_LIBS_$corner) {
    read_liberty $library
  }
  read_layout $::env(CHECK_LAYOUT)
} error]} {
  fail "inputs not read ($error)"
}
puts "layout $::env(CHECK_LAYOUT)"

if {![routed]} {
  fail "the layout has no routed wires to extract"
}

# the constraints pick their derates by role
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner
if {[catch {
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
  set spef $::env(CHECK_WORK)/clock_slew_${mode}_$corner.spef
  write_spef $spef
  read_spef $spef
} error]} {
  fail "extraction or constraints failed ($error)"
}

source [file join [file dirname [info script]] clock_tree.tcl]

if {[catch {set tree [clock_tree {core_clk fab_clk}]} error]} {
  fail $error
}

# every pin on every clock net, drivers and loads
set worst 0.0
set worst_pin ""
set pins 0
set over 0
dict for {name entry} $tree {
  set net [dict get $entry net]
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::db_to_sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      fail "no slew at $pin_name"
    }
    incr pins
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        puts "over $pin_name [format %.1f $slew] ps"
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
  }
}
if {$pins == 0} {
  fail "no clock pins found"
}

puts "clock_slew_ps $tag [format %.1f $worst] at $worst_pin ($pins pins, $over over $limit ps)"
if {$over} {
  fail "$over clock pins over $limit ps"
}
puts "PASS clock_slew $tag"
