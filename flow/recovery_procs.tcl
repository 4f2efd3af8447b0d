# Procedures of the flavour swaps: leakage recovery on the routed design (leakage_recovery.tcl) and,
# in release 1.2, the swaps ahead of hold repair on the global routes (release_1_2/flavour_before_hold.tcl).

# The fast corner's RVT XOR2 and XNOR2 views lack an arc, which would leave hold through them untimed.
proc recovery_slower_master {name} {
  if {[regexp {^X(N)?OR2x} $name]} {
    return ""
  }
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

proc recovery_worst_slack {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

proc recovery_instance_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recovery_output_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# clock tree cells keep their flavour, so that latency and skew stay as built
proc recovery_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# data cells that may take a slower flavour
proc recovery_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[recovery_slower_master [$master getName]] eq "" || [recovery_drives_clock $inst]} {
      continue
    }
    lappend candidates $inst
  }
  return $candidates
}

# Each threshold in turn: every candidate with more setup slack than it, and an output edge under the
# slew limit, takes the next slower flavour; cells of the step on paths that fell below the floor go
# back. Returns the count of cells kept slower.
proc recovery_swap {candidates thresholds floor slew_limit {tag "leakage recovery"}} {
  set total 0
  foreach threshold $thresholds {
    set swapped {}
    foreach inst $candidates {
      set name [[$inst getMaster] getName]
      set slower [recovery_slower_master $name]
      if {$slower eq ""} {
        continue
      }
      if {[recovery_instance_slack $inst] > $threshold && [recovery_output_slew $inst] < $slew_limit} {
        $inst swapMaster [[ord::get_db] findMaster $slower]
        lappend swapped [list $inst $name]
      }
    }

    # cells of this step on paths that fell below the floor go back, worst first
    set reverted 0
    for {set round 0} {$round < 20 && [recovery_worst_slack] < $floor} {incr round} {
      set kept {}
      foreach entry $swapped {
        lassign $entry inst name
        if {[recovery_instance_slack $inst] < $floor} {
          $inst swapMaster [[ord::get_db] findMaster $name]
          incr reverted
        } else {
          lappend kept $entry
        }
      }
      if {[llength $kept] == [llength $swapped]} {
        break
      }
      set swapped $kept
    }
    incr total [llength $swapped]
    puts [format "%s: threshold %s ps, %d cells slower, %d put back, worst setup slack %.2f" \
      $tag $threshold [llength $swapped] $reverted [recovery_worst_slack]]
  }
  return $total
}
